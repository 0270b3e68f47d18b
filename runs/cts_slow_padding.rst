Leaves padded at the slow corner (run J)
========================================

Run H0's sign-off failed port skew at SS only: 136 of 766 port registers lay
more than 44.45 ps from the ``clk`` register mean, the worst
``u_llr_input.beat_data[30]_reg`` 71.1 ps early, while FF and TT passed. The
tree stage pads leaf nets towards one arrival at FF, which left the register
spread at 55.3 ps at FF but 99.9 ps at SS.

Cause
-----

The early registers sit on gated branches with long wires. Every port
register more than 44.45 ps early at SS hangs on one of 13 leaves of the llr
beat gate (``u_llr_input.u_beat_gate.u_icg``), where one BUFx12 drives 16
leaf buffers over about 100 um. Their clock paths carry about 119 ps of wire
delay against a tree average of 52 ps, and 13 cell stages against 20. Wire
delay is about the same at both corners while cell delay grows by about 1.7
at SS, so these leaves were within 9 ps of the mean at FF, were left unpadded,
and came about 57 ps early at SS.

Fix
---

``flow/cts.tcl`` pads, after the balanced tree and before the scan chains are
stitched again, every leaf more than 25 ps early at SS with the number of
delay buffers that makes the larger of its two offsets (SS and FF) smallest,
in two rounds. The pad code became ``pad_leaf``, shared with the fast-corner
padding, whose buffer counts stay as they were (1,790 and 3,308).

Run J
-----

Run J is the tree stage alone, on run I's detailed placement
(``make cts NUM_THREADS=3 -o build/ldpc_core/6_detail_place.odb`` in a build
folder of its own), once with the previous ``flow/cts.tcl`` (baseline, which
reproduced run H exactly) and once with the change. The slow-corner pass added
131 buffers on 69 nets and then 25 on 25. From ``reports/7_cts_clock.txt`` and
``reports/7_cts.txt`` after repair, on estimated parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - slow-corner padding
   * - clk register spread at SS
     - 99.9 ps
     - 64.6 ps
   * - clk register spread at FF
     - 55.3 ps
     - 48.0 ps
   * - macro lead at FF, mean (latest pin)
     - 76.3 ps (66.4 ps)
     - 76.9 ps (67.0 ps)
   * - hold buffers
     - 10,101
     - 10,096
   * - setup WNS and TNS at SS
     - -47.7 ps, -4,984 ps
     - -46.8 ps, -4,278 ps
   * - hold WNS at SS and FF
     - 13.9 ps, 13.5 ps
     - 14.4 ps, 13.3 ps
   * - cells
     - 72,283
     - 72,430

A scratch script outside the flow, on the same estimated parasitics, put the
port registers at SS between -58.6 and +25.6 ps of the mean before the change
and between -24.2 and +24.3 ps after it. Sign-off's port skew has not been run
on a tree built this way: run H0's sign-off read 71.1 ps where the estimate
read 58.6, so routing may add some 10 to 15 ps on the beat leaves. Shift mode,
hold at TT and the later stages have not been run on this tree. The 25 ps
threshold is a literal in the script.
