# ============================================================================
# sample_port.py : alignment, lock and segment counters
# ============================================================================

from dataclasses import dataclass

from formats import SEGMENT_PAIRS, signed


@dataclass
class Pair:
    index: int
    x0: int
    x1: int
    sample_index: int
    pair_in_segment: int
    segment_index: int
    seg_start: bool
    field_start: bool
    last_segment: bool
    field_loaded: bool


class SamplePort:

    def __init__(self, registers):
        self.registers = registers
        self.aligned = False
        self.alignments = 0
        self.next_pair = 0
        self.first_sample = None
        self.first_index = None
        self.segment_index = 0
        self.field_loaded = False

    def start_alignment(self):
        self.aligned = True
        self.alignments += 1
        self.next_pair = 0
        self.first_sample = None
        self.segment_index = 0
        self.field_loaded = False

    def lose_lock(self):
        self.aligned = False
        self.first_sample = None

    def load_field(self):
        self.segment_index = 0
        self.field_loaded = True

    # a pause line is a stopped smp_clk, which the watchdog always sees
    def pause(self):
        was_aligned = self.aligned
        self.lose_lock()
        return ['lock_lost'] if was_aligned else []

    def push(self, word, sample_index):
        valid = (word >> 13) & 1
        sync = (word >> 12) & 1
        data = signed(word & 0x3FF, 10)
        events = []

        # loss of lock and alignment
        if self.aligned and not valid:
            self.lose_lock()
            events.append('lock_lost')
            return events
        if not self.aligned:
            if valid and sync:
                self.start_alignment()
                events.append('aligned')
            else:
                return events
        elif sync:
            expected = self.first_sample is None and self.next_pair % SEGMENT_PAIRS == 0
            if not expected:
                self.start_alignment()
                events.append('aligned')

        # pair assembly
        if self.first_sample is None:
            self.first_sample = data
            self.first_index = sample_index
            return events
        events.append(self.make_pair(self.first_sample, data))
        self.first_sample = None
        return events

    def make_pair(self, x0, x1):
        index = self.next_pair
        self.next_pair += 1
        pair_in_segment = index % SEGMENT_PAIRS
        field_length = self.registers.field_length
        # a number at or above a lowered field_length also wraps to 0
        if pair_in_segment == 0 and index > 0:
            self.segment_index = self.segment_index + 1 if self.segment_index + 1 < field_length else 0
        seg_start = pair_in_segment == 0
        return Pair(
            index=index,
            x0=x0,
            x1=x1,
            sample_index=self.first_index,
            pair_in_segment=pair_in_segment,
            segment_index=self.segment_index,
            seg_start=seg_start,
            field_start=seg_start and self.segment_index == 0 and self.field_loaded,
            last_segment=self.field_loaded and self.segment_index == field_length - 1,
            field_loaded=self.field_loaded,
        )
