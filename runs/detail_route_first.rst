First detailed route
====================

``flow/detail_route.tcl`` ran with 14 threads on the routed branch of run D
(build/quick2/): the resistance-aware global route, repair_design and
legalization only, with the 96 nm pin rectangles on the 256x256 master
(runs/global_route_second.rst, runs/pin_access.rst). Pin access found a point
on every pin, and no worker stopped on DRT-0255.

::

   [INFO DRT-0199]   Number of violations = 47163.    iteration 0, 22 minutes
   [INFO DRT-0199]   Number of violations = 10411.    iteration 1, 23 minutes
   [INFO DRT-0199]   Number of violations = 8932.     iteration 2
   [INFO DRT-0199]   Number of violations = 2372.     iteration 3
   [INFO DRT-0199]   Number of violations = 2353.     iteration 4
   [INFO DRT-0199]   Number of violations = 2337.     iteration 5
   [INFO DRT-0199]   Number of violations = 2330.     iteration 6

From iteration 3 the count stalled. The router's report after iteration 5 put
1,987 of its 2,372 markers on M4, and 2,088 of them in four clusters at the
pin rows of the four register files (20 um bins from x = 40, 140, 240 and
340 um and y = 140 um), for example between the ``q_out`` nets of neighbouring
lanes::

   1472 violation type: Lef58EolKeepOut
    402 violation type: Lef58SpacingEndOfLine
    204 violation type: Metal Spacing
    186 violation type: Short
    108 violation type: Lef58CutSpacingTable
   Metal Spacing M4 159.3470 144.4800 net:g_lane\[12\].u_lane.q_out\[1\] net:g_lane\[12\].u_lane.q_out\[2\]

Every turned macro's signal pins lay exactly 24 nm off the M5 tracks, because
``flow/macros.tcl`` aligns the supply stripes with the M5 straps. On the
256x256 the 96 nm rectangles leave room for a via on a track, but the register
file's pins, down to 96 nm apart, keep 48 nm, so their vias land off the
tracks and their M4 enclosures collide with the neighbours'. ``macros.tcl``
now moves each turned macro by that residue after the stripe alignment, so
that every pin centre lies on an M5 track: on the macro checkpoint all
turned pins are on tracks, and sign-off's grid and macros checks pass on the
power-grid database of that floorplan. ``make ci-flow`` passed on it in a clean
clone (eight threads), with setup at -1.7 ps (TNS -5.7 ps) after detailed
placement; the flow has not been run past placement with it.

A cut-down database with only the register files' nets, taken from the same
global route, showed the effect of the move (three threads, four
iterations):

.. list-table::
   :header-rows: 1

   * - register files
     - markers after iterations 0, 1, 2, 3
   * - as placed, pins 24 nm off the M5 tracks
     - 2,324, 2,151, 2,121, 2,070
   * - moved 24 nm west, pins on the tracks
     - 244, 25, 8, 5

The run was stopped during iteration 7, since it no longer converged, so it
wrote no database; fill, GDS and the whole sign-off wait for a clean route.

On the cut-down database of the column-0 array nets, two iterations left 74
violations: 28 shorts, 19 end-of-line keep-outs, 15 metal spacings, 8 cut
spacings and 4 end-of-line spacings, mostly on M2 and M4 next to the lane
registers under the array. Nothing there pointed at the macro pins. The
shorts on M2 touch cell pins whose nets that database had removed, so they
are not all real.
