Release 1.0.1 as an ECO
=======================

Release 1.0.1 is release 1.0's routed block with the M9 straps in pairs, so
that the static drop meets its limit at SS (runs/ir_ss.rst). Until commit
``a545a65`` it was built by hand: release 1.0's database from a checkout of tag
``v1.0`` (run U), the pairs by ``flow/eco/release_1_0_grid.sh`` from a checkout
of commit ``c8cf364`` (run W), and sign-off with the block's own configuration
pointed at that folder. That configuration has no ``[frozen]`` table, so the
release run reported ``frozen`` as not applicable, and ``make signoff`` at that
commit built the flow of the time, release 1.1's candidate clock tree with the
paired grid, which had never been routed.

Change
------

Commit ``a545a65`` makes ``make signoff`` build release 1.0.1 as an ECO:

* The flow scripts are release 1.0's again (``flow/cts.tcl``,
  ``flow/eco.tcl``, ``flow/global_route.tcl``, ``flow/route.mk``,
  ``flow/pdn.tcl``; ``flow/hold_repair.tcl`` removed). Release 1.1's candidate
  stays on branch ``clock-1.1`` (commit ``973e06d``).
* ``eco/pdn_pairs.patch`` is the pair grid's change to ``flow/pdn.tcl``; make
  applies it to a copy and builds the pair grid on the frozen design's macro
  database. ``eco/m9_pairs.tcl`` (formerly ``flow/eco/m9_pairs.tcl``) copies
  the grid's new M9 straps, V8 arrays and M9 pin shapes onto the frozen final
  database. ``eco/eco.mk`` holds the rules, and ``make eco_bumps`` writes the
  feed points of the pair grid to ``signoff/ldpc_core_eco.bumps.toml``.
* ``signoff/ldpc_core_eco.toml`` is the ECO's configuration: the same locked
  limits, the part that it shares with the frozen design's configuration
  (``signoff/ldpc_core.common.toml``), a ``[frozen]`` table and goals.

Trial on run U's build folder
-----------------------------

With run U's ``build/ldpc_core`` in place, every stage's hash of the restored
flow equalled the stored one, so make took release 1.0's database as up to
date. ``make eco eco_bumps NUM_THREADS=13`` then took 3.5 minutes::

   added: 75 M9 straps, 4548 V8 arrays, 75 M9 pin shapes
   VDD: 9 x 5 bumps, 1300 points
   VSS: 8 x 6 bumps, 1380 points

Its final database and DEF equal run W's byte for byte (SHA-256). The first
``[frozen]`` table kept every layer from M1 to M8, and ``signoff run --only
frozen,goals,lock`` failed on M8::

   FAIL  frozen       22 of 23 items passed, 306 s
           fail layer/M8: 2 changes: VDD (via8_9_1600_1600_14_14_114_114 new at 7.56 5.4), VSS (via8_9_1600_1600_14_14_114_114 new at 12.96 9.72)
           fail nets_rerouted: 2 (at most 0)

The check counts a V8 array on M8, its lower layer, so it cannot hold M8 while
the ECO adds V8 arrays. M8 left the table's ``layers``, and
``eco/check_m8.tcl`` compares M8 wires and V7 arrays by net, shape and place.
On the trial it passed, and with one shape dropped (``CHECK_M8_PLANT_FAULT=1``)
it failed::

   check_m8: 16062 M8 wires and V7 arrays before the ECO, 16062 after, 0 missing, 0 added
   check_m8: 16062 M8 wires and V7 arrays before the ECO, 16061 after, 1 missing, 0 added
   check_m8: FAILED: first missing: {VDD M8 3156 102370 408780 102830 STRIPE}; first added:

The two rerouted nets are VDD and VSS, whose M9 and V8 the ECO adds, so the
goal allows 2.

Run X
-----

