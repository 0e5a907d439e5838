#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py
# Sectors, commands and expected results for the decoder testbench
# ----------------------------------------------------------------------------

import pathlib
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import channel  # noqa: E402
import decoder  # noqa: E402
import detector  # noqa: E402
import encoder  # noqa: E402
import ldpc_code  # noqa: E402
import make_vectors  # noqa: E402
import sector  # noqa: E402

BLOCKS = ldpc_code.BLOCKS
PAIRS = BLOCKS // 2
BLOCK_GROUPS = ldpc_code.CIRCULANT // sector.GROUP
THRESHOLD = 0x100
TAPS = (2, 6, 6, 2)
LLR_SHIFT = 2
OFFSET = 4

DECODE = 0
SCAN = 1
EXTRACT = 2

# Iteration t of a round issues its first read about 1 + 1,154 (t - 1)
# cycles after the command, so 7,502 admits iteration 7 and refuses 8.
ADMIT_ALWAYS = 0xFFFF
ADMIT_SEVEN = 7502


@dataclass
class Command:
    case: int
    op: int
    slot: int = 0
    erase: bool = False
    limit: int = 6
    free: int = 6
    early_stop: bool = True
    admit: int = ADMIT_ALWAYS

    def line(self):
        value = (self.case << 44) | (self.op << 40) | (self.slot << 36) | (int(self.erase) << 32)
        value |= (self.limit << 28) | (self.free << 24) | (int(self.early_stop) << 20) | self.admit
        return f"{value:012x}"


# ----------------------------------------------------------------------------
# Sectors
# ----------------------------------------------------------------------------

def codeword(coder, seed):
    rng = np.random.default_rng(seed)
    return coder.encode(rng.integers(0, 2, coder.information_bits))


def noisy_llr(word, seed, mean, sigma):
    rng = np.random.default_rng(seed)
    symbols = 1.0 - 2.0 * word.astype(np.float64)
    return np.clip(np.rint(mean * symbols + rng.normal(0, sigma, word.size)), -7, 7).astype(np.int64)


def channel_llr(seed, kind):
    """A sector through the model's readers, combining and detector at the reset settings."""
    rng = np.random.default_rng(seed)
    plan = make_vectors.Plan(kind)
    _, reference, second = make_vectors.sector_samples(make_vectors.Model(), plan, rng, OFFSET, TAPS)
    return detector.detect(channel.combine(reference, second, 4, 4, 3), TAPS, LLR_SHIFT)


def defective_llr(word, seed, length, start):
    """A noisy sector with a burst of low, random LLRs that the first decode cannot mend."""
    llr = noisy_llr(word, seed, 4, 1.2)
    rng = np.random.default_rng(seed + 1)
    llr[start:start + length] = np.clip(np.rint(rng.normal(0, 2.5, length)), -7, 7)
    return llr


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def llr_lines(llr):
    lines = []
    for block in range(BLOCKS):
        for subword in range(4):
            value = 0
            for lane in range(96):
                value |= (int(llr[block * 384 + 4 * lane + subword]) & 15) << (4 * lane)
            lines.append(f"{value:096x}")
    return lines


def map_lines(burst_map):
    lines = []
    for block in range(BLOCKS):
        bits = burst_map[block * BLOCK_GROUPS:(block + 1) * BLOCK_GROUPS]
        lines.append(f"{sum(1 << group for group in range(BLOCK_GROUPS) if bits[group]):06x}")
    return lines


def hard_lines(posteriors):
    hard = sector.hard_decisions(posteriors)
    lines = []
    for pair in range(PAIRS):
        bits = hard[768 * pair:768 * (pair + 1)]
        value = int.from_bytes(np.packbits(bits, bitorder="little").tobytes(), "little")
        lines.append(f"hard {pair} {value:0192x}")
    return lines


def group_lines(posteriors):
    sums = sector.group_sums(posteriors)
    lines = []
    for pair in range(PAIRS):
        value = 0
        for group in range(2 * BLOCK_GROUPS):
            value |= int(sums[pair * 2 * BLOCK_GROUPS + group]) << (11 * group)
        lines.append(f"group {pair} {value:0132x}")
    return lines


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

