# ============================================================================
# feedforward.py : 32-tap T/2 filter with sign-error LMS
# ============================================================================

import numpy as np

from formats import (COEF_WIDTH, FF_HISTORY, FF_MAIN_TAP, FF_SHIFT, FF_SUM_WIDTH,
                     FF_TAPS, LMS_DELAY, RESET_MAIN_GAIN, fits)

COEF_MAX = (1 << (COEF_WIDTH - 1)) - 1
COEF_MIN = -(1 << (COEF_WIDTH - 1))


class Feedforward:

    def __init__(self):
        self.taps = np.zeros(FF_TAPS, dtype=np.int64)
        self.taps[FF_MAIN_TAP] = RESET_MAIN_GAIN
        self.clear_history()

    def clear_history(self):
        # index 0 holds the newest sample x(2n+1)
        self.history = np.zeros(FF_HISTORY, dtype=np.int64)

    def shift_in(self, x0, x1):
        self.history[2:] = self.history[:-2]
        self.history[1] = x0
        self.history[0] = x1

    def output(self):
        total = int(np.dot(self.taps, self.history[:FF_TAPS]))
        ff_sum = total >> FF_SHIFT
        assert fits(ff_sum, FF_SUM_WIDTH)
        return ff_sum

    # samples of symbol n-D, x(2(n-D)+1-k), against the error sign of n-D
    def update(self, error_sign, mu_ff):
        old = self.history[2 * LMS_DELAY:2 * LMS_DELAY + FF_TAPS]
        step = error_sign * (old >> mu_ff)
        self.taps = np.clip(self.taps - step, COEF_MIN, COEF_MAX)

    def words(self):
        return taps_to_words(self.taps)

    def load_words(self, words):
        self.taps = words_to_taps(words)


def taps_to_words(taps):
    words = []
    for k in range(0, len(taps), 4):
        word = 0
        for lane in range(4):
            word |= (int(taps[k + lane]) & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def words_to_taps(words):
    taps = []
    for word in words:
        for lane in range(4):
            value = (word >> (16 * lane)) & 0xFFFF
            taps.append(value - 0x10000 if value & 0x8000 else value)
    return np.array(taps, dtype=np.int64)
