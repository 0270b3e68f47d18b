# Ratlam-LDPC decoder core

Ratlam-LDPC is a layered offset min-sum decoder for the 5G NR LDPC codes of
base graphs 1 and 2 (3GPP TS 38.212, Section 5.3.2), at lifting sizes from 32 to
384. It is one flat hardened block, `ldpc_core`, in ASAP7 at 1.125 GHz, with 32
check-node lanes and 22 SRAM macros, taken from RTL to layout with the project's
own Yosys and OpenROAD scripts. The design is specified in
[doc/specification.rst](doc/specification.rst), and its ports and registers in
[doc/interface.rst](doc/interface.rst).

![ldpc_core floorplan after placement, run L: the check-message array at the north edge, the four register files above the lane row, the posterior banks around their channel in the south centre, the schedule macros east of them, and the standard cells](runs/ldpc_core_floorplan.png)

The signed-off block is release 1.0.1 (tag `v1.0.1`, commit `63de893`):
release 1.0's routed block (tag `v1.0`, commit `63d4210`), frozen, with M9
straps in pairs added by a metal-only ECO, so that the static drop meets its
limit at SS (0.63 V, 100 C), the corner of every target. Run Y signed it off:
`make signoff NUM_THREADS=13` from an empty build folder in a clean checkout of
tag `v1.0.1` gave `SIGNOFF PASS ldpc_core_eco` (29 passed; not applicable:
antenna, rebuilt, levels, faults, record), and every script of the project's
own passed. The release run on its build folder, `signoff run
signoff/ldpc_core_eco.toml --release`, gave `SIGNOFF PASS ldpc_core_eco` with
30 passed (runs/release_1_0_1.rst).

To rebuild release 1.0.1, run `make signoff NUM_THREADS=13` from an empty build
folder in a clean checkout of tag `v1.0.1` (about 4 hours on 15 cores). The
thread count matters, since the flow repeats its results exactly only at a
fixed count. The run:

1. builds release 1.0's database under `build/ldpc_core/` with the RTL and the
   flow scripts as they stand at tag `v1.0`;
2. applies the ECO under `build/ldpc_core_eco/`: `eco/pdn_pairs.patch` on a
   copy of `flow/pdn.tcl` builds the pair grid on the frozen floorplan, and
   `eco/m9_pairs.tcl` copies its M9 straps, V8 arrays and M9 pin shapes onto
   the frozen final database, which is then streamed to GDS;
3. runs `signoff run signoff/ldpc_core_eco.toml`, the ECO's configuration:
   the same locked limits, a `[frozen]` table that starts at
   `build/ldpc_core/final.odb`, and goals of no added, removed, resized or
   moved cell and no net routed again but VDD and VSS;
4. runs the project's own scripts (listed under Running it) and `make handoff`
   on the ECO's database.

Sign-off's frozen check counts each V8 array on M8, the via's lower layer, so
M8 stands outside its `layers` and `eco/check_m8.tcl` compares M8 itself.

Release 1.0 alone is not signed off at the current limits: at SS its static
drop on VSS is 3.12% against 3% (runs/ir_ss.rst). Release 1.1's clock tree (the
clock plan in [doc/clock_plan.rst](doc/clock_plan.rst), with hold repair on the
kit's HB delay cells) is on branch `clock-1.1`; its candidate, run T, is not
signed off (runs/clock_tree_1_1.rst).

Four of the project's own rows stay open in [signoff/pending](signoff/pending):
the register spread of the clock tree (51.5
ps at FF against 25 ps after three attempts, at the cost of 8,623 hold buffers
against an aim of 3,000), the ECO's DRT-1231 retry (its first real stop, in run
T, left spacing markers), and release 1.1's macro lead and `axi_clk` match. Each
class of run I2's misses was traced to its cause and fixed there
(doc/design_review.rst, Closure):

