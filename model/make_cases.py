#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from decoder import GRAPHS, LANES, Decoder, read_hex, table_layers

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "mapping"))

import map_schedule  # noqa: E402

TABLES = ROOT / "mapping" / "tables"
GENERATOR = "model/make_cases.py"
TABLE_COLUMNS = 68
AMPLITUDE = 4
LLR_LIMIT = 31
IMPULSE_ONE = 13
IMPULSE_ZERO = -14
SEED_ATTEMPTS = 2000
FAULTY_LANE = 22


# encoder

def rotate(bits, shift):
    """Check row i of a circulant of this shift sees bit (i + shift) mod Z."""
    return np.roll(bits, -shift)


def encode(layers, graph, information):
    """Codeword of all columns from the parity-check matrix, using the dual-diagonal core."""
    systematic = GRAPHS[graph]["systematic"]
    columns = GRAPHS[graph]["columns"]
    lift = information.shape[1]
    word = np.zeros((columns, lift), dtype=np.uint8)
    word[:systematic] = information

    def partial(layer, known):
        total = np.zeros(lift, dtype=np.uint8)
        for column, shift in layer:
            if column in known:
                total ^= rotate(word[column], shift)
        return total

    # first parity column from the sum of the core rows, where the other core columns cancel
    core = layers[:4]
    core_shifts = {}
    for layer in core:
        for column, shift in layer:
            if column >= systematic:
                core_shifts.setdefault(column, []).append(shift)
    odd = [shift for shift in set(core_shifts[systematic]) if core_shifts[systematic].count(shift) % 2]
    if len(odd) != 1 or any(len(set(shifts)) != 1 or len(shifts) != 2
                            for column, shifts in core_shifts.items() if column != systematic):
        raise ValueError("parity core is not dual-diagonal")
    known = set(range(systematic))
    total = np.zeros(lift, dtype=np.uint8)
    for layer in core:
        total ^= partial(layer, known)
    word[systematic] = np.roll(total, odd[0])
    known.add(systematic)

    # core columns from rows 0 to 2 (row 3 follows from the sum), then one extension column a row
    for number, layer in enumerate(layers):
        if number == 3:
            continue
        unknown = systematic + number + (1 if number < 3 else 0)
        shifts = dict(layer)
        if shifts.get(unknown) != 0:
            raise ValueError(f"row {number} does not close on column {unknown} with shift 0")
        word[unknown] = partial(layer, known)
        known.add(unknown)

    if syndrome(layers, word).any():
        raise ValueError("encoded word fails the parity check")
    return word


def syndrome(layers, word):
    lift = word.shape[1]
    result = np.zeros((len(layers), lift), dtype=np.uint8)
    for number, layer in enumerate(layers):
        for column, shift in layer:
            result[number] ^= rotate(word[column], shift)
    return result


# channel

def channel_llrs(word, sigma, random, impulses=0, first_extension=None):
    """BPSK over AWGN, scaled by AMPLITUDE a unit of amplitude, rounded and saturated to 6 bits."""
    received = 1.0 - 2.0 * word + sigma * random.standard_normal(word.shape)
    llr = np.clip(np.rint(AMPLITUDE * received), -LLR_LIMIT, LLR_LIMIT).astype(np.int16)

    # wrong-sign extension-column values that one saturated check message only just outweighs
    if impulses:
        columns = random.randint(first_extension, word.shape[0], impulses)
        bits = random.randint(0, word.shape[1], impulses)
        llr[columns, bits] = np.where(word[columns, bits] == 1, IMPULSE_ONE, IMPULSE_ZERO)

    llr[:2] = 0
    return llr


# cases

@dataclass
class Case:
    name: str
    graph: int
    lift: int
    blocks: int
    max_iterations: int
    offset: int
    sigma: float
    seed: int
    wanted: str | tuple
    impulses: int = 0

    @property
    def properties(self):
        """What each block's decode must show, one entry a block."""
        return [self.wanted] * self.blocks if isinstance(self.wanted, str) else list(self.wanted)


CASES = [
    Case("workload", 1, 384, 3, 8, 1, 0.70, 1000, "slow"),
    Case("bg2", 2, 192, 2, 8, 1, 0.80, 2000, "converged"),
    Case("z32", 1, 32, 2, 8, 2, 0.70, 3000, "converged"),
    Case("z352", 1, 352, 1, 8, 1, 0.60, 4000, "two"),
    Case("layers", 1, 64, 1, 8, 1, 0.60, 5000, "two"),
    Case("lateflip", 2, 64, 2, 8, 1, 0.65, 6000, ("lateflip", "old_sign"), impulses=96),
    Case("maxiter", 2, 64, 1, 3, 1, 1.20, 7000, "maxiter"),
    Case("small", 2, 64, 3, 8, 1, 0.30, 8000, "quick"),
]


