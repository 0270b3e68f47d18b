Runs
====

Each row is a run of the flow that decided something; its record is named in
the last column. Timing is at the SS corner with the functional SDC, 25 ps
uncertainty and 5% OCV; before the clock tree the clocks are ideal. Area is
the standard-cell area without taps and endcaps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - first placement
     - detailed placement
     - -124.0
     - -4,645.5
     - not run
     - not run
     - not run
     - 50,288
     - first_placement.rst
   * - record read registered
     - detailed placement
     - -22.4
     - -23.8
     - not run
     - not run
     - not run
     - 49,484
     - first_placement.rst
   * - first clock tree
     - clock tree, repaired
     - -100.7
     - -11,616
     - -99.4 (FF)
     - not run
     - not run
     - 66,920
     - cts_first_tree.rst
   * - lane gates shared by lane group
     - clock tree, repaired
     - -107.3
     - -13,990
     - -59.5 (FF)
     - not run
     - not run
     - 68,533
     - cts_first_tree.rst
   * - first global route
     - global route, setup repaired
     - -261.8
     - -20,119
     - -127.9 (FF, before repair)
     - 0
     - not run
     - 67,234
     - global_route_first.rst
   * - A: leaf padding, leaf-order scan
     - clock tree, repaired
     - -141.3
     - -5,381
     - 11.3 (FF)
     - not run
     - not run
     - 62,650
     - cts_second_tree.rst
   * - B: macro inputs from flip-flops
     - detailed placement
     - -53.5
     - -4,925
     - not run
     - not run
     - not run
     - 55,914
     - cts_second_tree.rst
   * - B: macro inputs from flip-flops
     - clock tree, repaired
     - -126.9
     - -38,018
     - 9.8 (FF)
     - 150 gcells after 20 extra iterations, stopped
     - not run
     - 75,185
     - cts_second_tree.rst
   * - D: frozen RTL, strip blockages
     - detailed placement
     - -25.4
     - -136.2
     - not run
     - not run
     - not run
     - 55,385
     - cts_second_tree.rst
   * - D: frozen RTL, strip blockages
     - clock tree, repaired
     - -69.8
     - -110.3
     - 12.6 (FF)
     - not run
     - not run
     - 71,888
     - cts_second_tree.rst
   * - D: frozen RTL, strip blockages
     - global route, before repair
     - -357.7
     - -122,526
     - -134.1 (FF)
     - 0 after 19 extra iterations
     - not run
     - 71,888
     - global_route_second.rst
   * - D: resistance-aware route, repair_design only
     - global route
     - -35.9
     - -4,773
     - -8.6 (FF)
     - 0
     - not run
     - 72,022
     - global_route_second.rst
   * - D: resistance-aware route, repair_design only
     - detailed route, stopped in iteration 7
     - not run
     - not run
     - not run
     - not run
     - 2,330 router markers
     - 72,022
     - detail_route_first.rst
   * - E: turned macros on the M5 tracks (make ci-flow, clean clone)
     - detailed placement
     - -1.7
     - -5.7
     - not run
     - not run
     - not run
     - 55,536
     - detail_route_first.rst
   * - F: E's placement, make gds on 12 threads
     - clock tree, repaired
     - -104.1
     - -7,822
     - 13.8 (FF)
     - not run
     - not run
     - 73,062
     - first_routed_block.rst
   * - F: E's placement, make gds on 12 threads
     - global route, repaired
     - -36.5
     - -241.3
     - 12.9 (FF)
     - 0
     - not run
     - 74,075
     - first_routed_block.rst
   * - F: E's placement, make gds on 12 threads
     - detailed route, 64 iterations, extracted parasitics
     - -93.8
     - -21,368
     - -10.0 (FF)
     - 0
     - 276 router markers
     - 74,075
     - first_routed_block.rst
   * - G: 256x256 pins 24 nm along the edge, pin rows clear of supply vias, port buffers (4 threads)
     - detailed placement
     - -35.7
     - -253.4
     - not run
     - not run
     - not run
     - 55,331
     - first_routed_block.rst
   * - G: 256x256 pins 24 nm along the edge, pin rows clear of supply vias, port buffers (4 threads)
     - clock tree, repaired
     - -15.0
     - -199.0
     - 12.5 (FF)
     - not run
     - not run
     - 72,540
     - first_routed_block.rst
   * - G: 256x256 pins 24 nm along the edge, pin rows clear of supply vias, port buffers (4 threads)
     - global route, repaired
     - -22.2
     - -113.8
     - -28.7 (FF)
     - 0
     - not run
     - 73,673
     - first_routed_block.rst
   * - G: 256x256 pins 24 nm along the edge, pin rows clear of supply vias, port buffers (12 threads)
     - detailed route, stopped in iteration 0 (DRT-0255)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 73,673
     - first_routed_block.rst
   * - H: symmetric M5 tracks in the turned pins, from an empty build (12 threads)
     - detailed placement
     - -28.4
     - -333.7
     - not run
     - not run
     - not run
     - 55,340
     - first_signoff_run.rst
   * - H: symmetric M5 tracks in the turned pins, from an empty build (12 threads)
     - clock tree, repaired
     - -47.7
     - -4,984
     - 13.5 (FF)
     - not run
     - not run
     - 72,283
     - first_signoff_run.rst
   * - H: symmetric M5 tracks in the turned pins, from an empty build (12 threads)
     - global route, repaired
     - -0.1
     - -0.1
     - 10.3 (FF)
     - 0
     - not run
     - 73,223
     - first_signoff_run.rst
   * - H: symmetric M5 tracks in the turned pins, from an empty build (12 threads)
     - detailed route, 8 iterations, extracted parasitics
     - -103.6
     - -23,624
     - -11.7 (FF)
     - 0
     - 0 router markers
     - 73,223
     - first_signoff_run.rst
   * - H0: run H's route without ECO, finished on 3 threads
     - whole sign-off run, both modes, SS, TT and FF
     - -103.7
     - -23,660
     - -11.7 (FF)
     - 0
     - 8 deck rules fail in 236 of 1,176 windows; 6 M2 shapes missing from the GDS
     - 73,223
     - first_signoff_run.rst
   * - J: run I's placement, leaves also padded at SS (tree stage only, 3 threads)
     - clock tree, repaired
     - -46.8
     - -4,278
     - 13.3 (FF)
     - not run
     - not run
     - 72,430
     - cts_slow_padding.rst
   * - I: budgets read after the parasitics, run J's tree, from an empty build (12 threads)
     - global route, repaired
     - -76.3
     - -5,135
     - 11.7 (FF)
     - 0
     - not run
     - 73,379
     - second_signoff_run.rst
   * - I: budgets read after the parasitics, run J's tree, from an empty build (12 threads)
     - detailed route, 7 iterations, extracted parasitics
     - -88.8
     - -22,555
     - -13.0 (FF)
     - 0
     - 0 router markers
     - 73,379
     - second_signoff_run.rst
   * - I: one ECO round, then make signoff (12 threads)
     - whole sign-off run, both modes, SS, TT and FF
     - -73.2
     - -2,989
     - 8.3 (FF and SS)
     - 0
     - 3 deck rules fail in 236 of 1,176 windows (2 on the power grid); 3 router markers
     - 73,717
     - second_signoff_run.rst
   * - I2: run I's route, two ECO rounds with useful skew (8 threads)
     - whole sign-off run, both modes, SS, TT and FF
     - -32.2
     - -709
     - -0.7 (SS)
     - 0
     - 3 deck rules fail in 236 of 1,176 windows (2 on the power grid)
     - 76,977
     - second_signoff_run.rst
   * - K: the grid of commit db337b0, run J's tree script, budgets read after the parasitics (3 threads)
     - global route, repaired
     - -57.1
     - -4,548
     - 9.7 (FF)
     - 0
     - not run
     - 73,309
     - power_grid_closure.rst
   * - K: detailed route (4 threads)
     - detailed route, extracted parasitics
     - -99.4
     - -31,805
     - -13.9 (FF)
     - 0
     - 2 router markers
     - 73,309
     - power_grid_closure.rst
   * - K: one ECO round, drc, ir and routing by sign-off (4 threads)
     - ECO round, final database
     - -75.5 (flow)
     - -5,125 (flow)
     - -21.1 (FF, flow)
     - 0
     - no M6.W.2 or V7.M7.EN.1; V1.S.3 265; 2 router markers; drop 2.05% VDD, 2.52% VSS
     - not recorded
     - power_grid_closure.rst
   * - P1: run K's netlist, sequencer fenced beside the schedule macros (3 threads)
     - stopped in global placement (RSZ-2008)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - schedule_fetch.rst
   * - P2: run K's netlist, schedule macros east, M2 end caps (3 threads)
     - detailed placement
     - -4.8
     - -5.7
     - not run
     - not run
     - not run
     - not recorded
     - schedule_fetch.rst
   * - L: registered core reset, schedule macros east, M2 end caps (4 threads)
     - detailed placement
     - -1.3
     - -1.7
     - not run
     - not run
     - not run
     - 55,039
     - reset_distribution.rst
   * - X1: run K's placement, clock gates cloned (4 threads)
     - clock tree, before repair
     - -358.5
     - -358,843
     - -62.5 (FF)
     - not run
     - not run
     - not recorded
     - clock_distribution.rst
   * - L: stock tree on run L's placement (6 threads)
     - clock tree, stopped in setup repair
     - -323.7 before repair
     - -224,270
     - -60.7 (FF) before repair
     - not run
     - not run
     - not reached
     - clock_distribution.rst
   * - L: clock gates cloned (6 threads)
     - clock tree, repaired
     - -72.5
     - -2,215
     - 14.5 (FF)
     - not run
     - not run
     - 67,953
     - clock_distribution.rst
   * - L: late leaves moved up the register tree (4 threads)
     - clock tree, as built
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - clock_distribution.rst
   * - L: SDC before routing, wide clock nets, repeaters over 100 um (8 threads)
     - global route, first routing
     - -55.2
     - -13,489
     - -10.2 (FF)
     - 0
     - not run
     - not recorded
     - this table
   * - L: the same, resumed from the first routing after RSZ-3009 (4 threads)
     - global route, repaired
     - -16.1
     - -199
     - 14.3 (FF)
     - 0
     - not run
     - 72,464
     - global_route_vs_routed.rst
   * - L: detailed route with double-width clock nets (12 threads)
     - detailed route, stopped after 5 iterations
     - not reached
     - not reached
     - not reached
     - 0
     - 4,175 router markers (4,012 Rect Only on M5)
     - 72,464
     - global_route_vs_routed.rst
   * - L2: run L's tree, clock nets at double spacing only (12 threads, resumed after EST-0104)
     - global route, repaired
     - -24.2
     - -787
     - 15.0 (FF), 11.3 (SS)
     - 0
     - not run
     - 72,141
     - global_route_vs_routed.rst
   * - M: the RTL of commit 1b9023c and the flow of commit 2c36902 (3 threads)
     - clock tree, repaired
     - -72.4
     - -2,960
     - 14.6 (FF)
     - not run
     - not run
     - 68,726
     - this table (7,502 hold buffers, spread 55.9 ps at FF)
   * - L2: detailed route (12 threads)
     - detailed route, 0 markers after the last iteration, extracted parasitics
     - -57.8
     - -8,032
     - 2.2 (FF), 12.5 (SS)
     - 0
     - 0 router markers
     - 72,141
     - global_route_vs_routed.rst

