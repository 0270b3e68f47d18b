import re
import sys

model, top, out = sys.argv[1:4]
text = open(model).read()
cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
if not cell:
    sys.exit(f"{model}: no cell")
ranges = {name: (int(high), int(low)) for name, high, low in re.findall(
    r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)\s*;', text)}

# ports in the order of the model: buses by their type, single pins at the cell's level
ports = []
for kind, name, body in re.findall(r'^ {4}(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?direction\s*:\s*\w+)', text,
                                   re.M | re.S):
    if "[" in name:
        continue
    direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
    if kind == "bus":
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body).group(1)
        ports.append((name, direction, "[%d:%d] " % ranges[bus_type]))
    else:
        ports.append((name, direction, ""))
if not ports:
    sys.exit(f"{model}: no ports")

lines = [f"module {top} ({', '.join(name for name, _, _ in ports)});"]
for name, direction, width in ports:
    lines.append(f"  {direction} {width}{name};")
lines.append(f"  {cell.group(1)} block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
lines.append("endmodule")
with open(out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
