# ----------------------------------------------------------------------------
# sector.py
# Decode rounds, defect locator, status word and beats
# ----------------------------------------------------------------------------

import zlib
from dataclasses import dataclass, field

import numpy as np

import ldpc_code

GROUP = 16
GROUPS = ldpc_code.BITS // GROUP
WINDOW_GROUPS = 4
FREE_ITERATIONS = 6
BEAT_BITS = 128
BEATS = ldpc_code.BITS // BEAT_BITS

OK = 0
FAILED = 1
BUDGET = 2
OVERRUN = 3
LANE_RESET = 4
DESKEW_SLIP = 5
CORE_RESET = 6


@dataclass
class DecodeSettings:
    limit: int = 6
    rounds: int = 3
    early_stop: bool = False
    locator: bool = True
    threshold: int = 0x100

    @classmethod
    def from_registers(cls, control=0x0B, decode=0x306, threshold=0x100):
        return cls(limit=max(1, decode & 0xF), rounds=(decode >> 8) & 3,
                   early_stop=bool(control & 4), locator=bool(control & 8),
                   threshold=threshold & 0x1FFF)


@dataclass
class Outcome:
    rounds: int
    iterations: int
    code: int
    posteriors: np.ndarray = None


@dataclass
class SectorTrace:
    rounds: list = field(default_factory=list)
    maps: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Locator
# ----------------------------------------------------------------------------

def group_sums(posteriors):
    return np.abs(posteriors).reshape(GROUPS, GROUP).sum(axis=1)


def locate(posteriors, threshold):
    sums = group_sums(posteriors)
    starts = GROUPS - WINDOW_GROUPS + 1
    windows = sum(sums[offset:offset + starts] for offset in range(WINDOW_GROUPS))
    marked = windows < threshold
    marks = np.zeros(GROUPS, dtype=bool)
    for offset in range(WINDOW_GROUPS):
        marks[offset:offset + starts] |= marked
    return marks


def erase(llr, burst_map):
    return np.where(np.repeat(burst_map, GROUP), 0, llr)


# ----------------------------------------------------------------------------
# Sector decode
# ----------------------------------------------------------------------------

def decode_sector(decoder, llr, settings):
    """Every round the sector would run with every admission granted."""
    trace = SectorTrace()
    first = decoder.run_round(llr, settings.limit, settings.early_stop)
    trace.rounds.append(first)
    if first[-1].converged or not settings.locator:
        return trace
    burst_map = np.zeros(GROUPS, dtype=bool)
    for _ in range(settings.rounds):
        burst_map = burst_map | locate(trace.rounds[-1][-1].posteriors, settings.threshold)
        trace.maps.append(burst_map.copy())
        result = decoder.run_round(erase(llr, burst_map), settings.limit, settings.early_stop)
        trace.rounds.append(result)
        if result[-1].converged:
            break
    return trace


def final_outcome(trace):
    last = trace.rounds[-1][-1]
    code = OK if last.converged else FAILED
    return Outcome(len(trace.rounds) - 1, len(trace.rounds[-1]), code, last.posteriors)


def budget_outcomes(trace):
    """Outcomes of every point at which the page budget could end the sector."""
    outcomes = []
    for number, iterations in enumerate(trace.rounds):
        free = FREE_ITERATIONS if number == 0 else 0
        previous = trace.rounds[number - 1][-1] if number > 0 else None

        # locator scan refused
        if number > 0:
            outcomes.append(Outcome(number - 1, len(trace.rounds[number - 1]), BUDGET, previous.posteriors))

        # iteration refused
        for completed in range(free, len(iterations)):
            # a round refused at its first iteration counts as not run,
            # the same outcome as a refused scan
            if completed == 0:
                continue
            reached = iterations[completed - 1]
            code = OK if reached.converged else BUDGET
            outcomes.append(Outcome(number, completed, code, reached.posteriors))
    outcomes.append(final_outcome(trace))
    return outcomes


# ----------------------------------------------------------------------------
# Status and beats
# ----------------------------------------------------------------------------

def status_word(actuator, sequence, rounds, iterations, code):
    return (1 << 15) | (actuator << 14) | ((sequence & 15) << 10) | (rounds << 8) | (iterations << 4) | code


def hard_decisions(posteriors):
    return (np.asarray(posteriors) < 0).astype(np.uint8)


def beats(posteriors):
    """288 beat values, bit n of the sector at bit n mod 128 of beat n / 128."""
    data = np.packbits(hard_decisions(posteriors), bitorder="little").reshape(BEATS, BEAT_BITS // 8)
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def beat_crc(posteriors):
    return zlib.crc32(np.packbits(hard_decisions(posteriors), bitorder="little").tobytes()) & 0xFFFFFFFF
