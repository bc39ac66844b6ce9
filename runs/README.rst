.. ===========================================================================
.. README.rst : table of the runs
.. ===========================================================================

======
Runs
======

Every run that decided something has a record in this folder. The table
below lists them with the stage that each reached. Slack is at the slow
corner with 5% derate and 0.3 ns uncertainty, hold at the fast corner, both
before the clock tree where the stage is placement.

=====  ===========================  ============  ========  ========  ========  ========  =====  ==============
Run    Subject                      Stage         WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area um2
=====  ===========================  ============  ========  ========  ========  ========  =====  ==============
001    first synthesis, tap count   synthesis     n/a       n/a       n/a       n/a       n/a    n/a
002    feedback LMS step            model         n/a       n/a       n/a       n/a       n/a    n/a
003    input-to-output latency      bench         n/a       n/a       n/a       n/a       n/a    n/a
004    training, 128 taps           placement     +1.612    0         -0.290    0         n/a    n/a
004    iloilo, 128 taps             placement     +0.846    0         -0.257    0         n/a    n/a
004    training, 96 taps            placement     +1.773    0         -0.290    0         n/a    112,848
004    iloilo, 96 taps              placement     +0.461    0         -0.169    0         n/a    713,816
005    training, first route        GDS           +1.857    0         +0.090    0         0      121,106
005    iloilo, first route          GDS           -0.808    -3.08     +0.088    0         70     n/a
006    training, sign-off           SIGNOFF PASS  +1.860    0         +0.082    0         0      121,106
006    iloilo, closure              GDS           +1.272    0         +0.064    0         0      n/a
007    training, clean checkout     SIGNOFF PASS  +1.860    0         +0.082    0         0      121,106
007    iloilo, clean checkout       FAIL (drc)    +1.272    0         +0.064    0         22     762,516
008    training, clean checkout     SIGNOFF PASS  +1.860    0         +0.082    0         0      121,106
008    iloilo, clean checkout       OPEN          +1.493    0         +0.031    0         0      760,150
009    training, clean checkout     SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
009    iloilo, clean checkout       SIGNOFF PASS  +1.327    0         +0.098    0         0      757,971
010    training, release            SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
010    iloilo, release              SIGNOFF PASS  +1.446    0         +0.098    0         0      748,701
011    training, new machine        SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
011    iloilo, new machine          SIGNOFF PASS  +1.446    0         +0.098    0         0      748,701
012    training, release 1.1        SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
012    iloilo, release 1.1          SIGNOFF PASS  +1.446    0         +0.098    0         0      748,701
013    training, release 1.2        SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
013    iloilo, ECO 1, release 1.2   SIGNOFF PASS  +0.626    0         +0.101    0         0      753,208
014    training, release 1.3        SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
014    iloilo, ECO 2, release 1.3   SIGNOFF PASS  +0.591    0         +0.100    0         0      767,219
015    training, release 1.4        SIGNOFF PASS  +1.970    0         +0.094    0         0      122,234
015    iloilo, ECO 3, release 1.4   SIGNOFF PASS  +0.620    0         +0.0997   0         0      767,219
016    iloilo, release 1.4 rebuilt  GDS           +0.620    0         +0.0997   0         0      767,219
017    training, gated trial        GDS           +1.949    0         +0.107    0         n/a    n/a
017    iloilo, gated trial          GDS           +1.293    0         +0.127    0         n/a    n/a
018    training, release 2.0        SIGNOFF PASS  +2.005    0         +0.105    0         0      117,375
018    iloilo, release 2.0          OPEN          +1.325    0         +0.136    0         0      757,202
019    training, release 2.0        SIGNOFF PASS  +2.005    0         +0.105    0         0      117,375
019    iloilo, release 2.0          SIGNOFF PASS  +1.325    0         +0.136    0         0      757,202
020    training, release 2.1        SIGNOFF PASS  +2.005    0         +0.105    0         0      117,375
020    iloilo, release 2.0          SIGNOFF PASS  +1.325    0         +0.136    0         0      757,202
020    iloilo, ECO 4, release 2.1   SIGNOFF PASS  +0.915    0         +0.136    0         0      757,202
021    iloilo, release 3.0, first   FAIL          +1.278    0         +0.126    0         0      761,139
021    training, release 3.0        SIGNOFF PASS  +2.005    0         +0.105    0         0      117,375
021    iloilo, release 3.0          SIGNOFF PASS  +1.316    0         +0.088    0         0      759,711
022    iloilo, release 3.1, first   FAIL          +1.270    0         +0.131    0         0      761,052
022    training, release 3.1        SIGNOFF PASS  +1.960    0         +0.095    0         0      117,423
022    iloilo, release 3.1          SIGNOFF PASS  +1.270    0         +0.131    0         0      761,052
=====  ===========================  ============  ========  ========  ========  ========  =====  ==============
