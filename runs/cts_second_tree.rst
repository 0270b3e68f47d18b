Second clock tree: leaf padding, a later register tree and leaf-order scan
==========================================================================

The first tree (cts_first_tree.rst) left a register spread of 131 ps at FF,
five column-0 macro pins 16 to 24 ps ahead of the registers, and 14,341 hold
buffers, many of them on scan links. Three changes to ``flow/cts.tcl``
followed, each after the tree builder's own tree:

- Every leaf net (a net that drives flip-flops of ``clk``) is padded with
  BUFx2 delay chains towards the 95th percentile of the leaf arrivals at FF,
  at most ten buffers a leaf.
- Where the latest macro clock pin would lead the register mean by less than
  ``MACRO_CLOCK_LEAD`` (80 ps at FF), a chain ahead of the register tree delays
  every register; the macro pins are then padded to that lead as before.
- The scan chains are stitched again, leaf by leaf, so that most shift links
  launch and capture on one leaf net.

Cause of the spread
-------------------

The arrivals were grouped by the clock gate above each flip-flop. Gated
groups came within about 30 ps of each other at FF. The late tail came from
the tree of the 890 ungated flip-flops, whose branches to the far east of the
lane row ran through one long repaired wire (``wire20985``, a BUFx16f driving
nine leaf buffers 80 um away) and ended at 402 ps against a bulk of 310 to
330 ps::

   LATE 402.0 fo 7 : clkbuf_leaf_54_clk_regs(BUFx8 377,141 fo7 370) <- wire20985(BUFx16f 291,99 fo9 312)
     <- clkbuf_4_15_0_clk_regs(BUFx12 238,48 fo1 275) <- clkbuf_3_7_0_clk_regs(BUFx12 206,37 fo2 253) ...

The builder's ``-balance_levels`` gave the same tree, and smaller sink
clusters (16 sinks, 30 um) moved the spread by 4 ps.

Padding ahead of the driver of a net that also drives lower clock buffers
delayed those leaves twice: on the registered-input netlist the beat gate's
leaves of ``llr_input`` ended 90 ps late, and the spread at FF stayed at
95 ps. Such a net now gets its chain in front of its own flip-flops only, and
the padding runs in two rounds, the second with each leaf's measured step.

Results
-------

All at the tree stage, before and after repair, on the same flow settings
(eight threads). Runs A and B are on the netlists before the last two RTL
changes, and were stopped at global route. Run D is on the frozen RTL, with
the two-round padding. The spread rows of D are after the register-tree delay
and the macro padding, where the others are right after the leaf padding.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - A: padding, one round
     - B: registered inputs, one round
     - two rounds (same placement as B, tree only)
     - D: frozen RTL, two rounds
   * - register spread at FF after padding (ps)
     - 130.7
     - 79.5
     - 87.6
     - 60.2
     - 56.6
   * - register spread at SS after padding (ps)
     - 163.4
     - 118.0
     - 142.6
     - 108.0
     - 95.8
   * - leaf padding buffers
     - none
     - 2,247
     - 3,803
     - 4,717
     - 3,298
   * - macro lead at FF, mean (latest pin) (ps)
     - 67.7 (16)
     - 76.6 (66)
     - 76.2 (64)
     - 75.5 (61)
     - 77.4 (66)
   * - macro lead at SS, mean (ps)
     - 102.2
     - 141.3
     - 136.7
     - not repaired
     - 143.4
   * - hold WNS / TNS at FF before repair (ps)
     - -130.0 / -53,724
     - -90.3 / -14,481
     - -132.1 / -39,473
     - -55.3 / -19,717
     - -60.9 / -18,815
   * - hold buffers after repair
     - 14,341
     - 7,729
     - 12,000
     - not repaired
     - 9,692
   * - setup WNS at SS after repair (ps)
     - -100.7
     - -141.3
     - -126.9
     - not repaired
     - -69.8
   * - cells after repair
     - 66,920
     - 62,650
     - 75,185
     - not repaired
     - 71,888

The hold buffers of run B were traced back from each chain to its start
point: 3,915 chains start at lane registers, 1,728 at the posterior memory's
registers and 409 at the check-message macros, and most end at lane or
posterior registers. Setup in run A still failed at the clock-gate enable of
the LLR beat gate, and in run B at the termination decision into the posterior
memory's issue registers. Both were RTL paths, and the RTL now drives every
macro input and gate enable from a flip-flop and reduces the lane status in
group registers.

In run D the setup misses that remain after repair are four scan-input links
from the north-edge ``scan_in`` pins to the first flip-flop of a chain (-69.8 ps,
341 ps of unbuffered wire), which repair_design buffers at global route.

R12 (macro lead at least 55 ps at FF) is met at every macro pin in runs A, B
and D and in the tree-only run, at the tree stage with placement parasitics. The
lead at SS is 137 to 141 ps, above the 100 to 120 ps that the plan expects,
because the latest macro pin sets the register delay and the others are
padded to it.

Run E: turned macros on the M5 tracks
-------------------------------------

The floorplan with every turned macro moved onto the M5 tracks (run E,
detail_route_first.rst) was placed by ``make ci-flow`` in a clean clone and
given the same tree stage with 14 threads:

::

   leaf padding round 1: 3562 buffers on 1079 nets, first 321.9, last 374.9
   latest macro pin leads by 44.3 ps, 4 buffers ahead of the register tree
   balanced tree
     slow   clk registers    mean 642.3  first 599.3  last 681.6  spread 82.3
     fast   clk registers    mean 374.7  first 360.9  last 414.9  spread 54.0
     slow   macro lead 142.1 ps     fast   macro lead 77.0 ps
   before repair
     slow  setup wns   -261.9 tns   -90111.2   hold wns    -68.7 tns   -20151.1
     fast  setup wns    -20.2 tns      -20.2   hold wns    -58.5 tns   -22157.6

The latest macro pin leads the register mean by 66 ps at FF, so R12 holds at
every pin. The repair of this stage was still running when this was written.
