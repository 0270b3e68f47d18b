Hand-off views on run I's final database
========================================

``make handoff`` ran on a copy of run I's final database, GDS, DEF, SPEF and
netlist (commit ``a6dac82``, four threads) and built every view in 5 min 10 s
without starting any stage of the flow.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - abstract (``write_abstract_lef -bloat_occupied_layers``)
     - 21
   * - reserved M7 tracks cut out of the abstract, and its check
     - under 1
   * - netlists, with and without the physical-only cells
     - 14
   * - timing model at SS, at FF
     - 70, 67
   * - flat port timing at SS, at FF
     - 68, 69
   * - Liberty copies, links and SDC copies
     - about 20

Abstract
--------

``flow/checks/check_abstract.py`` passed the abstract: 370 pins (368 signal, 2
supply), 269 M7 obstruction pieces, 2,151 reserved M7 tracks open and the
other 4,304 obstructed. On the abstract as ``write_abstract_lef`` wrote it,
with one M7 obstruction over the whole block, it failed::

   1 of 1 M7 shapes cover reserved tracks

It also failed on an obstruction piece with one track missing, on pins moved
off M4, and with an obstruction edge 1 nm into a reserved track, and passed
with the edge touching the track.

Timing models
-------------

Each model was written in a session of its own with only its corner's
libraries, from a copy of the functional SDC without ``set_driving_cell``. The
ports were then timed through each model and on the flat block at the same
corner with the same constraints (``reports/model_ports.txt``).

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference
     - where
     - without the SDC's derates
   * - SS
     - 54.0 ps
     - setup, ``s_axi_wstrb``
     - 28.1 ps
   * - FF
     - 30.6 ps
     - setup, ``rst_n``
     - 13.7 ps

The models are optimistic at nearly every port, because ``write_timing_model``
leaves out ``set_timing_derate`` (a model written with derates was byte for
byte the one written without) and gives each output one clock-to-output arc,
which serves for hold as well. Output hold through a model is up to 28 ps
optimistic at SS, and ``s_axi_awready`` and ``s_axi_wready`` read about 28 ps
optimistic on setup at SS even without derates. The integration notes tell the
top level to add the report's differences to its margin. A model written in a
session that had already timed the block had clock-to-output arcs up to 60 ps
slower, and flat timing after ``write_timing_model`` read up to 30 ps better,
so each model and each flat timing has a session of its own.

Not checked
-----------

``make signoff`` has not yet run ``make handoff`` as its last step. Whether a
top-level grid can reach the M9 supply pins under the abstract's M8 and M9
obstructions was not tried.

Closing run N
-------------

``make handoff`` ran inside run N's ``make signoff`` (commit ``5647dce``), each
corner's model written in a session of its own. The port comparison
(``handoff/reports/model_ports.txt``) gave::

   ss: worst slack through each port group, flat and model (ps), and the largest difference of any one port
     largest difference at ss: 51.1 ps, setup of s_axi_araddr; without derates 28.6 ps
   ff: worst slack through each port group, flat and model (ps), and the largest difference of any one port
     largest difference at ff: 28.2 ps, setup of s_axi_araddr; without derates 14.2 ps
