# ----------------------------------------------------------------------------
# ldpc_code.py
# Parity-check matrix design, checks and schedule ROM
# ----------------------------------------------------------------------------

import itertools
import pathlib
import sys

import numpy as np

LAYERS = 10
BLOCKS = 96
CIRCULANT = 384
COLUMN_WEIGHT = 3
ROW_WEIGHTS = (28, 28, 28, 28, 28, 28, 30, 30, 30, 30)
SUBWORDS = 4
BITS = BLOCKS * CIRCULANT
CHECKS = LAYERS * CIRCULANT
ENTRIES = sum(ROW_WEIGHTS)
PIPELINE_EXTRA = 11
WRAP_BUBBLE = 2
SEED = 20240611

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
TABLE_PATH = REPOSITORY / "tests" / "cases" / "code.txt"
ROM_PATH = REPOSITORY / "rtl" / "ldpc_schedule_rom.sv"


# ----------------------------------------------------------------------------
# Code table
# ----------------------------------------------------------------------------

class Code:
    """Layers of (block, shift) pairs in reading order."""

    def __init__(self, layers):
        self.layers = [[(int(block), int(shift)) for block, shift in layer] for layer in layers]

    def entry_base(self, layer):
        return 28 * layer if layer <= 6 else 168 + 30 * (layer - 6)

    def entries(self):
        seen = set()
        for layer, circulants in enumerate(self.layers):
            for edge, (block, shift) in enumerate(circulants):
                first = block not in seen
                yield layer, edge, block, shift, first
            seen.update(block for block, _ in circulants)

    def edges(self):
        """Check index and bit index of every edge of the expanded graph."""
        checks = []
        bits = []
        rows = np.arange(CIRCULANT)
        for layer, circulants in enumerate(self.layers):
            for block, shift in circulants:
                checks.append(layer * CIRCULANT + rows)
                bits.append(block * CIRCULANT + (rows + shift) % CIRCULANT)
        return np.concatenate(checks), np.concatenate(bits)


def load_code(path=TABLE_PATH):
    layers = [[] for _ in range(LAYERS)]
    for line in pathlib.Path(path).read_text().split("\n"):
        if not line.strip():
            continue
        layer, edge, block, shift, _ = (int(field) for field in line.split())
        if edge != len(layers[layer]):
            raise ValueError(f"code table out of order at layer {layer} edge {edge}")
        layers[layer].append((block, shift))
    return Code(layers)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

def allowed_layer_sets():
    sets = []
    for chosen in itertools.combinations(range(LAYERS), COLUMN_WEIGHT):
        if all((a + 1) % LAYERS not in chosen for a in chosen):
            sets.append(chosen)
    return sets


def assign_layers(rng, count, targets):
    """Pick a layer set for each of count blocks so that layer counts meet targets."""
    choices = allowed_layer_sets()
    picks = [choices[index] for index in rng.integers(len(choices), size=count)]

    def cost(selection):
        counts = np.zeros(LAYERS, dtype=int)
        for chosen in selection:
            counts[list(chosen)] += 1
        return int(np.sum((counts - targets) ** 2))

    current = cost(picks)
    while current > 0:
        trial = list(picks)
        trial[rng.integers(count)] = choices[rng.integers(len(choices))]
        trial_cost = cost(trial)
        if trial_cost <= current:
            picks = trial
            current = trial_cost
    return picks


