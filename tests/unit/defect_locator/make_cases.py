#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py
# Group sums and burst maps for the locator testbench
# ----------------------------------------------------------------------------

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import decoder  # noqa: E402
import ldpc_code  # noqa: E402
import sector  # noqa: E402

PAIRS = 48
PAIR_GROUPS = 48
BLOCKS = 96
BLOCK_GROUPS = 24
SUM_BITS = 11
THRESHOLD = 0x100
RAISED_THRESHOLD = 0x180

# Defective sectors: seed, mean LLR, noise, burst length and start
DEFECTIVE = [
    (11, 4, 1.5, 600, 5000),
    (12, 4, 2.0, 1000, 20000),
]


# ----------------------------------------------------------------------------
# Sectors
# ----------------------------------------------------------------------------

def defective_llr(seed, mean, sigma, length, start):
    """All-zero codeword on a noisy channel with a burst of random LLRs."""
    rng = np.random.default_rng(seed)
    llr = np.clip(np.rint(mean + rng.normal(0, sigma, ldpc_code.BITS)), -7, 7).astype(np.int64)
    llr[start:start + length] = rng.integers(-7, 8, length)
    return llr


def patterned_posteriors(low_groups, blocks=range(BLOCKS)):
    """Posteriors whose group sums are 0 on the given groups of each block and 2,000 elsewhere."""
    magnitude = np.full(sector.GROUPS, 125, dtype=np.int64)
    for block in blocks:
        for group in low_groups:
            magnitude[block * BLOCK_GROUPS + group] = 0
    return np.repeat(magnitude, sector.GROUP)


def edge_posteriors():
    """Low groups at both ends of the sector that no whole window covers, and one late window."""
    magnitude = np.full(sector.GROUPS, 125, dtype=np.int64)
    magnitude[[0, 1, 2, 2284, 2285, 2286, 2287, 2292, 2293, 2294, 2301, 2302, 2303]] = 0
    return np.repeat(magnitude, sector.GROUP)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def pair_lines(posteriors):
    sums = sector.group_sums(posteriors)
    assert sums.max() < (1 << SUM_BITS)
    lines = []
    for pair in range(PAIRS):
        value = 0
        for group in range(PAIR_GROUPS):
            value |= int(sums[pair * PAIR_GROUPS + group]) << (SUM_BITS * group)
        lines.append(f"{value:0132x}")
    return lines


def map_lines(burst_map):
    lines = []
    for block in range(BLOCKS):
        bits = burst_map[block * BLOCK_GROUPS:(block + 1) * BLOCK_GROUPS]
        word = sum(1 << group for group in range(BLOCK_GROUPS) if bits[group])
        lines.append(f"{word:06x}")
    return lines


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "unit" / "defect_locator")
    out.mkdir(parents=True, exist_ok=True)
    code = ldpc_code.load_code()
    model = decoder.Decoder(code)
    settings = sector.DecodeSettings(threshold=THRESHOLD)
    scans = []
    maps = []

    # scans 0 to 5: model sectors, every round failing
    traces = []
    for seed, mean, sigma, length, start in DEFECTIVE:
        trace = sector.decode_sector(model, defective_llr(seed, mean, sigma, length, start), settings)
        converged = [round_[-1].converged for round_ in trace.rounds]
        assert not any(converged) and len(trace.maps) == settings.rounds, converged
        for number, burst_map in enumerate(trace.maps):
            scans.append(pair_lines(trace.rounds[number][-1].posteriors))
            maps.append(map_lines(burst_map))
        traces.append(trace)
        print(f"sector seed {seed}: marked groups per round {[int(m.sum()) for m in trace.maps]}")

    # scans 6 to 8: a read-modify-write of every block, then the sector ends
    burst_map = np.zeros(sector.GROUPS, dtype=bool)
    for posteriors in (patterned_posteriors([10, 11, 12, 13]),
                       patterned_posteriors([0, 1, 2, 3, 17, 18, 19, 20]),
                       edge_posteriors()):
        burst_map = burst_map | sector.locate(posteriors, THRESHOLD)
        scans.append(pair_lines(posteriors))
        maps.append(map_lines(burst_map))
    print(f"patterned sector: marked groups {int(burst_map.sum())}")

    # scan 9: the first model sector at a raised threshold
    first = traces[0].rounds[0][-1].posteriors
    scans.append(pair_lines(first))
    maps.append(map_lines(sector.locate(first, RAISED_THRESHOLD)))
    print(f"raised threshold: marked groups {int(sector.locate(first, RAISED_THRESHOLD).sum())}")

    (out / "scans.hex").write_text("\n".join(line for scan in scans for line in scan) + "\n")
    (out / "maps.hex").write_text("\n".join(line for burst in maps for line in burst) + "\n")
    print(f"{len(scans)} scans written to {out}")


if __name__ == "__main__":
    main()
