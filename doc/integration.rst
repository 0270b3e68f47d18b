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
