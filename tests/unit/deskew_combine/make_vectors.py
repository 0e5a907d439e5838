#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py
# Lane words and expected groups for the deskew testbench
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import channel  # noqa: E402

SECTORS = 9
GAP_WORDS = 24
INSIDE_MARK_SECTOR = 1
SEED = 7

# Second lane's mark against the reference lane's, in words
SECOND_MARK_SHIFT = {6: -10, 7: 8}


def main(folder):
    rng = np.random.default_rng(SEED)
    settings = []
    reference = []
    second = []
    reference_marks = []
    second_marks = []
    sector_marks = []
    position = 4 * GAP_WORDS
    reference.append(rng.integers(-32, 32, 4 * GAP_WORDS))
    second.append(rng.integers(-32, 32, 4 * GAP_WORDS))
    for sector in range(SECTORS):
        offset = int(rng.integers(0, 32)) if sector else 31
        weight0 = int(rng.integers(0, 16))
        weight1 = int(rng.integers(0, 16))
        shift = int(rng.integers(0, 8))
        settings.append((offset, weight0, weight1, shift))

        # Both marks on the word taken at the same strobe, unless shifted
        second_mark = position + 4 * SECOND_MARK_SHIFT.get(sector, 0)
        reference_marks.append(position)
        second_marks.append(second_mark)
        sector_marks.append((position // 4, second_mark // 4))
        if sector == INSIDE_MARK_SECTOR:
            reference_marks.append(position + 4 * 4000)
            second_marks.append(position + 4 * 4000)

        # Sector, the second lane's extra offset samples, then the gap
        words = channel.SECTOR_BITS // 4 + (offset + 3) // 4 + GAP_WORDS
        reference.append(rng.integers(-32, 32, 4 * words))
        second.append(rng.integers(-32, 32, 4 * words))
        position += 4 * words

    reference = np.concatenate(reference)
    second = np.concatenate(second)
    reference_lines = channel.pack_words(reference, reference_marks)
    second_lines = channel.pack_words(second, second_marks)
    sectors = channel.receive(reference_lines, second_lines, settings)
    assert len(sectors) == SECTORS

    with open(os.path.join(folder, "reference.hex"), "w") as handle:
        handle.writelines(f"{line & 0x1FFFFFF:07x}\n" for line in reference_lines)
    with open(os.path.join(folder, "second.hex"), "w") as handle:
        handle.writelines(f"{line & 0x1FFFFFF:07x}\n" for line in second_lines)
    with open(os.path.join(folder, "marks.hex"), "w") as handle:
        handle.writelines(f"{reference_word:05x}{second_word:05x}\n" for reference_word, second_word in sector_marks)
    with open(os.path.join(folder, "settings.hex"), "w") as handle:
        for offset, weight0, weight1, shift in settings:
            handle.write(f"{(shift << 13) | (weight1 << 9) | (weight0 << 5) | offset:04x}\n")
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for samples in sectors:
            fields = (np.asarray(samples) & 63).reshape(-1, 4)
            for group in fields:
                value = int(group[0]) | int(group[1]) << 6 | int(group[2]) << 12 | int(group[3]) << 18
                handle.write(f"{value:06x}\n")
    print(f"{len(reference_lines)} words per lane, {SECTORS} sectors")


if __name__ == "__main__":
    main(sys.argv[1])