Closing run
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - N: ``make signoff`` from an empty build at commit ``5647dce`` (13 threads)
     - global route setup margin 30 ps; registered reset, cloned clock gates, schedule macros east, V1 end caps
     - SIGNOFF FAIL: setup -14.2 ps at SS (3 endpoints), 13 slew misses on clock-gate SE pins, 2 M6 router markers;
       hold, port skew, port buffers and V1.S.3 clean; drc seed 2 clean (runs/closing_run.rst)
   * - O: ``make signoff`` from an empty build at commit ``c1150c6`` (13 threads)
     - clock gates take ``scan_en`` from the nearest leaf of its tree; two ECO rounds; router markers routed again
     - flow: global route +4.3 ps after repair, routed -18.4 ps, after one ECO round +6.0 ps at SS and hold +2.0 ps
       at FF, 0 router markers; sign-off in runs/run_o.rst
   * - P: release 1.0, ``make signoff`` from an empty build at commit ``63d4210`` (13 threads)
     - run O's flow, with the stale pending rows removed
     - final database equal to run O's; SIGNOFF PASS (28 passed); release run SIGNOFF PASS (29 passed) (runs/release_1_0.rst)

Release 1.1 clock tree
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - Q: release 1.0 rebuilt, ``make build/ldpc_core/final.v`` from an empty build at commit ``63d4210`` (13 threads)
     - baseline databases for the clock reports and clock power
     - tree stage: clock_runs.tcl fails (runs of 16 and 23 buffers), 7,502 hold buffers by cause, common clock share
       45.6% on the 100 worst setup paths (runs/clock_tree_1_1.rst); its placement feeds the trials
   * - trials a to g: the new ``flow/cts.tcl`` on run Q's placement (4 threads), stopped after the tree
     - levels, trunk split, wire estimate, macro groups, ``axi_clk`` trunk copy, trim
     - best spread at FF 35.2 ps (trial d), best lead at the latest macro pin 43.3 ps (trial f); none meets the plan's
       targets (runs/clock_tree_1_1.rst)
   * - R: trial f's tree stage through global route (8 threads)
     - the whole tree stage (repair, scan stitched again), then ``flow/global_route.tcl``
     - tree stage: 4,244 hold buffers, setup -56.9 ps after repair, spread 38.3 ps at FF; first routing: hold met
       without repair, setup -42.3 ps, 75% of long clock wire on M6 and M7; after repair setup +13.5 ps, hold +15.0 ps,
       132 hold buffers, 63,527 cells, 4,481 s (runs/clock_tree_1_1.rst)
   * - T: ``make signoff NUM_THREADS=12`` from an empty build folder at commit ``cf43e95``
     - release 1.1's candidate: trial h's tree with hold repair on the kit's HB delay cells
     - tree stage: 2,163 hold buffers (240 for port budgets), setup -50.2 ps after repair; global route: setup +30.0 ps,
       hold +15.0 ps, 96 hold buffers, 3,622 s; detailed route: 8,510 s, 7 router markers, setup -15.9 ps and hold
       +4.9 ps on extracted parasitics (runs/clock_tree_1_1.rst); later stages in runs/clock_tree_1_1.rst
   * - trials base, j to u and check: ``flow/cts.tcl`` tree part on run T's placement (3 threads)
     - trunk trims, macro span, macro groups on trunk copies, trims after regrouping, merged clusters, regroup load cap
     - spread at FF from 38.4 ps (base) to 25.0 ps (trial u, at placement parasitics, not routed); the latest macro pin
       leads by 41.1 ps at best; defaults repeat run T's tree (runs/clock_tree_1_1.rst)