``make signoff NUM_THREADS=13`` from an empty build folder in a clean clone of
commit ``a545a65``, on 15 cores, started at 22:33. The frozen design's stages
took as long as run U's (synthesis 51 s, power grid 116 s, placement 282 s,
clock tree 991 s, global route 3,385 s, detailed route 3,229 s, ECO stage
1,707 s, final database 185 s), and its final database was written at 01:16.
Global route read +4.3 ps setup at SS after repair with 72,980 cells, as in
run U. The frozen final database and DEF equal run U's byte for byte
(SHA-256 ``b11e40d4...``), so release 1.0's RTL and scripts rebuilt release
1.0. The ECO's grid, database and GDS followed by 01:22, and its final database
and DEF equal run W's byte for byte (``479588ea...``); only the GDS differs
from run W's, by its time stamp.

Sign-off of the ECO's configuration, 13 threads::

   PASS  frozen       22 of 22 items passed, 406 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1936 s
   PASS  ir           2 of 2 items passed, 3355 s
   PASS  routing      6 of 6 items passed, 3584 s
   figures: bench_iteration_cycles=3833 bench_loop_latency_cycles=9 synth_cells=48949 die_area_um2=1.1433e+05 core_area_um2=1.1136e+05 cell_area_um2=10791 wire_length_um=1.265e+06 power_mw=226.61 period_ns=0.889 setup_slack_ns=0.006745 hold_slack_ns=0.001951 timed_endpoints=56354 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ldpc_core_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the figures to runs/signoff.csv under ``ldpc_core_eco``.
The goals measured 0 cells added, removed, resized or moved and 2 nets routed
again. drc ran with seed 1 (0 judged markers).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run U)
     - release 1.0.1 (run X)
   * - setup at SS, TT, FF (ps)
     - +6.0, +145.4, +192.4 (release 1.0's sign-off, run P)
     - +6.7, +145.5, +191.5
   * - hold at SS, TT, FF (ps)
     - +10.4, +8.1, +2.0 (run P)
     - +10.8, +8.1, +2.0
   * - port skew, ``clk`` at SS (ps)
     - 23.9 (run P)
     - 23.6
   * - static drop at SS, VDD
     - 2.53% (15.9 mV)
     - 2.16% (13.6 mV)
   * - static drop at SS, VSS
     - 3.12% (19.6 mV), over the limit
     - 2.41% (15.2 mV)
   * - power at SS
     - 226.6 mW
     - 226.6 mW

The setup and hold moves of up to 0.9 ps come with the same netlist, cells,
placement and layers M1 to V7 (frozen) and M8 (``eco/check_m8.tcl``), so
they come from the sign-off command's extraction and timing of the time (run
P's sign-off ran at an earlier version of the command), or from the M9 and V8
that the ECO adds; which of the two was not separated.

Project's own scripts
---------------------

After the sign-off command, ``make signoff`` ran the project's scripts on the
ECO's final database and netlist::

   xprop PASS: 560 cycles sampled, 29 axi accesses, no control output unknown
   scan PASS: 17 chains, 777 shift cycles
   latency PASS: 9 cycles, 15 at most
   check_layout PASS, 0 of 8 items failed
   check_m8: 16062 M8 wires and V7 arrays before the ECO, 16062 after, 0 missing, 0 added
   buses: FAILED: cannot read file build/ldpc_core_eco/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.
   check_abstract PASS

``make handoff`` built every view from the ECO's database, and its abstract
has the 368 signal pins and the two supply pins with their M9 pairs. The bus
report failed to start: the ``buses`` target did not name the unpacked Liberty
files as prerequisites, and the ECO's build folder, unlike the flow's, had
none. ``make signoff`` therefore ended with ``Error 1`` after 4 hours (22:33 to
02:33). Commit ``eec1673`` adds the prerequisites, and the fixed rule on run
X's ECO database wrote runs/bus_plan.rst with 20 buses and 34 stages, figures
equal to run O's (only the database's path in the file changed).

Release run
-----------

