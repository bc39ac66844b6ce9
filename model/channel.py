# ============================================================================
# channel.py : 8-VSB test streams through echo channels
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from formats import PN_FIRST_SYMBOL, PN_LENGTH, SEGMENT_PAIRS
from pn511 import pn511_signs

SEGMENT_SYNC = (5, -5, -5, 5)
LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
SAMPLE_SCALE = 32
SAMPLE_MAX = 511
SAMPLE_MIN = -512


@dataclass
class Channel:
    # (delay in symbols, gain) of every path, the first one the reference
    paths: list = field(default_factory=lambda: [(0, 1.0)])
    noise: float = 0.0


def symbol_stream(rng, field_length, first_segment, segments):
    signs = pn511_signs()
    symbols = []
    for count in range(segments):
        segment = (first_segment + count) % field_length
        data = rng.choice(LEVELS, SEGMENT_PAIRS)
        data[0:4] = SEGMENT_SYNC
        if segment == 0:
            data[PN_FIRST_SYMBOL:PN_FIRST_SYMBOL + PN_LENGTH] = 5 * np.array(signs)
        symbols.append(data)
    return np.concatenate(symbols).astype(np.int64)


# The symbol's full value is on the second sample of its pair, and the first
# sample lies halfway from the previous symbol.
def pulse(symbols):
    previous = np.concatenate(([0], symbols[:-1]))
    samples = np.empty(2 * len(symbols))
    samples[0::2] = SAMPLE_SCALE * (previous + symbols) / 2
    samples[1::2] = SAMPLE_SCALE * symbols
    return samples


def through_channel(rng, symbols, channel, lead_symbols=0):
    padded = np.concatenate((np.zeros(lead_symbols, dtype=np.int64), symbols))
    clean = pulse(padded)
    received = np.zeros_like(clean)
    for delay, gain in channel.paths:
        shift = 2 * delay
        received[shift:] += gain * clean[:len(clean) - shift]
    if channel.noise:
        received += rng.normal(0.0, channel.noise, len(received))
    samples = np.clip(np.round(received), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return samples[2 * lead_symbols:]


def stimulus_words(samples, sync_samples, valid=None):
    words = []
    for index, sample in enumerate(samples):
        is_valid = 1 if valid is None else int(valid[index])
        word = is_valid << 13 | (int(sample) & 0x3FF)
        if index in sync_samples:
            word |= 1 << 12
        words.append(word)
    return words


def pause_word(periods):
    assert 1 <= periods < (1 << 14)
    return 0x8000 | periods
