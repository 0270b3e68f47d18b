Schedule fetch
==============

After run I's global route and repair, the worst paths ran from the lower
schedule macro's read port into the sequencer's fetch queue, through one
stage of wire. Run K's global route shows the same path::

   Startpoint: u_schedule_store.u_lower.u_macro
   Endpoint: u_sequencer.queue[0][59]_reg
      2    2.0   27.4  148.1 1019.1 ^ _47912_/Y (AO211x2_ASAP7_75t_SL)
   slack (VIOLATED)  -57.1

The schedule macros stood in the south-west with their pins facing east. On
run K's placement the fetch queue's flip-flops lay in the bank channel (x 192
to 260 um, y 42 to 56 um), about 140 um east of the macros' pins, and the
schedule store's own logic further east still (centroid x 288 um), towards the
AXI4-Lite pins that load the tables.

First attempt: a fence for the sequencer
----------------------------------------

An exclusive region beside the macros' pins held the sequencer's flip-flops and
the logic that feeds only them (3,873 cells, 513 um2, in 23.3 x 48.9 um). The
region's overflow stayed at 1.08 through global placement, and the timing-driven
repair inside global placement stopped the run, also with the region removed
before the stage's own repair_design::

   [CRITICAL RSZ-2008] buffering pin wire6650/Y: wire step options empty

The fence was dropped.

Fix: the macros moved to the fetch queue
----------------------------------------

Commit ``3bf9447`` places the two schedule macros east of the banks, stacked,
with their pins facing west, 27 um from the bank cluster, between the fetch
queue in the bank channel and the AXI4-Lite pins.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - WNS at SS after detailed placement
     - TNS
     - schedule paths among the worst
   * - run K
     - previous RTL
     - -28.4 ps
     - -333.7 ps
     - -28.4 ps, the worst
   * - placement trial P2 (run K's netlist, macros east)
     - previous RTL
     - -4.8 ps
     - -5.7 ps
     - none
   * - run L
     - reset distributed (runs/reset_distribution.rst)
     - -1.3 ps
     - -1.7 ps
     - none

The trial P2 ran the macro, grid and placement stages of the flow on run K's
floorplan with three threads. Its remaining worst paths are the bank write
path (-4.8 ps) and the ``rst_n`` paths that the reset change removes.