Static drop at SS
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - U: release 1.0 rebuilt, ``make gds build/ldpc_core/final.v bumps NUM_THREADS=13`` from an empty build folder
       in a clean checkout of tag ``v1.0``
     - release 1.0's database, judged with the locked limits that name SS
     - figures equal to release 1.0's (setup +6.0 ps at SS, hold +2.0 ps at FF, 73,018 cells); sign-off's power and ir
       at TT 233.5 mW, 2.54% VSS; at SS 226.6 mW, VSS 3.12% (19.6 mV, over the limit), VDD 2.53% (runs/ir_ss.rst)
   * - probes on run U's placed and clock-tree databases (one net given a wire)
     - sign-off's power and ir before routing; M9 straps 3.2 um wide; M9 straps in pairs
     - register files bind (3.06% VSS at SS on the clock-tree database); 3.2 um straps 2.70% but over the M9 width
       limit; pairs 2.38% (runs/ir_ss.rst)
   * - W: run U's final database after ``flow/eco/m9_pairs.tcl`` (``flow/eco/release_1_0_grid.sh``)
     - the M9 pairs of ``flow/pdn.tcl`` as a metal-only ECO
     - VSS 2.41% (15.2 mV) and VDD 2.16% (13.6 mV) at SS; whole sign-off 28 passed, record failed on power at SS
       until renewed; release run at ``c8cf364`` (release 1.0.1): SIGNOFF PASS, 29 passed (runs/ir_ss.rst)

