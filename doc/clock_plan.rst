Clock plan
==========

This plan replaces the clock distribution of release 1.0 (:doc:`specification`,
Timing budgets, as it stood at commit ``63d4210``). The function, the RTL, the
floorplan, the placement and the constraints stay as they are. The tree, its
clock-gate clones and its buffers are netlist changes of the clock tree stage
(``flow/cts.tcl``), whose settings are in ``flow/route.mk``.

The plan is built on branch ``clock-1.1`` (commit ``973e06d``), which is not
signed off. The flow on the main branch builds release 1.0's distribution, as
the frozen design of release 1.0.1.

Release 1.0's distribution
--------------------------

Figures from run O, whose final database equals release 1.0's (runs/run_o.rst,
runs/clock_distribution.rst):

* The register tree of ``clk`` hangs behind a chain of 10 BUFx2
  (``clk_register_delay_0`` to ``_9``, about 250 ps at SS), inserted so that
  the macros' clock pins lead the registers by 55 ps at FF.
* ``axi_clk`` reaches its registers through 24 BUFx2 in series, about 430 ps
  at SS, only to match the late ``clk`` registers.
* The gated and ungated register trees are built apart by the tree builder and
  meet only at the root, and leaf pads (``leaf_pad*``) even them out. The worst
  setup path at SS launches through a cloned gate and captures on the ungated
  tree, and the two clock paths share 32 ps.
* Mean register insertion at SS is 599.3 ps (``clk``) and 612.0 ps
  (``axi_clk``), the register spread at FF 51.5 ps. The final database holds
  6,406 clock buffers, inverters and gates and 8,623 hold buffers.

Sinks
-----

Read from the placed database (run P's placement, which equals run O's):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - where
   * - ``clk`` flip-flops behind a clock gate
     - 9,214 behind 272 gates
     - lane row (y 100 to 160 um, x 0 to 400 um) and around the posterior banks
       (x 60 to 320 um, y 20 to 100 um)
   * - ``clk`` flip-flops without a gate
     - 2,060
     - the same regions, densest at x 80 to 120 and 280 to 320 um
   * - ``axi_clk`` flip-flops
     - 131, behind 4 gates or none
     - together at x 280 to 320 um, y 0 to 40 um, beside the south pins
   * - macro clock pins
     - 26: 18 ``clk`` (12 records, 4 banks, 2 schedule macros), 4 ``wclk``
       and 4 ``rclk`` (register files)
     - records at y 160, 200 and 239 um, x 12, 113, 216 and 318 um; register
       files at y 142 um; banks at y 42 and 67 um; schedule macros at x 320 um
   * - clock pins
     - ``clk`` at x 186.1 um, ``axi_clk`` at x 206.6 um
     - south edge, M5

Register tree
-------------

Every ``clk`` flip-flop is the same number of stages from the pin, and the
cells of one level have loads of equal count:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - drives
   * - root
     - 1 BUFx16f beside the ``clk`` pin
     - the trunk, and macro groups
   * - trunk
     - binary levels of BUFx16f and BUFx12 at the centroids of their halves,
       5 levels from the trunk's centre to 32 taps
     - 2 each
   * - tap
     - 32 BUFx12
     - 4 locals each
   * - local
     - 128 BUFx4
     - about 8 cluster drivers each
   * - cluster driver
     - one clock-gate clone for each cluster of at most 20 flip-flops of one
       gate, one buffer for each cluster of at most 20 ungated flip-flops
     - the cluster's flip-flops, within 40 um (80 um for 6 or fewer)

The script finds every sink by query: flip-flops by their clock pin and the
port their clock comes from, gates by their cell, macro pins by their pin
names. Each gate's flip-flops, and the ungated ones of each clock, are split in
halves of equal count across the longer side of their box until a part has at
most 20 within 40 um, and the gate is cloned for each part and placed at its
centroid. The cluster drivers are split the same way into locals, the locals
into taps and the taps into the trunk's levels, so that each level's cells
drive equal numbers of loads, and a node is placed at the centroid of its
loads, off the macros. Trunk nodes placed at centroids give nearly equal wire
to both halves, and their arrivals at FF agree within about 2 ps at each level
on placement parasitics.

After the first timing on placement parasitics the cells are trimmed at FF,
from the taps down. Taps and locals take one size step at a time towards their
level's mean output arrival, a cluster driver moves to the local within 30 um
from which its flip-flops come closest to the register mean, and cluster
drivers then take size steps towards the register mean. A step that leaves a
cell further from its target is taken back. A cell whose output slew at SS
passes 80 ps takes the next size up, since sign-off holds clock pins to 60 ps at
TT. No delay chain and no leaf pad is added.

