Release 1.0
===========

Release 1.0 is commit ``63d4210``. Run P built it with ``make signoff
NUM_THREADS=13`` from an empty build folder in a clean checkout of that commit,
on 15 cores. ``signoff run signoff/ldpc_core.toml --release`` then judged the
same build folder, with an output folder of its own.

Verdicts::

   make signoff, -j 13 (6,882 s):  SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release, -j 4 (7,578 s):      SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run was started at 06:41, when ``make signoff`` started its own
sign-off on the same final database, and ran beside it instead of after it.
On this machine the two in sequence would have taken more than three and a
half hours after the GDS, more than the time available. Each wrote to its own
output folder, and neither changes the build folder. The release run also passed
``record``, which compares the run's figures with ``runs/signoff.csv``.

Run P against run O
-------------------

The flow's scripts at ``63d4210`` are those of run O's commit ``c1150c6``.
Between the two commits only the documents, the run records, the pending list
and the hand-off scripts changed (``flow/handoff.mk``,
``flow/handoff/compare_ports.py`` and the new ``flow/handoff/pin_table.tcl``). Both runs used 13 threads. Each stage's
output was compared with run O's by SHA-256.

.. list-table::
   :header-rows: 1

   * - stage output
     - run P against run O
   * - ``1_synth.v`` to ``7_cts.odb``, ``8_global_route_first.odb``
     - equal
   * - ``8_global_route.odb``
     - 8 bytes shorter, and different from byte 3,934,191 on. The stage's
       log and reports are equal apart from run times.
   * - ``9_detail_route.odb``, ``10_eco.odb``, ``final.odb``, ``final.v``
     - equal
   * - ``9_detail_route.spef``, ``final.spef``
     - equal apart from the ``*DATE`` line
   * - ``final.gds``
     - same size and records, 185 of 27,428,985 records differing only in
       their library and structure dates

The routed database that sign-off judged is therefore run O's, and every
figure that the documents give for run O's final database is also release
1.0's. The difference at the global route did not reach the detailed route.

Times
-----

.. list-table::
   :header-rows: 1

   * - stage
     - run P (s)
     - run O (s)
   * - synthesis
     - 81
     - 94
   * - floorplan, macros, power grid
     - 203
     - 231
   * - global and detailed placement
     - 413
     - 584
   * - clock tree
     - 1,409
     - 2,008
   * - global route
     - 6,111
     - 5,184
   * - detailed route
     - 5,207
     - 5,217
   * - ECO, one round
     - 3,380
     - 3,137
   * - final database and GDS
     - 494
     - 364

From synthesis to the end of the global route, run P shared the 15 cores with
runs on run O's build folder: the hand-off views (``make handoff`` with two
threads, 11 minutes), ``make buses`` (2 minutes) and ``signoff run --only drc
--seed 2 -j 2`` (69 minutes). Run O's GDS time is from its own run, before ``make handoff``
wrote its GDS again.

Sign-off
--------

``make signoff``'s own sign-off (``-j 13 --record``) started at 06:41 on the
final database::

   SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its last group ended 6,882 s after the start. The figures that ``--record``
wrote to ``runs/signoff.csv`` equal the committed ones from run O, and every
figure of its report equals run O's apart from the RTL simulation's run time
(18.7 s against 16.5 s)::

   func   SS setup +6.0 ps    hold +10.4 ps
   func   TT setup +145.4 ps  hold +8.1 ps
   func   FF setup +192.4 ps  hold +2.0 ps
   port skew 23.9 ps, clock slew 42.5 ps, 56,354 timed endpoints
   IR     VDD 2.06% (14.4 mV), VSS 2.54% (17.8 mV), estimates
   power  233.5 mW at TT, 189.8 mW of it in the macros, estimates
   drc    0 judged markers (seed 1); 182,116 markers in 16 rules that stock blocks break too, not judged

Sign-off printed run O's notes, among them:

* The macros are black boxes taken as their LEF pins, with typical views
  only, so paths through them, power and IR drop are estimates.
* ASAP7 has no LVS deck, so LVS traced the metal and vias to the cells' pins
  and extracted no device.
* Equivalence and the RTL comparison hold ``scan_en`` at 0.
* drc ran on 236 of the die's 1,176 windows. With seed 2 it passed on run O's
  GDS (runs/run_o.rst), whose records equal run P's apart from dates.

Project scripts
---------------

After sign-off, ``make signoff`` ran the project's own scripts on the final
database and netlist, and each passed:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - tests/xprop/run.sh
     - PASS, 560 cycles sampled, 29 AXI accesses, no control output unknown
   * - tests/scan/run.sh
     - PASS, 17 chains traced, 11,405 of 11,405 scan flip-flops, 777 shift
       cycles
   * - tests/latency/run.sh
     - PASS, loop latency 9 cycles (15 at most), 3,833 cycles per iteration
   * - flow/checks/check_layout.tcl
     - PASS, 0 of 8 items failed: SLVT 3,157 of 73,018 cells (4.3%), 0 of
       83,336 M7 shapes on a reserved track, 76,959 of 76,959 signal nets
       routed, none above M7
   * - flow/reports/buses.tcl
     - 20 buses and 34 stages, the same ``runs/bus_plan.rst`` as run O's
   * - flow/checks/check_abstract.py
     - PASS, 368 signal pins, 2 supply pins, 2,151 reserved M7 tracks open
       and the other 4,304 obstructed

``make handoff`` then built every view from run P's final database in about
7 minutes (models 117 and 106 s, flat timing 109 and 103 s). Its port
comparison (``handoff/reports/model_ports.txt``) and pin table equal those
built from run O's database (runs/handoff_views.rst)::

   largest difference at ss: 50.9 ps, setup of s_axi_araddr; without derates 28.4 ps, hold of llr_ready
   largest difference at ff: 28.1 ps, setup of s_axi_araddr; without derates 14.0 ps, setup of s_axi_awready

``make signoff`` exited 0 after 25,737 s (7 h 9 min) in all.

Differences from the README
---------------------------

The README's figures were taken from run O, and run P's sign-off gave the
same figures, so none differs. The hand-off figures in the integration notes
were built from run O's final database, which equals run P's.
