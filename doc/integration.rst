Integration notes
=================

``ldpc_core`` is hardened once and placed 32 times in a row of the baseband
processor. Its ports, registers and streams are specified in :doc:`interface`.

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` the
processor's divide-by-two of ``clk``, rising together with every other ``clk``
edge. The block times every path between the two clocks as synchronous and
allows at most 30 ps of skew between the two clock pins, early or late, on top
of the 25 ps setup and 8 ps hold uncertainty. Integration must keep the pin
skew within that allowance at every corner; the block cannot repair a crossing
once hardened.

LLR scaling
-----------

Check messages reach at most 15 minus the offset, so the channel LLRs must be
scaled to leave them a say: a parity bit of degree one received wrong with a
magnitude of 15 or more can never be corrected. The bench cases use
LLR = round(4 x received amplitude), saturated to +-31, for BPSK of unit
amplitude. The rate dematcher sends punctured positions as zero and filler
positions at the largest positive value.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous to ``clk`` and ``axi_clk``, active
low, with input budgets of 445 ps and 890 ps. Either can be asserted alone, with
the outcomes in :doc:`interface`. ``rst_n`` passes a pin register and a
register in each unit, so the core reset begins and ends two ``clk`` cycles
after the pin (``llr_ready`` rises two edges after the first edge that samples
``rst_n`` high, at the earliest). ``axi_rst_n`` acts at the first ``axi_clk``
edge that samples it.

Scan
----

In shift mode both clocks run at 10 ns with ``axi_clk`` generated from ``clk``
by -divide_by 1, ``scan_en`` is high, and every other port has a 2.5 ns tester
budget. Sixteen chains are on ``clk`` and chain 16 on ``axi_clk``. The SDFH scan
flip-flops have an inverting output, so a chain inverts its data once for every
flip-flop it holds.

Routing and power
-----------------

The block uses M1 to M7 for signals and M8 and M9 for power. On M7, tracks 16 to
23 of every 24, counted from the first M7 track at the block's west edge, stay
free for the top level's LLR distribution across the decoder row. The block's
supply pins are its M9 straps. The static IR-drop limit of 3% per rail is the
block's own share; the levels above add theirs.

Hand-off views
--------------

``make handoff`` builds the views for chip integration from the final database
of a run, under ``handoff/`` in the run's build folder (``FLOW_BUILD``, by
default ``build/ldpc_core``). ``make signoff`` builds them as its last step.
Each view is remade only when its own inputs change, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - file
     - content
     - make target
   * - ``ldpc_core.gds``
     - the layout that sign-off reads, a link to ``final.gds``
     - ``handoff``
   * - ``ldpc_core.lef``
     - abstract with the signal pins, the M9 supply straps as pins, and
       obstructions on every layer the block uses, open over the reserved M7
       tracks
     - ``handoff``
   * - ``ldpc_core_ss.lib``, ``ldpc_core_ff.lib``
     - timing models of the routed block in functional mode at SS and FF
     - ``handoff``
   * - ``ldpc_core.v``
     - netlist without fillers, taps and decaps
     - ``handoff``
   * - ``ldpc_core_physical.v``
     - netlist with fillers, taps and decaps, and with supply connections
     - ``handoff``
   * - ``ldpc_core_ss.spef``, ``ldpc_core_ff.spef``
     - extracted parasitics, both links to ``final.spef``
     - ``handoff``
   * - ``ldpc_core_func.sdc``, ``ldpc_core_shift.sdc``
     - constraints of each mode, the files that ``signoff/ldpc_core.toml``
       lists
     - ``handoff``
   * - ``reports/check_abstract.txt``
     - result of the abstract check
     - ``handoff``
   * - ``reports/model_ports.txt``
     - port slacks through each timing model against flat timing
     - ``handoff``

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which
covers every layer the block uses with one obstruction. The flow then cuts a
window out of the M7 obstruction over each group of reserved tracks, reaching
one minimum spacing (32 nm) past the outer reserved wires, so that the top
level can use every reserved track. The block's own M7 wires keep that spacing
from the routing blockages over the reserved tracks. ``flow/checks/check_abstract.py``
passes the abstract only if no M7 obstruction or pin shape covers any part of a
reserved track (its centre plus or minus 16 nm), every other M7 track is
obstructed over the block's height, and every signal pin lies on its edge from
the port table of :doc:`interface`, on M4 at the west and east edges and on M5
at the south and north edges.

Each timing model is written in an OpenROAD session of its own, with only its
corner's cell libraries loaded, the routed database, the extracted parasitics
and propagated clocks. The macros have a typical view only, so figures through
them are estimates at both corners. The models are written from a copy of the
functional constraints without ``set_driving_cell`` and with port delays
counted from the clock edge at the port. ``write_timing_model`` would count the
driving cell into every arc, and ``at_mean_arrival`` times the block while the
constraints are read, after which ``write_timing_model`` writes slower
clock-to-output arcs.

``write_timing_model`` ignores ``set_timing_derate``, so the models hold no
on-chip variation, and it gives each output a single clock-to-output arc, which
serves for hold as well. Timed through a model, a port's slack therefore comes
out better than in flat timing at nearly every port. ``reports/model_ports.txt``
times every port through each model and on the flat block at the same corner
with the same constraints, and gives the largest difference in each port group,
with the derates and without them. The top level adds that difference to its
margin on the block's ports.

ASAP7's extraction rules have a single RC corner, so the SS and FF parasitics are
one and the same extraction, given under both names. The two SDC files source
sign-off's ``sdc.tcl`` and count port budgets from the mean clock arrival at the
block's registers, so they time the flat block with its netlist and parasitics,
not the models.
