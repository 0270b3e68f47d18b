First placement at 889 ps
=========================

The first pass of the flow through detailed placement (``make place``, four
threads) placed the full netlist on the planned floorplan: a 405.8 x 270.5 um
core at 48.0% utilization, the check-message array along the north edge, the
lane row below it and the four posterior banks as a 2 x 2 cluster with a 30 um
channel. Timing was read at the SS corner with the functional SDC, ideal
clocks, 25 ps uncertainty and 5% OCV.

Before
------

::

   tns max -4645.51
   wns max -124.01
   Endpoint: u_check_message_memory.g_depth[0].g_group[0].u_record.u_macro
   ...
     rebuffer20802/Y (BUFx24_ASAP7_75t_SL)  896.1
     u_record.u_macro/addr_in[2] (fakeram7_256x256)  933.0
                             -124.0   slack (VIOLATED)

Of the 82 endpoints with negative slack, 73 were address, enable and
write-enable pins of the twelve check-message macros. The record read was
issued in the same cycle as the first circulant's read, straight from the
sequencer's issue decision (scoreboard compare, hold, then the record-write
arbitration), and then crossed the block from the south-west to the north
array: about 20 levels of logic and 300 um of wire in one cycle.

Fix
---

The sequencer now registers the record read and issues it a cycle later, so the
macros' inputs come from flops through the write arbitration alone. The lane
forms R_old in one stage instead of two, so phase 1 still sees it four cycles
after the read, and the loop latency is unchanged. The smoke decodes of both
base graphs still matched the reference model.

After
-----

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS (ps)
     - -124.0
     - -22.4
   * - TNS (ps)
     - -4,645.5
     - -23.8
   * - cells after detailed placement
     - 50,288
     - 49,484
   * - SLVT share
     - 2.0%
     - 1.7%

The remaining misses, about 20 ps, are two sequencer flops fed from the
schedule macro's read data. They are within the 45 ps allowed at placement and
are left to the clock tree's useful lead on the macros and to repair after the
tree.

Not run here: hold, the fast corner, global routing and anything after
placement.