``signoff run signoff/ldpc_core_eco.toml --release -j 13`` from a clean clone
of commit ``63de893`` (run X's commit with the bus rule fixed and runs/signoff.csv
holding run X's figures), on run X's build folder, while the bus report ran::

   PASS  frozen       22 of 22 items passed, 449 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ldpc_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 3,749 s. Tag ``v1.0.1`` names commit ``63de893``; before, it named
``c8cf364``, the hand-built release of runs/ir_ss.rst.

Run Y
-----

``make signoff NUM_THREADS=13`` from an empty build folder in a clean clone of
commit ``63de893`` (tag ``v1.0.1``), on 15 cores, from 04:04 to 07:42
(13,043 s), ended with exit status 0. The frozen design's stages took
synthesis 45 s, power grid 104 s, placement 297 s, clock tree 981 s, global
route 3,236 s, detailed route 2,918 s, ECO stage 1,446 s and final database
161 s, and its final database was written at 06:35. The ECO (``added: 75 M9
straps, 4548 V8 arrays, 75 M9 pin shapes``) and its GDS followed by 06:40,
sign-off of the ECO's configuration ran from then to 07:31, and the project's
scripts and ``make handoff`` to 07:42.

Every stage's log equals run X's, less its times and the name of a temporary
Liberty cache file in synthesis. The frozen final DEF and
netlist equal run U's and run X's byte for byte (SHA-256 ``6528e391...`` and
``1006dddb...``), and the ECO's final DEF equals run W's and run X's
(``d7a7c9c1...``). The ``.odb`` files differ from run X's from global route on
(``8_global_route.odb`` is 8 bytes shorter), while every earlier stage's
``.odb`` is equal. A dump of ``8_global_route.odb`` from both runs (nets in
order with their route guides, instances in order with masters and places,
preferred access points with their places) differs only in the ids of the
access points of 46 pins, that is in the order in which the router's
multi-threaded pin-access step created them. The ECO's GDS differs from run
X's only in the time stamps of its library record and 184 structure records.

Sign-off of the ECO's configuration, 13 threads::

   PASS  frozen       22 of 22 items passed, 359 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  slack        36 of 36 items passed, 2116 s
   PASS  routing      6 of 6 items passed, 3017 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_iteration_cycles=3833 bench_loop_latency_cycles=9 synth_cells=48949 die_area_um2=1.1433e+05 core_area_um2=1.1136e+05 cell_area_um2=10791 wire_length_um=1.265e+06 power_mw=226.61 period_ns=0.889 setup_slack_ns=0.006745 hold_slack_ns=0.001951 timed_endpoints=56354 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ldpc_core_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of its report equals run X's (the table above), but the bench's
simulation time. ``record`` wrote runs/signoff.csv unchanged. The project's
scripts then passed on the ECO's final database and netlist::

   xprop PASS: 560 cycles sampled, 29 axi accesses, no control output unknown
   scan PASS: 17 chains, 777 shift cycles
   latency PASS: 9 cycles, 15 at most
   check_layout PASS, 0 of 8 items failed
   check_m8: 16062 M8 wires and V7 arrays before the ECO, 16062 after, 0 missing, 0 added
   check_m8: PASS
   buses: 20 buses, 34 stages written to runs/bus_plan.rst
   check_abstract PASS

runs/bus_plan.rst, written from ``build/ldpc_core_eco/final.odb``, equals
the one committed at ``dbecd32`` from run X's ECO database; the one of
``63de893`` differs from it only in that path. ``make handoff`` built
every view from the ECO's database. Run Y is the run that signs off release
1.0.1.

Release run on run Y
--------------------

``signoff run signoff/ldpc_core_eco.toml --release -j 13`` from a clean clone
of tag ``v1.0.1`` on run Y's build folder, after run Y::

   PASS  frozen       22 of 22 items passed, 343 s
   PASS  routing      6 of 6 items passed, 2948 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ldpc_core_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run Y's.

drc with other seeds
--------------------

Sign-off's drc runs the deck on 236 of the die's 1,176 windows and draws
others with ``--seed``. ``signoff run signoff/ldpc_core_eco.toml --only drc
--seed N -j 2`` on run X's GDS, while run Y ran:

.. list-table::
   :header-rows: 1

   * - seed
     - judged markers
     - markers in rules that stock blocks break too
     - time
   * - 1 (run X and run Y, in sign-off)
     - 0
     - 182,116 in 16 rules
     - 1,437 s and 1,038 s (13 threads)
   * - 2
     - 0
     - 181,360 in 16 rules
     - 2,486 s
   * - 3
     - 0
     - 180,980 in 15 rules
     - 2,567 s

Not done
--------

* drc has run on the windows of seeds 1, 2 and 3, not on all 1,176.