PROPERTIES = {
    "slow": "converges after at least 3 iterations",
    "converged": "converges",
    "two": "converges after at least 2 iterations",
    "lateflip": "converges after an iteration that held every parity check and changed a hard decision",
    "maxiter": "does not converge within the maximum iteration count and leaves bit errors",
    "quick": "converges within 2 iterations",
    "old_sign": f"ends otherwise (iterations, status or hard decisions) when the phase-2 rebuild of the old sign "
                f"in lane {FAULTY_LANE} takes m2 at every position",
}


def wanted(name, result, word, faulty):
    """faulty() decodes the same block with the phase-2 old sign of FAULTY_LANE rebuilt from m2 alone."""
    if name == "slow":
        return result.converged and result.iterations >= 3
    if name == "converged":
        return result.converged
    if name == "two":
        return result.converged and result.iterations >= 2
    if name == "lateflip":
        return result.converged and late_flips(result)
    if name == "maxiter":
        return not result.converged and (result.hard != word).any()
    if name == "quick":
        return result.converged and result.iterations <= 2
    if name == "old_sign":
        other = faulty()
        return other.status != result.status or not np.array_equal(other.hard, result.hard)
    raise ValueError(name)


def late_flips(result):
    return [number for number, (held, changed) in enumerate(result.history, start=1) if held and changed]


def generate_block(case, layers, decoder, seed):
    random = np.random.RandomState(seed)
    systematic = GRAPHS[case.graph]["systematic"]
    information = random.randint(0, 2, size=(systematic, case.lift)).astype(np.uint8)
    word = encode(layers, case.graph, information)
    llr = channel_llrs(word, case.sigma, random, case.impulses, systematic + 4)
    return word, llr, decoder.decode(llr)


# performance registers

def block_timing(entries, banks, lift, iterations):
    """ITERATION_CYCLES, LOOP_LATENCY and DECODE_CYCLES of a decode, from the mapping script's pipeline.

    An iteration spans the cycles from its first issued read to the decision of its termination test,
    both counted, and the decode from the first read of the block to the last decision.
    """
    width = lift // LANES
    plan = map_schedule.table_plan(entries)
    trace = []
    pipe = map_schedule.Pipeline(width, banks, trace)
    last = None
    previous_degree = 0
    spans = []
    for _ in range(iterations):
        begin = len(trace)
        for number, (start, order) in enumerate(plan):
            degree = len(order)
            earliest = map_schedule.layer_earliest(last, previous_degree, degree, number == 0)
            last = pipe.run_layer(start, order, earliest, map_schedule.new_counts())
            previous_degree = degree
        first = next(cycle for cycle, read, _ in trace[begin:] if read is not None)
        spans.append((first, last + previous_degree + map_schedule.TERMINATION_WAIT - 1))
    iteration_cycles = max(decided - first + 1 for first, decided in spans)
    return iteration_cycles, map_schedule.LOOP_LATENCY, spans[-1][1] - spans[0][0] + 1


def llr_beats(llr, width):
    beats = []
    for column in llr:
        for window in range(width):
            value = 0
            for lane in range(LANES):
                value |= (int(column[window + width * lane]) & 0x3F) << (6 * lane)
            beats.append(value)
    return beats


def hd_beats(hard, systematic, width):
    beats = []
    for column in hard[:systematic]:
        for window in range(width):
            beats.append(sum(int(column[window + width * lane]) << lane for lane in range(LANES)))
    return beats


