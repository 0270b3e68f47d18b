Static IR drop at the SS corner
===============================

The specification sets every target at SS (0.63 V, 100 C), the static drop of
at most 3% per rail among them. Sign-off's ``ir`` check takes the corner of the
``[power]`` table, and until the locked limits named one (``[power]``,
``corner = "SS"``) it took the typical corner, 0.70 V and 25 C
(runs/ir_first.rst, Set-up). Release 1.0's figures, 2.54% (17.8 mV) on VSS and
2.06% (14.4 mV) on VDD (runs/release_1_0.rst), are therefore shares of 0.70 V
at the typical corner's power. At SS the limit is 18.9 mV.

Runs
----

Run U rebuilt release 1.0: ``make gds build/ldpc_core/final.v bumps
NUM_THREADS=13`` from an empty build folder in a clean checkout of tag
``v1.0`` (commit ``63d4210``), on 15 cores. Its sign-off figures below were
judged with the locked limits that name SS and with release 1.0's feed points
(a checkout of commit ``3c31661``), by ``signoff run signoff/ldpc_core.toml
--only power,ir``.

Run U took 168 minutes (synthesis 39 s, power grid 101 s, placement 275 s,
clock tree 1,058 s, global route 3,487 s, detailed route 3,275 s, ECO 1,633 s,
final database 168 s, GDS 28 s). Its figures equal release 1.0's: setup +4.3 ps
at SS after the global route's repair and 72,980 cells there; +6.0 ps at SS and
hold +2.0 ps at FF on the flow's extraction of the final database; 73,018
standard cells, of which 11,405 flip-flops, 6,406 clock network cells and 8,623
hold buffers (``flow/reports/count_cells.py``). Whether its database equals run
P's byte for byte is not known, since run P's database hashes were not kept.

With the locked limits less their ``[power]`` table, that is at the typical
corner, sign-off's ``power`` and ``ir`` on run U gave release 1.0's figures
again: 233.5 mW, 17.8 mV (2.54%) on VSS and 14.4 mV (2.06%) on VDD. At SS:

.. list-table::
   :header-rows: 1

   * - figure
     - TT (0.70 V, 25 C)
     - SS (0.63 V, 100 C)
   * - power (mW)
     - 233.5
     - 226.6
   * - of it in the macros (mW)
     - 189.8
     - 189.8
   * - clock network (mW)
     - 16.2
     - 13.3
   * - leakage (mW)
     - 3.0
     - 4.2
   * - VSS drop
     - 2.54% (17.8 mV)
     - 3.12% (19.6 mV), over the limit, at register file group 1
       (156.024, 148.66 um)
   * - VDD drop
     - 2.06% (14.4 mV)
     - 2.53% (15.9 mV), at register file group 0 (53.112, 148.66 um)

Release 1.0 therefore misses the static-drop limit on VSS at SS by 0.7 mV.

Probes before routing
---------------------

Sign-off's ``power`` and ``ir`` need a routed net for their extraction. On
copies of run U's placed and clock-tree databases one signal net was given a
short M2 wire, so that both checks ran; every other net then has no wire
parasitics, so these figures are probes, not sign-off.

.. list-table::
   :header-rows: 1

   * - database
     - corner
     - power (mW)
     - macros (mW)
     - VSS
     - VDD
     - worst node
   * - placed
     - SS
     - 143.9
     - 114.5
     - 2.15% (13.6 mV)
     - 1.50% (9.4 mV)
     - a clock gate, which drives its whole cluster before the tree
   * - clock tree
     - TT
     - 220.8
     - 187.7
     - 2.49% (17.4 mV)
     - 2.04% (14.3 mV)
     - register file group 1
   * - clock tree
     - SS
     - 215.6
     - 187.7
     - 3.06% (19.3 mV)
     - 2.50% (15.8 mV)
     - register file group 1, ``u_intermediate_buffer.g_group[1].u_buffer.u_macro``
       at (156.024, 148.66 um)

The placed database's macros draw less, and its worst node is a clock gate, so
only the clock-tree database stands for the block. On it the macros draw the
same 187.7 mW at both corners, and the logic a little less at SS, so the
current rises by about the supply ratio (0.70 / 0.63) and the drop with it.

Cause
-----

The four register files have the four worst nodes (17.5 to 19.3 mV on VSS at
SS). Standard cells within 5 to 10 um of register file group 1 drop at most
8.4 mV, so about 11 mV of the drop is local to the macro: it draws 13.0 mA at
SS (8.2 mW at 0.63 V, by the sum of the M4 to M5 via currents in its outline)
from a 28 x 8.4 um outline. The largest drops on single segments of the
current report ``ir/VSS.current.csv``, with sign-off's sheet resistances and
the shapes' widths, lie on that path: 3.6 to 3.7 mV along each M9 strap that
crosses the macro, from the edge of the nearest VSS pad (2.5 mA over 5.9 um),
2.9 mV along the wide M8 strap beside it, 3.1 mV on the macro grid's M5 and
2.7 mV on the macro's own M4 pins.

Mending
-------

M8 and M9 carry no signal, so the top straps are the part of the grid that can
grow without taking routing tracks. Each was tried on the clock-tree database
with sign-off's ``power`` and ``ir`` at SS, with the feed points generated
again by ``flow/power/bumps.py`` from the changed straps.

