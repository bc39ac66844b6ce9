# ============================================================================
# registers.py : register map and memory access
# ============================================================================

from formats import FIELD_LENGTH_MIN, IMAGE_WORDS

ID_VALUE = 0x1E0A

ADDRESS = {
    'ID': 0x00,
    'CONTROL': 0x01,
    'STATUS': 0x02,
    'IRQ': 0x03,
    'STEP': 0x04,
    'FIELD_LENGTH': 0x05,
    'CAPTURE_LEAD': 0x06,
    'SEARCH_THRESHOLD': 0x07,
    'MIN_SEPARATION': 0x08,
    'WEIGHT_RATE': 0x09,
    'THRESHOLDS': 0x0A,
    'LAG_TOLERANCE': 0x0B,
    'SWAP_SEGMENT': 0x0C,
    'WEIGHT': 0x0D,
    'EARLY_LAG': 0x0E,
    'EARLY_MAGNITUDE': 0x0F,
    'LATE_LAG': 0x10,
    'LATE_MAGNITUDE': 0x11,
    'COMMAND': 0x12,
    'MEM_SELECT': 0x18,
    'MEM_ADDRESS': 0x19,
    'MEM_DATA0': 0x1A,
    'MEM_DATA1': 0x1B,
    'MEM_DATA2': 0x1C,
    'MEM_DATA3': 0x1D,
    'MEM_COMMAND': 0x1E,
}

# writable registers, their masks and reset values
WRITABLE = {
    'CONTROL': (0x003F, 0x0003),
    'STEP': (0x0F0F, 0x0006),
    'FIELD_LENGTH': (0x01FF, 313),
    'CAPTURE_LEAD': (0x03FF, 16),
    'SEARCH_THRESHOLD': (0x03FF, 384),
    'MIN_SEPARATION': (0x03FF, 8),
    'WEIGHT_RATE': (0x0007, 2),
    'THRESHOLDS': (0xFFFF, 0xA060),
    'LAG_TOLERANCE': (0x03FF, 4),
    'SWAP_SEGMENT': (0x01FF, 6),
    'MEM_SELECT': (0x0003, 0),
    'MEM_ADDRESS': (0x01FF, 0),
    'MEM_DATA0': (0xFFFF, 0),
    'MEM_DATA1': (0xFFFF, 0),
    'MEM_DATA2': (0xFFFF, 0),
    'MEM_DATA3': (0xFFFF, 0),
}

IRQ_IMAGE_STALE = 0
IRQ_REPORT = 1
IRQ_LOCK_LOST = 2
IRQ_TRAINING_UNFINISHED = 3
IRQ_MEMORY_REFUSED = 4

MEMORY_IMAGE_A = 0
MEMORY_IMAGE_B = 1
MEMORY_DELAY_LINE = 2
MEMORY_ESTIMATE = 3


class Registers:

    def __init__(self):
        self.values = {name: reset for name, (_, reset) in WRITABLE.items()}
        self.irq = 0
        self.images = [[0] * IMAGE_WORDS, [0] * IMAGE_WORDS]
        self.command_hook = None
        self.control_hook = None

    # fields
    @property
    def lms_ff_enable(self):
        return bool(self.values['CONTROL'] & 1)

    @property
    def lms_fb_enable(self):
        return bool(self.values['CONTROL'] >> 1 & 1)

    @property
    def tracker_enable(self):
        return bool(self.values['CONTROL'] >> 2 & 1)

    @property
    def datapath_reset(self):
        return bool(self.values['CONTROL'] >> 3 & 1)

    @property
    def sample_reset(self):
        return bool(self.values['CONTROL'] >> 4 & 1)

    @property
    def mu_ff(self):
        return self.values['STEP'] & 0xF

    @property
    def mu_fb(self):
        return min(8, self.values['STEP'] >> 8 & 0xF)

    @property
    def field_length(self):
        return max(FIELD_LENGTH_MIN, self.values['FIELD_LENGTH'])

    @property
    def capture_lead(self):
        return self.values['CAPTURE_LEAD']

    @property
    def search_threshold(self):
        return self.values['SEARCH_THRESHOLD']

    @property
    def min_separation(self):
        return self.values['MIN_SEPARATION']

    @property
    def weight_rate(self):
        return self.values['WEIGHT_RATE']

    @property
    def threshold_low(self):
        return self.values['THRESHOLDS'] & 0xFF

    @property
    def threshold_high(self):
        return self.values['THRESHOLDS'] >> 8

    @property
    def lag_tolerance(self):
        return self.values['LAG_TOLERANCE']

    @property
    def swap_segment(self):
        return self.values['SWAP_SEGMENT']

    def raise_irq(self, bit):
        self.irq |= 1 << bit

    # register writes
    def write(self, address, data):
        names = {value: key for key, value in ADDRESS.items()}
        name = names.get(address)
        if name in WRITABLE:
            mask, _ = WRITABLE[name]
            self.values[name] = data & mask
            if name == 'CONTROL':
                self.control_hook()
        elif name == 'IRQ':
            self.irq &= ~data
        elif name == 'COMMAND':
            self.command_hook(data & 0x7)
        elif name == 'MEM_COMMAND':
            self.memory_command(data & 1)

    # every memory sits behind logic on the datapath reset
    def memory_command(self, write):
        select = self.values['MEM_SELECT']
        address = self.values['MEM_ADDRESS']
        if self.datapath_reset:
            self.raise_irq(IRQ_MEMORY_REFUSED)
            return
        if write and select in (MEMORY_IMAGE_A, MEMORY_IMAGE_B):
            word = 0
            for part in range(4):
                word |= self.values[f'MEM_DATA{part}'] << (16 * part)
            self.images[select][address & (IMAGE_WORDS - 1)] = word
        self.values['MEM_ADDRESS'] = (address + 1) & 0x1FF
