# ============================================================================
# test_model.py : quick self-test of the reference model
# ============================================================================

import sys

sys.dont_write_bytecode = True
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from channel import Channel, stimulus_words, through_channel
from equalizer import Equalizer
from feedforward import words_to_taps
from formats import IMAGE_FB_BASE, IMAGE_HEADER, SEGMENT_PAIRS, WINDOW_SLOTS
from path_tracker import header_word, window_load_step
from pn511 import pn511_chips
from registers import ADDRESS, IRQ_MEMORY_REFUSED, Registers


# first chips of the field sync PN511 of ATSC A/53 Part 2, section 5.3.2.1
PN511_FIRST_CHIPS = '0000 0001 0111 1111 1100 1010 1010 1110'


def check_pn511_start(chips):
    expected = [int(chip) for chip in PN511_FIRST_CHIPS.replace(' ', '')]
    assert chips[:len(expected)] == expected, ''.join(str(chip) for chip in chips[:len(expected)])


def check_pn511_period(chips):
    assert len(chips) == 1022
    assert chips[:511] == chips[511:]
    assert sum(chips[:511]) == 256
    for period in range(1, 511):
        assert chips[:511] != chips[period:period + 511], period


def run_stream(symbols, channel, setup=(), valid=None):
    rng = np.random.default_rng(5)
    samples = through_channel(rng, symbols, channel)
    sync = set(range(0, len(samples), 2 * SEGMENT_PAIRS))
    equalizer = Equalizer()
    for address, data in setup:
        equalizer.write(address, data)
    outputs = equalizer.run(stimulus_words(samples, sync, valid))
    indices = np.array([output.sample_index // 2 for output in outputs])
    levels = np.array([2 * output.code - 7 for output in outputs])
    return levels, symbols[indices], indices


def image_setup(words):
    setup = [(ADDRESS['MEM_SELECT'], 0), (ADDRESS['MEM_ADDRESS'], 0)]
    for word in words:
        for part in range(4):
            setup.append((ADDRESS[f'MEM_DATA{part}'], word >> (16 * part) & 0xFFFF))
        setup.append((ADDRESS['MEM_COMMAND'], 1))
    return setup


def echo_image(delay, gain_word):
    words = [0] * 64
    words[0] = 8192 << 32
    window_tap = delay - 1
    words[IMAGE_FB_BASE + window_tap // 4] = (gain_word & 0xFFFF) << (16 * (window_tap % 4))
    words[IMAGE_HEADER] = header_word(0, (1, 33, 65, 97))
    return words


# feedback LMS stays off: at its smallest step its misadjustment over 128
# taps is close to half the level spacing
FF_LMS_ONLY = [(ADDRESS['CONTROL'], 0x0001)]


def check_clean_channel(symbols):
    levels, truth, _ = run_stream(symbols, Channel(), FF_LMS_ONLY)
    assert len(levels) == len(symbols) - 1
    assert np.array_equal(levels, truth)


# The image is loaded during segment 0, whose end is silent and not valid, so
# the realignment at segment 1 starts with no echo left to cancel. The last
# symbol before it is +1 because decision 0 of an alignment, made from a
# cleared history and the reset taps, is +1. LMS stays off to keep it so.
def check_echo_image(symbols, gain_word):
    symbols = symbols.copy()
    symbols[SEGMENT_PAIRS - 40:SEGMENT_PAIRS - 1] = 0
    symbols[SEGMENT_PAIRS - 1] = 1
    valid = np.ones(2 * len(symbols), dtype=int)
    valid[2 * 600:2 * SEGMENT_PAIRS] = 0
    setup = [(ADDRESS['CONTROL'], 0)] + image_setup(echo_image(20, gain_word))
    setup += [(ADDRESS['SWAP_SEGMENT'], 0), (ADDRESS['COMMAND'], 1)]
    channel = Channel(paths=[(0, 1.0), (20, 1.0)])
    levels, truth, indices = run_stream(symbols, channel, setup, valid)
    second = indices >= SEGMENT_PAIRS
    assert second.sum() == 2 * SEGMENT_PAIRS - 1
    errors = np.count_nonzero(levels[second] != truth[second])
    assert errors == 0, errors


def memory_registers(registers):
    names = ['MEM_SELECT', 'MEM_ADDRESS'] + [f'MEM_DATA{part}' for part in range(4)]
    return [registers.read(ADDRESS[name]) for name in names]


# An image write is held as if a sequence owned the image. While it waits,
# the MEM registers ignore writes and a MEM_COMMAND is refused with IRQ bit 4.
def check_memory_refused():
    registers = Registers()
    registers.control_hook = lambda: None
    assert registers.read(ADDRESS['ID']) == 0x1E0D
    held = {'image': True}
    registers.memory_held = lambda select: held['image']

    # write held by the image's owner
    for name, data in (('MEM_SELECT', 1), ('MEM_ADDRESS', 5), ('MEM_DATA0', 0x1234), ('MEM_COMMAND', 1)):
        registers.write(ADDRESS[name], data)
    assert registers.memory_busy
    assert registers.irq == 0
    waiting = memory_registers(registers)

    # writes and commands while busy
    registers.write(ADDRESS['MEM_ADDRESS'], 9)
    registers.write(ADDRESS['MEM_DATA0'], 0x5678)
    assert registers.irq == 0
    registers.write(ADDRESS['MEM_COMMAND'], 0)
    assert registers.irq == 1 << IRQ_MEMORY_REFUSED
    registers.write(ADDRESS['MEM_COMMAND'], 1)
    assert memory_registers(registers) == waiting
    assert registers.memory_busy

    # the waiting write runs once released, and the bit stays set
    held['image'] = False
    registers.serve_access()
    assert not registers.memory_busy
    assert registers.images[1][5] == 0x1234
    assert registers.read(ADDRESS['MEM_ADDRESS']) == 6
    assert registers.irq == 1 << IRQ_MEMORY_REFUSED

    # a command once not busy is taken without an interrupt
    registers.write(ADDRESS['IRQ'], 1 << IRQ_MEMORY_REFUSED)
    registers.write(ADDRESS['MEM_ADDRESS'], 5)
    registers.write(ADDRESS['MEM_COMMAND'], 0)
    assert registers.irq == 0
    assert registers.read(ADDRESS['MEM_DATA0']) == 0x1234
    assert registers.read(ADDRESS['MEM_ADDRESS']) == 6

    # a datapath reset abandons a waiting access
    held['image'] = True
    registers.write(ADDRESS['MEM_COMMAND'], 1)
    registers.write(ADDRESS['CONTROL'], 0x0008)
    assert not registers.memory_busy
    assert registers.read(ADDRESS['MEM_ADDRESS']) == 6
    assert registers.irq == 1 << IRQ_MEMORY_REFUSED


# A read of image A made 20 pairs into a load waits for the load's last
# symbol (S + 165), and a second command made meanwhile is refused.
class BusyRecorder(Equalizer):

    def __init__(self):
        self.busy = []
        super().__init__()

    def symbol(self, pair):
        super().symbol(pair)
        self.busy.append(self.registers.memory_busy)


def check_held_read(symbols):
    samples = through_channel(np.random.default_rng(5), symbols[:SEGMENT_PAIRS], Channel())
    equalizer = BusyRecorder()
    setup = image_setup(echo_image(20, -2048)) + [(ADDRESS['SWAP_SEGMENT'], 0), (ADDRESS['COMMAND'], 1)]
    for address, data in setup:
        equalizer.write(address, data)
    actions = [(40, ADDRESS['MEM_ADDRESS'], 0), (40, ADDRESS['MEM_COMMAND'], 0),
               (42, ADDRESS['MEM_COMMAND'], 1), (44, ADDRESS['MEM_ADDRESS'], 7)]
    equalizer.run(stimulus_words(samples, {0}), actions)

    busy_pairs = [pair for pair, busy in enumerate(equalizer.busy) if busy]
    assert busy_pairs == list(range(20, 165)), (busy_pairs[:1], busy_pairs[-1:])
    assert equalizer.registers.irq == 1 << IRQ_MEMORY_REFUSED
    assert equalizer.registers.read(ADDRESS['MEM_ADDRESS']) == 1
    assert equalizer.registers.read(ADDRESS['MEM_DATA2']) == 0x2000


# Release 2.1: window 0's load pulse comes with pair 44, the last pair
# before smp_valid falls. The load stays pending while lock is lost, with
# the window's old start, and is made at the next strobe, pair 0 of the
# next alignment.
def check_window_load_lock_loss(symbols):
    samples = through_channel(np.random.default_rng(5), symbols[:SEGMENT_PAIRS], Channel())
    valid = np.ones(len(samples), dtype=int)
    valid[2 * window_load_step(0):] = 0
    words = echo_image(20, -2048)
    words[IMAGE_HEADER] = header_word(0, (5, 33, 65, 97))
    equalizer = Equalizer()
    setup = image_setup(words) + [(ADDRESS['SWAP_SEGMENT'], 0), (ADDRESS['COMMAND'], 1)]
    for address, data in setup:
        equalizer.write(address, data)
    equalizer.run(stimulus_words(samples, {0}, valid))

    feedback = equalizer.feedback
    assert equalizer.lock_losses == 1
    assert equalizer.tracker.sequence['step'] == window_load_step(0)
    assert feedback.starts[0] == 1

    equalizer.run(stimulus_words(samples[:16], {0}, np.ones(16, dtype=int)))
    window_words = words[IMAGE_FB_BASE:IMAGE_FB_BASE + WINDOW_SLOTS]
    assert feedback.starts[0] == 5
    assert np.array_equal(feedback.taps[0], words_to_taps(window_words))


def main():
    symbols = np.random.default_rng(1).choice([-7, -5, -3, -1, 1, 3, 5, 7], 3 * SEGMENT_PAIRS)
    symbols[0:4] = (5, -5, -5, 5)
    symbols[SEGMENT_PAIRS:SEGMENT_PAIRS + 4] = (5, -5, -5, 5)
    symbols[2 * SEGMENT_PAIRS:2 * SEGMENT_PAIRS + 4] = (5, -5, -5, 5)

    check_pn511_start(pn511_chips(32))
    check_pn511_period(pn511_chips(1022))
    check_memory_refused()
    check_held_read(symbols)
    check_clean_channel(symbols)
    check_echo_image(symbols, -2048)
    check_window_load_lock_loss(symbols)
    print('model self-test passed')


if __name__ == '__main__':
    main()
