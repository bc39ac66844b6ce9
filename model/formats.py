# ============================================================================
# formats.py : fixed-point helpers and shared sizes
# ============================================================================

SEGMENT_PAIRS = 832
FIELD_LENGTH_MIN = 6
PN_FIRST_SYMBOL = 4
PN_LENGTH = 511

FF_TAPS = 32
FF_MAIN_TAP = 2
FF_SHIFT = 7
FF_SUM_WIDTH = 24
LMS_DELAY = 2
FF_HISTORY = FF_TAPS + 2 * LMS_DELAY

COEF_WIDTH = 16
FB_FRACTION_BITS = 6
FB_ACCUMULATOR_WIDTH = COEF_WIDTH + FB_FRACTION_BITS
WINDOWS = 4
WINDOW_TAPS = 32
SPAN = 1024
START_MAX = SPAN - WINDOW_TAPS + 1
WINDOW_SUM_WIDTH = 24
Y_WIDTH = 27
LEVEL_STEP = 2048
SOFT_SHIFT = 8

CAPTURE_PAIRS = 1024
LAGS = 1024

IMAGE_WORDS = 64
IMAGE_HEADER = 63
IMAGE_FB_BASE = 8

RESET_MAIN_GAIN = 8192
RESET_STARTS = (1, 33, 65, 97)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
