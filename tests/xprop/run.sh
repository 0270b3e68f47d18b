#!/usr/bin/env bash
# usage: tests/xprop/run.sh [--plant-fault] [netlist]   (default netlist build/ldpc_core/1_synth.v)
set -euo pipefail

plant_fault=0
if [[ ${1:-} == --plant-fault ]]; then
  plant_fault=1
  shift
fi
netlist=build/ldpc_core/1_synth.v
[[ -z ${1:-} ]] || netlist=$(realpath -m -- "$1")

cd "$(dirname "$0")/../.."
time_limit=${XPROP_TIME_LIMIT:-600}

fail() {
  echo "xprop FAIL: $*" >&2
  exit 1
}

# tools and inputs
for tool in iverilog vvp timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ $plant_fault == 0 ]] || command -v python3 >/dev/null || fail "python3 not found"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

platform=$FLOW_HOME/platforms/asap7/verilog
cell_models=(
  "$platform/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$platform/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$platform/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$platform/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$platform/stdcell/empty.v"
)
macro_models=(
  "$platform/fakeram7_256x256.v"
  "$platform/fakeram7_256x34.v"
  tb/models/fakeregfile_64x64.v
)
bench=tests/xprop/xprop_tb.v
for file in "$netlist" "$bench" "${cell_models[@]}" "${macro_models[@]}"; do
  [[ -s $file ]] || fail "missing or empty file $file"
done

work=build/xprop/$([[ $plant_fault == 1 ]] && echo fault || echo run)
rm -rf "$work"
mkdir -p "$work"

# cell models for the LVT, SLVT and RVT names
# The kit ships RVT models only, and the function does not depend on the
# threshold voltage, so the names are rewritten. Flip-flop outputs get a 10 ps
# delay to keep the zero-delay gated and buffered clocks from racing the data.
cells=$work/cells.v
: >"$cells"
for flavour in L SL R; do
  for model in "${cell_models[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$model" >>"$cells"
  done
done
delayed=$(grep -c 'buf #0.01 (QN\?, int_fwire_IQN\?);' "$cells" || true)
(( delayed > 0 )) || fail "no flip-flop output found in the cell models"

# macro models
# Icarus cannot parse the edge-sensitive full path in the kit's SRAM specify
# blocks, which hold no delays, so those blocks are left out of the copies.
macros=$work/macros.v
sed '/^\s*specify/,/^\s*endspecify/d' "${macro_models[@]}" >"$macros"
(( $(grep -c '^module' "$macros") == ${#macro_models[@]} )) || fail "macro models incomplete"

# reset of the s_axi_bvalid flip-flop removed
if [[ $plant_fault == 1 ]]; then
  python3 - "$netlist" "$work/netlist.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
instances = {}
for match in re.finditer(r"^  (\w+) (\S+) \((.*?)\n  \);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    instances[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))

def driver(net, pin):
    found = [name for name, (cell, pins, *_) in instances.items() if pins.get(pin) == net]
    if len(found) != 1:
        sys.exit(f"no single driver of {net} on pin {pin}")
    return found[0]

inverter = driver("s_axi_bvalid", "Y")
flop = driver(instances[inverter][1]["A"], "QN")
gate = driver(instances[flop][1]["D"], "Y")
cell, pins, start, end = instances[gate]
body = text[start:end]
if body.count("(axi_rst_n)") != 1:
    sys.exit(f"{gate} ({cell}) has no single axi_rst_n pin")
text = text[:start] + body.replace("(axi_rst_n)", "(1'b1)") + text[end:]
open(target, "w").write(text)
print(f"planted: axi_rst_n input of {gate} ({cell}) tied high, flip-flop {flop} drives s_axi_bvalid")
EOF
  netlist=$work/netlist.v
fi

# compile
echo "netlist $netlist"
if ! iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" \
     "$bench" "$cells" "$macros" "$netlist" >"$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20 >&2
  fail "compile error, see $work/compile.log"
fi
if grep -q 'will not be driven' "$work/compile.log"; then
  fail "$(command -v iverilog) leaves the cell models' delayed timing-check signals undriven (Icarus 13 or later needed)"
fi

# simulate
status=0
timeout "$time_limit" vvp -n "$work/xprop.vvp" >"$work/sim.log" 2>&1 || status=$?
tail -40 "$work/sim.log"
if (( status == 124 )); then
  fail "time-out after $time_limit s"
fi
if (( status != 0 )) || ! grep -q '^xprop PASS' "$work/sim.log" || grep -q '^xprop FAIL' "$work/sim.log"; then
  fail "simulation failed (exit $status), see $work/sim.log"
fi