def expected_results(model, sectors, maps, commands):
    """Result lines of every command, following the posterior banks from one to the next."""
    lines = []
    banks = np.zeros(ldpc_code.BITS, dtype=np.int64)
    for index, command in enumerate(commands):
        if command.op == DECODE:
            llr = sectors[command.case]
            if command.erase:
                llr = sector.erase(llr, maps[command.case])
            iterations = model.run_round(llr, command.limit, command.early_stop)
            admitted = len(iterations)
            refused = False
            if command.admit != ADMIT_ALWAYS:
                granted = command.free if command.admit == 0 else 7
                if granted < admitted:
                    admitted = granted
                    refused = True
            iterations = iterations[:admitted]
            converged = bool(iterations and iterations[-1].converged)
            if iterations:
                banks = iterations[-1].posteriors
            refused = refused and not (command.early_stop and converged)
            lines.append(f"done {index} {admitted} {int(converged)} {int(refused)}")
        elif command.op == SCAN:
            lines += group_lines(banks)
            lines.append(f"done {index} 0 0 0")
        else:
            lines += hard_lines(banks)
            lines.append(f"done {index} 0 0 0")
    return lines


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "decoder" / "unit")
    out.mkdir(parents=True, exist_ok=True)
    code = ldpc_code.load_code()
    coder = encoder.Encoder(code)
    model = decoder.Decoder(code)

    # sectors 0 clean, 1 noisy, 2 defective, 3 all zero, 4 and 5 from the
    # model's channel with a burst and without
    clean = codeword(coder, 31)
    noisy = codeword(coder, 32)
    defective = codeword(coder, 33)
    sectors = [
        7 - 14 * clean.astype(np.int64),
        noisy_llr(noisy, 34, 4, 1.5),
        defective_llr(defective, 35, 1500, 7000),
        np.zeros(ldpc_code.BITS, dtype=np.int64),
        channel_llr(37, "burst"),
        channel_llr(36, "clean"),
    ]

    # burst map of the defective sector from its failed first decode
    first = model.run_round(sectors[2], 6, True)
    assert not first[-1].converged
    maps = [np.zeros(sector.GROUPS, dtype=bool) for _ in sectors]
    maps[2] = sector.locate(first[-1].posteriors, THRESHOLD)
    maps[1] = sector.locate(first[-1].posteriors, THRESHOLD)

    # the model's own rounds of the channel sector with a burst
    trace = sector.decode_sector(model, sectors[4], sector.DecodeSettings(limit=6, rounds=3, early_stop=True))
    assert len(trace.rounds) == 2 and trace.rounds[1][-1].converged
    maps[4] = trace.maps[0]

    commands = [
        Command(0, DECODE, slot=1),
        Command(0, EXTRACT, slot=1),
        Command(1, DECODE, slot=2),
        Command(1, SCAN, slot=2),
        Command(1, EXTRACT, slot=2),
        Command(2, DECODE, slot=3),
        Command(2, SCAN, slot=3),
        Command(2, DECODE, slot=3, erase=True, free=0),
        Command(2, SCAN, slot=3),
        Command(2, EXTRACT, slot=3),
        Command(1, DECODE, slot=4, early_stop=False),
        Command(1, EXTRACT, slot=4),
        Command(1, DECODE, slot=5, erase=True, limit=9, early_stop=False, admit=ADMIT_SEVEN),
        Command(1, EXTRACT, slot=5),
        Command(3, DECODE, slot=6, limit=2),
        Command(3, SCAN, slot=6),
        Command(2, DECODE, slot=7, limit=4, free=0, admit=0),
        Command(2, EXTRACT, slot=7),
        Command(4, DECODE, slot=0),
        Command(4, SCAN, slot=0),
        Command(4, DECODE, slot=0, erase=True, free=0),
        Command(4, EXTRACT, slot=0),
        Command(5, DECODE, slot=1),
        Command(5, EXTRACT, slot=1),
    ]

    llr = []
    burst = []
    for number, values in enumerate(sectors):
        llr += llr_lines(values)
        burst += map_lines(maps[number])
    (out / "llr.hex").write_text("\n".join(llr) + "\n")
    (out / "map.hex").write_text("\n".join(burst) + "\n")
    (out / "commands.hex").write_text("\n".join(command.line() for command in commands) + "\n")
    expected = expected_results(model, sectors, maps, commands)
    for index, iterations in zip((18, 20), trace.rounds):
        text = f"done {index} {len(iterations)} {int(iterations[-1].converged)} "
        assert any(line.startswith(text) for line in expected), text
    (out / "expected.txt").write_text("\n".join(expected) + "\n")
    for line in expected:
        if line.startswith("done"):
            print(line)


if __name__ == "__main__":
    main()
