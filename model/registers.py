# ============================================================================
# registers.py : register map and memory access
# ============================================================================

from formats import FIELD_LENGTH_MIN, IMAGE_WORDS

# release 3.0 (release 2.1 read 0x1E0C, release 2.0 0x1E0B)
ID_VALUE = 0x1E0D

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
    'SEARCH_THRESHOLD': (0x03FF, 150),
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
IMAGES = (MEMORY_IMAGE_A, MEMORY_IMAGE_B)

NAMES = {value: key for key, value in ADDRESS.items()}
MEMORY_REGISTERS = ('MEM_SELECT', 'MEM_ADDRESS', 'MEM_DATA0', 'MEM_DATA1', 'MEM_DATA2', 'MEM_DATA3')
READ_ELSEWHERE = ('STATUS', 'WEIGHT', 'EARLY_LAG', 'EARLY_MAGNITUDE', 'LATE_LAG', 'LATE_MAGNITUDE')


class Registers:

    def __init__(self):
        self.values = {name: reset for name, (_, reset) in WRITABLE.items()}
        self.irq = 0
        self.images = [[0] * IMAGE_WORDS, [0] * IMAGE_WORDS]
        self.command_hook = None
        self.control_hook = None
        self.memory_held = None
        self.access = None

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

    @property
    def memory_busy(self):
        return self.access is not None

    def raise_irq(self, bit):
        self.irq |= 1 << bit

    # STATUS, WEIGHT and the report registers belong to the datapath units
    def read(self, address):
        name = NAMES.get(address)
        if name == 'ID':
            return ID_VALUE
        if name in WRITABLE:
            return self.values[name]
        if name == 'IRQ':
            return self.irq
        if name in READ_ELSEWHERE:
            raise ValueError(f'{name} is not kept by the register model')
        return 0

    # register writes
    def write(self, address, data):
        name = NAMES.get(address)
        if name in MEMORY_REGISTERS and self.memory_busy:
            return
        if name in WRITABLE:
            mask, _ = WRITABLE[name]
            self.values[name] = data & mask
            if name == 'CONTROL':
                if self.datapath_reset:
                    self.abort_access()
                self.control_hook()
        elif name == 'IRQ':
            self.irq &= ~data
        elif name == 'COMMAND':
            self.command_hook(data & 0x7)
        elif name == 'MEM_COMMAND':
            self.memory_command(data & 1)

    # ========================================================================
    # Memory access
    # ========================================================================

    # Every memory sits behind logic on the datapath reset. A command made
    # while an access is under way is lost, and the interrupt tells the host
    # that it did not wait for memory busy to clear.
    def memory_command(self, write):
        if self.memory_busy or self.datapath_reset:
            self.raise_irq(IRQ_MEMORY_REFUSED)
            return
        if write and self.values['MEM_SELECT'] not in IMAGES:
            self.next_address()
            return
        self.access = 'write' if write else 'read'
        self.serve_access()

    # An access waits while a save and load sequence owns the images or the
    # training estimator owns the channel estimate. Any other access ends
    # within one symbol, long before the next frame can arrive, so the model
    # ends it at once. Reads of the delay line and the channel estimate leave
    # MEM_DATA alone, because the model keeps neither memory's words.
    def serve_access(self):
        if self.access is None:
            return
        select = self.values['MEM_SELECT']
        if self.memory_held is not None and self.memory_held(select):
            return
        if select in IMAGES:
            image = self.images[select]
            address = self.values['MEM_ADDRESS'] & (IMAGE_WORDS - 1)
            if self.access == 'write':
                word = 0
                for part in range(4):
                    word |= self.values[f'MEM_DATA{part}'] << (16 * part)
                image[address] = word
            else:
                for part in range(4):
                    self.values[f'MEM_DATA{part}'] = image[address] >> (16 * part) & 0xFFFF
        self.access = None
        self.next_address()

    def next_address(self):
        self.values['MEM_ADDRESS'] = (self.values['MEM_ADDRESS'] + 1) & 0x1FF

    def abort_access(self):
        if self.access is not None:
            self.access = None
            self.raise_irq(IRQ_MEMORY_REFUSED)