.. list-table::
   :header-rows: 1

   * - grid
     - VSS
     - VDD
     - decision
   * - release 1.0: one 1.6 um M9 strap of each net per 10.8 um
     - 3.06% (19.3 mV)
     - 2.50% (15.8 mV)
     - over the limit
   * - M9 straps 3.2 um wide
     - 2.70% (17.0 mV)
     - 2.29% (14.5 mV)
     - rejected: the kit's rule M9.W.5 allows M9 at most 2 um wide
   * - M9 in pairs: a second 1.6 um strap of each net 2.7 um beside the first
     - 2.38% (15.0 mV)
     - 2.13% (13.4 mV)
     - taken

The pairs double the M9 cross-section, the V8 arrays onto the M8 straps and
the points under each pad (1,300 for VDD and 1,380 for VSS, from 650 and
660). They stand 1.1 um apart, above the 1 um that M9 straps of this width
need (M9.S.8). The last VSS strap's partner would cross the core's east edge
and is left out, so VDD has 76 straps and VSS 75. ``flow/pdn.tcl`` builds them
(commit ``41c4189``), and ``make ci-flow`` passed on the changed grid
(floorplan check and early sign-off, two threads).

The grid of a routed database can take the pairs without a new layout, since
only M9 and V8 change and no signal or clock net lies above M7.
``flow/eco/m9_pairs.tcl`` copies the M9 straps, V8 arrays and M9 pin shapes
that a database lacks from a power-grid database of the current flow on the
same floorplan, and stops if the floorplans differ or if the routed database
has a shape that the grid database lacks (seen to stop on a grid database
without the pairs). On run U's power-grid database its result equalled the
current flow's ``4_pdn.odb`` shape for shape: the same 151 M9 straps, 9,162 V8
arrays and 151 M9 pin shapes. ``flow/eco/release_1_0_grid.sh`` runs it on a
release 1.0 build folder and streams the GDS with the flow's rule.

Run W and release 1.0.1
-----------------------

Run W is run U's final database after ``flow/eco/release_1_0_grid.sh`` at
commit ``fbf2947`` (two threads): ``make pdn`` of this flow, then
``flow/eco/m9_pairs.tcl``, which added 75 M9 straps, 4,548 V8 arrays and 75 M9
pin shapes, then the flow's stream-out rule (28 s). The netlist, placement and
signal routing are run U's. The driver at ``fbf2947`` did not yet copy the
floorplan database that ``check_layout.tcl`` reads; it was copied by hand, and
the driver copies it from commit ``72776ce`` on.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run U)
     - run W
   * - VSS drop at SS
     - 3.12% (19.6 mV), register file group 1
     - 2.41% (15.2 mV), register file group 2
   * - VDD drop at SS
     - 2.53% (15.9 mV), register file group 0
     - 2.16% (13.6 mV), register file group 1
   * - power at SS (mW)
     - 226.6
     - 226.6
   * - feed points, VDD / VSS
     - 650 / 660
     - 1,300 / 1,380

Run W's whole sign-off (``signoff run signoff/ldpc_core.toml -D build=... -j 9``
at commit ``fbf2947``, 3,719 s) passed 28 checks, drc with 0 judged markers on
236 windows and 182,116 markers in the 16 stock classes, as release 1.0, and
failed only ``record``: its power, 226.61 mW at SS, against the 233.49 mW at TT
that release 1.0 recorded. Its timing: setup +6.7 ps at SS, +145.5 ps at TT and
+191.5 ps at FF, hold +10.8, +8.1 and +2.0 ps, port skew 23.6 ps, clock slew
42.5 ps, 56,354 timed endpoints. Release 1.0's sign-off gave +6.0, +145.4 and
+192.4 ps and 23.9 ps; run U's database was not timed by sign-off today, so
whether the M9 pairs or the sign-off command's version moved these figures by
up to 0.9 ps was not separated. ``signoff run ... --only power,ir --record``
on run W renewed the power figure in ``runs/signoff.csv`` (commit
``c8cf364``). ``flow/checks/check_layout.tcl`` passed on run W's database
(0 of 83,336 M7 shapes on reserved tracks), and ``make handoff`` on it wrote
the abstract with 76 VDD and 75 VSS M9 straps; ``flow/checks/check_abstract.py``
passed.

Release 1.0.1 is commit ``c8cf364``, tag ``v1.0.1``. ``signoff run
signoff/ldpc_core.toml --release -D build=... -j 13`` on run W's build folder,
from a clean checkout of that commit, ended after 3,741 s::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run W's whole sign-off above, and ``record`` passed against
the renewed ``runs/signoff.csv``.

Not checked
-----------

* The pairs in a new layout: ``flow/pdn.tcl`` builds them from commit
  ``41c4189``, and its grid equals the ECO's shape for shape on release 1.0's
  floorplan, but no layout has been run through routing with them. Only M9 and
  V8 differ, and no stage after the power grid reads them, so the same cells
  and routes are expected; that was not shown.
* The project's simulations of the final netlist (``tests/xprop``,
  ``tests/scan``, ``tests/latency``) and ``make buses`` were not run again on
  run W, whose netlist and signal routing are run U's, equal in figures to
  release 1.0's, on which they passed.
* The model-against-flat comparison of ``make handoff`` ran on run W, but its
  figures were not compared with release 1.0's.
* drc ran on 236 of the 1,176 windows with seed 1 only.
