#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py
# Lane, register and result vectors of every bench run
# ----------------------------------------------------------------------------

import shutil
import sys
from dataclasses import dataclass

import numpy as np

import channel
import decoder
import detector
import encoder
import ldpc_code
import page_budget
import sector

CASES = ldpc_code.REPOSITORY / "tests" / "cases"
SEED = 7321

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

CONTROL = 0x001
DECODE = 0x002
THRESHOLD = 0x003
COMBINE = (0x010, 0x011)
TARGET = (0x012, 0x013)
RESET_VALUES = {
    CONTROL:    0x0000000B,
    DECODE:     0x00000306,
    THRESHOLD:  0x00000100,
    COMBINE[0]: 0x00034404,
    COMBINE[1]: 0x00034404,
    TARGET[0]:  0x00022662,
    TARGET[1]:  0x00022662,
}


def combine_fields(value):
    return value & 31, (value >> 8) & 15, (value >> 12) & 15, (value >> 16) & 7


def target_fields(value):
    taps = []
    for position in range(4):
        tap = (value >> (4 * position)) & 15
        taps.append(tap - 16 if tap >= 8 else tap)
    return tuple(taps), (value >> 16) & 7


# ----------------------------------------------------------------------------
# Channel settings
# ----------------------------------------------------------------------------

SIGMA = 3.0
QUICK_SIGMA = 2.6
QUICK_ITERATIONS = 2
ONE_PASS_SIGMA = 1.5
BURST_LENGTH = 600
BURST_SIGMA = 10.0
FAILING_SIGMA = 4.0
SCATTERED_BURSTS = 4
SCATTERED_LENGTH = 300
PAIR_GROUPS = 2 * ldpc_code.CIRCULANT // sector.GROUP
GAP = 64
SLIP_START = 200
SLIP_WORDS = 80
SLIP_LENGTH = 1600

# The bench resets a lane 12 or 200 words after the mark, for up to 1 us, so
# a cut sector keeps at least about 250 words after the reset ends. The gap
# after the sector that the core reset cuts covers its one-iteration decode,
# 100 beats and the reset, about 1.4 us, with 0.5 us to spare.
CUT_LENGTH = 4800
RESET_GAP = 5600
SWEEP_TAIL = 49152
REGISTER_WORDS = 400
OFFSET_STEP = 7
SEARCH_ATTEMPTS = 40
HELPER_LLR = (4, 5)

# A lane pause inside a sector starts at this word after the mark. LEAD is
# two plain words ahead of the first mark.
PAUSE_WORD = 2067
LEAD = 8

# The decoded sector of a held-output run is followed by a gap that covers
# its one-iteration decode and first beats, about 2.7 us. The six aborted
# sectors of the abort queue run are marked 210 words apart on each actuator.
HOLD_GAP = 8000
QUEUE_LENGTH = 776

OFFSET_ORDER = [(OFFSET_STEP * index) % 32 for index in range(32)]

# The bench starts the lanes after power-up and the run's register writes,
# and delays actuator 1 by half a sector. The first mark of lane 0 is taken
# 169.3 ns plus 9.35 ns per write after time zero. These were read off the
# bench.
LANE_START_NS = 169.3
WRITE_NS = 9.35
HALF_SECTOR_NS = 6142.7


@dataclass
class Plan:
    kind: str
    combine: int = None
    abort: int = None
    expected: bool = True
    variable: bool = False
    restart: bool = False
    length: int = None
    sigma: float = SIGMA
    within: int = None
    pause: tuple = None
    paired: bool = True


# A run's number seeds its random streams, so that vectors stay the same when
# other runs are added or removed.
@dataclass
class Run:
    number: int
    name: str
    registers: list
    actuators: tuple
    gaps: tuple = ({}, {})
    slip: int = None
    timeline: bool = False
    marks: bool = False
    readme: bool = False
    lead: int = GAP


def clean(**options):
    return Plan("clean", **options)


# A sector decoded after the last stream of a run ends the run sooner when it
# converges in two iterations. It still has a few hundred wrong signs.
def quick(**options):
    return Plan("clean", sigma=QUICK_SIGMA, within=QUICK_ITERATIONS, **options)


# A sector that converges in its first iteration, for runs with an
# iteration limit of 1
def one_pass(**options):
    return Plan("clean", sigma=ONE_PASS_SIGMA, within=1, **options)