Clock wire is estimated with M6's resistance and capacitance. Release 1.0's
global route put 95% of the wire of its clock nets of 40 um and more on M6 and
M7 (1,691 of 1,775 um on its tree and macro branch), so the trunk's nets run on
the upper signal layers. The global route stage gives every clock net of 30 um
and more a non-default rule of double spacing.

``axi_clk``
-----------

``axi_clk``'s registers are together beside the south pins. Its root and the
next stages copy the ``clk`` trunk's towards the ``clk`` tap nearest those
registers, with the same cells and wire, for as long as each ``clk`` stage
drives 40 um or more. Below them a binary tree over ``axi_clk``'s cluster
drivers (at most 4 flip-flops each) has as many levels as the ``clk`` trunk has
left down to its taps, plus the locals, so that every ``axi_clk`` flip-flop is
as many stages from its pin as a ``clk`` flip-flop, and no stage drives a
single load on short wire. The copied stages are trimmed towards the arrivals
of the ``clk`` stages that they copy, the lower levels with the ``clk`` taps,
locals and cluster drivers.

Macro branch
------------

The macro clock pins are in groups of at most two within 45 um, each with a
BUFx24 beside its pins. A group hangs on the trunk node (the macro root beside
the pin, the register root or a trunk level) from which it comes closest to
70 ps ahead of the register mean at FF, counting 25 ps for each repeater every
80 um and for the group's driver. Far groups take the root and near ones a
later trunk level, so that every pin leads by a similar amount, and each
driver is trimmed towards the lead.

The records at the array's far corners are about 400 um of wire from the
``clk`` pin, the farthest sinks of the block. In LVT their pins led the
register mean by about 26 ps at FF on placement parasitics. The macro
branch's buffers are therefore SLVT, about 30 of 73,000 cells.

The lead's lower bound at FF is 55 ps at every macro pin (design review R12).
Its upper bound is the hold of the banks' read data at SS, about 165 ps minus
the lead at SS, so the lead at SS must stay below about 140 ps.

Scan
----

After the tree the scan chains are stitched again cluster by cluster, as
before, so that consecutive flip-flops mostly share a cluster driver. The
clock-gate clones take their test enable from the nearest leaf of the
``scan_en`` buffer tree, at most four clones on a leaf.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0 (run O)
   * - mean register insertion at SS, ``clk`` and ``axi_clk``
     - at most 400 ps each
     - 599.3 and 612.0 ps
   * - register spread at FF
     - at most 25 ps
     - 51.5 ps
   * - register spread at SS
     - at most 88 ps, port registers within 44.45 ps of their clock's mean
     - 61.6 ps (run L), port skew 23.9 ps
   * - macro lead
     - at least 55 ps at FF and at most about 140 ps at SS at every macro pin
     - 77.8 ps mean at FF, 65.1 ps at the latest pin (run L)
   * - ``axi_clk`` against ``clk``, mean register arrival
     - within 10 ps at FF and SS
     - -0.8 ps at FF, +12.7 ps at SS
   * - longest run of single-load buffers, outside trunk repeaters
     - at most 3 (flow/reports/clock_runs.tcl)
     - 23 (``axi_clk``) and 16 (``clk``)
   * - clock buffers, inverters and gates
     - at most 2,500
     - 6,406
   * - hold buffers in the final database
     - fewer than 3,000
     - 8,623
   * - clock network power at TT (sign-off's ``clock_power_mw``, bench
       workload, extracted parasitics)
     - lower than release 1.0's on the same method, total below 233.5 mW
     - 16.2 mW of 233.5 mW (run Q's final database)
   * - setup at SS, hold at SS, TT and FF, port skew
     - at least +6.0 ps, met, at most 44.45 ps
     - +6.0 ps; +10.4, +8.1, +2.0 ps; 23.9 ps

The hold buffers of release 1.0's tree stage came from the repair margin
(3,577 of 6,659 on worst hold paths), clock skew (1,580), port budgets (1,401)
and paths too short at zero skew (101), by flow/reports/hold_causes.tcl on
the rebuilt release 1.0 tree stage (runs/clock_tree_1_1.rst).

Hold margins
------------

The tree stage and global route repair hold to 15 ps and the ECO stage to
3 ps (flow/route.mk). The 15 ps covered a fall of 24 to 25 ps in hold at the
worst endpoint from global route to the routed block in runs I and K, when the
clock nets had no non-default rule. The margins are judged again on the new
tree's global route and routed runs, from the hold buffers' causes.

Review
------

The plan as first written was reviewed against the requirements before the
tree was built, with concrete cases worked by hand from the kit's tables and
run O's stage delays. Findings K1 to K11 are in :doc:`design_review` (Clock
plan), with the fix in this plan and the run that covers each.
