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
FEEDBACK_TAPS = 96
WINDOWS = 4
WINDOW_TAPS = FEEDBACK_TAPS // WINDOWS
WINDOW_LANES = 4
WINDOW_SLOTS = WINDOW_TAPS // WINDOW_LANES
SPAN = 1024
START_MAX = SPAN - WINDOW_TAPS + 1
PRODUCT_WIDTH = 19
WINDOW_SUM_WIDTH = PRODUCT_WIDTH + (WINDOW_TAPS - 1).bit_length()
Y_WIDTH = 27
LEVEL_STEP = 2048
SOFT_SHIFT = 8

CAPTURE_PAIRS = 1024
LAGS = 1024

IMAGE_WORDS = 64
IMAGE_HEADER = 63
IMAGE_FB_BASE = 8

RESET_MAIN_GAIN = 8192
RESET_STARTS = tuple(1 + WINDOW_TAPS * window for window in range(WINDOWS))


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