| class | fix | run I2 | run N | run O and release 1.0 |
|---|---|---|---|---|
| reset distribution | `rst_n` registered at its pin and in each unit | setup -32.2 ps from `rst_n` | no `rst_n` path among the misses | setup passes |
| schedule fetch | schedule macros east of the banks | -76.3 ps at global route (run I) | not among the misses | setup passes |
| clock tree | clock gates cloned for each cluster of flip-flops, each taking `scan_en` from a nearby leaf | 10,096 hold buffers (run I) | 13 SE slew misses; spread 51.5 ps at FF (run L, open) | slew passes; spread open |
| global route against routing | clocks known to the router, clock nets at double spacing, repeaters before routing, 30 ps setup margin at global route | -88.8 ps routed (run I) | -14.2 ps after one ECO round | +6.0 ps after one ECO round (flow), setup passes |
| power grid | via stacks, register-file straps, M2 end caps | 3.99% drop, V1.S.3 269 | 2.54% drop, no judged deck marker | ir and drc pass |
| ECO and ports | no useful skew on port registers, chains ending by their pins, port buffers kept, router markers routed again | port skew 60.0 ps, 18 unbuffered inputs, hold -0.7 ps | 2 M6 router markers | 0 router markers, routing passes |

## Targets and results

From release 1.0.1: run Y's sign-off (runs/release_1_0_1.rst), whose figures equal run X's, and from the runs that each row names. Run Y's frozen final DEF equals run U's and its ECO's final DEF run W's, byte for byte. Release 1.0's own figures are from run P, whose routed database equals run O's (commit `c1150c6`) byte for byte.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 25 ps uncertainty, 5% OCV | +6.7 ps at SS, +145.5 ps at TT, +191.5 ps at FF (sign-off; release 1.0: +6.0, +145.4 and +192.4 ps); global route +4.3 ps after repair | run Y; run U, run P, run O (runs/run_o.rst) |
| hold at FF | 0 ps, 8 ps uncertainty | +2.0 ps at FF, +10.8 ps at SS, +8.1 ps at TT (sign-off; release 1.0: +10.4 ps at SS) | run Y; run P, run O |
| iteration of base graph 1, Z = 384 | at most 4,500 cycles | 3,833 cycles (bench `workload`, ITERATION_CYCLES) | run Y's and run P's sign-off (bench) |
| loop latency | at most 15 cycles | 9 cycles on the final netlist (tests/latency/run.sh) | run Y, run P |
| size | about 48,000 placed cells | 48,949 cells at synthesis; 73,018 standard cells in the final database: 11,405 flip-flops, 6,406 clock buffers, inverters and gates, 8,623 hold buffers, and 46,584 logic and repair cells (flow/reports/count_cells.py) | run Y (frozen database), run U, run P, run O |
| die area | at most 114,326 um2 | 413.10 x 276.75 um = 114,325 um2, fixed at RTL freeze | every run since run D |
| utilization | 48% at the start | 48.0% at the floorplan (408.78 x 272.43 um core); 51.6% in the final database | run D; run Y, run P |
| SLVT share | at most 35% of cells | 4.3% (3,157 of 73,018) | run Y, run P, run O |
| clock tree | macro lead at least 55 ps at FF; spread at most 25 ps at FF | macro lead 77.8 ps mean, 65.1 ps at the latest pin; spread 51.5 ps at FF and 61.6 ps at SS (open); port registers -24.5 to +10.3 ps from the mean at SS; port skew 23.6 ps in sign-off (limit 44.45 ps; release 1.0: 23.9 ps) | run L, runs/clock_distribution.rst; run Y |
| global route | no overflow, bank channel included | 0 overflow | run P, run O |
| detailed route | no router marker | 0 markers after the ECO round; sign-off's routing rules pass | run Y, run P, run O |
| reserved M7 tracks | no shape of the block | 0 of 83,336 M7 shapes (flow/checks/check_layout.tcl) | run Y, run P, run O |
| static IR drop | at most 3% per rail at SS (18.9 mV of 0.63 V) | 2.41% VSS (15.2 mV), 2.16% VDD (13.6 mV) at SS, estimates resting on the macro powers; release 1.0: 3.12% VSS (19.6 mV, over the limit), 2.53% VDD (15.9 mV) at SS | run Y; run U (runs/ir_ss.rst) |
| power | none | 226.6 mW at SS, the corner that sign-off takes from the locked limits, on the bench's workload, of which 189.8 mW in the macros, an estimate; 233.5 mW at TT | run Y; run U, run P |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | run Y's and run P's sign-off, runs/mutants.rst |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | run Y's and run P's sign-off |
| DRC and LVS | sign-off | drc passed with seed 1 (0 judged markers) on run Y's GDS, and with seeds 2 and 3 on run X's, which differs from run Y's only in its time stamps; on release 1.0's with seeds 1 and 2; LVS passed | run Y; run P, run O |

