# Ratlam-LDPC decoder core

Ratlam-LDPC is a layered offset min-sum decoder for the 5G NR LDPC codes of
base graphs 1 and 2 (3GPP TS 38.212, Section 5.3.2), at lifting sizes from 32 to
384. It is one flat hardened block, `ldpc_core`, in ASAP7 at 1.125 GHz, with 32
check-node lanes and 22 SRAM macros, taken from RTL to layout with the project's
own Yosys and OpenROAD scripts. The design is specified in
[doc/specification.rst](doc/specification.rst), and its ports and registers in
[doc/interface.rst](doc/interface.rst).

![ldpc_core after detailed routing and the ECO round, run I](runs/ldpc_core_routed.png)

The block is not signed off. The RTL is frozen. Run I took the frozen RTL
from an empty build folder through `make signoff` (runs/second_signoff_run.rst):
the clock tree (R12 met at every macro pin), a global route with no overflow,
a detailed route with no router marker, one ECO round on the extracted
database, the GDS, the whole sign-off in both modes at SS, TT and FF, and the
project's own scripts, which all pass. Sign-off ended SIGNOFF FAIL: setup
misses by 73.2 ps at SS on the posterior memory's bank write path (232
endpoints), 16 pins exceed the slew limit at the ECO's scan_out port
buffers, 18 input ports have lost their buffers, the router's rules find 3
markers, two deck rules fail on the power grid's via stacks, and IR drop
reaches 3.99% at the intermediate-buffer register files. Hold, port skew,
LVS and the signal routing's deck rules pass. The power grid of commit
`db337b0` removes both grid rules on the placed database and reaches every
supply stripe of the register files; it has not been signed off yet. With
the useful skew of commit `754976e` and two ECO rounds on run I's route (run
I2), setup at SS improved to -32.2 ps (77 endpoints, from the `rst_n` port),
while hold missed by 0.7 ps at one endpoint and port skew failed at SS,
because the skew delayed leaves that hold port registers. Every miss stands
in [signoff/pending](signoff/pending).

## RTL freeze

The RTL is frozen at commit `25c7935` (lane status reduced into group
registers). Synthesis of the frozen RTL gives 48,775 standard cells with
7,091 um2 of cell area, and 22 macros with 46,374 um2. At the planned 48%
starting utilization the 3:2 core is 408.78 x 272.43 um, inside a die of
413.10 x 276.75 um (2.16 um margin), which the flow keeps as `CORE_SIZE`.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 25 ps uncertainty, 5% OCV | run I: WNS -28.4 ps after detailed placement (ideal clocks), -46.8 ps after the tree, -76.3 ps after global route and repair, -88.8 ps after detailed route and -73.2 ps after one ECO round (flow's extraction); sign-off on run I: -73.2 ps, 232 endpoints | runs/second_signoff_run.rst |
| hold at FF | 0 ps, 8 ps uncertainty | run I: +13.3 ps after the tree's repair, +11.7 ps after global route and repair, -13.0 ps after detailed route; sign-off on run I after the ECO round: +8.3 ps at FF, +13.8 ps at TT, +8.3 ps at SS, both modes | runs/second_signoff_run.rst |
| iteration of base graph 1, Z = 384 | at most 4,500 cycles | 3,833 cycles (bench `workload`, ITERATION_CYCLES) | bench run `workload` |
| loop latency | at most 15 cycles | 9 cycles on the RTL; 9 on run I's final netlist (tests/latency/run.sh) | bench run `workload`, run I |
| size | about 48,000 placed cells | 48,775 cells at synthesis, 55,340 after detailed placement, 72,430 after the tree (10,096 hold buffers), 73,379 after global route, 73,717 in the final database | run I |
| utilization | 48% at the start | 48.0% at the floorplan (408.78 x 272.43 um core) | run D |
| SLVT share | at most 35% of cells | 0.4% after detailed placement, 1.4% after the tree, 2.5% in the final database (1,813 of 73,719) | run I (check_layout) |
| clock tree | macro lead at least 55 ps at FF | 76.9 ps mean, 67.0 ps at the latest pin; register spread 48.0 ps at FF, 64.6 ps at SS; sign-off's port skew 42.2 ps at SS (44.45 allowed) | run J, run I, runs/cts_slow_padding.rst |
| global route | no overflow, bank channel included | 0 overflow | run I, runs/second_signoff_run.rst |
| detailed route | no router marker | 0 after 7 iterations; 3 M3 spacing markers after the ECO round's route | run I, runs/second_signoff_run.rst |
| reserved M7 tracks | no shape of the block | 0 of 44,519 M7 shapes on the routed database | run I, flow/checks/check_layout.tcl |
| static IR drop | at most 3% per rail | sign-off: 3.99% VDD, 3.86% VSS with the bump feed points, over 3% only at one supply node of each of the four intermediate-buffer register files; the grid of commit db337b0 is not yet signed off | run I, runs/second_signoff_run.rst |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | runs/mutants.rst |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | `make coverage` |
| DRC, LVS, setup and hold on extracted parasitics | sign-off | run I: LVS and hold pass; deck rules M6.W.2, V7.M7.EN.1 (power grid) and V1.S.3 fail in 236 of 1,176 windows; setup -73.2 ps at SS; every miss in signoff/pending | run I, runs/second_signoff_run.rst |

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
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make gds` | the later stages, each with its checkpoint; `eco` buffers bare outputs and the scan enable, adds useful skew, and repairs setup and hold at SS, TT and FF on extracted parasitics (`ECO_ROUNDS` rounds) |
| `make bumps` | the sign-off feed points under the bumps, from the power grid (committed, generated) |
| `make signoff` | every stage to GDS, the whole sign-off, the project's own scripts, then `make handoff` (hours; outside CI) |
| `make handoff` | the views for chip integration from the final database, under `build/ldpc_core/handoff/` (doc/integration.rst) |

`make signoff` runs, after the sign-off command, these scripts of the
project's own on the final database and netlist:

| script | what it checks |
|---|---|
| tests/xprop/run.sh | four-state simulation: no control output unknown after reset |
| tests/scan/run.sh | every scan chain traced and a pattern shifted through it |
| tests/latency/run.sh | the workload on the final netlist, loop latency at most 15 cycles |
| flow/checks/check_layout.tcl | utilization, 3:2 outline, SLVT share, no shape on the reserved M7 tracks, no signal above M7 |
| flow/checks/check_abstract.py | the LEF abstract of `make handoff`: reserved M7 tracks open, every other M7 track obstructed, pins on their edges and layers |
| flow/reports/buses.tcl | the bus plan with routed lengths and stage slacks (runs/bus_plan.rst) |

Tools that the project needs: the `signoff` command installed on the machine,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, rumur
(Debian package, for `make model`), Python 3.11 with the packages in
`requirements.txt`, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `.ci/run` installs what is missing.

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
| signoff/ | sign-off configuration, the locked limits, the bump feed points and the open items |
| doc/ | specification, interface, integration notes, bus plan, design review, model checking |
| runs/ | the run table and the records of runs that decided something |

## Open items

Open items stand in [signoff/pending](signoff/pending) with their figures.
