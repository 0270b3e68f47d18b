#!/usr/bin/env python3
import argparse
import csv
import sys
from importlib import resources
from pathlib import Path

import py3gpp.codes
from py3gpp.nrDLSCHInfo import getZarray

LANES = 32
BANKS = 4
REGISTERS = 4
SCOREBOARD = 32
TABLE_COLUMNS = 68
LOOP_LATENCY = 9
TERMINATION_WAIT = 7
ITERATION_BOUND = 4500
LIFTS = range(32, 385, 32)
GENERATOR = "mapping/map_schedule.py"

GRAPHS = {
    1: {"rows": 46, "columns": 68, "entries": 316, "degree": 19},
    2: {"rows": 42, "columns": 52, "entries": 197, "degree": 10},
}


# base graphs

def load_base_graph(graph):
    """Rows of TS 38.212 Table 5.3.2-2 or 5.3.2-3 as lists of (column, [V for set 0..7])."""
    text = resources.files(py3gpp.codes).joinpath(f"bg{graph}.csv").read_text()
    records = list(csv.reader(text.splitlines(), delimiter=";"))
    rows = {}
    row = None
    for number, fields in enumerate(records[2:], start=3):
        if not any(field.strip() for field in fields):
            continue
        if len(fields) < 10:
            raise ValueError(f"bg{graph}.csv line {number}: {len(fields)} fields")
        if fields[0].strip():
            row = int(fields[0])
        if row is None:
            raise ValueError(f"bg{graph}.csv line {number}: entry before the first row index")
        rows.setdefault(row, []).append((int(fields[1]), [int(value) for value in fields[2:10]]))
    if sorted(rows) != list(range(len(rows))):
        raise ValueError(f"bg{graph}.csv: row indices are not contiguous")
    return [rows[index] for index in sorted(rows)]


def check_base_graph(graph, rows):
    expected = GRAPHS[graph]
    errors = []
    entries = sum(len(row) for row in rows)
    columns = {column for row in rows for column, _ in row}
    if len(rows) != expected["rows"]:
        errors.append(f"base graph {graph}: {len(rows)} rows, expected {expected['rows']}")
    if entries != expected["entries"]:
        errors.append(f"base graph {graph}: {entries} entries, expected {expected['entries']}")
    if columns != set(range(expected["columns"])):
        errors.append(f"base graph {graph}: columns {min(columns)}..{max(columns)} "
                      f"({len(columns)} used), expected 0..{expected['columns'] - 1}")
    for index, row in enumerate(rows):
        row_columns = [column for column, _ in row]
        if len(set(row_columns)) != len(row_columns) or row_columns != sorted(row_columns):
            errors.append(f"base graph {graph}: row {index} columns repeat or are out of order")
        if not 3 <= len(row) <= expected["degree"]:
            errors.append(f"base graph {graph}: row {index} has degree {len(row)}")
        for column, values in row:
            if any(value < 0 for value in values):
                errors.append(f"base graph {graph}: row {index} column {column} has a negative shift")
    return errors


def set_index(lift):
    for index, sizes in enumerate(getZarray()):
        if lift in sizes:
            return index
    raise ValueError(f"Z = {lift} is not a lifting size")


def lifted_layers(rows, lift):
    index = set_index(lift)
    return [[(column, values[index] % lift) for column, values in row] for row in rows]


# schedule entries

def pack_entry(column, shift, lift, bank, first, last, end, start, degree):
    width = lift // LANES
    q, r = divmod(shift, width)
    return (column | q << 7 | r << 12 | bank << 16 | first << 18 | last << 19 | end << 20
            | (start if first else 0) << 21 | (degree if first else 0) << 25)


def unpack_entry(value):
    return {
        "column": value & 0x7F,
        "q": value >> 7 & 0x1F,
        "r": value >> 12 & 0xF,
        "bank": value >> 16 & 0x3,
        "first": value >> 18 & 1,
        "last": value >> 19 & 1,
        "end": value >> 20 & 1,
        "start": value >> 21 & 0xF,
        "degree": value >> 25 & 0x1F,
        "spare": value >> 30,
    }


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def table_plan(entries):
    """Layers of a table as (start, [(column, q, r)]), checking only what the sequencer relies on."""
    plan = []
    for value in entries:
        entry = unpack_entry(value)
        if entry["first"]:
            plan.append((entry["start"], []))
        if not plan:
            raise ValueError("table does not begin with a first entry")
        plan[-1][1].append((entry["column"], entry["q"], entry["r"]))
    return plan


# pipeline model

