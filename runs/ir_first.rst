First static IR estimate
========================

The static drop of both rails was estimated with OpenROAD's own
``analyze_power_grid`` on a copy of the placed database of first_placement.rst
(409.914 x 274.590 um die, 49,484 placed cells), with the grid of
``flow/pdn.tcl``. It is an estimate, not sign-off's ``ir`` check, which runs on
the final database at the workload's power.

Set-up
------

The feed points were written by ``flow/power/bumps.py`` from the M9 straps in
the database, as for ``signoff/ldpc_core.bumps.toml``. Each rail has a
50 um bump grid, VDD centred on the die and VSS offset by 25 um in x and y.
Under each 16 um pad, the strap of the bump's net is tiled with squares of the
strap width (1.6 um), which gives 650 points under 45 VDD bumps and 720 points
under 48 VSS bumps. The same points were given to ``analyze_power_grid -vsrc``
as 1.6 um sources.

Every macro draws its fixed power (6 mW for fakeram7_256x256, 2 mW for
fakeregfile_64x64, 1 mW for fakeram7_256x34, 106 mW in all), and 40 mW of logic
power is spread over the placed cells in proportion to their area. The supply is
0.70 V, the typical corner that sign-off's check uses. The same powers were also
run at 0.63 V, the SS supply.

No Liberty is read, as in sign-off. With the fakeram Liberty loaded,
``analyze_power_grid`` reported 153 mV at the schedule macros even with 1 nW
given to them, so that set-up does not measure this grid. Without Liberty,
``set_layer_rc`` has no units, so the per-length values of the platform's
``setRC.tcl`` were written to the database as ohms a square (value times
minimum width). M8 and M9, which the platform leaves at zero, were set to
0.01 kOhm/um, the value that sign-off takes, which is 0.40 ohm a square at their
40 nm minimum width.

Cause
-----

::

   Net              : VDD
   Worstcase IR drop: 3.43e-02 V
   Percentage drop  : 4.90 %
   worst cell wire19294 4.90% (34.3 mV) at (147.8, 197.9)

The drop map stayed under 1% except along two rows. One lies in the
6 um gap between the upper two rows of the check-message array (y = 197.91),
the other is the first row above the bank cluster (y = 105.03). A survey of the
M1 rails and their vias to M2 found three VDD rails farther than 4 um from a
via, and no VSS rail:

::

   VDD y=197.910 x 2.16-407.75: 16 vias, farthest point 46.1 um
   VDD y=105.030 x 2.16-407.75: 75 vias, farthest point 46.1 um
   VDD y=50.490 x 2.16-407.75: 128 vias, farthest point 7.7 um

Each is the outer rail of the rows next to a macro. The macro grids were built
with the full 2 um placement halo, so the core grid ended on that rail, and
pdngen put no via stack on it. Those cells were then fed along 46 um of 18 nm
M1.

Fix
---

``flow/pdn.tcl`` now gives the macro grids half the placement halo. The core
grid then reaches 1 um into the halo, and every M1 rail of both nets lies within
4 um of a via. The strap positions are unchanged, so the M9 straps and the feed
points stay the same. The changed grid was run on a copy of the macro
checkpoint and, after ``pdngen -ripup``, on the placed copy, with identical
shapes. ``flow/checks/check_floorplan.tcl`` passed
on the placed copy, including the reserved M7 tracks (0 of 16,208 M7 shapes
on them).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - VDD worst drop at 0.70 V
     - 4.90% (34.3 mV)
     - 0.76% (5.3 mV)
   * - VSS worst drop at 0.70 V
     - 0.96% (6.7 mV)
     - 0.95% (6.7 mV)
   * - VDD worst drop at 0.63 V
     - 6.05% (38.1 mV)
     - 0.93% (5.9 mV)
   * - VSS worst drop at 0.63 V
     - 1.18% (7.4 mV)
     - 1.18% (7.4 mV)
   * - VDD rails over 4 um from a via
     - 3
     - 0
   * - grid shapes and vias, both nets
     - 421,757
     - 425,438

After the fix the worst node of either rail is a register file (VDD at group
2, VSS at group 1), and the worst standard cell drops 0.50%. The check-message
macros reach 0.62% and the banks 0.51%, so M8 and M9 need no extra straps over
the array or the cluster at these powers.

The result follows the bump placement only weakly. With the changed grid at
0.70 V:

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - bumps as generated
     - 0.76%
     - 0.95%
   * - bump grids moved 12.5 um in x and y
     - 0.94%
     - 1.08%
   * - bump grids moved 25 um in x
     - 0.90%
     - 0.94%
   * - one point a bump, nearest the bump centre
     - 1.34%
     - 1.73%
   * - M8 and M9 at 8.4e-3 and 8.9e-3 kOhm/um
     - 0.73%
     - 0.90%

Newer outline
-------------

A later synthesis gave a 412.830 x 276.750 um die, for which only the grid
existed. Its grid has the same three rails without vias (y = 200.07, 105.03
and 50.49), and the changed grid connects all of them. With the logic power
spread evenly over the 10,901 tap and end-cap cells in place of a placement,
VDD went from 2.70% to 0.99% and VSS from 1.09% to 1.02% at 0.70 V (1.23% and
1.26% at 0.63 V). The first figure is low because the rows without vias then
carry only a tap every 25 um. The committed feed points are this outline's,
and must be written again whenever the die or the M9 straps move.

Not checked
-----------

Sign-off's ``ir`` and ``grid`` checks were not run, since there is no final
database and no workload power. The logic power is the 40 mW estimate, not the
workload's. The changed grid was not routed, so its spacing to the macro pins
and its DRC are unchecked. Sign-off stretches a point that covers no solver
node along its strap to the nearest node, which can reach a little beyond a
pad, while this estimate's sources were used as given. Current density was not
judged.
