# ============================================================================
# training.py : field sync search, capture and two-path search
# ============================================================================

from dataclasses import dataclass

import numpy as np

from formats import CAPTURE_PAIRS, LAGS, PN_FIRST_SYMBOL, PN_LENGTH, SEGMENT_PAIRS
from pn511 import pn511_signs

PN_LAST_SYMBOL = PN_FIRST_SYMBOL + PN_LENGTH - 1

# The correlator takes between these many pairs after the last captured pair.
# The model delivers at the upper bound and refuses a case in which a swap
# point or the next capture falls between the two.
CAPTURE_LEAD_MAX = SEGMENT_PAIRS + PN_FIRST_SYMBOL
REPORT_PAIRS_MIN = 3450
REPORT_PAIRS_MAX = 3600


class AmbiguousTiming(Exception):
    pass


@dataclass
class Report:
    early_lag: int
    early_magnitude: int
    late_lag: int
    late_magnitude: int

    def word(self):
        return (self.early_lag | self.early_magnitude << 10
                | self.late_lag << 26 | self.late_magnitude << 36)


def correlate(samples):
    signs = np.array(pn511_signs(), dtype=np.int64)
    lags = np.arange(LAGS)[:, None] + 2 * np.arange(PN_LENGTH)[None, :]
    return samples[lags] @ signs


def two_path_search(correlation, min_separation):
    magnitude = np.abs(correlation)
    path_a = int(np.argmax(magnitude))
    lags = np.arange(LAGS)
    allowed = np.abs(lags - path_a) >= min_separation
    if not allowed.any():
        path_b = path_a
    else:
        masked = np.where(allowed, magnitude, -1)
        path_b = int(np.argmax(masked))
    early, late = sorted((path_a, path_b))
    return Report(
        early_lag=early,
        early_magnitude=min(0xFFFF, int(magnitude[early]) >> 2),
        late_lag=late,
        late_magnitude=min(0xFFFF, int(magnitude[late]) >> 2),
    )


class Training:

    def __init__(self, registers):
        self.registers = registers
        self.signs = pn511_signs()
        self.correlation = np.zeros(LAGS, dtype=np.int64)
        self.reports = 0
        self.unfinished = 0
        self.search_sums = []
        self.restart()

    def restart(self):
        self.search_sum = 0
        self.capture = None
        self.capture_end = None
        self.pending = None

    # capture, correlation and search own the channel estimate
    @property
    def busy(self):
        return self.capture is not None or self.pending is not None

    # loss of lock or a new alignment discards the running field
    def discard(self):
        if self.capture is not None or self.pending is not None:
            self.unfinished += 1
        self.restart()

    def capture_starts(self, pair):
        if not pair.field_loaded:
            return False
        lead = min(self.registers.capture_lead, CAPTURE_LEAD_MAX)
        if lead <= PN_FIRST_SYMBOL:
            return pair.segment_index == 0 and pair.pair_in_segment == PN_FIRST_SYMBOL - lead
        return pair.last_segment and pair.pair_in_segment == SEGMENT_PAIRS + PN_FIRST_SYMBOL - lead

    def step(self, pair):
        strobe = False
        report = None

        # correlation result
        if self.pending is not None:
            due = self.capture_end + REPORT_PAIRS_MAX
            if pair.index == due:
                report = self.pending
                self.pending = None
                self.reports += 1

        # capture
        if self.capture_starts(pair):
            if self.pending is not None:
                if pair.index > self.capture_end + REPORT_PAIRS_MIN:
                    raise AmbiguousTiming(f'capture at pair {pair.index}')
                self.unfinished += 1
                self.pending = None
            self.capture = []
        if self.capture is not None:
            self.capture += [pair.x0, pair.x1]
            if len(self.capture) == 2 * CAPTURE_PAIRS:
                samples = np.array(self.capture, dtype=np.int64)
                self.correlation = correlate(samples)
                self.pending = two_path_search(self.correlation, self.registers.min_separation)
                self.capture_end = pair.index
                self.capture = None

        # field sync search on the first sample of each pair
        position = pair.pair_in_segment
        if position == 0:
            self.search_sum = 0
        if PN_FIRST_SYMBOL <= position <= PN_LAST_SYMBOL:
            self.search_sum += self.signs[position - PN_FIRST_SYMBOL] * (1 if pair.x0 >= 0 else -1)
        if position == PN_LAST_SYMBOL:
            self.search_sums.append(self.search_sum)
            strobe = self.search_sum >= self.registers.search_threshold

        return strobe, report

    def report_window(self):
        if self.pending is None:
            return None
        return self.capture_end + REPORT_PAIRS_MIN, self.capture_end + REPORT_PAIRS_MAX
