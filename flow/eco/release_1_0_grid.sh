#!/usr/bin/env bash
# Release 1.0's routed block with the M9 pairs of flow/pdn.tcl, as a metal-only ECO (flow/eco/m9_pairs.tcl). Outside
# the flow and CI: a new layout gets the pairs from flow/pdn.tcl.
#
# From the root of a checkout of this commit:
#   flow/eco/release_1_0_grid.sh RELEASE_BUILD OUT_BUILD
# RELEASE_BUILD  build/ldpc_core of `make gds build/ldpc_core/final.v NUM_THREADS=13` in a clean checkout of tag v1.0
# OUT_BUILD      a new folder, which gets the ECO's final.odb, final.def and final.gds, and copies of the synthesis
#                netlist, floorplan database, final netlist, parasitics and macro views, which the ECO does not change
# then: signoff run signoff/ldpc_core.toml -D build=OUT_BUILD --out build/signoff/NAME
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 RELEASE_BUILD OUT_BUILD" >&2
  exit 2
fi
release=$(realpath "$1")
for file in final.odb final.v final.spef 1_synth.v 2_floorplan.odb views; do
  test -e "$release/$file" || { echo "missing $release/$file" >&2; exit 1; }
done
test ! -e "$2" || { echo "$2 exists" >&2; exit 1; }
mkdir -p "$2/logs"
out=$(realpath "$2")

# this checkout's power grid on release 1.0's floorplan, which the ECO script compares
make pdn NUM_THREADS="${NUM_THREADS:-4}"

cp -r "$release/1_synth.v" "$release/2_floorplan.odb" "$release/final.v" "$release/final.spef" "$release/views" "$out/"
ECO_IN_DB="$release/final.odb" ECO_GRID_DB=build/ldpc_core/4_pdn.odb ECO_OUT_DB="$out/final.odb" \
  openroad -no_init -no_splash -exit flow/eco/m9_pairs.tcl > "$out/logs/m9_pairs.log" 2>&1 \
  || { tail -n 5 "$out/logs/m9_pairs.log" >&2; exit 1; }
grep '^added:' "$out/logs/m9_pairs.log"
# the flow's stream-out rule, on the ECO's DEF
make FLOW_BUILD="$out" -o "$out/final.odb" "$out/final.gds"
