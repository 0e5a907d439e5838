#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py
# Sectors of samples and expected LLRs for the detector testbench
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import detector  # noqa: E402

BITS = 36864
SEED = 11

# Target taps (h0..h3) and llr_shift of each sector. Random and extreme
# samples drive the state metric spread far beyond what a channel gives.
SECTORS = [
    ((2, 6, 6, 2), 2, "channel"),
    ((7, -8, 7, -8), 0, "channel"),
    ((1, 3, -2, 5), 1, "channel"),
    ((-8, -8, -8, -8), 3, "random"),
    ((7, 7, 7, 7), 2, "random"),
    ((-8, -8, -8, -8), 5, "extreme"),
    ((3, 7, 4, -1), 1, "channel"),
]


def channel_samples(rng, taps):
    bits = rng.integers(0, 2, BITS + 3)
    symbols = 1 - 2 * bits
    clean = sum(taps[tap] * symbols[3 - tap:BITS + 3 - tap] for tap in range(4))
    return np.clip(np.round(clean + rng.normal(0, 3.0, BITS)), -32, 31).astype(np.int64)


def main(folder):
    rng = np.random.default_rng(SEED)
    with open(os.path.join(folder, "samples.hex"), "w") as samples_file, \
         open(os.path.join(folder, "settings.hex"), "w") as settings_file, \
         open(os.path.join(folder, "expect.hex"), "w") as expect_file:
        for taps, shift, kind in SECTORS:
            if kind == "channel":
                samples = channel_samples(rng, taps)
            elif kind == "random":
                samples = rng.integers(-32, 32, BITS)
            else:
                samples = rng.choice([-32, 31], BITS)
            llr = detector.detect(samples, taps, shift)

            # The vectorized model against its plain definition on a few bits
            check = list(range(0, 40)) + list(rng.integers(0, BITS, 60)) + list(range(BITS - 40, BITS))
            reference = detector.detect_reference(samples, taps, shift, bits=check)
            assert all(reference[k] == llr[k] for k in check)

            word = sum((tap & 15) << (4 * index) for index, tap in enumerate(taps))
            settings_file.write(f"{(shift << 16) | word:05x}\n")
            for group in (samples & 63).reshape(-1, 4):
                samples_file.write(f"{int(group[0]) | int(group[1]) << 6 | int(group[2]) << 12 | int(group[3]) << 18:06x}\n")
            for group in (llr & 15).reshape(-1, 4):
                expect_file.write(f"{int(group[0]) | int(group[1]) << 4 | int(group[2]) << 8 | int(group[3]) << 12:04x}\n")
            print(f"taps {taps} shift {shift} {kind}: LLR histogram "
                  f"{np.bincount(llr + 7, minlength=15).tolist()}")


if __name__ == "__main__":
    main(sys.argv[1])
