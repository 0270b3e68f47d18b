# Ratlam-LDPC decoder core

Ratlam-LDPC is a layered offset min-sum decoder for the 5G NR LDPC codes of
base graphs 1 and 2 (3GPP TS 38.212, Section 5.3.2), at lifting sizes from 32 to
384. It is one flat hardened block, `ldpc_core`, in ASAP7 at 1.125 GHz, with 32
check-node lanes and 22 SRAM macros, taken from RTL to layout with the project's
own Yosys and OpenROAD scripts. The design is specified in
[doc/specification.rst](doc/specification.rst), and its ports and registers in
[doc/interface.rst](doc/interface.rst).

![placed ldpc_core](runs/ldpc_core_placed.png)

The block is not signed off. It has been taken through detailed placement at
889 ps within 23 ps of the period. The clock tree and global routing run, but
the tree's register spread still costs too many hold buffers, and detailed
routing waits for pin access on the turned SRAM macros
(runs/global_route_first.rst). Routing to GDS and the whole sign-off are the
open work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 889 ps, 25 ps uncertainty, 5% OCV | WNS -22.4 ps, TNS -23.8 ps after detailed placement (ideal clocks) | runs/first_placement.rst |
| iteration of base graph 1, Z = 384 | at most 4,500 cycles | 3,833 cycles (bench `workload`, ITERATION_CYCLES) | bench run `workload` |
| loop latency | at most 15 cycles | 9 cycles (bench `workload`, LOOP_LATENCY) | bench run `workload` |
| size | about 48,000 placed cells | 43,237 cells at synthesis, 49,484 after detailed placement | runs/trial_synthesis.rst |
| utilization | 48% at the start | 48.0% at the floorplan (405.6 x 270.3 um core) | runs/first_placement.rst |
| SLVT share | at most 35% of cells | 1.7% after detailed placement | runs/first_placement.rst |
| collision registers | at most 4 occupied | peak 4 over every table | mapping/report.txt |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | runs/mutants.rst |
| clock tree | macro lead at least 55 ps at FF | 67.7 ps mean lead, but 16 to 24 ps on the five column-0 pins; register spread 130.7 ps at FF, 14,341 hold buffers | runs/cts_first_tree.rst |
| global route | no overflow, bank channel included | 0 overflow; setup -261.8 ps at SS after repair on its parasitics | runs/global_route_first.rst |
| reserved M7 tracks | no shape of the block | 0 of 15,478 M7 shapes on them at placement | flow/checks/check_floorplan.tcl in CI |
| hold at FF, static IR drop, DRC, LVS | sign-off | not run yet | |

## Running it

The test command, as CI runs it:

    make test

It runs the installed sign-off command on the RTL and the testbench:
`signoff run signoff/ldpc_core.toml --only lock,design,bench`. Other targets:

| target | what it does |
|---|---|
| `make pytest` | tests of the reference model and the schedule tables |
| `make tables`, `make cases` | regenerate the mapping tables and the bench cases (committed, generated) |
| `make model` | the Murphi models of the posterior memory's ordering (outside CI) |
| `make place` | synthesis, floorplan, macros, power grid, placement under build/ldpc_core/ |
| `make ci-flow` | the flow through placement with its gates and `signoff run --early` |
| `make cts`, `make global_route`, `make detail_route`, `make gds` | the later stages, each with its checkpoint |
| `make signoff` | every stage to GDS, the whole sign-off, then the four-state and scan-shift simulations on the final netlist (hours; outside CI) |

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
| tests/ | bench cases (generated), the four-state and scan-shift simulations |
| model/ | the Python reference model, the case generator, the Murphi models |
| mapping/ | the offline mapping script and its schedule tables (generated) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the floorplan checks |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, design review, model checking |
| runs/ | the run table and the records of runs that decided something |

## Open items

Open items stand in [signoff/pending](signoff/pending) with their figures.
