# ----------------------------------------------------------------------------
# channel.py
# Recorded track, reader lanes, deskew and combine
# ----------------------------------------------------------------------------

import numpy as np

SECTOR_BITS = 36864
SAMPLES_PER_WORD = 4
SAMPLE_MIN = -32
SAMPLE_MAX = 31


def saturate6(values):
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


def preamble(length):
    """2T pattern 0011 written between sectors."""
    return ((np.arange(length) >> 1) & 1).astype(np.uint8)


class Track:
    """Recorded bits of an actuator: lead-in, sectors and gaps, in sample time."""

    def __init__(self, sectors, gaps):
        pieces = [preamble(gaps[0])]
        self.starts = []
        position = gaps[0]
        for sector, gap in zip(sectors, gaps[1:]):
            self.starts.append(position)
            pieces += [np.asarray(sector, dtype=np.uint8), preamble(gap)]
            position += len(sector) + gap
        self.bits = np.concatenate(pieces)

    def __len__(self):
        return len(self.bits)


def reader_clean(track, taps, displacement):
    """Noise-free samples of a reader that sees each bit displacement samples late."""
    bits = np.concatenate([preamble(displacement + 3), track.bits])
    symbols = 1 - 2 * bits.astype(np.int64)
    clean = sum(taps[tap] * symbols[3 - tap:len(symbols) - tap] for tap in range(4))
    return clean[:len(track)]


def quantize(clean, noise):
    return saturate6(np.round(clean + noise).astype(np.int64))


# ----------------------------------------------------------------------------
# Lane words
# ----------------------------------------------------------------------------

def pack_words(samples, marks, valid=None):
    """Lane lines {valid, sync, data}; marks are sample indices of marked words."""
    count = len(samples) // SAMPLES_PER_WORD
    fields = (np.asarray(samples[:count * SAMPLES_PER_WORD], dtype=np.int64) & 63).reshape(count, 4)
    data = fields[:, 0] | (fields[:, 1] << 6) | (fields[:, 2] << 12) | (fields[:, 3] << 18)
    sync = np.zeros(count, dtype=np.int64)
    for mark in marks:
        sync[mark // SAMPLES_PER_WORD] = 1
    if valid is None:
        valid = np.ones(count, dtype=np.int64)
    return (valid << 25) | (sync << 24) | data


def unpack_words(lines):
    """Samples and mark positions of the valid words of a lane."""
    lines = np.asarray(lines, dtype=np.int64)
    lines = lines[(lines >> 25) & 1 == 1]
    fields = np.stack([(lines >> (6 * index)) & 63 for index in range(4)], axis=1)
    samples = np.where(fields >= 32, fields - 64, fields).reshape(-1)
    marks = np.nonzero((lines >> 24) & 1)[0] * SAMPLES_PER_WORD
    return samples, marks


def combine(reference, second, weight0, weight1, shift):
    total = weight0 * np.asarray(reference, dtype=np.int64) + weight1 * np.asarray(second, dtype=np.int64)
    return saturate6(total >> shift)


def receive(reference_lines, second_lines, settings, aborted=()):
    """Combined samples of every sector, pairing the lanes' marks in order.

    settings[n] holds (offset, weight0, weight1, shift) of sector n. Marks that
    fall inside a sector are skipped, as the deskew stage ignores them. After
    an aborted sector the stores wait for the next marks.
    """
    reference, reference_marks = unpack_words(reference_lines)
    second, second_marks = unpack_words(second_lines)
    sectors = []
    reference_free = 0
    second_free = 0
    reference_marks = list(reference_marks)
    second_marks = list(second_marks)
    while reference_marks and second_marks and len(sectors) < len(settings):
        start_reference = reference_marks.pop(0)
        start_second = second_marks.pop(0)
        if start_reference < reference_free or start_second < second_free:
            continue
        offset, weight0, weight1, shift = settings[len(sectors)]
        lead = reference[start_reference:start_reference + SECTOR_BITS]
        follow = second[start_second + offset:start_second + offset + SECTOR_BITS]
        if len(lead) < SECTOR_BITS or len(follow) < SECTOR_BITS:
            break
        sectors.append(combine(lead, follow, weight0, weight1, shift))
        if len(sectors) - 1 not in aborted:
            reference_free = start_reference + SECTOR_BITS
            second_free = start_second + offset + SECTOR_BITS
    return sectors
