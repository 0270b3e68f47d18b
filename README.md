# Ratlam-LDPC decoder core

Ratlam-LDPC is a layered offset min-sum decoder for the 5G NR LDPC codes of
base graphs 1 and 2 (3GPP TS 38.212, Section 5.3.2), at lifting sizes from 32 to
384. It is one flat hardened block, `ldpc_core`, in ASAP7 at 1.125 GHz, with 32
check-node lanes and 22 SRAM macros, taken from RTL to layout with the project's
own Yosys and OpenROAD scripts. The design is specified in
[doc/specification.rst](doc/specification.rst), and its ports and registers in
[doc/interface.rst](doc/interface.rst).

![ldpc_core floorplan after placement, run L: the check-message array at the north edge, the four register files above the lane row, the posterior banks around their channel in the south centre, the schedule macros east of them, and the standard cells](runs/ldpc_core_floorplan.png)

The block is not signed off. The last whole sign-off run, run I2 on the
frozen RTL (runs/second_signoff_run.rst), ended SIGNOFF FAIL with setup at
-32.2 ps at SS from the `rst_n` port, a 0.7 ps hold miss, port skew, slew,
port buffers, three deck rules and 3.99% of IR drop. Each class was then traced
to its cause and fixed there (doc/design_review.rst, Closure):

| class | fix | shown by |
|---|---|---|
| reset distribution | `rst_n` registered at its pin and in each unit | run L's placement has no `rst_n` path (runs/reset_distribution.rst) |
| schedule fetch | schedule macros east of the banks | placement WNS -28.4 to -1.3 ps (runs/schedule_fetch.rst) |
| clock tree | clock gates cloned for each cluster of flip-flops | 7,609 hold buffers against 10,096 (runs/clock_distribution.rst); spread still 51.5 ps at FF against 25 |
| global route against routing | clocks known to the router, clock nets at double spacing, repeaters before routing | run L2: -24.2 ps at global route and -57.8 ps routed, against -57.1 and -99.4 ps in run K (runs/global_route_vs_routed.rst) |
| power grid | via stacks of 8 rows, register-file straps, M2 end caps | run K routed: no M6.W.2 or V7.M7.EN.1 marker, drop 2.05% VDD and 2.52% VSS (runs/power_grid_closure.rst) |
| ECO and ports | no useful skew on port registers, chains ending by their pins, port buffers kept | not yet through a routed round |

None of these has been through one whole `make signoff` run from an empty
build yet, so no sign-off verdict stands for them. Every miss stands in
[signoff/pending](signoff/pending).

## RTL freeze

The RTL is frozen at commit `25c7935` (lane status reduced into group
registers). Synthesis of the frozen RTL gives 48,775 standard cells with
7,091 um2 of cell area, and 22 macros with 46,374 um2. At the planned 48%
starting utilization the 3:2 core is 408.78 x 272.43 um, inside a die of
413.10 x 276.75 um (2.16 um margin), which the flow keeps as `CORE_SIZE`.
Later RTL changes need a reason from a report, a review or a failing test.
Two followed: the registered core reset (commit `3c62490`, from run I2's
sign-off report), and the stream ports' reset and the events' second cycle
(commit `1b9023c`, from the review of the reset change). Synthesis of the
current RTL gives 48,971 cells.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 25 ps uncertainty, 5% OCV | last sign-off: -32.2 ps, 77 endpoints (run I2). Run L (RTL of commit `3c62490`): -1.3 ps after detailed placement (ideal clocks), -72.5 ps after the tree's repair, -24.2 ps after global route and repair (run L2), -57.8 ps after detailed route (run L2, flow's extraction, TNS -8.0 ns; run K: -99.4 ps, TNS -31.8 ns) | runs/second_signoff_run.rst, runs/global_route_vs_routed.rst |
| hold at FF | 0 ps, 8 ps uncertainty | last sign-off: -0.7 ps at SS at one endpoint, +8.3 ps at FF (run I2). Run L: +14.5 ps after the tree's repair, +15.0 ps at FF and +11.3 ps at SS after global route (run L2), +2.2 ps at FF and +12.5 ps at SS after detailed route without an ECO round (run L2; run K: -13.9 ps) | run I2, run L2 |
| iteration of base graph 1, Z = 384 | at most 4,500 cycles | 3,833 cycles (bench `workload`, ITERATION_CYCLES) | bench run `workload`, current RTL |
| loop latency | at most 15 cycles | 9 cycles on the current RTL; 9 on run I's final netlist (tests/latency/run.sh) | bench run `workload`, run I |
| size | about 48,000 placed cells | 48,971 cells at synthesis of the current RTL; run L (RTL of commit `3c62490`): 55,039 after detailed placement, 67,953 after the tree (7,609 hold buffers, 343 clock gate clones, the rest clock buffers, pads and repair), 72,141 after global route (run L2); final database of run I2: 76,977 | run L, run L2, run I2 |
| die area | at most 114,326 um2 | 413.10 x 276.75 um = 114,325 um2, fixed at RTL freeze | every run since run D |
| utilization | 48% at the start | 48.0% at the floorplan (408.78 x 272.43 um core) | run D |
| SLVT share | at most 35% of cells | 1.2% after global route (run L); 2.5% in run I's final database | run L, run I |
| clock tree | macro lead at least 55 ps at FF; spread at most 25 ps at FF | macro lead 77.8 ps mean, 65.1 ps at the latest pin; spread 51.5 ps at FF and 61.6 ps at SS (open); port registers -24.5 to +10.3 ps from the mean at SS | run L, runs/clock_distribution.rst |
| global route | no overflow, bank channel included | 0 overflow | run L2 |
| detailed route | no router marker | run I: 0 after 7 iterations; run L with double-width clock nets: 4,175 after 5 iterations, stopped; run L2: 0 after its detailed route, with clock nets at double spacing | runs/global_route_vs_routed.rst |
| reserved M7 tracks | no shape of the block | 0 of 44,519 M7 shapes on the routed database | run I, flow/checks/check_layout.tcl |
| static IR drop | at most 3% per rail | 2.05% VDD, 2.52% VSS with the bump feed points (routed, the grid of commit db337b0) | run K, runs/power_grid_closure.rst |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | current RTL, runs/mutants.rst |
| coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | current RTL, `make coverage` |
| DRC and LVS | sign-off | run K: no M6.W.2 or V7.M7.EN.1 marker, V1.S.3 265 (its fix not yet on a routed block); LVS passed in run I2 | run K, run I2 |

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
