# ----------------------------------------------------------------------------
# test_model.py
# Tests of the reference model and its own checks
# ----------------------------------------------------------------------------

import itertools
import zlib

import numpy as np
import pytest

import channel
import decoder
import detector
import encoder
import ldpc_code
import make_vectors
import page_budget
import sector


@pytest.fixture(scope="module")
def code():
    return ldpc_code.load_code()


@pytest.fixture(scope="module")
def model_encoder(code):
    return encoder.Encoder(code)


@pytest.fixture(scope="module")
def model_decoder(code):
    return decoder.Decoder(code)


def edited(code, layer, replace):
    layers = [list(circulants) for circulants in code.layers]
    layers[layer] = replace(layers[layer])
    return ldpc_code.Code(layers)


# ----------------------------------------------------------------------------
# Code design
# ----------------------------------------------------------------------------

def test_code_table_passes_every_check(code):
    assert ldpc_code.check_code(code) == []


def test_design_reproduces_table(code):
    assert ldpc_code.table_text(ldpc_code.design_code()) == ldpc_code.table_text(code)


def test_rom_matches_table(code):
    assert ldpc_code.ROM_PATH.read_text() == ldpc_code.rom_text(code)


def test_first_marks_first_layer_of_each_block(code):
    firsts = [block for _, _, block, _, first in code.entries() if first]
    assert sorted(firsts) == list(range(ldpc_code.BLOCKS))


def test_structure_check_fails_on_repeated_block(code):
    broken = edited(code, 0, lambda layer: [layer[0], layer[1], layer[0]] + layer[3:])
    assert any("repeats" in fault for fault in ldpc_code.check_structure(broken))


def test_weight_check_fails_on_moved_circulant(code):
    layers = [list(circulants) for circulants in code.layers]
    layers[2].append(layers[0].pop())
    faults = ldpc_code.check_weights(ldpc_code.Code(layers))
    assert any("row weight" in fault for fault in faults)


def test_weight_check_fails_on_unbalanced_layer(code):
    used = {block for block, _ in code.layers[0]}
    spare_odd = next(block for block in range(1, ldpc_code.BLOCKS, 2) if block not in used)
    broken = edited(code, 0, lambda layer: [(spare_odd, 5)] + layer[1:])
    faults = ldpc_code.check_weights(broken)
    assert any("even of" in fault for fault in faults)
    assert any("column block" in fault for fault in faults)


def test_adjacency_check_fails_on_consecutive_layers(code):
    block, shift = code.layers[4][0]
    broken = edited(code, 5, lambda layer: layer + [(block, shift)])
    assert any("layers 4 and 5" in fault for fault in ldpc_code.check_adjacent_layers(broken))


def test_adjacency_check_wraps_from_last_layer(code):
    block, shift = code.layers[9][0]
    broken = edited(code, 0, lambda layer: layer + [(block, shift)])
    assert any("layers 9 and 0" in fault for fault in ldpc_code.check_adjacent_layers(broken))


def test_order_check_fails_on_swapped_edges(code):
    broken = edited(code, 3, lambda layer: [layer[1], layer[0]] + layer[2:])
    assert ldpc_code.check_order(broken)


def test_connectivity_check_fails_on_split_graph(code):
    # shifts that are all multiples of 4 split the graph by position mod 4
    layers = [[(block, shift - shift % 4) for block, shift in circulants] for circulants in code.layers]
    faults = ldpc_code.check_connected(ldpc_code.Code(layers))
    assert faults == ["Tanner graph has 4 components"]


def test_four_cycle_check_fails_on_equal_shift_differences(code):
    layer_sets = {}
    for layer, circulants in enumerate(code.layers):
        for block, _ in circulants:
            layer_sets.setdefault(block, set()).add(layer)
    for first, second in itertools.combinations(range(ldpc_code.BLOCKS), 2):
        common = sorted(layer_sets[first] & layer_sets[second])
        if len(common) >= 2:
            break
    upper, lower = common[:2]
    shifts = {(layer, block): shift for layer, circulants in enumerate(code.layers) for block, shift in circulants}
    difference = shifts[(lower, first)] - shifts[(upper, first)]
    target = (shifts[(upper, second)] + difference) % ldpc_code.CIRCULANT
    broken = edited(code, lower, lambda layer: [(block, target if block == second else shift)
                                                for block, shift in layer])
    assert ldpc_code.check_four_cycles(code) == []
    assert ldpc_code.check_four_cycles(broken)


def test_schedule_check_fails_without_wrap_bubble(code):
    faults = ldpc_code.check_schedule(code, bubble=0)
    assert any("write+write" in fault for fault in faults)


