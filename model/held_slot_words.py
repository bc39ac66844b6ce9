#!/usr/bin/env python3
# ============================================================================
# held_slot_words.py : expected words of the bench's held-slot checks
# ============================================================================

import sys

sys.dont_write_bytecode = True
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from equalizer import Equalizer
from registers import ADDRESS

# Stream of check_held_slot in tb/iloilo_tb.sv: pairs 0 to LATE_PAIR of an
# alignment, every sample 0 except the second samples below, with LMS of the
# feedforward filter on at mu_ff = 0 from reset taps
LATE_PAIR = 30
CHOSEN_X1 = {LATE_PAIR - 5: -512, LATE_PAIR - 1: -96}
SETUP = [(ADDRESS['STEP'], 0x0600), (ADDRESS['CONTROL'], 0x0001)]

# Release 2.1: check_held_slot_feedback sends the same stream with feedback
# LMS on as well, at mu_fb = 8 and mu_ff = 0, so that the feedback taps are
# not 0 at the late pair (python3 model/held_slot_words.py --feedback)
SETUP_FEEDBACK = [(ADDRESS['STEP'], 0x0800), (ADDRESS['CONTROL'], 0x0003)]


def stimulus():
    words = []
    for pair in range(LATE_PAIR + 1):
        sync = 1 << 12 if pair == 0 else 0
        words.append(1 << 13 | sync)
        words.append(1 << 13 | CHOSEN_X1.get(pair, 0) & 0x3FF)
    return words


def main():
    setup = SETUP_FEEDBACK if '--feedback' in sys.argv[1:] else SETUP
    equalizer = Equalizer()
    for address, data in setup:
        equalizer.write(address, data)
    outputs = equalizer.run(stimulus())
    assert len(outputs) == LATE_PAIR

    # one line per symbol, by the pair whose flags it carries
    for output in outputs:
        print(f'{output.pair - 1:2d} {output.word():04X}')


if __name__ == '__main__':
    main()