# Aborted sectors carry only the samples that the bench needs around the
# abort, and the next mark follows after the usual gap. The block waits for
# new marks after an abort, so the rest of the sector would be idle time.
# The second sectors of the budget run only take pages while the failing
# sector is decoded, and the bench abandons them with lane resets once its
# result is out.
RUNS = [
    Run(0, "workload_aligned", [(DECODE, 0x106), (COMBINE[1], 0x00034417)],
        ([clean(), clean(), Plan("burst")], [clean(), clean(), clean()])),
    Run(1, "workload_offset", [(DECODE, 0x106), (COMBINE[0], 0x00034409)],
        ([clean(), clean(), Plan("burst")], [clean(), clean(), clean()])),
    # The bench holds the output until both third sectors have started, so
    # the failing sector of actuator 0, marked 64 words after actuator 1's
    # third sector, is decoded from the sixth slot.
    Run(2, "erased", [(CONTROL, 0x0F), (DECODE, 0x102), (COMBINE[0], 0x00034411)],
        ([Plan("erased"), quick(), Plan("failing")], [Plan("zero_weights", combine=0x00030004), quick(), quick()]),
        gaps=({1: GAP + 256}, {})),
    # Every lane is reset inside one sector, lanes 0 and 3 in the sectors that
    # follow the decoded ones, so that five status-only results pass through
    # the block.
    Run(3, "lane_reset", [(CONTROL, 0x0F)],
        ([clean(abort=sector.LANE_RESET, length=CUT_LENGTH), quick(),
          clean(abort=sector.LANE_RESET, length=CUT_LENGTH)],
         [clean(abort=sector.LANE_RESET, length=CUT_LENGTH), clean(abort=sector.DESKEW_SLIP, length=SLIP_LENGTH),
          quick(), clean(abort=sector.LANE_RESET, length=CUT_LENGTH)]),
        slip=1),
    Run(4, "core_reset", [(CONTROL, 0x0F)],
        ([clean(expected=False), quick(restart=True)], []),
        gaps=({0: RESET_GAP}, {})),
    Run(7, "budget", [(CONTROL, 0x0F), (DECODE, 0x308), (THRESHOLD, 0x80)],
        ([Plan("failing", variable=True), clean(abort=sector.LANE_RESET)],
         [Plan("stop"), clean(abort=sector.LANE_RESET)])),
    # Both sectors fail in every round, so that the data of the last round
    # depend on every mark and erasure of the three locator rounds.
    Run(11, "locator", [(CONTROL, 0x0F), (DECODE, 0x302), (THRESHOLD, 0xC0)],
        ([Plan("scattered")], [Plan("scattered")])),
    # Both actuators stream without a break, half a sector apart, so the
    # burst sector's locator round takes its iterations from the pages that
    # the receivers leave free. The threshold marks the burst without
    # erasing the rest of the failed sector.
    Run(14, "full_load_locator", [(DECODE, 0x106), (THRESHOLD, 0x300), (COMBINE[0], 0x00034409)],
        ([clean(), Plan("burst", variable=True), clean(), clean()],
         [clean(), clean(), clean(), clean()]),
        timeline=True),
    # Each actuator takes offsets 0 and 31 in turn. The tail after the second
    # sector keeps every lane streaming to the end of the sweep window, even
    # at the highest recorded rate.
    Run(10, "lane_sweep", [(CONTROL, 0x0F), (COMBINE[0], 0x00034400), (COMBINE[1], 0x0003441F)],
        ([quick(combine=0x00034400), quick(combine=0x0003441F)],
         [quick(combine=0x0003441F), quick(combine=0x00034400)]),
        gaps=({1: SWEEP_TAIL}, {1: SWEEP_TAIL}), marks=True),
    # Every offset from 0 to 31 is applied at the mark of one decoded sector,
    # sixteen per actuator. The offsets follow each other in steps of 7
    # (mod 32), so that the change from one sector to the next varies.
    # Lanes 0 and then 1 of actuator 0 pause for 15 words inside a sector at
    # offset 0, and lane 2 for 14 words at offset 3, while the other lane of
    # the actuator streams on. Each pause fills the other lane's deskew store
    # to exactly 64 samples.
    Run(16, "deskew_limit",
        [(CONTROL, 0x03), (DECODE, 0x001), (COMBINE[0], 0x00034400), (COMBINE[1], 0x00034403)],
        ([one_pass(pause=(0, PAUSE_WORD, 15)), one_pass(pause=(1, PAUSE_WORD, 15))],
         [one_pass(pause=(1, PAUSE_WORD, 14))]),
        lead=LEAD, readme=True),
    # The bench holds the output from the decoded sector's sixth beat and
    # resets a lane in each of the six short sectors that follow, on
    # actuators 0 and 1 in turn, so that six lane-reset results wait at once.
    Run(17, "abort_queue", [(CONTROL, 0x03), (DECODE, 0x001)],
        ([one_pass()] + [clean(abort=sector.LANE_RESET, length=QUEUE_LENGTH) for _ in range(3)],
         [clean(abort=sector.LANE_RESET, length=QUEUE_LENGTH) for _ in range(3)]),
        gaps=({0: HOLD_GAP}, {}), readme=True),
    # With the output held, the second sector of actuator 0 is marked after
    # the lane reset that aborts the first sector of actuator 1, so its
    # decode ends later. The second sector of actuator 1 is aborted after
    # that decode has ended, while its result still waits.
    Run(18, "abort_order", [(CONTROL, 0x03), (DECODE, 0x001)],
        ([one_pass(), one_pass()],
         [clean(abort=sector.LANE_RESET, length=CUT_LENGTH) for _ in range(2)]),
        gaps=({0: HOLD_GAP}, {}), readme=True),
    # Lanes 2 and 3 start right after the last pair of lane and core resets,
    # so that their first mark follows the core reset by about 12 cycles.
    # The bench stops them two words ahead of each later mark and starts
    # them again in the reset pair before it. A core reset precedes each of
    # these sectors, so their numbers start again from 0.
    Run(19, "reset_overlap", [], ([], [quick(), quick(restart=True), quick(restart=True)]), lead=LEAD,
        readme=True),
    # The output is held from the core-reset beat, and each of ten short
    # sectors on actuators 0 and 1 in turn is aborted by a lane reset, which
    # leaves no room to pair. The bench lets the room return between the
    # marks of actuator 1's sixth sector, so that sector is paired and
    # decoded.
    Run(20, "room_straddle", [(CONTROL, 0x03), (DECODE, 0x001)],
        ([clean(abort=sector.LANE_RESET, length=QUEUE_LENGTH) for _ in range(5)],
         [clean(abort=sector.LANE_RESET, length=QUEUE_LENGTH) for _ in range(5)] + [one_pass()]),
        readme=True),
    # Actuator 0 starts disabled and is enabled between the marks of its
    # first sector, which is decoded. It is disabled between the marks of
    # the second, which gets no result and no sector number, and enabled
    # again before the third, which a lane reset aborts.
    Run(21, "enable_straddle", [(CONTROL, 0x02), (DECODE, 0x001)],
        ([one_pass(), clean(paired=False, length=QUEUE_LENGTH),
          clean(abort=sector.LANE_RESET, length=QUEUE_LENGTH)], []),
        readme=True),
    Run(15, "offset_sweep", [(CONTROL, 0x0F), (COMBINE[0], 0x00034400), (COMBINE[1], 0x00034410)],
        ([quick(combine=0x00034400 | offset) for offset in OFFSET_ORDER[:16]],
         [quick(combine=0x00034400 | offset) for offset in OFFSET_ORDER[16:]]),
        marks=True, readme=True),
]
REGISTER_NUMBER = 5
OVERFLOW_NUMBER = 12
OVERFLOW_WORDS = 1000
OVERFLOW_MARK = 200
SCAN_NUMBER = 13
SCAN_WORDS = 400


