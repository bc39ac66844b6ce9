.. ===========================================================================
.. 002-feedback-step.rst : feedback LMS step resolution in the model
.. ===========================================================================

=====================================
Run 002: feedback LMS step resolution
=====================================

The workload case was run in the reference model with the feedback LMS on,
starting from the image that cancels the channel's echoes. With 16-bit
coefficients and a step of ``a << mu_fb``, the smallest change of a feedback
tap is one y unit per decision level, and the decision stream fell apart
within a few hundred symbols at every step size. The cause is the excess
error of sign-error LMS with 128 taps moving by up to 7 units every symbol,
against a decision distance of 2048 units.

The accumulators were then given F fraction bits below the 16-bit
coefficient, with the products taken from the upper 16 bits and an image
load clearing the fraction. The table below gives the decision errors from
output symbol 3000 to the end of the case (6,983 symbols).

===============  ========  ==============
Fraction bits F  mu_fb     Decision errors
===============  ========  ==============
0                0         5,665
2                0         4,816
3                0         4,612
4                0         16
4                2         4,816
6                0         16
6                2         16
===============  ========  ==============

Six fraction bits were chosen, so that mu_fb from 0 to 2 stays usable. The
cost is 6 flops per tap (768 at 128 taps) and a 22-bit update adder per lane.
The specification, the model and the cases were changed together, and the
workload case now runs with both LMS loops on. The same change to the
feedback RTL is still open. The figures come from a throwaway variant of
``model/feedback.py``, not from the committed model, which has F = 6.
