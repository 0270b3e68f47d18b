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

Model against flat timing, probe
--------------------------------

Run N's summary line put "without derates 28.6 ps" beside the setup of
``s_axi_araddr``, but ``flow/handoff/compare_ports.py`` took that figure over
every port and both checks. A probe reran the hand-off scripts, unchanged, on
the clock tree database of commit ``f3c5b92`` (run N's flow, rebuilt), with
placement parasitics written as SPEF by ``write_spef``, two threads a session.

.. list-table::
   :header-rows: 1

   * - port and check
     - SS, derated
     - SS, without derates
     - FF, derated
     - FF, without derates
   * - ``s_axi_araddr`` setup
     - 50.8 ps
     - 0.0 ps
     - 28.6 ps
     - 0.0 ps
   * - every input, setup and hold
     -
     - 1.8 ps at most
     -
     - 0.6 ps at most
   * - ``scan_out`` setup
     - 35.7 ps
     - 34.0 ps
     - 37.9 ps
     - 36.1 ps
   * - ``s_axi_awready``, ``s_axi_wready`` setup
     -
     - 28.0, 26.7 ps
     -
     - 14.1, 12.9 ps
   * - output hold
     -
     - 20 to 32 ps
     -
     - 1 to 23 ps

On the worst path through ``s_axi_araddr[2]`` (into ``s_axi_rdata[2]_reg``
behind ``u_rdata_gate``) the model's arc without derates is -200.154 ps, and
flat timing gives 395.965 ps of data, 620.306 ps of capture clock and 24.187 ps
of library setup, the same -200.154 ps. The derates add 19.80 ps to the data
and take 31.02 ps off the capture clock, the whole 50.81 ps. Inputs therefore
differ only by the derates that ``write_timing_model`` leaves out.

Outputs differ for further reasons. The model's clock-to-output arc is the
arrival at the pin without external load, with the driving cell's delay at the
pin's load replaced by its delay at the pin's load plus the top level's, read
as one lumped capacitance. Models written with ``set_load 5`` and
``set_load 0`` were byte for byte equal. On ``scan_out[4]``, a flop driving
58.6 fF of wire with 281 ps of wire delay, flat timing charged the 5 fF load
at 41.6 ps and the model at 10.8 ps, and the model's arrival was 30.8 ps early.
``s_axi_awready`` and ``s_axi_wready`` share one INVx1, which carries 10 fF in
flat timing and 5 fF on each model pin, about 28 ps early. Each output has one
clock-to-output arc, from the latest path, which serves hold too, so output
hold is optimistic by the spread of the output paths. With every external load
at zero, output setup matched at 0.0 ps and only the hold difference remained.

The comparison script now names the port and check of the largest difference
without derates as well; it failed on a flat list with a short line
(``compare_ports could not run: ... cannot read``). The probe did not rerun on a
routed block, and which port gave run N's 28.6 ps is not known.

Run O's routed block
--------------------

Run O's ``make signoff`` ended before its timing models were written. ``make
handoff NUM_THREADS=2`` at commit ``63d4210`` then built every view from run
O's final database (commit ``c1150c6``) in a checkout whose build folder was
run O's, and started no stage of the flow. It rewrote the GDS from the final
DEF (47 s). Each model took 107 to 109 s and each flat timing 97 to 100 s. The
abstract check passed (368 signal pins, 269 M7 shapes, 2,151 reserved and 4,304
other M7 tracks). The port comparison (``handoff/reports/model_ports.txt``)
gave::

   largest difference at ss: 50.9 ps, setup of s_axi_araddr; without derates 28.4 ps, hold of llr_ready
   largest difference at ff: 28.1 ps, setup of s_axi_araddr; without derates 14.0 ps, setup of s_axi_awready

Without derates, by port group (ps):

.. list-table::
   :header-rows: 1

   * - ports and check
     - SS
     - FF
   * - every input, setup and hold
     - 1.9 at most
     - 0.7 at most
   * - ``scan_out`` setup
     - 10.7
     - 11.5
   * - ``hd_data`` setup
     - 5.5
     - 7.6
   * - ``s_axi_awready``, ``s_axi_wready`` setup
     - 28.0, 26.9
     - 14.0, 12.9
   * - output hold, those two aside
     - 21.7 to 28.4
     - 8.7 to 14.0

On the routed block the derated differences are within 0.5 ps of the probe's
figures on the tree database. ``scan_out`` reads 10.7 ps early at SS, against
34.0 ps in the probe, because the routed block drives each ``scan_out`` pin
from a buffer beside it, so little wire lies between the driver and the pin.
The shared driver of ``s_axi_awready`` and ``s_axi_wready`` and the single
clock-to-output arc remain as the probe found them.
