import math
import re
import sys

COLUMNS = ["setup", "hold", "setup_underated", "hold_underated"]


def read_slacks(path):
    lines = open(path).read().split("\n")
    if lines[0].split() != ["port", "direction"] + COLUMNS:
        raise ValueError(f"{path}: unexpected heading '{lines[0]}'")
    slacks = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}: cannot read '{line}'")
        slacks[words[0]] = (words[1], [math.inf if word == "INF" else float(word) for word in words[2:]])
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def compare(corner, flat_path, model_path, out, mismatches):
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    # supplies and constant outputs are untimed in the model and missing from the flat list
    for name in sorted(set(flat) ^ set(model)):
        side, values = ("flat", flat[name][1]) if name in flat else ("model", model[name][1])
        if not all(math.isinf(value) for value in values):
            mismatches.append(f"{corner}: port {name} is timed only in the {side} timing")

    groups = {}
    for name in sorted(set(flat) & set(model)):
        direction, flat_values = flat[name]
        model_values = model[name][1]
        group = re.sub(r"\[\d+\]$", "", name)
        row = groups.setdefault(group, {"direction": direction, "ports": 0, "flat": [math.inf] * 4,
                                        "model": [math.inf] * 4, "difference": [0.0] * 4})
        row["ports"] += 1
        for index, (a, b) in enumerate(zip(flat_values, model_values)):
            if math.isinf(a) != math.isinf(b):
                mismatches.append(f"{corner}: port {name} has {COLUMNS[index]} timed only in the "
                                  f"{'flat' if math.isinf(b) else 'model'} timing")
                continue
            row["flat"][index] = min(row["flat"][index], a)
            row["model"][index] = min(row["model"][index], b)
            if not math.isinf(a):
                row["difference"][index] = max(row["difference"][index], abs(a - b))

    def ps(value):
        return "-" if math.isinf(value) else f"{value:.1f}"

    out.append(f"{corner}: worst slack through each port group, flat and model (ps), and the largest difference "
               f"of any one port")
    out.append(f"  {'group':<14} {'dir':<6} {'ports':>5}   {'setup flat':>10} {'model':>7} {'diff':>6}   "
               f"{'hold flat':>9} {'model':>7} {'diff':>6}   {'underated setup diff':>20} {'hold diff':>9}")
    largest = (0.0, "", "")
    for group, row in groups.items():
        flat_values, model_values, difference = row["flat"], row["model"], row["difference"]
        out.append(f"  {group:<14} {row['direction']:<6} {row['ports']:>5}   {ps(flat_values[0]):>10} "
                   f"{ps(model_values[0]):>7} {difference[0]:>6.1f}   {ps(flat_values[1]):>9} "
                   f"{ps(model_values[1]):>7} {difference[1]:>6.1f}   {difference[2]:>20.1f} {difference[3]:>9.1f}")
        for index in (0, 1):
            if difference[index] > largest[0]:
                largest = (difference[index], group, COLUMNS[index])
    # the largest difference without derates is named on its own, since it is often another port and check
    underated = (0.0, "", "")
    for group, row in groups.items():
        for index in (2, 3):
            if row["difference"][index] > underated[0]:
                underated = (row["difference"][index], group, COLUMNS[index - 2])
    out.append(f"  largest difference at {corner}: {largest[0]:.1f} ps, {largest[2]} of {largest[1]}; "
               f"without derates {underated[0]:.1f} ps, {underated[2]} of {underated[1]}")
    out.append("")
    return largest[0]


def main():
    report = sys.argv[1]
    corners = sys.argv[2:]
    if not corners or len(corners) % 3:
        raise ValueError("usage: compare_ports.py REPORT CORNER FLAT MODEL [CORNER FLAT MODEL ...]")
    out = []
    mismatches = []
    largest = {}
    for index in range(0, len(corners), 3):
        corner, flat_path, model_path = corners[index:index + 3]
        largest[corner] = compare(corner, flat_path, model_path, out, mismatches)
    out.extend(f"MISMATCH {line}" for line in mismatches)
    with open(report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(line for line in out if line.startswith("  largest") or line.startswith("MISMATCH")))
    return 1 if mismatches else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"compare_ports could not run: {error}")
        sys.exit(2)