Figures through the SRAMs rest on their typical-only views and are estimates.

## Running it

The test command, as CI runs it:

    make test

It runs the installed sign-off command on the RTL and the testbench:
`signoff run signoff/ldpc_core.toml --only lock,design,bench`. Other targets:

| target | what it does |
|---|---|
| `make pytest` | tests of the reference model and the schedule tables |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks on the RTL (both in CI) |
| `make tables`, `make cases` | regenerate the mapping tables and the bench cases (committed, generated) |
| `make model` | the Murphi models of the posterior memory's ordering (outside CI) |
| `make place` | synthesis, floorplan, macros, power grid, placement under build/ldpc_core/ |
| `make ci-flow` | the flow through placement with its gates and `signoff run --early` |
| `make cts`, `make global_route`, `make detail_route`, `make gds` | the later stages of the frozen design, each with its checkpoint |
| `make eco` | the flow's ECO stage (10_eco: bare outputs and the scan enable buffered, useful skew, setup and hold repaired at SS, TT and FF on extracted parasitics, `ECO_ROUNDS` rounds), then the final database and the release 1.0.1 ECO with its GDS under `build/ldpc_core_eco/` |
| `make bumps`, `make eco_bumps` | the sign-off feed points under the bumps, from the frozen design's grid and from the pair grid (committed, generated) |
| `make signoff` | the frozen design to its final database, the ECO, the ECO's sign-off, the project's own scripts, then `make handoff` on the ECO's database (hours; outside CI) |
| `make handoff` | the views for chip integration from a final database, under `FLOW_BUILD/handoff/` (doc/integration.rst) |
| `make clock_reports` | the clock plan's reports on a final database: cells by kind, runs of single-load clock buffers (fails over 3, as on release 1.0's tree), common clock share, hold-buffer causes (`FLOW_BUILD/reports/clock_*.txt`; outside `make signoff`) |

`make signoff` runs, after the sign-off command, these scripts of the
project's own on the ECO's final database and netlist:

| script | what it checks |
|---|---|
| tests/xprop/run.sh | four-state simulation: no control output unknown after reset |
| tests/scan/run.sh | every scan chain traced and a pattern shifted through it |
| tests/latency/run.sh | the workload on the final netlist, loop latency at most 15 cycles |
| flow/checks/check_layout.tcl | utilization, 3:2 outline, SLVT share, no shape on the reserved M7 tracks, no signal above M7 |
| eco/check_m8.tcl | every M8 wire and V7 array of the frozen design's final database, by net, shape and place, and nothing else on M8 |
| flow/checks/check_abstract.py | the LEF abstract of `make handoff`: reserved M7 tracks open, every other M7 track obstructed, pins on their edges and layers |
| flow/reports/buses.tcl | the bus plan with routed lengths and stage slacks (runs/bus_plan.rst) |

Tools that the project needs: the `signoff` command installed on the machine,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, GNU
patch (for `make eco`), rumur (Debian package, for `make model`), Python 3.11
with the packages in `requirements.txt`, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `.ci/run` installs what is missing.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the model of the 64x64 register file |
| tests/ | bench cases (generated), and the four-state, scan-shift and latency simulations |
| model/ | the Python reference model, the case generator, the Murphi models |
| mapping/ | the offline mapping script and its schedule tables (generated) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the macro views, the floorplan, layout and abstract checks, the integration views, the bus report and the bump generator |
| eco/ | the release 1.0.1 ECO: the pair grid's patch, the ECO script, the M8 check and their make rules |
| signoff/ | sign-off configurations of the frozen design and of the ECO, the locked limits, the bump feed points and the open items |
| doc/ | specification, interface, integration notes, bus plan, design review, model checking |
| runs/ | the run table and the records of runs that decided something |

## Open items

Open items stand in [signoff/pending](signoff/pending) with their figures.