def test_schedule_check_fails_on_read_before_write_back(code):
    # put layer 0's last even block first in layer 1, on the sub-word it wrote last
    block, shift = code.layers[0][-2]
    target = (3 + shift) % ldpc_code.SUBWORDS
    broken = edited(code, 1, lambda layer: [(block, target)] + layer[1:])
    faults = ldpc_code.check_schedule(broken)
    assert any("before its write-back" in fault for fault in faults)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def test_encoder_gives_codewords(code, model_encoder):
    rng = np.random.default_rng(1)
    for _ in range(3):
        codeword = model_encoder.encode(rng.integers(0, 2, model_encoder.information_bits))
        assert encoder.syndrome(code, codeword).sum() == 0
        assert 0.4 < codeword.mean() < 0.6
    codeword[12345] ^= 1
    assert encoder.syndrome(code, codeword).sum() == ldpc_code.COLUMN_WEIGHT


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

def test_detector_memoryless_case():
    # h = (1, 0, 0, 0): D(k) = min(|y(k) + 1|, 31) - min(|y(k) - 1|, 31)
    samples = np.array([3, -1, 0, 1, -5, 31, -32, 2, 0, 0, 0, 0, 0, 0, 0, 0])
    llr = detector.detect(samples, (1, 0, 0, 0), 0)
    assert list(llr[:8]) == [2, -2, 0, 2, -2, 1, 0, 2]


def test_detector_delayed_tap_and_sector_end():
    # h = (0, 4, 0, 0): bit k shows only in y(k + 1); D(k) = |y(k+1) + 4| - |y(k+1) - 4|
    samples = np.zeros(16, dtype=np.int64)
    samples[1] = 5
    samples[2] = -3
    samples[15] = 9
    llr = detector.detect(samples, (0, 4, 0, 0), 1)
    assert llr[0] == 4
    assert llr[1] == -3
    assert llr[14] == 4
    assert llr[15] == 0


def test_detector_matches_definition_with_warmup():
    rng = np.random.default_rng(5)
    samples = rng.integers(-32, 32, 80)
    taps = (-3, 7, -8, 5)
    fast = detector.detect(samples, taps, 1)
    slow = detector.detect_reference(samples, taps, 1)
    assert all(fast[bit] == value for bit, value in slow.items())


# ----------------------------------------------------------------------------
# Decoder and sector flow
# ----------------------------------------------------------------------------

def noiseless_sector(model_encoder, seed):
    rng = np.random.default_rng(seed)
    codeword = model_encoder.encode(rng.integers(0, 2, model_encoder.information_bits))
    track = channel.Track([codeword], [64, 64])
    start = track.starts[0]
    offset = 4
    reference = channel.reader_clean(track, (2, 6, 6, 2), 0)[start:start + ldpc_code.BITS]
    second = channel.reader_clean(track, (2, 6, 6, 2), offset)[start + offset:start + offset + ldpc_code.BITS]
    return codeword, channel.combine(reference, second, 4, 4, 3)


def test_noiseless_codeword_converges_in_first_iteration(model_encoder, model_decoder):
    codeword, samples = noiseless_sector(model_encoder, 2)
    llr = detector.detect(samples, (2, 6, 6, 2), 2)
    iterations = model_decoder.run_round(llr, 6, True)
    assert len(iterations) == 1
    assert iterations[0].converged
    assert np.array_equal(sector.hard_decisions(iterations[0].posteriors), codeword)


def test_zero_llr_sector_never_converges(model_decoder):
    llr = np.zeros(ldpc_code.BITS, dtype=np.int64)
    iterations = model_decoder.run_round(llr, 15, True)
    assert len(iterations) == 15
    assert not any(iteration.converged for iteration in iterations)
    trace = sector.decode_sector(model_decoder, llr, sector.DecodeSettings(limit=3, rounds=2))
    final = sector.final_outcome(trace)
    assert (final.rounds, final.iterations, final.code) == (2, 3, sector.FAILED)
    assert trace.maps[0].all()


def test_sign_change_blocks_convergence(model_encoder, model_decoder):
    # one wrong bit is corrected in iteration 1, so only iteration 2 may converge
    codeword, samples = noiseless_sector(model_encoder, 3)
    llr = 7 * (1 - 2 * codeword.astype(np.int64))
    llr[100] = -llr[100] // 7
    iterations = model_decoder.run_round(llr, 6, True)
    assert [iteration.converged for iteration in iterations] == [False, True]


def test_locator_marks_low_windows():
    posteriors = np.full(ldpc_code.BITS, 100, dtype=np.int64)
    posteriors[1600:1664] = 1
    marks = sector.locate(posteriors, 0x100)
    assert list(np.nonzero(marks)[0]) == [100, 101, 102, 103]


