# ============================================================================
# path_tracker.py : main-path weight, swap, save and reload
# ============================================================================

from formats import IMAGE_FB_BASE, IMAGE_HEADER, WINDOW_SLOTS, WINDOWS
from registers import IRQ_IMAGE_STALE

COMMAND_LOAD_A = 0
COMMAND_LOAD_B = 1
COMMAND_SWAP = 2

SAVE_STEPS = 5
FF_LOAD_STEP = 5
WINDOW_STEP = 40
SHADOW_LENGTH = 34
LAST_STEP = FF_LOAD_STEP + WINDOW_STEP * WINDOWS


def window_load_step(window):
    return FF_LOAD_STEP + WINDOW_STEP * (window + 1)


def header_fields(word):
    valid = word >> 63 & 1
    lag = word >> 48 & 0x3FF
    starts = [word >> (10 * window) & 0x3FF for window in range(WINDOWS)]
    return valid, lag, starts


def header_word(lag, starts):
    word = 1 << 63 | (lag & 0x3FF) << 48
    for window, start in enumerate(starts):
        word |= start << (10 * window)
    return word


class PathTracker:

    def __init__(self, registers):
        self.registers = registers
        self.weight = 0
        self.reference = 0
        self.report = None
        self.pending = 0
        self.sequence = None
        self.swaps = []
        self.refusals = []

    def command(self, bits):
        self.pending |= bits

    @property
    def busy(self):
        return self.sequence is not None

    # reports
    def take_report(self, report):
        self.report = report
        total = report.early_magnitude + report.late_magnitude
        share = 0 if total == 0 else min(255, (256 * report.late_magnitude) // total)
        self.weight += (share - self.weight) >> self.registers.weight_rate
        if not self.registers.tracker_enable:
            return
        if self.reference == 0 and self.weight >= self.registers.threshold_high:
            self.pending |= 1 << COMMAND_SWAP
        if self.reference == 1 and self.weight <= self.registers.threshold_low:
            self.pending |= 1 << COMMAND_SWAP

    def image_usable(self, image):
        valid, lag, _ = header_fields(self.registers.images[image][IMAGE_HEADER])
        if not valid:
            return False
        if self.report is None:
            return True
        reported = self.report.late_lag if image else self.report.early_lag
        return abs(lag - reported) <= self.registers.lag_tolerance

    # start of a sequence at symbol S
    def swap_point(self, pair, symbol):
        if self.sequence is not None or not self.pending:
            return False
        if pair.pair_in_segment != 0 or pair.segment_index != self.registers.swap_segment:
            return False
        command = (self.pending & -self.pending).bit_length() - 1
        self.pending &= ~(1 << command)
        save = command == COMMAND_SWAP
        target = 1 - self.reference if save else command
        if not self.image_usable(target):
            self.registers.raise_irq(IRQ_IMAGE_STALE)
            self.refusals.append((symbol, command))
            return False
        self.sequence = {
            'start': symbol,
            'step': 0,
            'save': save,
            'saved': self.reference,
            'target': target,
        }
        self.reference = target
        self.swaps.append((symbol, command, target))
        return True

    # Save steps read the taps used in the symbol, so they run before LMS.
    # Steps count strobed pairs, so a sequence goes on across a realignment.
    def save_step(self, symbol, feedforward, feedback):
        if self.sequence is None or not self.sequence['save']:
            return
        step = self.sequence['step']
        image = self.registers.images[self.sequence['saved']]
        if step == 0:
            image[0:IMAGE_FB_BASE] = feedforward.words()
        elif 2 <= step < SAVE_STEPS + 1:
            window = step - 2
            base = IMAGE_FB_BASE + WINDOW_SLOTS * window
            image[base:base + WINDOW_SLOTS] = feedback.words(window)
        if step == SAVE_STEPS - 1:
            _, old_lag, _ = header_fields(image[IMAGE_HEADER])
            lag = old_lag
            if self.report is not None:
                lag = self.report.late_lag if self.sequence['saved'] else self.report.early_lag
            image[IMAGE_HEADER] = header_word(lag, feedback.starts)

    # load steps replace the taps after the LMS update of the symbol
    def load_step(self, symbol, feedforward, feedback):
        if self.sequence is None:
            return
        step = self.sequence['step']
        image = self.registers.images[self.sequence['target']]
        _, _, starts = header_fields(image[IMAGE_HEADER])
        if step == FF_LOAD_STEP:
            feedforward.load_words(image[0:IMAGE_FB_BASE])
        for window in range(WINDOWS):
            if step == window_load_step(window):
                base = IMAGE_FB_BASE + WINDOW_SLOTS * window
                feedback.load_window(window, starts[window], image[base:base + WINDOW_SLOTS])
        self.sequence['step'] += 1
        if step == LAST_STEP:
            self.sequence = None
