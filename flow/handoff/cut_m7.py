import os
import re
import sys


def m7_grid(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if match:
                start, count, step = (int(value) for value in match.groups())
                return units, die, start, count, step
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{def_path}: no vertical M7 tracks ahead of the components")


def m7_rule(tech_lef, name):
    text = open(tech_lef).read()
    layer = re.search(r"^LAYER M7\b(.*?)^END M7", text, re.S | re.M)
    value = layer and re.search(rf"^\s*{name} ([\d.]+) ;", layer.group(1), re.M)
    if not value:
        sys.exit(f"{tech_lef}: no {name} for M7")
    return float(value.group(1))


raw_lef, def_path, tech_lef, out_lef = sys.argv[1:5]
first = int(os.environ["M7_RESERVED_FIRST"])
last = int(os.environ["M7_RESERVED_LAST"])
period = int(os.environ["M7_RESERVED_PERIOD"])
units, die, start, count, step = m7_grid(def_path)
half_width = round(m7_rule(tech_lef, "WIDTH") * units) // 2
spacing = round(m7_rule(tech_lef, "SPACING") * units)

# open windows over each group of reserved tracks, from the die's corner
# A window reaches one minimum spacing past the outer reserved wires, so that the top level can use the outer
# tracks too. The block's own M7 wires keep that spacing from the floorplan's blockages over the reserved tracks.
windows = []
for group in range(first, count, period):
    left = start + group * step - half_width - spacing - die[0]
    right = start + min(group + last - first, count - 1) * step + half_width + spacing - die[0]
    windows.append((max(left, 0), min(right, die[2] - die[0])))


def cut(x1, y1, x2, y2):
    pieces = []
    for left, right in windows:
        if right <= x1 or left >= x2:
            continue
        if left > x1:
            pieces.append((x1, left))
        x1 = max(x1, right)
    if x1 < x2:
        pieces.append((x1, x2))
    return [(a, y1, b, y2) for a, b in pieces]


def um(value):
    return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")


lines = open(raw_lef).read().split("\n")
out = []
section = layer = None
cut_count = 0
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        section = "OBS"
    elif words[:1] == ["END"] and section == "OBS" and len(words) == 1:
        section = layer = None
    elif section == "OBS" and words[:1] == ["LAYER"]:
        layer = words[1]
    elif section == "OBS" and layer == "M7":
        if words[:1] != ["RECT"] or len(words) != 6:
            sys.exit(f"{raw_lef}: M7 obstruction that is not a plain rectangle: {line.strip()}")
        x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
        indent = line[: len(line) - len(line.lstrip())]
        for piece in cut(x1, y1, x2, y2):
            out.append(indent + "RECT  " + " ".join(um(value) for value in piece) + " ;")
        cut_count += 1
        continue
    out.append(line)

if cut_count == 0:
    sys.exit(f"{raw_lef}: no M7 obstruction to cut")
with open(out_lef, "w") as stream:
    stream.write("\n".join(out))
print(f"{out_lef}: {cut_count} M7 obstructions cut around {len(windows)} groups of reserved tracks")