class Pipeline:
    def __init__(self, width, banks=None, trace=None):
        self.width = width
        self.span = -(-width // BANKS)
        self.banks = banks
        self.trace = trace
        self.cycle = 0
        self.pending = {}
        self.inflight = {}
        self.registers = [None] * REGISTERS
        self.latest = {}
        self.stored = {}
        self.collisions = 0
        self.peak_registers = 0
        self.peak_inflight = 0

    def copy(self):
        other = Pipeline.__new__(Pipeline)
        other.__dict__.update(self.__dict__)
        other.pending = dict(self.pending)
        other.inflight = dict(self.inflight)
        other.registers = list(self.registers)
        other.latest = dict(self.latest)
        other.stored = dict(self.stored)
        other.trace = None
        return other

    def bank(self, window):
        column, index = window
        return (self.banks[column] + index) % BANKS

    def address(self, window):
        column, index = window
        return column * self.span + index // BANKS

    def step(self, read=None):
        writeback = self.pending.pop(self.cycle, None)
        held = None
        if read is not None:
            if read in self.inflight:
                held = "inflight"
            elif len(self.inflight) >= SCOREBOARD:
                held = "full"
            elif (self.banks is not None and writeback is not None
                  and self.bank(writeback) == self.bank(read)
                  and all(register is not None for register in self.registers)):
                held = "collision"
        issued = read is not None and held is None
        if self.trace is not None:
            self.trace.append((self.cycle, read if issued else None, writeback))

        if writeback is not None:
            del self.inflight[writeback]
        if self.banks is not None:
            self._resolve_banks(read if issued else None, writeback)
        if issued:
            self.inflight[read] = None

        self.peak_inflight = max(self.peak_inflight, len(self.inflight))
        self.cycle += 1
        return held

    def _resolve_banks(self, read, writeback):
        # register state is sampled at the start of the cycle: a register that drains or is
        # invalidated in this cycle is not offered to this cycle's write-back
        occupied = [register is not None for register in self.registers]
        busy = set()

        # read select, with a version count per window to catch a stale read
        if read is not None:
            tag = (self.bank(read), self.address(read))
            busy.add(tag[0])
            source = next((register[2] for register in self.registers
                           if register is not None and register[:2] == tag), self.stored.get(tag, 0))
            if source != self.latest.get(read, 0):
                raise RuntimeError(f"cycle {self.cycle}: stale read of window {read}")

        locked = set()
        if writeback is not None:
            tag = (self.bank(writeback), self.address(writeback))
            version = self.latest.get(writeback, 0) + 1
            self.latest[writeback] = version
            for number, register in enumerate(self.registers):
                if register is not None and register[:2] == tag:
                    self.registers[number] = None
                    locked.add(number)
            if read is not None and tag[0] == self.bank(read):
                number = occupied.index(False)
                self.registers[number] = tag + (version,)
                locked.add(number)
                self.collisions += 1
            else:
                busy.add(tag[0])
                self.stored[tag] = version

        # drain, lowest-numbered register first
        for bank in range(BANKS):
            if bank in busy:
                continue
            for number, register in enumerate(self.registers):
                if occupied[number] and number not in locked and register is not None and register[0] == bank:
                    self.stored[register[:2]] = register[2]
                    self.registers[number] = None
                    break
        self.peak_registers = max(self.peak_registers, sum(register is not None for register in self.registers))

    def run_row_window(self, reads, earliest, counts):
        while self.cycle < earliest:
            self.step()
        for read in reads:
            while True:
                held = self.step(read)
                if held is None:
                    break
                counts[held] += 1
        last = self.cycle - 1
        for position, window in enumerate(reads):
            cycle = last + LOOP_LATENCY + position
            if cycle in self.pending:
                raise RuntimeError(f"two write-backs in cycle {cycle}")
            self.pending[cycle] = window
            self.inflight[window] = cycle
        return last

    def run_layer(self, start, order, earliest, counts):
        last = None
        for offset in range(self.width):
            row_window = (start + offset) % self.width
            reads = [(column, (row_window + r) % self.width) for column, _, r in order]
            last = self.run_row_window(reads, earliest, counts)
            earliest = last + 1
        return last

    def flush(self):
        while self.pending or any(register is not None for register in self.registers):
            self.step()


def new_counts():
    return {"inflight": 0, "full": 0, "collision": 0}


def layer_earliest(previous_last, previous_degree, degree, wrap):
    if previous_last is None:
        return 0
    if wrap:
        return previous_last + previous_degree + TERMINATION_WAIT
    return previous_last + 1 + max(0, previous_degree - degree)


def run_iterations(plan, width, banks, iterations):
    pipe = Pipeline(width, banks)
    results = []
    last = None
    previous_degree = 0
    for _ in range(iterations):
        counts = new_counts()
        collisions = pipe.collisions
        bubbles = 0
        begin = None
        for number, (start, order) in enumerate(plan):
            degree = len(order)
            earliest = layer_earliest(last, previous_degree, degree, number == 0)
            if number > 0:
                bubbles += max(0, previous_degree - degree)
            else:
                begin = earliest
            last = pipe.run_layer(start, order, earliest, counts)
            previous_degree = degree
        reads = sum(len(order) for _, order in plan) * width
        cycles = last + previous_degree + TERMINATION_WAIT - begin
        if last + 1 - begin != reads + bubbles + sum(counts.values()):
            raise RuntimeError("cycle accounting does not add up")
        results.append({
            "cycles": cycles,
            "reads": reads,
            "bubbles": bubbles,
            "inflight": counts["inflight"],
            "full": counts["full"],
            "collision": counts["collision"],
            "wait": previous_degree + TERMINATION_WAIT - 1,
            "collisions": pipe.collisions - collisions,
        })
    pipe.flush()
    return results, pipe


# layer order, start row-window and base banks

def order_layer(layer, start, pipe, earliest, following):
    width = pipe.width

    def key(circulant):
        column, shift = circulant
        window = (column, (start + shift % width) % width)
        ready = pipe.inflight.get(window)
        ready = ready + 1 if ready is not None and ready + 1 > earliest else -1
        return (ready, column not in following, column)

    return [(column, shift // width, shift % width) for column, shift in sorted(layer, key=key)]


def choose_plan(layers, width, passes=3):
    count = len(layers)
    plan = [None] * count
    pipe = Pipeline(width)
    last = None
    previous_degree = 0
    for _ in range(passes):
        for number, layer in enumerate(layers):
            degree = len(layer)
            earliest = layer_earliest(last, previous_degree, degree, number == 0)
            following = {column for column, _ in layers[(number + 1) % count]}
            best = None
            for start in range(width):
                trial = pipe.copy()
                order = order_layer(layer, start, trial, max(earliest, trial.cycle), following)
                trial_last = trial.run_layer(start, order, earliest, new_counts())
                if best is None or trial_last < best[0]:
                    best = (trial_last, start, order, trial)
            last, start, order, pipe = best
            plan[number] = (start, order)
            previous_degree = degree
    return plan


def access_pairs(plan, width, iterations=2):
    trace = []
    pipe = Pipeline(width, trace=trace)
    last = None
    previous_degree = 0
    first_use = {}
    for _ in range(iterations):
        for number, (start, order) in enumerate(plan):
            degree = len(order)
            earliest = layer_earliest(last, previous_degree, degree, number == 0)
            last = pipe.run_layer(start, order, earliest, new_counts())
            previous_degree = degree
    pipe.flush()
    pairs = []
    for cycle, read, writeback in trace:
        for window in (read, writeback):
            if window is not None:
                first_use.setdefault(window[0], cycle)
        if read is not None and writeback is not None:
            pairs.append((read, writeback))
    return pairs, first_use


def map_banks(pairs, first_use):
    """Greedy, most-constrained-first mapping with register fallback, after "A Design Approach
    Dedicated to Pattern-Based and Conflict-Free Parallel Memory System", Section 3.

    Every (read, write-back) pair of one cycle forbids one difference of base banks between the
    two columns. Columns are taken most constrained first (the most banks already ruled out by
    mapped columns, then the most conflicting accesses, then the earliest access), each gets the
    bank with the fewest conflicts, and the conflicts that remain are left to the collision
    registers.
    """
    weight = {}
    for (read_column, read_window), (write_column, write_window) in pairs:
        if read_column == write_column:
            continue
        difference = (write_window - read_window) % BANKS
        for a, b, delta in ((read_column, write_column, difference),
                            (write_column, read_column, -difference % BANKS)):
            weight.setdefault(a, {}).setdefault(b, [0] * BANKS)[delta] += 1

    columns = sorted(first_use)
    total = {column: sum(sum(row) for row in weight.get(column, {}).values()) for column in columns}
    banks = {}

    def costs(column):
        result = [0] * BANKS
        for other, forbidden in weight.get(column, {}).items():
            if other in banks:
                for bank in range(BANKS):
                    result[bank] += forbidden[(bank - banks[other]) % BANKS]
        return result

    while len(banks) < len(columns):
        best = None
        for column in columns:
            if column in banks:
                continue
            cost = costs(column)
            key = (sum(value > 0 for value in cost), sum(cost), total[column], -first_use[column], -column)
            if best is None or key > best[0]:
                best = (key, column, cost)
        _, column, cost = best
        banks[column] = min(range(BANKS), key=lambda bank: (cost[bank], bank))
    return [banks.get(column, 0) for column in range(TABLE_COLUMNS)]


# table generation

def build_table(graph, lift, rows):
    width = lift // LANES
    layers = lifted_layers(rows, lift)
    plan = choose_plan(layers, width)
    pairs, first_use = access_pairs(plan, width)
    banks = map_banks(pairs, first_use)

    entries = []
    for number, (start, order) in enumerate(plan):
        for position, (column, q, r) in enumerate(order):
            entries.append(pack_entry(
                column, q * width + r, lift, banks[column],
                first=position == 0, last=position == len(order) - 1,
                end=number == len(plan) - 1 and position == len(order) - 1,
                start=start, degree=len(order)))
    return entries, banks


def evaluate(entries, banks, lift, iterations=3):
    width = lift // LANES
    plan = table_plan(entries)
    results, pipe = run_iterations(plan, width, banks, iterations)
    worst = max(results, key=lambda result: result["cycles"])
    return dict(worst, peak_registers=pipe.peak_registers, peak_inflight=pipe.peak_inflight)


def write_table(directory, graph, lift, entries, banks):
    name = f"bg{graph}_z{lift}"
    header = f"// generated by {GENERATOR}: base graph {graph}, Z = {lift}\n"
    (directory / f"{name}.hex").write_text(header + "".join(f"{value:09x}\n" for value in entries))
    (directory / f"{name}_columns.hex").write_text(header + "".join(f"{bank:x}\n" for bank in banks))


REPORT_FIELDS = [
    ("graph", "bg"), ("lift", "Z"), ("width", "W"), ("reads", "reads"), ("cycles", "cycles"),
    ("bubbles", "bubbles"), ("inflight", "inflight"), ("collision", "colstall"), ("full", "sbstall"),
    ("wait", "wait"), ("collisions", "collisions"),
    ("peak_registers", "peakreg"), ("peak_inflight", "peaksb"),
]


def format_report(rows, failures):
    lines = [
        f"# generated by {GENERATOR}",
        "# figures of the longest of three iterations from an empty pipeline, peaks over all three",
        "# and the flush",
        "# cycles: from the cycle in which the first read may issue to the first read of the next",
        "# iteration, so cycles = reads + bubbles + inflight + colstall + sbstall + wait",
        "# inflight, colstall, sbstall: cycles in which a read is held by an in-flight window, by",
        "# four occupied collision registers, by a full scoreboard",
        "# wait: idle cycles between the last read and the first read of the next iteration",
        "# collisions: write-backs that went to a collision register",
        "# peakreg, peaksb: peak collision-register and scoreboard occupancy",
        "",
        " ".join(f"{title:>10}" for _, title in REPORT_FIELDS),
    ]
    for row in rows:
        lines.append(" ".join(f"{row[field]:>10}" for field, _ in REPORT_FIELDS))
    lines.append("")
    lines.append(f"bound: base graph 1, Z = 384 below {ITERATION_BOUND} cycles; "
                 f"peakreg at most {REGISTERS}; peaksb at most {SCOREBOARD}")
    lines.append("result: " + ("FAIL " + "; ".join(failures) if failures else "pass"))
    return "\n".join(lines) + "\n"


def check_row(row):
    failures = []
    name = f"bg{row['graph']} Z={row['lift']}"
    if row["peak_registers"] > REGISTERS:
        failures.append(f"{name}: {row['peak_registers']} collision registers")
    if row["peak_inflight"] > SCOREBOARD:
        failures.append(f"{name}: scoreboard holds {row['peak_inflight']}")
    if row["graph"] == 1 and row["lift"] == 384 and row["cycles"] >= ITERATION_BOUND:
        failures.append(f"{name}: {row['cycles']} cycles an iteration")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Schedule tables and base banks for the LDPC core.")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent)
    arguments = parser.parse_args()

    tables = arguments.output / "tables"
    tables.mkdir(parents=True, exist_ok=True)
    report = []
    failures = []
    for graph in (1, 2):
        rows = load_base_graph(graph)
        errors = check_base_graph(graph, rows)
        if errors:
            for error in errors:
                print(f"error: {error}", file=sys.stderr)
            return 1
        for lift in LIFTS:
            entries, banks = build_table(graph, lift, rows)
            figures = evaluate(entries, banks, lift)
            row = dict(figures, graph=graph, lift=lift, width=lift // LANES)
            report.append(row)
            failures += check_row(row)
            write_table(tables, graph, lift, entries, banks)
            print(f"bg{graph} Z={lift:3}: {row['cycles']} cycles, {row['inflight']} in-flight stalls, "
                  f"{row['collision']} collision stalls, {row['peak_registers']} registers", flush=True)

    (arguments.output / "report.txt").write_text(format_report(report, failures))
    for failure in failures:
        print(f"error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
