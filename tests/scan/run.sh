#!/usr/bin/env bash
# usage: tests/scan/run.sh [--plant-fault] [netlist]   (default netlist written from build/ldpc_core/6_detail_place.odb)
set -euo pipefail

plant_fault=0
if [[ ${1:-} == --plant-fault ]]; then
  plant_fault=1
  shift
fi
netlist=
[[ -z ${1:-} ]] || netlist=$(realpath -m -- "$1")

cd "$(dirname "$0")/../.."
time_limit=${SCAN_TIME_LIMIT:-600}

fail() {
  echo "scan FAIL: $*" >&2
  exit 1
}

# tools and inputs
for tool in iverilog vvp python3 timeout sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n $netlist ]] || command -v openroad >/dev/null || fail "openroad not found"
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
bench=tests/scan/scan_shift_tb.v
tracer=tests/scan/scan_chains.py
for file in "$bench" "$tracer" "${cell_models[@]}" "${macro_models[@]}"; do
  [[ -s $file ]] || fail "missing or empty file $file"
done

work=build/scan/$([[ $plant_fault == 1 ]] && echo fault || echo run)
rm -rf "$work"
mkdir -p "$work"

# netlist of the placed design
if [[ -z $netlist ]]; then
  database=build/ldpc_core/6_detail_place.odb
  [[ -s $database ]] || fail "missing or empty file $database"
  netlist=build/scan/6_detail_place.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" >"$work/write_netlist.tcl"
  timeout "$time_limit" openroad -threads 2 -no_init -no_splash -exit "$work/write_netlist.tcl" \
    >"$work/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, see $work/write_netlist.log"
fi
[[ -s $netlist ]] || fail "missing or empty file $netlist"
echo "netlist $netlist"

# chains, traced from scan_in to scan_out
timeout "$time_limit" python3 "$tracer" trace "$netlist" "$work" || fail "chain tracing failed"

# scan input of one flip-flop tied low
# The expected lengths stay those of the intact netlist, so the simulation is
# checked on its own as well as the tracer.
if [[ $plant_fault == 1 ]]; then
  timeout "$time_limit" python3 "$tracer" plant "$netlist" "$work/netlist.v" || fail "fault not planted"
  netlist=$work/netlist.v
  mkdir -p "$work/faulty"
  echo "tracing the faulty copy"
  if timeout "$time_limit" python3 "$tracer" trace "$netlist" "$work/faulty"; then
    echo "scan FAIL: the tracer accepts the faulty copy" >&2
  fi
fi

# cell models for the LVT and SLVT names
# The kit ships RVT models only, and the function does not depend on the
# threshold voltage, so the names are rewritten. Flip-flop outputs get a 10 ps
# delay to keep the zero-delay gated and buffered clocks from racing the data.
cells=$work/cells.v
: >"$cells"
for flavour in L SL; do
  for model in "${cell_models[@]}"; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$model" >>"$cells"
  done
done
delayed=$(grep -c 'buf #0.01 (QN, int_fwire_IQN);' "$cells" || true)
(( delayed > 0 )) || fail "no inverting flip-flop output found in the cell models"

# macro models
# Icarus cannot parse the edge-sensitive full path in the kit's SRAM specify
# blocks, which hold no delays, so those blocks are left out of the copies.
macros=$work/macros.v
sed '/^\s*specify/,/^\s*endspecify/d' "${macro_models[@]}" >"$macros"
(( $(grep -c '^module' "$macros") == ${#macro_models[@]} )) || fail "macro models incomplete"

# compile
start=$SECONDS
if ! timeout "$time_limit" iverilog -g2012 -s scan_shift_tb -o "$work/scan.vvp" \
     "$bench" "$cells" "$macros" "$netlist" >"$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -20 >&2
  fail "compile error or time-out, see $work/compile.log"
fi
if grep -q 'will not be driven' "$work/compile.log"; then
  fail "$(command -v iverilog) leaves the cell models' delayed timing-check signals undriven (Icarus 13 or later needed)"
fi
echo "compiled in $(( SECONDS - start )) s"

# shift
start=$SECONDS
status=0
(cd "$work" && timeout "$time_limit" vvp -n scan.vvp) >"$work/sim.log" 2>&1 || status=$?
grep -E '^(chain|scan) ' "$work/sim.log" || tail -20 "$work/sim.log"
echo "simulated in $(( SECONDS - start )) s"
if (( status == 124 )); then
  fail "time-out after $time_limit s"
fi
if (( status != 0 )) || ! grep -q '^scan PASS' "$work/sim.log" || grep -q 'FAIL' "$work/sim.log"; then
  fail "simulation failed (exit $status), see $work/sim.log"
fi