# ----------------------------------------------------------------------------
# Sector generation
# ----------------------------------------------------------------------------

class Model:
    def __init__(self):
        self.code = ldpc_code.load_code()
        self.encoder = encoder.Encoder(self.code)
        self.decoder = decoder.Decoder(self.code)


@dataclass
class Sector:
    plan: Plan
    codeword: np.ndarray
    reference: np.ndarray
    second: np.ndarray
    combine: int
    llr: np.ndarray = None
    trace: sector.SectorTrace = None
    note: str = ""


def sector_samples(model, plan, rng, offset, taps):
    """Codeword and the two lanes' samples of the sector, second lane from bit 0."""
    codeword = model.encoder.encode(rng.integers(0, 2, model.encoder.information_bits))
    track = channel.Track([codeword], [GAP, GAP])
    start = track.starts[0]
    sigma = FAILING_SIGMA if plan.kind in ("failing", "scattered") else plan.sigma
    lanes = []
    for displacement in (0, offset):
        clean_samples = channel.reader_clean(track, taps, displacement)
        window = slice(start + displacement, start + displacement + ldpc_code.BITS)
        lanes.append(channel.quantize(clean_samples[window], rng.normal(0.0, sigma, ldpc_code.BITS)))

    # defects
    if plan.kind == "erased":
        lanes = [np.zeros(ldpc_code.BITS, dtype=np.int64) for _ in lanes]
    if plan.kind == "burst":
        first = int(rng.integers(0, ldpc_code.BITS - BURST_LENGTH))
        for lane in lanes:
            noise = rng.normal(0.0, BURST_SIGMA, BURST_LENGTH)
            lane[first:first + BURST_LENGTH] = channel.quantize(np.zeros(BURST_LENGTH), noise)
    if plan.kind == "scattered":
        for _ in range(SCATTERED_BURSTS):
            first = int(rng.integers(0, ldpc_code.BITS - SCATTERED_LENGTH))
            for lane in lanes:
                noise = rng.normal(0.0, BURST_SIGMA, SCATTERED_LENGTH)
                lane[first:first + SCATTERED_LENGTH] = channel.quantize(np.zeros(SCATTERED_LENGTH), noise)
    return codeword, lanes[0], lanes[1]


