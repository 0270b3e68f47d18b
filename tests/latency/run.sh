#!/usr/bin/env bash
# usage: tests/latency/run.sh [netlist]   (default build/ldpc_core/final.v)
set -euo pipefail

netlist=build/ldpc_core/final.v
[[ -z ${1:-} ]] || netlist=$(realpath -m -- "$1")

cd "$(dirname "$0")/../.."
limit=${LOOP_LATENCY_LIMIT:-15}
time_limit=${LATENCY_TIME_LIMIT:-1200}
work=${LATENCY_WORK:-build/latency}

fail() {
  echo "latency FAIL: $*" >&2
  exit 1
}

# tools and inputs
for tool in verilator yosys make g++ gzip timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
[[ $limit =~ ^[0-9]+$ ]] || fail "LOOP_LATENCY_LIMIT '$limit' is not a cycle count"

platform=$FLOW_HOME/platforms/asap7
liberty=()
for group in AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120 \
             SEQ_%_SS_nldm_220123; do
  for flavour in LVT SLVT; do
    file=$platform/lib/NLDM/asap7sc7p5t_${group/\%/$flavour}.lib
    [[ -e $file ]] || file=$file.gz
    liberty+=("$file")
  done
done
macro_models=(
  "$platform/verilog/fakeram7_256x256.v"
  "$platform/verilog/fakeram7_256x34.v"
)
bench=tb/ldpc_core_tb.sv
for file in "$netlist" "$bench" tb/models/fakeregfile_64x64.v tests/cases/workload/meta.hex "${liberty[@]}" \
            "${macro_models[@]}"; do
  [[ -s $file ]] || fail "missing or empty file $file"
done
grep -q '^module ldpc_core\b' "$netlist" || fail "$netlist holds no module ldpc_core"

rm -rf "$work"
mkdir -p "$work/lib"
echo "netlist $netlist"

# cell models from the slow-corner Liberty, with no delay
# Yosys cannot read the statetable of the clock-gating cells, so those get a
# latch model below, after a check that they are the only cells left out.
script=$work/cells.ys
: >"$script"
for file in "${liberty[@]}"; do
  plain=$work/lib/$(basename "${file%.gz}")
  gzip -dcf "$file" >"$plain"
  echo "read_liberty -ignore_miss_func $plain" >>"$script"
done
echo "write_verilog -noattr $work/cells.v" >>"$script"
TMPDIR=/tmp timeout "$time_limit" yosys -q -l "$work/cells.log" -s "$script" >/dev/null 2>&1 ||
  fail "yosys could not read the Liberty, see $work/cells.log"

cat "$work"/lib/*.lib | sed -n 's/^\s*cell\s*(\s*"\?\([A-Za-z0-9_]*\)"\?\s*).*/\1/p' | sort -u >"$work/lib_cells.txt"
sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$work/cells.v" | sort -u >"$work/model_cells.txt"
comm -23 "$work/lib_cells.txt" "$work/model_cells.txt" >"$work/gates.txt"
[[ -s $work/model_cells.txt ]] || fail "no cell models written, see $work/cells.log"
if grep -qv '^ICGx' "$work/gates.txt"; then
  fail "cells without a model: $(grep -v '^ICGx' "$work/gates.txt" | head -5 | tr '\n' ' ')"
fi
gate_count=$(wc -l <"$work/gates.txt")
precontrol=$(cat "$work"/lib/*.lib | grep -c 'clock_gating_integrated_cell\s*:\s*"\?latch_posedge_precontrol' || true)
(( gate_count > 0 && precontrol == gate_count )) ||
  fail "$gate_count clock-gating cells without a model, $precontrol of them latch_posedge_precontrol"
while read -r cell; do
  cat <<EOF
module $cell (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done <"$work/gates.txt" >"$work/gates.v"

# macro models
# The kit's RAM models OR the new data into the old word, so the copies are
# changed to overwrite it.
for model in "${macro_models[@]}"; do
  copy=$work/$(basename "$model")
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$model" >"$copy"
  (( $(grep -c 'mem\[addr_in\] <= wd_in;' "$copy") == 1 )) || fail "write of $model not found"
done

# build
start=$SECONDS
if ! timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module ldpc_core_tb \
     -o bench --Mdir "$work/obj" -j 4 --output-split 20000 --output-split-cfuncs 1000 \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "$bench" "$work/cells.v" "$work/gates.v" "$work/fakeram7_256x256.v" "$work/fakeram7_256x34.v" \
     tb/models/fakeregfile_64x64.v "$netlist" >"$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20 >&2 || true
  fail "build error or time-out, see $work/build.log"
fi
echo "built in $(( SECONDS - start )) s"

# workload from a random start, scan_en held at 0 by the bench
start=$SECONDS
status=0
timeout "$time_limit" "$work/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload \
  >"$work/sim.log" 2>&1 || status=$?
grep -E '^(block|FIGURE|BENCH) ' "$work/sim.log" || tail -20 "$work/sim.log"
echo "simulated in $(( SECONDS - start )) s"
(( status != 124 )) || fail "time-out after $time_limit s"

figures=$(grep -c '^FIGURE loop_latency_cycles ' "$work/sim.log" || true)
latency=$(sed -n 's/^FIGURE loop_latency_cycles \([0-9]\+\)$/\1/p' "$work/sim.log")
if (( figures == 1 )) && [[ -n $latency ]]; then
  echo "loop latency $latency cycles"
fi
if (( status != 0 )) || ! grep -q '^BENCH PASS$' "$work/sim.log" || grep -q '^BENCH FAIL' "$work/sim.log"; then
  fail "workload failed (bench exit $status), see $work/sim.log"
fi
(( figures == 1 )) && [[ -n $latency ]] || fail "no single loop latency figure in $work/sim.log"
(( latency <= limit )) || fail "loop latency $latency cycles, above $limit"
echo "latency PASS: $latency cycles, $limit at most"
