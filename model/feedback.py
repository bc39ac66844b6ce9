# ============================================================================
# feedback.py : four feedback windows over the decision span
# ============================================================================

import numpy as np

from formats import (FB_ACCUMULATOR_WIDTH, FB_FRACTION_BITS, LMS_DELAY, RESET_STARTS,
                     SPAN, START_MAX, WINDOW_SLOTS, WINDOW_SUM_WIDTH, WINDOW_TAPS, WINDOWS,
                     fits)
from feedforward import taps_to_words, words_to_taps

ACCUMULATOR_MAX = (1 << (FB_ACCUMULATOR_WIDTH - 1)) - 1
ACCUMULATOR_MIN = -(1 << (FB_ACCUMULATOR_WIDTH - 1))

# levels kept: the span plus the LMS delay and one spare symbol
HISTORY = SPAN + WINDOW_TAPS + LMS_DELAY + 2


class Feedback:

    def __init__(self):
        self.starts = list(RESET_STARTS)
        self.accumulators = np.zeros((WINDOWS, WINDOW_TAPS), dtype=np.int64)
        self.clear_history()

    # the products use the upper 16 bits of each accumulator
    @property
    def taps(self):
        return self.accumulators >> FB_FRACTION_BITS

    # levels[d] is a(n-1-d) while symbol n is formed; decisions from before
    # the alignment count as 0
    def clear_history(self):
        self.levels = np.zeros(HISTORY, dtype=np.int64)

    def window_levels(self, window, extra=0):
        start = self.starts[window] - 1 + extra
        return self.levels[start:start + WINDOW_TAPS]

    def window_sums(self):
        sums = []
        for window in range(WINDOWS):
            total = int(np.dot(self.taps[window], self.window_levels(window)))
            assert fits(total, WINDOW_SUM_WIDTH)
            sums.append(total)
        return sums

    def record(self, level):
        self.levels[1:] = self.levels[:-1]
        self.levels[0] = level

    # after record(), a(n-D-s-j) sits D+1 places further than a(n-s-j) did
    def update(self, error_sign, mu_fb):
        for window in range(WINDOWS):
            old = self.window_levels(window, LMS_DELAY + 1)
            step = error_sign * (old << mu_fb)
            self.accumulators[window] = np.clip(self.accumulators[window] - step,
                                                ACCUMULATOR_MIN, ACCUMULATOR_MAX)

    def words(self, window):
        return taps_to_words(self.taps[window])

    def load_window(self, window, start, words):
        assert 1 <= start <= START_MAX
        assert len(words) == WINDOW_SLOTS
        self.starts[window] = start
        self.accumulators[window] = words_to_taps(words).astype(np.int64) << FB_FRACTION_BITS


def check_starts(starts):
    assert 1 <= starts[0]
    assert starts[-1] <= START_MAX
    for window in range(1, WINDOWS):
        assert starts[window] >= starts[window - 1] + WINDOW_TAPS
