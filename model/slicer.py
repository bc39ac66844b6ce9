# ============================================================================
# slicer.py : decision, soft value and error sign
# ============================================================================

from dataclasses import dataclass

from formats import LEVEL_STEP, SOFT_SHIFT, Y_WIDTH, fits, sat


@dataclass
class Decision:
    code: int
    level: int
    soft: int
    error_sign: int
    error: int


def slice_symbol(y):
    assert fits(y, Y_WIDTH)
    code = min(7, max(0, (y >> 12) + 4))
    level = 2 * code - 7
    error = y - LEVEL_STEP * level
    error_sign = 1 if error >= 0 else -1
    soft = sat(y >> SOFT_SHIFT, 8)
    return Decision(code, level, soft, error_sign, error)
