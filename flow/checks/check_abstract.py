import fnmatch
import os
import re
import sys

# planned edge of each port (Interface, Ports), first match wins
EDGES = [("llr_*", "west"), ("hd_*", "east"), ("scan_in[[]16[]]", "south"), ("scan_out[[]16[]]", "south"),
         ("scan_*", "north"), ("*", "south")]

failures = []


def fail(message):
    failures.append(message)


def read_grid(def_path):
    grid = {}
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                grid["units"] = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                grid["die"] = [int(value) for value in match.groups()]
            match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if match:
                grid["start"], grid["count"], grid["pitch"] = (int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    missing = {"units", "die", "start"} - set(grid)
    if missing:
        raise ValueError(f"{def_path}: no {', '.join(sorted(missing))} ahead of the components")
    return grid


def read_width(tech_lef):
    layer = re.search(r"^LAYER M7\b(.*?)^END M7", open(tech_lef).read(), re.S | re.M)
    width = layer and re.search(r"^\s*WIDTH ([\d.]+) ;", layer.group(1), re.M)
    if not width:
        raise ValueError(f"{tech_lef}: no WIDTH for M7")
    return float(width.group(1))


# shapes by owner ("OBS" or a pin's name), layer and rectangle in microns; any statement not known here is an error
def read_abstract(path):
    macro = None
    size = None
    pins = {}
    uses = {}
    shapes = []
    owner = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "DIRECTION",
                   "PORT", "LIBRARY"):
            continue
        if key == "MACRO":
            if macro:
                raise ValueError(f"{path}:{number}: a second macro")
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            owner = words[1]
            pins[owner] = 0
        elif key == "USE":
            uses[owner] = words[1]
        elif key == "OBS":
            owner = "OBS"
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and len(words) == 5 and owner:
            shapes.append((owner, layer, *(float(value) for value in words[1:5])))
            if owner != "OBS":
                pins[owner] += 1
        elif key == "END":
            if len(words) == 1 or words[1] != "UNITS":
                layer = None
            if len(words) == 1 and owner == "OBS" or len(words) == 2 and words[1] == owner:
                owner = None
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not macro or not size:
        raise ValueError(f"{path}: no macro with a size")
    return macro, size, pins, uses, shapes


def main():
    abstract, def_path, tech_lef = sys.argv[1:4]
    first = int(os.environ["M7_RESERVED_FIRST"])
    last = int(os.environ["M7_RESERVED_LAST"])
    period = int(os.environ["M7_RESERVED_PERIOD"])
    layers = {"west": os.environ["PIN_LAYER_HORIZONTAL"], "east": os.environ["PIN_LAYER_HORIZONTAL"],
              "south": os.environ["PIN_LAYER_VERTICAL"], "north": os.environ["PIN_LAYER_VERTICAL"]}
    grid = read_grid(def_path)
    half_width = read_width(tech_lef) / 2
    macro, (width, height), pins, uses, shapes = read_abstract(abstract)
    units = grid["units"]
    die = [value / units for value in grid["die"]]
    if abs(die[2] - die[0] - width) > 1e-6 or abs(die[3] - die[1] - height) > 1e-6:
        fail(f"size {width} x {height} is not the die's {die[2] - die[0]} x {die[3] - die[1]}")

    # track arithmetic as in check_layout.tcl, in the abstract's coordinates
    start = grid["start"] / units - die[0]
    pitch = grid["pitch"] / units
    reserved = [start + track * pitch for track in range(grid["count"])
                if first <= track % period <= last]
    free = [start + track * pitch for track in range(grid["count"])
            if not first <= track % period <= last]
    m7 = [shape for shape in shapes if shape[1] == "M7"]
    blocked = []
    for owner, _, x1, y1, x2, y2 in m7:
        hits = [x for x in reserved if x1 < x + half_width - 1e-9 and x2 > x - half_width + 1e-9]
        if hits:
            blocked.append(f"{'obstruction' if owner == 'OBS' else 'pin ' + owner} ({x1} {y1}) ({x2} {y2}) "
                           f"covers {len(hits)} reserved tracks from x = {hits[0]:.3f}")
    for line in blocked[:10]:
        print(f"  on a reserved M7 track: {line}")
    if blocked:
        fail(f"{len(blocked)} of {len(m7)} M7 shapes cover reserved tracks")

    # every other track obstructed over the whole height, so that the top level keeps off the block's own wires
    obstructions = [shape[2:] for shape in m7 if shape[0] == "OBS"]
    open_tracks = 0
    for x in free:
        spans = sorted((y1, y2) for x1, y1, x2, y2 in obstructions
                       if x1 <= x - half_width + 1e-9 and x2 >= x + half_width - 1e-9)
        reach = 0.0
        for y1, y2 in spans:
            if y1 > reach + 1e-9:
                break
            reach = max(reach, y2)
        if reach < height - 1e-9:
            open_tracks += 1
    if open_tracks:
        fail(f"{open_tracks} of {len(free)} unreserved M7 tracks are not obstructed over the block's height")

    # pins on their planned edges and layers, supplies on M9
    for pin, count in sorted(pins.items()):
        if count == 0:
            fail(f"pin {pin} has no shape")
            continue
        if uses.get(pin) in ("POWER", "GROUND"):
            if any(layer != "M9" for owner, layer, *_ in shapes if owner == pin):
                fail(f"supply pin {pin} has shapes off M9")
            continue
        edge = next(edge for pattern, edge in EDGES if fnmatch.fnmatchcase(pin, pattern))
        touching = {"west": lambda r: r[0] <= 1e-9, "east": lambda r: r[2] >= width - 1e-9,
                    "south": lambda r: r[1] <= 1e-9, "north": lambda r: r[3] >= height - 1e-9}[edge]
        if not any(layer == layers[edge] and touching(rect) for owner, layer, *rect in shapes if owner == pin):
            fail(f"pin {pin} has no {layers[edge]} shape on the {edge} edge")

    signal = sum(1 for pin in pins if uses.get(pin) not in ("POWER", "GROUND"))
    print(f"check_abstract {abstract}: macro {macro}, {signal} signal pins, {len(pins) - signal} supply pins, "
          f"{len(m7)} M7 shapes, {len(reserved)} reserved and {len(free)} other M7 tracks")
    for message in failures[:20]:
        print(f"  FAIL {message}")
    print(f"check_abstract {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_abstract could not run: {error}")
        sys.exit(2)
