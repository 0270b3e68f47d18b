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

The run was still going when this record was written, so it has no final
violation count, and fill, GDS and the whole sign-off wait for it.

On the cut-down database of the column-0 array nets, two iterations left 74
violations: 28 shorts, 19 end-of-line keep-outs, 15 metal spacings, 8 cut
spacings and 4 end-of-line spacings, mostly on M2 and M4 next to the lane
registers under the array. Nothing there pointed at the macro pins. The
shorts on M2 touch cell pins whose nets that database had removed, so they
are not all real.
