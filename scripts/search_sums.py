#!/usr/bin/env python3
# ============================================================================
# search_sums.py : field sync search sums under a 0 dB echo
# ============================================================================

import math
import sys
import time
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from channel import Channel
from make_cases import Stream
from registers import ADDRESS, Registers
from sample_port import Pair, SamplePort
from training import Training

SWEEP_SEED = 37
SWEEP_STREAMS = 300
CORNER_STREAMS = 10
DELAY_MIN = 20
DELAY_MAX = 480
NOISE_MAX = 2.0

# three field sync segments (0, 6 and 12) and ten data segments a stream
FIELD_LENGTH = 6
SEGMENTS = 13
LEAD_SAMPLES = 10

SEGMENTS_PER_SECOND = 12935
THRESHOLDS = (128, 140, 150, 160, 170, 180, 190, 200)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

# The model's own sample port and estimator form the sums. The field counter
# is never loaded, so no capture starts and every segment is searched.
def search_sums(seed, paths, noise):
    stream = Stream(seed, Channel(paths=paths, noise=noise), field_length=FIELD_LENGTH,
                    first_segment=0, segments=SEGMENTS, lead_samples=LEAD_SAMPLES)
    registers = Registers()
    registers.write(ADDRESS["FIELD_LENGTH"], FIELD_LENGTH)
    port = SamplePort(registers)
    training = Training(registers)
    for index, word in enumerate(stream.words()):
        for event in port.push(word, index):
            if isinstance(event, Pair):
                training.step(event)
    sums = training.search_sums
    assert len(sums) == SEGMENTS, len(sums)
    return sums


def stream_settings():
    rng = np.random.default_rng(SWEEP_SEED)
    settings = []
    for count in range(SWEEP_STREAMS):
        delay = int(rng.integers(DELAY_MIN, DELAY_MAX + 1))
        noise = float(rng.uniform(0.0, NOISE_MAX))
        settings.append(("sweep", 1000 + count, delay, noise))
    seed = 1000 + SWEEP_STREAMS
    for delay in (DELAY_MIN, DELAY_MAX):
        for noise in (0.0, NOISE_MAX):
            for _ in range(CORNER_STREAMS):
                settings.append(((delay, noise), seed, delay, noise))
                seed += 1
    return settings


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Gaussian tail of mean 0 and the measured sd, not a count of strobes
def false_strobe_seconds(threshold, sd):
    share = 0.5 * math.erfc(threshold / (sd * math.sqrt(2.0)))
    return 1.0 / (SEGMENTS_PER_SECOND * share)


def duration(seconds):
    for unit, length in (("years", 365.25 * 86400), ("days", 86400), ("h", 3600), ("min", 60)):
        if seconds >= length:
            return f"{seconds / length:.3g} {unit}"
    return f"{seconds:.3g} s"


def sum_row(name, values):
    values = np.array(values)
    low_1, low_5 = np.percentile(values, (1, 5))
    return (f"{name:26s} {len(values):5d} {values.min():6d} {low_1:6.0f} {low_5:6.0f} "
            f"{values.mean():6.1f} {values.std():5.1f} {values.max():7d}")


def main():
    started = time.time()
    echo_fields, main_fields, data_sums = [], [], []
    corners = {}
    for group, seed, delay, noise in stream_settings():
        echo = search_sums(seed, [(0, 1.0), (delay, 1.0)], noise)
        clean = search_sums(seed, [(0, 1.0)], noise)
        fields = echo[::FIELD_LENGTH]
        echo_fields += fields
        main_fields += clean[::FIELD_LENGTH]
        data_sums += [value for index, value in enumerate(echo) if index % FIELD_LENGTH]
        if group != "sweep":
            corners.setdefault(group, []).extend(fields)

    data = np.array(data_sums)
    data_sd = data.std()
    echo_array = np.array(echo_fields)
    print("search_sums.py: field sync search sums of the model's streams")
    print(f"{SWEEP_STREAMS} streams with delay {DELAY_MIN} to {DELAY_MAX} symbols and noise 0 to "
          f"{NOISE_MAX:g} LSB, uniform, and {CORNER_STREAMS} at each corner,")
    print(f"{SEGMENTS} segments each with FIELD_LENGTH {FIELD_LENGTH} (3 field syncs), seed {SWEEP_SEED}")
    print()

    print(f"{'Search sums':26s} {'count':>5s} {'lowest':>6s} {'1%':>6s} {'5%':>6s} "
          f"{'mean':>6s} {'sd':>5s} {'highest':>7s}")
    print(sum_row("field sync, 0 dB echo", echo_fields))
    print(sum_row("field sync, main path", main_fields))
    print(sum_row("data segments, 0 dB echo", data_sums))
    print()

    print(f"{'Corner, 0 dB echo':26s} {'count':>5s} {'lowest':>6s} {'mean':>6s} {'highest':>7s}")
    for (delay, noise), values in corners.items():
        name = f"{delay} symbols, {noise:g} LSB"
        print(f"{name:26s} {len(values):5d} {min(values):6d} {np.mean(values):6.1f} {max(values):7d}")
    print()

    print(f"{'Threshold':>9s} {'sd above 0':>10s} {'field syncs found':>17s} {'false strobe every':>18s}")
    for threshold in THRESHOLDS:
        found = np.mean(echo_array >= threshold)
        print(f"{threshold:9d} {threshold / data_sd:10.1f} {100 * found:16.1f}% "
              f"{duration(false_strobe_seconds(threshold, data_sd)):>18s}")
    print(f"false strobes at {SEGMENTS_PER_SECOND} segments/s from a Gaussian tail of mean 0 "
          f"and the data segments' sd ({data_sd:.1f})")
    print(f"{time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