Release 1.0.1
-------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - trial on run U's build folder at commit ``a545a65``
     - the ECO by make (``eco/``) and its ``[frozen]`` table
     - ECO database equal to run W's; frozen failed on M8 only, for the V8 arrays, so M8 left the table and
       ``eco/check_m8.tcl`` holds it (runs/release_1_0_1.rst)
   * - X: ``make signoff NUM_THREADS=13`` from an empty build folder at commit ``a545a65``
     - release 1.0.1 as an ECO: release 1.0 rebuilt with its scripts, the M9 pairs, the ECO's configuration
     - frozen database equal to run U's, ECO database equal to run W's; SIGNOFF PASS (29 passed); scripts passed but
       ``make buses``, which could not read Liberty in the ECO's folder (fixed at ``eec1673``, then passed)
       (runs/release_1_0_1.rst)
   * - release run on run X's build folder from a clean clone of commit ``63de893``
     - ``signoff run signoff/ldpc_core_eco.toml --release``
     - SIGNOFF PASS, 30 passed, record within 2% (runs/release_1_0_1.rst)
   * - Y: ``make signoff NUM_THREADS=13`` from an empty build folder in a clean clone of tag ``v1.0.1``
       (commit ``63de893``)
     - release 1.0.1 from a clean checkout, as the requirements define a signed-off design
     - exit status 0 after 13,043 s: SIGNOFF PASS (29 passed), every figure equal to run X's; xprop, scan, latency,
       check_layout, check_m8, buses and check_abstract passed; final DEFs equal run U's and run W's (runs/release_1_0_1.rst)
   * - drc with seeds 2 and 3 on run X's GDS
     - ``signoff run signoff/ldpc_core_eco.toml --only drc --seed N``
     - 0 judged markers with each seed (runs/release_1_0_1.rst)
   * - release run on run Y's build folder from a clean clone of tag ``v1.0.1``
     - ``signoff run signoff/ldpc_core_eco.toml --release``
     - SIGNOFF PASS, 30 passed, record and frozen among them (runs/release_1_0_1.rst)