def test_budget_outcomes_cover_stopping_points(model_decoder):
    llr = np.zeros(ldpc_code.BITS, dtype=np.int64)
    settings = sector.DecodeSettings(limit=8, rounds=1)
    outcomes = sector.budget_outcomes(sector.decode_sector(model_decoder, llr, settings))
    points = [(outcome.rounds, outcome.iterations, outcome.code) for outcome in outcomes]
    assert points[:3] == [(0, 6, 2), (0, 7, 2), (0, 8, 2)]
    assert points[3:] == [(1, completed, 2) for completed in range(1, 8)] + [(1, 8, 1)]


# ----------------------------------------------------------------------------
# Words, status and beats
# ----------------------------------------------------------------------------

def test_lane_words_round_trip():
    samples = np.arange(-32, 32)
    words = channel.pack_words(samples, [8])
    assert words[0] == (1 << 25) | (((-31) & 63) << 6) | ((-32) & 63) | (((-30) & 63) << 12) | (((-29) & 63) << 18)
    assert words[2] >> 24 == 3
    back, marks = channel.unpack_words(words)
    assert list(back) == list(samples)
    assert list(marks) == [8]


def test_status_word_layout():
    assert sector.status_word(1, 18, 2, 9, sector.BUDGET) == 0x8000 | 0x4000 | (2 << 10) | (2 << 8) | (9 << 4) | 2


def test_beats_and_crc_bit_order():
    posteriors = np.ones(ldpc_code.BITS, dtype=np.int64)
    posteriors[[0, 9, 127, 128]] = -1
    beats = sector.beats(posteriors)
    assert beats[0] == (1 << 0) | (1 << 9) | (1 << 127)
    assert beats[1] == 1
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    assert sector.beat_crc(posteriors) == zlib.crc32(data)


# ----------------------------------------------------------------------------
# Vector generator checks
# ----------------------------------------------------------------------------

def generated_sector(kind, llr, codeword, model_decoder, settings):
    item = make_vectors.Sector(make_vectors.Plan(kind), codeword, None, None, 0x00034404)
    item.llr = llr
    item.trace = sector.decode_sector(model_decoder, llr, settings)
    return item


def test_generator_flags_sectors_of_the_wrong_kind(model_encoder, model_decoder):
    codeword = model_encoder.encode(np.random.default_rng(4).integers(0, 2, model_encoder.information_bits))
    strong = 7 * (1 - 2 * codeword.astype(np.int64))
    settings = sector.DecodeSettings(limit=6, rounds=1)
    item = generated_sector("burst", strong, codeword, model_decoder, settings)
    assert make_vectors.check(item) == "defective sector passed its first decode"
    item = generated_sector("clean", np.zeros_like(strong), codeword, model_decoder, settings)
    assert "ordinary sector" in make_vectors.check(item)
    item = generated_sector("clean", strong, codeword, model_decoder, settings)
    assert make_vectors.check(item) is None


def test_stop_rule_construction():
    model = make_vectors.Model()
    codeword, reference, second = make_vectors.stop_rule_samples(model, np.random.default_rng(0), 4, (2, 6, 6, 2), 2)
    llr = detector.detect(channel.combine(reference, second, 4, 4, 3), (2, 6, 6, 2), 2)
    iterations = model.decoder.run_round(llr, 15, True)
    number = make_vectors.stop_rule_case(iterations)
    assert number is not None
    assert iterations[number - 1].sign_changes > 0
    assert iterations[-1].converged
    assert np.array_equal(sector.hard_decisions(iterations[-1].posteriors), codeword)


def test_lane_lines_follow_each_sector_offset():
    rng = np.random.default_rng(5)
    items = []
    for combine in (0x00034400, 0x0003441F, 0x00034409):
        codeword = rng.integers(0, 2, ldpc_code.BITS)
        reference, second = (rng.integers(-32, 32, ldpc_code.BITS) for _ in range(2))
        items.append(make_vectors.Sector(make_vectors.Plan("clean"), codeword, reference, second, combine))
    lanes, _ = make_vectors.lane_lines(items, {}, (2, 6, 6, 2), rng)
    settings = [make_vectors.combine_fields(item.combine) for item in items]
    received = channel.receive(lanes[0], lanes[1], settings)
    for item, samples in zip(items, received):
        assert np.array_equal(samples, channel.combine(item.reference, item.second, 4, 4, 3))
    settings[1] = make_vectors.combine_fields(0x0003441E)
    received = channel.receive(lanes[0], lanes[1], settings)
    assert not np.array_equal(received[1], channel.combine(items[1].reference, items[1].second, 4, 4, 3))


