# ----------------------------------------------------------------------------
# detector.py
# Windowed max-log-MAP soft detector
# ----------------------------------------------------------------------------

import numpy as np

WINDOW = 16
WARMUP = 8
STATES = 8
METRIC_CAP = 31
LLR_CAP = 7


def symbol(bit):
    return 1 - 2 * bit


def next_state(state, bit):
    return bit | ((state << 1) & 6)


def expected_samples(taps):
    """e[s, a] for state s = a(k-1) + 2 a(k-2) + 4 a(k-3) and input a."""
    expected = np.zeros((STATES, 2), dtype=np.int64)
    for state in range(STATES):
        history = [(state >> position) & 1 for position in range(3)]
        for bit in (0, 1):
            expected[state, bit] = (taps[0] * symbol(bit) + taps[1] * symbol(history[0])
                                    + taps[2] * symbol(history[1]) + taps[3] * symbol(history[2]))
    return expected


def branch_metrics(samples, taps):
    expected = expected_samples(taps)
    return np.minimum(np.abs(samples[:, None, None] - expected[None, :, :]), METRIC_CAP)


def detect(samples, taps, llr_shift):
    """Channel LLRs (-7..7, positive favours 0) of one sector of combined samples."""
    samples = np.asarray(samples, dtype=np.int64)
    length = len(samples)
    windows = length // WINDOW
    metrics = branch_metrics(samples, taps)
    starts = np.arange(windows) * WINDOW
    states = np.arange(STATES)

    # predecessors of each state
    low = states >> 1
    predecessors = np.stack([low, low | 4], axis=1)
    inputs = states & 1

    # forward recursion
    alpha = np.zeros((windows, STATES), dtype=np.int64)
    alpha_window = np.zeros((windows, WINDOW, STATES), dtype=np.int64)
    for step in range(WARMUP + WINDOW):
        position = starts - WARMUP + step
        if step >= WARMUP:
            alpha_window[:, step - WARMUP] = alpha
        active = position >= 0
        branch = metrics[np.clip(position, 0, length - 1)]
        candidates = (alpha[:, predecessors]
                      + branch[:, predecessors, inputs[:, None]])
        updated = candidates.min(axis=2)
        alpha = np.where(active[:, None], updated, alpha)

    # backward recursion
    successors = np.stack([next_state(states, 0), next_state(states, 1)], axis=1)
    beta = np.zeros((windows, STATES), dtype=np.int64)
    beta_window = np.zeros((windows, WINDOW, STATES), dtype=np.int64)
    for step in range(WINDOW + WARMUP - 1):
        position = starts + WINDOW + WARMUP - 1 - step
        active = position < length
        branch = metrics[np.clip(position, 0, length - 1)]
        updated = (branch + beta[:, successors]).min(axis=2)
        beta = np.where(active[:, None], updated, beta)
        offset = position - starts - 1
        if step >= WARMUP - 1:
            beta_window[:, offset[0]] = beta

    # decision metric
    positions = starts[:, None] + np.arange(WINDOW)[None, :]
    branch = metrics[positions]
    totals = [(alpha_window + branch[:, :, :, bit]
               + beta_window[:, :, successors[:, bit]]).min(axis=2) for bit in (0, 1)]
    difference = (totals[1] - totals[0]).reshape(-1)
    magnitude = np.minimum(np.abs(difference) >> llr_shift, LLR_CAP)
    return (np.sign(difference) * magnitude).astype(np.int64)


def detect_reference(samples, taps, llr_shift, bits=None):
    """Plain per-bit evaluation of the definition, for checking detect()."""
    samples = np.asarray(samples, dtype=np.int64)
    length = len(samples)
    metrics = branch_metrics(samples, taps)
    result = {}
    for k in (range(length) if bits is None else bits):
        window = k // WINDOW
        start = max(0, WINDOW * window - WARMUP)
        end = min(length, WINDOW * window + WINDOW + WARMUP)
        alpha = [0] * STATES
        for position in range(start, k):
            new = [None] * STATES
            for state in range(STATES):
                for bit in (0, 1):
                    target = next_state(state, bit)
                    value = alpha[state] + metrics[position, state, bit]
                    if new[target] is None or value < new[target]:
                        new[target] = value
            alpha = new
        beta = [0] * STATES
        for position in range(end - 1, k, -1):
            beta = [min(metrics[position, state, bit] + beta[next_state(state, bit)] for bit in (0, 1))
                    for state in range(STATES)]
        best = []
        for bit in (0, 1):
            best.append(min(alpha[state] + metrics[k, state, bit] + beta[next_state(state, bit)]
                            for state in range(STATES)))
        difference = best[1] - best[0]
        magnitude = min(abs(difference) >> llr_shift, LLR_CAP)
        result[k] = int(np.sign(difference)) * magnitude
    return result