def weaken(samples, bit, target, taps, llr_shift):
    """Change one sample near bit so that its LLR becomes target.

    Every candidate value is tried at once: each candidate's slice of five
    windows is placed end to end, and only the middle three windows of each
    slice are used, since their warm-up lies inside the slice.
    """
    window = bit // detector.WINDOW
    first = (window - 2) * detector.WINDOW
    last = (window + 3) * detector.WINDOW
    if first < 0 or last > len(samples):
        return False
    span = last - first
    values = np.arange(channel.SAMPLE_MIN, channel.SAMPLE_MAX + 1)
    kept_range = slice(detector.WINDOW, 4 * detector.WINDOW)
    base = detector.detect(samples[first:last], taps, llr_shift)[kept_range]
    floor = np.minimum(np.abs(base), 4)
    local = bit - first - detector.WINDOW
    others = np.arange(len(base)) != local
    for position in range(bit, min(bit + 4, last)):
        batch = np.tile(samples[first:last], (len(values), 1))
        batch[:, position - first] = values
        llr = detector.detect(batch.reshape(-1), taps, llr_shift).reshape(len(values), span)[:, kept_range]
        kept = ((np.sign(llr) == np.sign(base)) & (np.abs(llr) >= floor))[:, others].all(axis=1)
        good = np.nonzero(kept & (llr[:, local] == target))[0]
        if len(good):
            choice = good[np.argmin(np.abs(values[good] - samples[position]))]
            samples[position] = values[choice]
            return True
    return False