def test_lane_pause_keeps_samples_and_marks_together():
    rng = np.random.default_rng(6)
    items = []
    for pause in ((1, 100, 14), (0, 2067, 15), None):
        codeword = rng.integers(0, 2, ldpc_code.BITS)
        reference, second = (rng.integers(-32, 32, ldpc_code.BITS) for _ in range(2))
        plan = make_vectors.Plan("clean", pause=pause)
        items.append(make_vectors.Sector(plan, codeword, reference, second, 0x00034403))
    lanes, _ = make_vectors.lane_lines(items, {}, (2, 6, 6, 2), rng, lead=make_vectors.LEAD)
    received = channel.receive(lanes[0], lanes[1], [make_vectors.combine_fields(0x00034403)] * 3)
    for item, samples in zip(items, received):
        assert np.array_equal(samples, channel.combine(item.reference, item.second, 4, 4, 3))

    marks = [np.nonzero((lane >> 24) & 3 == 3)[0] for lane in lanes]
    assert list(marks[0]) == list(marks[1])
    assert marks[0][0] == 2
    valid = [(lane >> 25) & 1 for lane in lanes]
    assert not valid[1][marks[0][0] + 100:marks[0][0] + 114].any()
    assert valid[1][marks[0][0] + 99] and valid[1][marks[0][0] + 114]
    assert not valid[0][marks[0][1] + 2067:marks[0][1] + 2082].any()
    assert valid[0][marks[0][1] + 2066] and valid[0][marks[0][1] + 2082]
    assert len(lanes[0]) == len(lanes[1]) and valid[0].sum() == valid[1].sum()


# ----------------------------------------------------------------------------
# Page budget under streaming load
# ----------------------------------------------------------------------------

def stand_in_trace(round_lengths, converged_at):
    """Decode trace whose rounds run the given iterations, converging only where listed."""
    trace = sector.SectorTrace()
    for number, length in enumerate(round_lengths):
        iterations = []
        for index in range(length):
            posteriors = np.full(ldpc_code.BITS, number * 16 + index + 1, dtype=np.int64)
            iterations.append(decoder.Iteration(posteriors, converged_at.get(number) == index + 1, 0, 0, 0, 0, 0))
        trace.rounds.append(iterations)
    return trace


def streamed(failing_trace, sectors=4):
    clean = stand_in_trace([6], {0: 6})
    items = []
    for actuator in (0, 1):
        for sequence in range(sectors):
            mark_ns = 200.0 + actuator * 6142.7 + sequence * 9232 * page_budget.LANE_NS
            trace = failing_trace if (actuator, sequence) == (0, 1) else clean
            items.append(page_budget.StreamSector(actuator, sequence, mark_ns, 4, trace))
    return items


def test_budget_cuts_a_locator_round_under_full_load():
    settings = sector.DecodeSettings(limit=6, rounds=1)
    timeline = page_budget.run_decoder(streamed(stand_in_trace([6, 6], {1: 6})), settings, page_budget.Budget())
    failing = [result for result in timeline.results if result.item.sequence == 1 and result.item.actuator == 0][0]
    assert (failing.outcome.rounds, failing.outcome.code) == (1, sector.BUDGET)
    assert 2 <= failing.outcome.iterations < 6
    refused = [decision for decision in failing.decisions if not decision.admitted]
    assert len(refused) == 1 and refused[0].free < 18
    assert not timeline.overrun
    for result in timeline.results:
        if result is not failing:
            assert (result.outcome.rounds, result.outcome.iterations, result.outcome.code) == (0, 6, sector.OK)


def test_budget_of_zero_admits_the_whole_round():
    settings = sector.DecodeSettings(limit=6, rounds=1)
    items = streamed(stand_in_trace([6, 6], {1: 6}), sectors=2)
    timeline = page_budget.run_decoder(items, settings, page_budget.Budget(0, 0))
    failing = [result for result in timeline.results if result.item.sequence == 1 and result.item.actuator == 0][0]
    assert (failing.outcome.rounds, failing.outcome.iterations, failing.outcome.code) == (1, 6, sector.OK)
    assert not timeline.overrun


def test_refused_first_iteration_reports_the_round_before():
    settings = sector.DecodeSettings(limit=6, rounds=1)
    trace = stand_in_trace([6, 6], {1: 6})
    timeline = page_budget.run_decoder(streamed(trace), settings, page_budget.Budget(iteration_pages=200))
    failing = [result for result in timeline.results if result.item.sequence == 1 and result.item.actuator == 0][0]
    assert (failing.outcome.rounds, failing.outcome.iterations, failing.outcome.code) == (0, 6, sector.BUDGET)
    assert np.array_equal(failing.outcome.posteriors, trace.rounds[0][-1].posteriors)


def test_overrun_is_reported_when_the_decoder_falls_behind():
    settings = sector.DecodeSettings(limit=6, rounds=3)
    failing = stand_in_trace([6, 6, 6, 6], {})
    timeline = page_budget.run_decoder(streamed(failing, sectors=6), settings, page_budget.Budget(0, 0))
    assert timeline.overrun