def design_code(seed=SEED):
    rng = np.random.default_rng(seed)

    # layer sets per parity
    targets = np.array(ROW_WEIGHTS) // 2
    layer_sets = {}
    for parity in (0, 1):
        picks = assign_layers(rng, BLOCKS // 2, targets)
        for index, chosen in enumerate(picks):
            layer_sets[2 * index + parity] = chosen

    # shifts free of 4-cycles
    differences = {}
    shifts = {}
    for block in rng.permutation(BLOCKS):
        chosen = layer_sets[int(block)]
        while True:
            trial = {layer: int(rng.integers(CIRCULANT)) for layer in chosen}
            keys = [((a, b), (trial[b] - trial[a]) % CIRCULANT)
                    for a, b in itertools.combinations(chosen, 2)]
            if all(value not in differences.get(pair, set()) for pair, value in keys):
                break
        for pair, value in keys:
            differences.setdefault(pair, set()).add(value)
        for layer in chosen:
            shifts[(layer, int(block))] = trial[layer]

    # reading order, even and odd alternating
    layers = []
    for layer in range(LAYERS):
        members = sorted(block for block, chosen in layer_sets.items() if layer in chosen)
        even = [block for block in members if block % 2 == 0]
        odd = [block for block in members if block % 2 == 1]
        order = [block for pair in zip(even, odd) for block in pair]
        layers.append([(block, shifts[(layer, block)]) for block in order])
    return Code(layers)


# ----------------------------------------------------------------------------
# Property checks (each returns a list of faults)
# ----------------------------------------------------------------------------

def check_structure(code):
    faults = []
    if len(code.layers) != LAYERS:
        faults.append(f"{len(code.layers)} layers")
    total = sum(len(layer) for layer in code.layers)
    if total != ENTRIES:
        faults.append(f"{total} nonzero circulants")
    for layer, circulants in enumerate(code.layers):
        blocks = [block for block, _ in circulants]
        if len(set(blocks)) != len(blocks):
            faults.append(f"layer {layer} repeats a column block")
        for block, shift in circulants:
            if not 0 <= block < BLOCKS or not 0 <= shift < CIRCULANT:
                faults.append(f"layer {layer} entry ({block}, {shift}) out of range")
    return faults


def check_weights(code):
    faults = []
    for layer, circulants in enumerate(code.layers):
        expected = ROW_WEIGHTS[layer] if layer < LAYERS else 0
        if len(circulants) != expected:
            faults.append(f"layer {layer} row weight {len(circulants)}, expected {expected}")
        even = sum(1 for block, _ in circulants if block % 2 == 0)
        if 2 * even != len(circulants):
            faults.append(f"layer {layer} has {even} even of {len(circulants)} blocks")
    counts = np.zeros(BLOCKS, dtype=int)
    for circulants in code.layers:
        for block, _ in circulants:
            if 0 <= block < BLOCKS:
                counts[block] += 1
    for block in np.nonzero(counts != COLUMN_WEIGHT)[0]:
        faults.append(f"column block {block} weight {counts[block]}")
    return faults


def check_adjacent_layers(code):
    faults = []
    count = len(code.layers)
    for layer in range(count):
        here = {block for block, _ in code.layers[layer]}
        following = {block for block, _ in code.layers[(layer + 1) % count]}
        for block in sorted(here & following):
            faults.append(f"column block {block} in layers {layer} and {(layer + 1) % count}")
    return faults


def check_order(code):
    faults = []
    for layer, circulants in enumerate(code.layers):
        for edge, (block, _) in enumerate(circulants):
            if block % 2 != edge % 2:
                faults.append(f"layer {layer} edge {edge} block {block} breaks even/odd order")
    return faults


def check_connected(code):
    checks, bits = code.edges()
    label_bits = np.arange(BITS)
    label_checks = np.full(CHECKS, BITS)
    while True:
        new_checks = np.full(CHECKS, BITS)
        np.minimum.at(new_checks, checks, label_bits[bits])
        new_bits = label_bits.copy()
        np.minimum.at(new_bits, bits, new_checks[checks])
        if np.array_equal(new_bits, label_bits) and np.array_equal(new_checks, label_checks):
            break
        label_bits, label_checks = new_bits, new_checks
    faults = []
    components = np.unique(np.concatenate([label_bits, label_checks]))
    if len(components) != 1:
        faults.append(f"Tanner graph has {len(components)} components")
    return faults


def check_four_cycles(code):
    """Two checks that share two bits form a 4-cycle."""
    checks, bits = code.edges()
    order = np.lexsort((checks, bits))
    checks = checks[order]
    bits = bits[order]
    starts = np.searchsorted(bits, np.arange(BITS))
    ends = np.searchsorted(bits, np.arange(BITS), side="right")
    pairs = []
    for position in range(int((ends - starts).max())):
        for other in range(position + 1, int((ends - starts).max())):
            valid = ends - starts > other
            first = checks[starts[valid] + position]
            second = checks[starts[valid] + other]
            pairs.append(first.astype(np.int64) * CHECKS + second)
    pairs = np.concatenate(pairs)
    unique, counts = np.unique(pairs, return_counts=True)
    faults = []
    for key in unique[counts > 1][:10]:
        faults.append(f"checks {key // CHECKS} and {key % CHECKS} share more than one bit")
    return faults


# ----------------------------------------------------------------------------
# Posterior schedule
# ----------------------------------------------------------------------------

def schedule_accesses(code, iterations=3, bubble=WRAP_BUBBLE):
    """Read and write-back cycle of every posterior access, iterations back to back."""
    reads = []
    cycle = 0
    for iteration in range(iterations):
        for layer, circulants in enumerate(code.layers):
            if layer == 0 and iteration > 0:
                cycle += bubble
            latency = len(circulants) + PIPELINE_EXTRA
            for group in range(SUBWORDS):
                for block, shift in circulants:
                    word = (block, (group + shift) % SUBWORDS)
                    reads.append((cycle, cycle + latency, word))
                    cycle += 1
    return reads


def check_schedule(code, iterations=3, bubble=WRAP_BUBBLE):
    faults = []
    reads = schedule_accesses(code, iterations, bubble)

    # one access per bank per cycle
    usage = {}
    for read_cycle, write_cycle, (block, _) in reads:
        for cycle, kind in ((read_cycle, "read"), (write_cycle, "write")):
            usage.setdefault((cycle, block % 2), []).append(kind)
    for (cycle, bank), kinds in sorted(usage.items()):
        if len(kinds) > 1:
            faults.append(f"bank {bank} cycle {cycle}: {'+'.join(kinds)}")

    # no read while the word's write-back is pending
    pending = {}
    for read_cycle, write_cycle, word in reads:
        if word in pending and pending[word] >= read_cycle:
            faults.append(f"word {word} read at {read_cycle} before its write-back at {pending[word]}")
        pending[word] = write_cycle
    return faults[:20]


def check_code(code):
    faults = []
    for check in (check_structure, check_weights, check_adjacent_layers, check_order,
                  check_connected, check_four_cycles, check_schedule):
        faults += check(code)
    return faults


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def table_text(code):
    lines = [f"{layer} {edge} {block} {shift} {int(first)}"
             for layer, edge, block, shift, first in code.entries()]
    return "\n".join(lines) + "\n"


def rom_text(code):
    lines = [
        "// " + "-" * 76,
        "// ldpc_schedule_rom.sv",
        "// Circulant schedule of the parity-check matrix",
        "// " + "-" * 76,
        "// Generated by model/ldpc_code.py. Do not edit by hand.",
        "",
        "module ldpc_schedule_rom (",
        "  input  logic [8:0] entry,",
        "  output logic [6:0] block,",
        "  output logic [8:0] shift,",
        "  output logic       first",
        ");",
        "",
        "  logic [16:0] contents;",
        "",
        "  always_comb begin",
        "    case (entry)",
    ]
    for layer, edge, block, shift, first in code.entries():
        index = code.entry_base(layer) + edge
        label = f"9'd{index}:"
        block_field = f"7'd{block},"
        shift_field = f"9'd{shift},"
        fields = f"{{{block_field:<7} {shift_field:<8} 1'b{int(first)}}}"
        lines.append(f"      {label:<9}contents = {fields};")
    lines += [
        "      default: contents = 17'd0;",
        "    endcase",
        "  end",
        "",
        "  assign block = contents[16:10];",
        "  assign shift = contents[9:1];",
        "  assign first = contents[0];",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    code = design_code()
    faults = check_code(code)
    for fault in faults:
        print("FAULT", fault)
    if faults:
        sys.exit(1)
    TABLE_PATH.parent.mkdir(parents=True, exist_ok=True)
    TABLE_PATH.write_text(table_text(code))
    ROM_PATH.write_text(rom_text(code))
    print(f"code: {ENTRIES} circulants, all checks pass; wrote {TABLE_PATH.name} and {ROM_PATH.name}")


if __name__ == "__main__":
    main()
