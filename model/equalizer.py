# ============================================================================
# equalizer.py : symbol-level model of the whole die
# ============================================================================

from dataclasses import dataclass

from feedback import Feedback
from feedforward import Feedforward
from formats import LMS_DELAY
from path_tracker import PathTracker
from registers import (IMAGES, IRQ_LOCK_LOST, IRQ_REPORT, IRQ_TRAINING_UNFINISHED,
                       MEMORY_ESTIMATE, Registers)
from sample_port import SamplePort
from slicer import slice_symbol
from training import AmbiguousTiming, Training

END_STIMULUS = 0xFFFF
PAUSE_BIT = 0x8000


@dataclass
class Output:
    field_sync: int
    seg_sync: int
    code: int
    soft: int
    sample_index: int
    pair: int

    def word(self):
        return (self.field_sync << 12 | self.seg_sync << 11
                | self.code << 8 | (self.soft & 0xFF))


class Equalizer:

    def __init__(self):
        self.registers = Registers()
        self.registers.command_hook = self.command
        self.registers.control_hook = self.control
        self.registers.memory_held = self.memory_held
        self.sample_port = SamplePort(self.registers)
        self.outputs = []
        self.lock_losses = 0
        self.report_log = []
        self.reset_datapath()

    # the register file and the images keep their contents
    def reset_datapath(self):
        self.sample_port.lose_lock()
        self.feedforward = Feedforward()
        self.feedback = Feedback()
        self.training = Training(self.registers)
        self.tracker = PathTracker(self.registers)
        self.errors = []
        self.previous_pair = None

    def control(self):
        if self.registers.datapath_reset:
            self.reset_datapath()
        elif self.registers.sample_reset:
            if self.sample_port.aligned:
                self.lock_lost()
            self.sample_port.lose_lock()

    def memory_held(self, select):
        if select in IMAGES:
            return self.tracker.busy
        if select == MEMORY_ESTIMATE:
            return self.training.busy
        return False

    def in_reset(self):
        return self.registers.datapath_reset or self.registers.sample_reset

    # pending requests live in the tracker, so a datapath reset drops them
    def command(self, bits):
        if not self.registers.datapath_reset:
            self.tracker.command(bits)

    def write(self, address, data):
        self.registers.write(address, data)

    # stream events
    def lock_lost(self):
        self.lock_losses += 1
        self.registers.raise_irq(IRQ_LOCK_LOST)
        self.discard_training()
        self.previous_pair = None

    def aligned(self):
        self.discard_training()
        self.feedforward.clear_history()
        self.feedback.clear_history()
        self.errors = []
        self.previous_pair = None

    def discard_training(self):
        unfinished = self.training.unfinished
        self.training.discard()
        if self.training.unfinished != unfinished:
            self.registers.raise_irq(IRQ_TRAINING_UNFINISHED)
        self.registers.serve_access()

    def run(self, stimulus, actions=()):
        actions = sorted(actions)
        action_index = 0
        sample_index = 0
        for word in stimulus:
            if word == END_STIMULUS:
                break
            if word & PAUSE_BIT:
                if self.sample_port.pause():
                    self.lock_lost()
                continue
            if self.in_reset():
                sample_index += 1
                continue
            while action_index < len(actions) and actions[action_index][0] <= sample_index:
                _, address, data = actions[action_index]
                self.write(address, data)
                action_index += 1
            for event in self.sample_port.push(word, sample_index):
                if event == 'lock_lost':
                    self.lock_lost()
                elif event == 'aligned':
                    self.aligned()
                else:
                    self.symbol(event)
            sample_index += 1
        return self.outputs

    # one symbol per pair
    def symbol(self, pair):
        registers = self.registers
        tracker = self.tracker
        n = pair.index

        # swap point, with the report timing it depends on
        window = self.training.report_window()
        at_swap_point = (pair.pair_in_segment == 0
                         and pair.segment_index == registers.swap_segment)
        if window and at_swap_point and window[0] < n <= window[1]:
            if tracker.pending or registers.tracker_enable:
                raise AmbiguousTiming(f'swap point at pair {n}')
        tracker.swap_point(pair, n)

        # filters and slicer
        self.feedforward.shift_in(pair.x0, pair.x1)
        ff_sum = self.feedforward.output()
        y = ff_sum + sum(self.feedback.window_sums())
        decision = slice_symbol(y)

        # save before LMS, load after it
        tracker.save_step(n, self.feedforward, self.feedback)
        self.feedback.record(decision.level)
        self.errors.append(decision.error_sign)
        if n >= LMS_DELAY + 1:
            error_sign = self.errors[-1 - LMS_DELAY]
            if registers.lms_ff_enable:
                self.feedforward.update(error_sign, registers.mu_ff)
            if registers.lms_fb_enable:
                self.feedback.update(error_sign, registers.mu_fb)
        tracker.load_step(n, self.feedforward, self.feedback)

        # training estimator
        unfinished = self.training.unfinished
        strobe, report = self.training.step(pair)
        if self.training.unfinished != unfinished:
            registers.raise_irq(IRQ_TRAINING_UNFINISHED)
        if strobe:
            self.sample_port.load_field()
        if report is not None:
            registers.raise_irq(IRQ_REPORT)
            tracker.take_report(report)
            self.report_log.append((n, self.training.capture_end, report, tracker.weight))

        # a waiting memory access runs once the sequence or the field ends
        registers.serve_access()

        # decision n carries the flags of pair n-1
        previous = self.previous_pair
        if previous is not None and n >= 1:
            self.outputs.append(Output(
                field_sync=int(previous.field_start),
                seg_sync=int(previous.seg_start),
                code=decision.code,
                soft=decision.soft,
                sample_index=previous.sample_index,
                pair=n,
            ))
        self.previous_pair = pair
