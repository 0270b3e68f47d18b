#!/usr/bin/env python3
# usage: count_cells.py FINAL.v
"""Count a final netlist's cells by kind: clock network (buffers, inverters and
gates reached from the clock ports), hold buffers (repair_timing's hold*),
flip-flops, macros and the rest."""
import re, sys, collections
text = open(sys.argv[1]).read()
insts = []
for m in re.finditer(r'^\s*(\S+_ASAP7_75t_\S+|fake\S+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
    cell, name, body = m.groups()
    pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
    insts.append((cell, name, {k: v.strip() for k, v in pins.items()}))
loads = collections.defaultdict(list)
for i, (cell, name, pins) in enumerate(insts):
    for p, n in pins.items():
        if p in ('A', 'CLK'):
            loads[n].append(i)
seen = set(); todo = ['clk', 'axi_clk']
while todo:
    net = todo.pop()
    for i in loads.get(net, []):
        cell, name, pins = insts[i]
        if i in seen: continue
        if re.match(r'(BUF|INV|ICG|HB)', cell):
            seen.add(i)
            for p in ('Y', 'GCLK'):
                if p in pins: todo.append(pins[p])
kinds = collections.Counter()
for i, (cell, name, pins) in enumerate(insts):
    leaf = name.lstrip('\\').split('.')[-1]
    if cell.startswith('fake'): k = 'macro'
    elif i in seen: k = 'clock network'
    elif leaf.startswith('hold'): k = 'hold buffer'
    elif re.match(r'(SDF|DFF|DHL|DLL)', cell): k = 'flip-flop'
    else: k = 'other logic and repair'
    kinds[k] += 1
if not insts or not seen or not kinds['flip-flop']:
    sys.exit(f"count_cells: no cells, clock network or flip-flops read from {sys.argv[1]}")
print(f"{len(insts)} instances: " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
