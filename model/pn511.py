# ============================================================================
# pn511.py : field sync PN511 sequence (ATSC A/53 Part 2, section 5.3.2.1)
# ============================================================================

from formats import PN_LENGTH


def pn511_chips(count=PN_LENGTH):
    register = 0b000000010
    chips = []
    for _ in range(count):
        chips.append((register >> 8) & 1)
        feedback = ((register >> 8) ^ (register >> 7) ^ (register >> 5)
                    ^ (register >> 4) ^ (register >> 2) ^ (register >> 1)) & 1
        register = ((register << 1) | feedback) & 0x1FF
    return chips


def pn511_signs(count=PN_LENGTH):
    return [1 if chip else -1 for chip in pn511_chips(count)]