def stop_rule_samples(model, rng, offset, taps, llr_shift):
    """Noise-free sector with two bits of a layer-0 row recorded wrong.

    Weak helpers in the other rows of both bits keep them wrong through
    iteration 1, so that iteration 2 reads every row even and then flips both.
    """
    codeword = model.encoder.encode(rng.integers(0, 2, model.encoder.information_bits))

    # both wrong bits need a helper block that starts in each of their later layers
    layers_of = {}
    for layer, circulants in enumerate(model.code.layers):
        for block, _ in circulants:
            layers_of.setdefault(block, []).append(layer)
    first_layer = {block: layers[0] for block, layers in layers_of.items()}
    starting = set(first_layer.values())
    suitable = [edge for edge, (block, _) in enumerate(model.code.layers[0])
                if all(layer in starting for layer in layers_of[block][1:])]
    row = model.decoder.positions[0][rng.integers(ldpc_code.CIRCULANT)]
    wrong = [int(row[edge]) for edge in rng.choice(suitable, 2, replace=False)]
    recorded = codeword.copy()
    recorded[wrong] ^= 1
    track = channel.Track([recorded], [GAP, GAP])
    start = track.starts[0]
    lanes = [channel.reader_clean(track, taps, displacement)[start + displacement:start + displacement + ldpc_code.BITS]
             for displacement in (0, offset)]

    for bit in wrong:
        for layer, positions in enumerate(model.decoder.positions):
            rows = np.nonzero((positions == bit).any(axis=1))[0]
            if layer == 0 or len(rows) == 0:
                continue
            members = [int(member) for member in positions[rows[0]]
                       if member != bit and first_layer[int(member) // ldpc_code.CIRCULANT] == layer]
            if not members:
                continue
            helper = members[rng.integers(len(members))]
            target = (1 - 2 * int(codeword[helper])) * int(rng.integers(HELPER_LLR[0], HELPER_LLR[1] + 1))
            weaken(lanes[0], helper, target, taps, llr_shift)
    lanes[1] = lanes[0].copy()
    return codeword, lanes[0], lanes[1]


def decode(model, item, taps, llr_shift, settings):
    _, weight0, weight1, shift = combine_fields(item.combine)
    samples = channel.combine(item.reference, item.second, weight0, weight1, shift)
    item.llr = detector.detect(samples, taps, llr_shift)
    item.trace = sector.decode_sector(model.decoder, item.llr, settings)


def first_converged(iterations):
    for number, iteration in enumerate(iterations, start=1):
        if iteration.converged:
            return number
    return None


def stop_rule_case(iterations):
    """First iteration whose rows all read even and nonzero but that did not converge."""
    for number, iteration in enumerate(iterations, start=1):
        if iteration.parity_as_read and not iteration.converged:
            return number
    return None


def accepted(item, settings):
    """Search criterion of the special sectors."""
    final = sector.final_outcome(item.trace)
    correct = np.array_equal(sector.hard_decisions(final.posteriors), item.codeword)
    first = item.trace.rounds[0]
    if item.plan.kind == "burst":
        return not first[-1].converged and final.code == sector.OK and correct
    if item.plan.kind == "failing":
        # every round must fail, with marks and data that change from one stopping point to the next
        outcomes = sector.budget_outcomes(item.trace)
        distinct = {sector.beat_crc(outcome.posteriors) for outcome in outcomes}
        return (final.code == sector.FAILED and len(item.trace.rounds) == settings.rounds + 1
                and item.trace.maps[0].any() and 2 * len(distinct) >= len(outcomes))
    if item.plan.kind == "stop":
        return stop_rule_case(first) is not None and final.code == sector.OK and correct
    if item.plan.kind == "scattered":
        # every round fails and adds marks, and the marks reach every group position of a block pair
        maps = item.trace.maps
        grown = all((later & ~earlier).any() for earlier, later in zip(maps, maps[1:]))
        positions = set(np.nonzero(maps[-1])[0] % PAIR_GROUPS) if maps else set()
        return (final.code == sector.FAILED and len(item.trace.rounds) == settings.rounds + 1 and grown
                and len(positions) == PAIR_GROUPS)
    if item.plan.kind == "clean":
        converged_at = first_converged(first)
        return check(item) is None and (item.plan.within is None or converged_at <= item.plan.within)
    return True


def check(item):
    """Faults of a generated sector against what its kind must show."""
    first = item.trace.rounds[0]
    final = sector.final_outcome(item.trace)
    correct = np.array_equal(sector.hard_decisions(final.posteriors), item.codeword)
    converged_at = first_converged(first)
    if item.plan.kind == "clean":
        if converged_at is None or converged_at > sector.FREE_ITERATIONS or final.code != sector.OK or not correct:
            return f"ordinary sector did not decode to its codeword within {sector.FREE_ITERATIONS} iterations"
    elif item.plan.kind == "stop":
        if final.code != sector.OK or not correct:
            return "stop-rule sector did not decode to its codeword"
    elif first[-1].converged:
        return "defective sector passed its first decode"
    if item.plan.kind in ("erased", "zero_weights") and np.any(item.llr != 0):
        return "erased sector has nonzero LLRs"
    return None


def build_actuator(model, actuator, run, registers):
    plans = run.actuators[actuator]
    taps, llr_shift = target_fields(registers[TARGET[actuator]])
    settings = sector.DecodeSettings.from_registers(registers[CONTROL], registers[DECODE], registers[THRESHOLD])
    items = []
    for index, plan in enumerate(plans):
        combine = plan.combine or registers[COMBINE[actuator]]
        offset = combine_fields(combine)[0]
        searched = plan.kind in ("burst", "failing", "stop", "clean", "scattered")
        attempts = SEARCH_ATTEMPTS if searched else 1
        for attempt in range(attempts):
            rng = np.random.default_rng([SEED, run.number, actuator, index, attempt])
            if plan.kind == "stop":
                codeword, reference, second = stop_rule_samples(model, rng, offset, taps, llr_shift)
            else:
                codeword, reference, second = sector_samples(model, plan, rng, offset, taps)
            item = Sector(plan, codeword, reference, second, combine)
            if plan.abort is not None or not plan.paired:
                break
            decode(model, item, taps, llr_shift, settings)
            if accepted(item, settings):
                break
        else:
            raise SystemExit(f"{run.name}: no {plan.kind} sector found in {attempts} attempts")
        if item.trace is not None:
            fault = check(item)
            if fault:
                raise SystemExit(f"{run.name} actuator {actuator} sector {index}: {fault}")
        if plan.kind == "stop":
            number = stop_rule_case(item.trace.rounds[0])
            iteration = item.trace.rounds[0][number - 1]
            item.note = (f"iteration {number} reads every row even, {iteration.sign_changes} sign changes,"
                         f" {iteration.end_syndrome} rows odd after it")
        items.append(item)
    return items


# ----------------------------------------------------------------------------
# Lane streams
# ----------------------------------------------------------------------------

def lane_lines(items, gaps, taps, rng, lead=GAP):
    """Both lanes of an actuator as {valid, sync, data} lines.

    From each mark on, the second reader is displaced by the offset of the
    sector that starts there. Before the first mark it takes the first
    sector's offset.
    """
    if not items:
        return [np.zeros(1, dtype=np.int64)] * 2, None
    gap_list = [lead] + [gaps.get(index, GAP) for index in range(len(items))]
    lengths = [item.plan.length or ldpc_code.BITS for item in items]
    offsets = [combine_fields(item.combine)[0] for item in items]
    track = channel.Track([item.codeword[:length] for item, length in zip(items, lengths)], gap_list)
    bounds = track.starts[1:] + [len(track)]
    lanes = []
    for field_name, displacements in (("reference", [0] * len(items)), ("second", offsets)):
        clean = np.zeros(len(track))
        first = 0
        for displacement, bound in zip(displacements, bounds):
            clean[first:bound] = channel.reader_clean(track, taps, displacement)[first:bound]
            first = bound
        samples = channel.quantize(clean, rng.normal(0.0, SIGMA, len(track)))
        for start, item, length, displacement in zip(track.starts, items, lengths, displacements):
            samples[start + displacement:start + displacement + length] = getattr(item, field_name)[:length]
        words = channel.pack_words(samples, track.starts)
        words = paused(words, len(lanes), items, track.starts, lengths, displacements)
        lanes.append(np.concatenate([words, [0]]))
    return lanes, track


def paused(words, lane, items, starts, lengths, displacements):
    """Lines with valid low for each pause planned on a lane.

    The other lane idles as long right after its last sector word, so that
    both lanes reach the next mark together again.
    """
    for start, item, length, displacement in reversed(list(zip(starts, items, lengths, displacements))):
        if item.plan.pause is None:
            continue
        paused_lane, word, count = item.plan.pause
        if lane == paused_lane:
            line = start // channel.SAMPLES_PER_WORD + word
        else:
            line = -(-(start + displacement + length) // channel.SAMPLES_PER_WORD)
        words = np.insert(words, line, np.zeros(count, dtype=words.dtype))
    return words


def write_lines(path, values, digits):
    path.write_text("".join(f"{int(value):0{digits}x}\n" for value in values))


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def record_lines(status, data_beats, variable):
    head = status | ((data_beats is not None) << 16) | (int(variable) << 17)
    body = data_beats if data_beats is not None else [0] * sector.BEATS
    return [head] + list(body)


def terminator():
    return [(1 << 128) - 1] + [0] * sector.BEATS


def results(actuator, items):
    """Expected records and variable lines of one actuator, with a summary per sector."""
    lines = []
    variable_lines = []
    summary = []
    sequence = 0
    for item in items:
        if item.plan.restart:
            sequence = 0
        if not item.plan.paired:
            summary.append((None, item, None, "not paired, no result and no sector number"))
            continue
        if item.plan.abort is not None:
            status = sector.status_word(actuator, sequence, 0, 0, item.plan.abort)
            lines += record_lines(status, None, False)
            summary.append((sequence, item, status, "status only"))
            sequence += 1
            continue
        final = sector.final_outcome(item.trace)
        status = sector.status_word(actuator, sequence, final.rounds, final.iterations, final.code)
        if item.plan.expected:
            lines += record_lines(status, sector.beats(final.posteriors), item.plan.variable)
        text = ""
        if item.plan.variable:
            seen = set()
            for outcome in sector.budget_outcomes(item.trace):
                value = ((actuator << 100) | ((sequence & 15) << 96) | (outcome.rounds << 64)
                         | (outcome.iterations << 48) | (outcome.code << 32) | sector.beat_crc(outcome.posteriors))
                if value not in seen:
                    seen.add(value)
                    variable_lines.append(value)
            text = f", {len(seen)} allowed outcomes"
        if not item.plan.expected:
            text += ", cut off by the core reset"
        summary.append((sequence, item, status, text))
        sequence += 1
    return lines, variable_lines, summary


def describe(run, actuator, sequence, item, status, text):
    code_names = ["ok", "failed", "budget", "overrun", "lane reset", "deskew slip", "core reset"]
    if status is None:
        return f"{run.name:<17} a{actuator} {'':<6} {item.plan.kind:<12} {text}"
    code = status & 15
    words = f"{run.name:<17} a{actuator} seq {sequence:<2} {item.plan.kind:<12} status {status:04x} {code_names[code]:<12}"
    if item.trace is not None:
        rounds = [len(iterations) for iterations in item.trace.rounds]
        first = item.trace.rounds[0]
        converged_at = first_converged(first)
        first_text = f"converged at {converged_at}" if converged_at else f"failed after {len(first)}"
        words += f" first decode {first_text}, iterations per round {rounds}"
        if item.plan.kind == "clean" or (status & 15) == sector.OK:
            final = sector.final_outcome(item.trace)
            equal = np.array_equal(sector.hard_decisions(final.posteriors), item.codeword)
            words += ", data equal to codeword" if equal else ", data differ from codeword"
    if item.note:
        words += f", {item.note}"
    return words + text


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def write_run(model, run):
    folder = CASES / run.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    registers = dict(RESET_VALUES)
    for address, value in run.registers:
        registers[address] = value
    write_lines(folder / "regs.hex", [(address << 32) | value for address, value in run.registers]
                + [0xFFF << 32], 11)

    variable_lines = []
    streams = []
    marks = []
    for actuator in (0, 1):
        items = build_actuator(model, actuator, run, registers)
        marks += [(COMBINE[actuator] << 32) | item.combine for item in items]
        taps, _ = target_fields(registers[TARGET[actuator]])
        rng = np.random.default_rng([SEED, run.number, actuator, 1000])
        lanes, track = lane_lines(items, run.gaps[actuator], taps, rng, run.lead)
        if items:
            # lost words on the second lane, early in the sector
            if run.slip is not None and actuator == 1:
                first_line = track.starts[run.slip] // channel.SAMPLES_PER_WORD + SLIP_START
                lanes[1][first_line:first_line + SLIP_WORDS] &= ~(1 << 25)
            verify_lanes(run, actuator, items, lanes)
        for lane, lines in enumerate(lanes):
            write_lines(folder / f"lane{2 * actuator + lane}.hex", lines, 7)
        streams.append((items, track))

        lines, variable, summary = results(actuator, items)
        variable_lines += variable
        write_lines(folder / f"expect_a{actuator}.hex", lines + terminator(), 32)
        for sequence, item, status, text in summary:
            print(describe(run, actuator, sequence, item, status, text))
    if variable_lines:
        write_lines(folder / "variable.hex", variable_lines + [(1 << 128) - 1], 32)
    if run.marks:
        write_lines(folder / "marks.hex", marks + [0xFFF << 32], 11)
    if run.readme:
        write_readme(run, folder, marks)
    if run.timeline:
        write_timeline(run, folder, registers, streams)


def write_readme(run, folder, marks):
    rows = []
    for actuator in (0, 1):
        offsets = [combine_fields(mark)[0] for mark in marks if mark >> 32 == COMBINE[actuator]]
        rows.append(f"  actuator {actuator}: " + " ".join(str(offset) for offset in offsets))
    lines = [f"Vectors of the bench run {run.name}, written by model/make_vectors.py",
             f"(python3 model/make_vectors.py {run.name}) with seed {SEED} and run number {run.number}.",
             "Generated files, not edited by hand; regenerate them with the command above.",
             "",
             "regs.hex       register writes before the lanes start",
             "lane0-3.hex    lane lines {valid, sync, data}",
             "expect_a*.hex  expected result of every sector, status line and 288 beats"]
    if run.marks:
        lines += ["marks.hex      COMBINE value that each sector's vectors were made with",
                  "",
                  "Offsets of the sectors in mark order:",
                  *rows]
    (folder / "README").write_text("\n".join(lines) + "\n")


def write_timeline(run, folder, registers, streams):
    """Page budget of the streamed run, checked against what the run must show."""
    settings = sector.DecodeSettings.from_registers(registers[CONTROL], registers[DECODE], registers[THRESHOLD])
    stream_items = []
    for actuator, (items, track) in enumerate(streams):
        first_line = track.starts[0] // channel.SAMPLES_PER_WORD
        for sequence, item in enumerate(items):
            line = track.starts[sequence] // channel.SAMPLES_PER_WORD
            mark_ns = (LANE_START_NS + WRITE_NS * len(run.registers) + actuator * HALF_SECTOR_NS
                       + (line - first_line) * page_budget.LANE_NS)
            offset = combine_fields(item.combine)[0]
            stream_items.append(page_budget.StreamSector(actuator, sequence, mark_ns, offset, item.trace))
    timeline = page_budget.run_decoder(stream_items, settings, page_budget.Budget())
    if timeline.overrun:
        raise SystemExit(f"{run.name}: the model runs out of pages at cycle {timeline.lowest_cycle}")

    for result in timeline.results:
        item = result.item
        outcome = result.outcome
        plan = streams[item.actuator][0][item.sequence].plan
        full = sector.final_outcome(item.trace)
        if not plan.variable:
            if (outcome.rounds, outcome.iterations, outcome.code) != (full.rounds, full.iterations, full.code):
                raise SystemExit(f"{run.name} a{item.actuator} sector {item.sequence}: the page budget would cut it")
            continue
        allowed = {(choice.rounds, choice.iterations, choice.code, sector.beat_crc(choice.posteriors))
                   for choice in sector.budget_outcomes(item.trace)}
        key = (outcome.rounds, outcome.iterations, outcome.code, sector.beat_crc(outcome.posteriors))
        if key not in allowed:
            raise SystemExit(f"{run.name} a{item.actuator} sector {item.sequence}: predicted outcome not allowed")
        if outcome.rounds < 1 or not 2 <= outcome.iterations < settings.limit:
            raise SystemExit(f"{run.name} a{item.actuator} sector {item.sequence}: the budget does not cut a"
                             f" locator round part-way ({outcome.rounds} rounds, {outcome.iterations} iterations)")
        print(f"{run.name:<17} a{item.actuator} seq {item.sequence:<2} predicted status"
              f" {page_budget.status_text(item, outcome)}, lowest free {timeline.lowest_free}")

    header = [f"Page budget of run {run.name}, written by model/make_vectors.py with model/page_budget.py.",
              "Cycles of core_clk from the power-up reset release; free pages after the cycle's changes.", ""]
    (folder / "timeline.txt").write_text("\n".join(header + page_budget.trace_lines(timeline)) + "\n")


def verify_lanes(run, actuator, items, lanes):
    """Samples read back from the lane lines must match the modelled sectors."""
    settings = [combine_fields(item.combine) for item in items]
    aborted = {index for index, item in enumerate(items) if item.plan.abort is not None or not item.plan.paired}
    received = channel.receive(lanes[0], lanes[1], settings, aborted)
    for index, item in enumerate(items):
        if index in aborted:
            continue
        _, weight0, weight1, shift = settings[index]
        expected = channel.combine(item.reference, item.second, weight0, weight1, shift)
        if index >= len(received) or not np.array_equal(received[index], expected):
            raise SystemExit(f"{run.name} actuator {actuator} sector {index}: lane words disagree with the model")


def write_unmarked(name, number, counts, registers, marked=(), mark_word=None):
    """A run without sectors: random samples on each lane, with a sync mark only on the marked lanes.

    A mark that the bench makes the block lose starts no sector, so no result is listed.
    """
    folder = CASES / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    rng = np.random.default_rng([SEED, number])
    for lane, count in enumerate(counts):
        samples = rng.integers(channel.SAMPLE_MIN, channel.SAMPLE_MAX + 1, count * channel.SAMPLES_PER_WORD)
        marks = [mark_word * channel.SAMPLES_PER_WORD] if lane in marked else []
        words = channel.pack_words(samples, marks)
        write_lines(folder / f"lane{lane}.hex", np.concatenate([words, [0]]), 7)
    write_lines(folder / "regs.hex", [(address << 32) | value for address, value in registers] + [0xFFF << 32], 11)
    for actuator in (0, 1):
        write_lines(folder / f"expect_a{actuator}.hex", terminator(), 32)
    text = f", marked at word {mark_word} on lanes {', '.join(str(lane) for lane in marked)}" if marked else ""
    print(f"{name:<17} lane words without sectors: {', '.join(str(count) for count in counts)}{text}")


def main():
    selected = sys.argv[1:]
    model = Model()
    for run in RUNS:
        if not selected or run.name in selected:
            write_run(model, run)
    if not selected or "registers" in selected:
        write_unmarked("registers", REGISTER_NUMBER, [REGISTER_WORDS, REGISTER_WORDS, 0, 0],
                       [(CONTROL, 0x0F), (DECODE, 0x106), (COMBINE[0], 0x00034411)])
    if not selected or "overflow" in selected:
        write_unmarked("overflow", OVERFLOW_NUMBER, [OVERFLOW_WORDS] * 4, [], marked=(2, 3),
                       mark_word=OVERFLOW_MARK)
    if not selected or "scan_mode" in selected:
        write_unmarked("scan_mode", SCAN_NUMBER, [SCAN_WORDS] * 4, [])


if __name__ == "__main__":
    main()
