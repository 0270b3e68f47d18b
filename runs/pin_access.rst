Pin access on the turned macros
===============================

``pin_access`` stopped on every turned fakeram7_256x256 and fakeregfile_64x64
with ``[ERROR DRT-0073] No access point``, first on the lowest connected pin
of the macro. Detailed routing could not start.

Cause
-----

The kit's signal pins are 24 nm squares on M4 at the macro's west edge. In R0
the router reaches them with an M4 stub on their track. Turned by 90 degrees,
as the floorplan places the check-message array, the register files and the
banks, a pin faces south: an M4 stub would run against the layer's direction,
and the M4 enclosure of VIA45 (46 x 24 nm) does not fit on a 24 nm pin. One
fakeram7_256x256 alone in an empty die reproduced it in R90, MXR90 and R270,
with the macro moved so that its pins lay on M5 tracks, and with the M4
obstruction removed.

Fix
---

``flow/views/macro_lef.py`` writes a run-time view of each turned macro with
every signal pin 48 nm long along the edge, centred on the kit's pin and
24 nm deep. The pin pitch stays 144 nm on the 256x256 and at least 96 nm on
the register file, so neighbouring pins keep 48 nm of space. Supply pins and
obstructions are unchanged. The flow reads these views, and the sign-off
configuration names them under ``[[macro]] lef``.

.. list-table::
   :header-rows: 1

   * - test
     - kit view
     - run-time view
   * - one 256x256 in R90, four placements along x
     - DRT-0073 on rd_out[0]
     - access points on the widened pins
   * - one 256x34 in R0 and MY
     - passes
     - DRT-0073 on rd_out[0]
   * - macro checkpoint of the floorplan (22 macros)
     - DRT-0073
     - 3,173 pins complete

The longer pin breaks planar access on the unturned 256x34, whose pins a
straight M4 stub reaches, so the two schedule macros keep the kit's view.
The pins are drawn longer only in the abstract: the fakeram macros ship no
layout, so the GDS holds none of their metal, and the kit's Liberty timing is
used unchanged.

Pins off the M5 tracks
----------------------

With the 48 nm pins, detailed routing of the frozen netlist stopped in its
first iteration on 70 workers, all at the pin rows of the check-message array::

   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[6\].u_lane.new_record\[9\]
     in worker of routeBox ( 23940 159600 ) ( 27930 163590 ).
   Failed to find a path between pin u_check_message_memory.g_depth\[2\].g_group\[0\]...

The macro's M1 to M4 obstruction covers the pin row, so a pin is reached only
by a VIA45 from M5. The floorplan aligns each turned macro's supply stripes
with the M5 straps, and that leaves the array's pins 24 nm off the M5 tracks
(pin wd_in[30] of row 1, column 0 spans x 51.708 to 51.756 um, with tracks at
its two ends). A via on a track then reaches 23 nm out of the pin into the
obstruction, and where neighbouring pins were crowded the router found no
path from the off-track access point.

A cut-down database with only the nets of the column-0 array macros
reproduced it in two minutes (31 workers). Removing the reserved M7 blockages
or allowing vias inside M4 pins (``-via_in_pin_bottom_layer M4``) changed
nothing. A 96 nm rectangle added to every signal pin of the 256x256 master,
centred on the pin, removed every DRT-0255. The view of the 256x256 now
draws each pin with both rectangles, 48 and 96 nm long (a gap of 48 nm stays
between neighbours 144 nm apart); the register file, whose pins lie down to
96 nm apart, keeps the 48 nm pins, and none of its pins failed.