def write_hex(path, values, digits):
    lines = [f"// generated by {GENERATOR}"] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def make_case(case, directory):
    width = case.lift // LANES
    table = TABLES / f"bg{case.graph}_z{case.lift}.hex"
    entries = read_hex(table)
    banks = read_hex(TABLES / f"bg{case.graph}_z{case.lift}_columns.hex")
    if len(banks) != TABLE_COLUMNS:
        raise ValueError(f"{table.name}: column table has {len(banks)} lines")
    layers = table_layers(entries, case.lift)
    decoder = Decoder(layers, case.lift, case.offset, case.max_iterations)
    faulty_decoder = Decoder(layers, case.lift, case.offset, case.max_iterations, m2_old_sign_lanes=[FAULTY_LANE])
    systematic = GRAPHS[case.graph]["systematic"]
    columns = GRAPHS[case.graph]["columns"]

    # each block from the first seed that shows its property, no seed used twice
    properties = case.properties
    blocks = [None] * case.blocks
    seed = case.seed
    while None in blocks:
        if seed - case.seed >= SEED_ATTEMPTS:
            raise RuntimeError(f"{case.name}: no block found in {SEED_ATTEMPTS} seeds")
        word, llr, result = generate_block(case, layers, decoder, seed)
        for number, name in enumerate(properties):
            if blocks[number] is None and wanted(name, result, word, lambda: faulty_decoder.decode(llr)):
                blocks[number] = (seed, word, llr, result)
                break
        seed += 1
    timing = [block_timing(entries, banks, case.lift, result.iterations) for *_, result in blocks]

    directory.mkdir(parents=True, exist_ok=True)
    meta = [case.graph - 1, width - 1, case.max_iterations, case.offset, len(entries), case.blocks,
            columns * width, systematic * width + 1]
    write_hex(directory / "meta.hex", meta, 1)
    write_hex(directory / "schedule.hex", entries, 9)
    write_hex(directory / "columns.hex", banks, 1)
    write_hex(directory / "llr.hex", [beat for *_, llr, _ in blocks for beat in llr_beats(llr, width)], 48)
    write_hex(directory / "hd.hex", [beat for *_, result in blocks
                                     for beat in hd_beats(result.hard, systematic, width) + [result.status]], 8)
    write_hex(directory / "perf.hex", [value for figures in timing for value in figures], 5)

    summary = [
        f"case {case.name}: base graph {case.graph}, Z = {case.lift}, W = {width}, "
        f"maximum iterations {case.max_iterations}, offset {case.offset}",
        f"schedule: {table.relative_to(ROOT)}, {len(entries)} entries",
        f"channel: BPSK over AWGN with noise sigma {case.sigma} (amplitude 1), LLR = round({AMPLITUDE} x received),",
        f"saturated to +-{LLR_LIMIT}; columns 0 and 1 (the punctured 2Z systematic bits) are sent as 0",
    ]
    if case.impulses:
        summary += [
            f"impulses: {case.impulses} random positions in the extension columns ({systematic + 4} and up) are "
            f"received as {IMPULSE_ONE:+} for a 1",
            f"and {IMPULSE_ZERO:+} for a 0, values that one saturated check message ({15 - case.offset}) only just "
            "overcomes (a P of zero",
            "counts as positive)",
        ]
    if len(set(properties)) == 1:
        summary += [
            f"blocks: {case.blocks}, from the first seeds at or after {case.seed} (numpy RandomState) whose decode",
            f"{PROPERTIES[properties[0]]}",
        ]
    else:
        summary.append(f"blocks: {case.blocks}, each from the first seed at or after {case.seed} (numpy RandomState), "
                       "not used by an earlier block, whose decode")
        summary += [f"  block {number}: {PROPERTIES[name]}" for number, name in enumerate(properties)]
    summary += [
        "",
        "info errors: systematic hard decisions against the information bits; word errors: every column",
        "against the codeword; channel errors: LLR signs against the codeword in the columns sent; the last",
        "column gives for each iteration whether every parity check held and whether a hard decision changed;",
        "ITERATION_CYCLES, LOOP_LATENCY and DECODE_CYCLES (perf.hex) follow from the mapping script's pipeline",
        "model for the block's iteration count",
        "",
        f"{'block':>5} {'seed':>6} {'iterations':>10} {'converged':>9} {'status':>8} "
        f"{'info errors':>11} {'word errors':>11} {'channel errors':>14} {'iteration':>9} {'loop':>4} {'decode':>6}  "
        "parity held, decision changed",
    ]
    for number, (seed, word, llr, result) in enumerate(blocks):
        info_errors = int((result.hard[:systematic] != word[:systematic]).sum())
        word_errors = int((result.hard != word).sum())
        channel_errors = int(((llr[2:] < 0) != (word[2:] == 1)).sum())
        flags = " ".join(f"{int(held)}{int(changed)}" for held, changed in result.history)
        iteration_cycles, loop_latency, decode_cycles = timing[number]
        summary.append(f"{number:>5} {seed:>6} {result.iterations:>10} {int(result.converged):>9} "
                       f"{result.status:>08x} {info_errors:>11} {word_errors:>11} {channel_errors:>14} "
                       f"{iteration_cycles:>9} {loop_latency:>4} {decode_cycles:>6}  {flags}")
        late = late_flips(result)
        if late:
            summary.append(f"      iteration{'s' if len(late) > 1 else ''} {', '.join(map(str, late))} held "
                           "every parity check and changed a hard decision")
        if properties[number] == "old_sign":
            other = faulty_decoder.decode(llr)
            flags = " ".join(f"{int(held)}{int(changed)}" for held, changed in other.history)
            summary.append(f"      with the faulty rebuild in lane {FAULTY_LANE}: {other.iterations} iterations, status "
                           f"{other.status:08x}, {int((other.hard != result.hard).sum())} hard decisions differ, {flags}")
    (directory / "summary.txt").write_text("\n".join(summary) + "\n")
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Bench cases from the reference decoder.")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.names or case.name in arguments.names]
    if arguments.names and len(selected) != len(arguments.names):
        print("error: unknown case name", file=sys.stderr)
        return 1
    for case in selected:
        blocks = make_case(case, arguments.output / case.name)
        print(f"{case.name}: " + ", ".join(f"seed {seed} {result.iterations} iterations"
                                           f"{'' if result.converged else ' not converged'}"
                                           for seed, *_, result in blocks), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
