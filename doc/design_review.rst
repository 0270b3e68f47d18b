Design review
=============

The design specification was reviewed against the requirements before design
work started. Concrete cases were worked through it and its budgets were
recomputed, and a second review added S1 to S4. Every finding below held for
the specification as first written, and the specification was corrected for
each. The last column names the test or run that covers the finding and whether
it has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In base graph 1, layer 3 (degree 19) followed by layer 4 (degree 3)
       gives two row-windows in phase 2 at once, two write-backs a cycle, or 25
       cycles of loop latency.
     - serious
     - d_prev - d_next bubbles at each layer change, in the sequencer, the
       mapping script, the Murphi model and the reference timing.
     - bench run ``layers`` over every layer change of base graph 1, with the
       assertion in the lane control that one row-window is in phase 2, and
       the mapping report's cycles per iteration.
   * - R2
     - At base graph 1, Z = 352, the record write of the iteration's last
       row-window meets the read of row-window 0 in the same depth group.
     - serious
     - The record write is issued in the first cycle of its wait in which its
       depth group is not read.
     - bench run ``z352`` over two iterations or more, with the assertion in
       ``check_message_memory`` that no macro is read and written in one cycle.
       The assertion fired on a copy of the RTL with the write arbitration
       removed and the record write a cycle late (base graph 2, Z = 64).
   * - R3
     - With ``axi_rst_n`` alone, a register behind a closed configuration
       clock gate keeps the old value. After power-up the flops stay X and
       ``irq`` can be unknown.
     - serious
     - Every gate in front of flip-flops with a reset has the asserted reset
       ORed into its registered enable (SCHED_LO, SCHED_INDEX and
       COLUMN_INDEX in ``axi_lite_slave``). Every other gate's enable resets
       to 0, and its flip-flops hold data only.
     - the four-state simulation (no control output unknown after reset), and
       the bench run ``resets`` (configuration written, AXI reset alone,
       defaults read back).
   * - R4
     - At 24 lanes base graph 1 at Z = 384 needs 1,088 windows against 1,024
       words, and a beat is no longer a window.
     - serious
     - ``LANES`` stays 32, and the planned size follows the trial synthesis.
     - the trial synthesis cell count by unit (run record Trial synthesis at
       32 lanes), and the bench run ``workload`` at base graph 1, Z = 384.
   * - R5
     - With the lower banks turned R270, all 512 data bits cross the 20 um
       bank channel, about 1,500 wires against 700 tracks.
     - serious
     - The lower pair takes the upper pair's orientation mirrored top to
       bottom, and the channel is 30 um.
     - the macro placement script, held by the CI floorplan check, and the
       global-route overflow in the bank channel.
   * - R6
     - Rotated macros' M4 supply stripes run parallel to M5, so about 37% of
       them get no via at a 5.4 um strap pitch.
     - serious
     - A macro grid over every macro, landing on its own stripes.
     - the CI flow's unconnected-supply check after the power grid, and
       sign-off's macros and grid checks.
   * - R7
     - Static drop about 3.2% over the check-message array and 3.7% over the
       bank cluster with one feed point a bump.
     - serious
     - Bumps fed as points along the M9 straps under each 16 um pad, VDD and
       VSS offset by half a pitch, denser M8 and M9 where needed.
     - IR analysis on the first routed database, and sign-off's ir check with
       the stated sources.
   * - R8
     - With P_old = -2, R_old = -6 and R_new = +1, Q = +4 and P_new = +5. The
       decision flips, the sign of Q hides the flip, and the decode stops
       early.
     - minor
     - Phase 2 rebuilds the old sign from Q and the old record
       (:doc:`specification`, Early termination).
     - bench run ``lateflip``, checked against the reference model.
   * - R9
     - Base banks exist only in row order, so the streams cannot find a
       column's bank.
     - minor
     - A 68 x 2-bit column table loaded over AXI4-Lite.
     - bench run ``tables`` (load and read back), and every decoding run.
   * - R10
     - 512 entries of 34 bits do not fit an 8-bit AXI address.
     - minor
     - Indirect access through an index register and two data registers. The
       outcome during a decode and a core reset is specified.
     - bench run ``tables``, with commits during a decode and during a core
       reset.
   * - R11
     - Scan outputs unconstrained in ``func``, functional ports in ``shift``.
     - minor
     - Every port is constrained in both modes.
     - ``signoff run --early`` in CI, in both modes.
   * - R12
     - A 60 ps macro clock lead at SS shrinks to about 20 ps at FF after OCV,
       against 63 ps of macro hold and uncertainty.
     - minor
     - A lead of at least 55 ps at FF, with the remaining hold buffers counted.
     - hold at FF on the macros' input pins in the first report after the
       clock tree, and sign-off's slack check.
   * - S1
     - At base graph 1, Z = 384, the termination test of an iteration is
       decided about 10 cycles after its last read, while the next iteration's
       reads have already begun. Stopping there leaves windows in flight, and
       letting the row finish changes P after the test passed.
     - serious
     - The first read of an iteration waits for the previous iteration's
       termination test (about d + 7 cycles, inside the 677-cycle allowance),
       and the mapping script models the wait.
     - bench runs ``lateflip`` and ``workload`` (results equal to the model,
       which ends with the tested P), and the mapping report's cycles per
       iteration.
   * - S2
     - At Z = 384, the output is stalled before column 5 while a table that
       moves that column's base bank is loaded, and wrong bits leave with a
       good status.
     - serious
     - Busy lasts from the first accepted beat to the accepted status word.
       Table commits and fetches while busy answer SLVERR and change nothing.
       The configuration is captured at the first beat, and CONTROL.enable
       holds off the next block.
     - bench run ``tables``, with commits during a decode, read back
       afterwards.
   * - S3
     - A core reset after 400 of 816 beats. Counting beats would join the
       remaining 416 with the next block and misalign every later block.
     - serious
     - Every block ends at ``llr_last``, and a block of the wrong length is
       discarded with a length-error interrupt.
     - bench run ``resets`` (core reset during input, then the next block) and
       ``tables`` (short and long blocks).
   * - S4
     - ``axi_clk`` arriving 40 ps after ``clk`` at the pins turns 5 ps of hold
       slack on a crossing into a 35 ps miss that integration cannot repair.
     - minor
     - :doc:`integration` (Clocks) allow at most 30 ps between the two clock
       pins, and the SDC adds it to the uncertainty between the clocks for
       setup and hold.
     - the SDC's inter-clock uncertainty, timed by ``signoff run --early`` in CI
       and by sign-off's slack check.

Closure
-------

The first whole sign-off runs (runs I and I2) gave the findings below. Each
was traced to its cause in the reports and fixed there. The last column names
the run or test that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Run I's worst setup path loses 113 ps to clock skew, because its
       launch sits behind the posterior memory's write gate and four leaf
       pads. Registers spread 48.0 ps at FF and 64.6 ps at SS, with 10,096
       hold buffers.
     - serious
     - Tree targets in :doc:`specification` (Timing budgets), and every clock
       gate cloned for each cluster of about 20 flip-flops and placed at it.
     - run L's tree, with 51.5 ps at FF, 61.6 ps at SS and 7,609 hold buffers
       (run record Clock distribution). The 25 ps target is missed after three
       attempts and stays open. Run O's final database holds 8,623 hold
       buffers (``flow/reports/count_cells.py``), against the aim of fewer
       than 3,000, which is missed as well.
   * - C2
     - Run I2 has setup -32.2 ps at SS on 77 endpoints, all from the
       ``rst_n`` port straight to registers across the block.
     - serious
     - ``rst_n`` registered at its pin and again in each unit
       (RESET_LATENCY = 2).
     - bench runs ``resets`` and ``tables``. Run L's placement has no
       ``rst_n`` path among its worst (run record Reset distribution), and the
       run N has no ``rst_n`` path among its setup misses (run record Closing
       run). Run O passes setup at every corner.
   * - C3
     - Run I's global route shows -76.3 ps from the lower schedule macro to
       the sequencer's fetch queue, 140 um away.
     - serious
     - Schedule macros east of the banks, pins facing west. A fence for the
       sequencer stopped global placement (RSZ-2008).
     - placement trial P2 and run L (run record Schedule fetch), and no
       schedule path among run N's setup misses. Run O passes setup at every
       corner.
   * - C4
     - Run K shows -57.1 ps at global route and -99.4 ps routed. The router
       saw no clock net, gated branches arrived 17 to 28 ps late and long bank
       write nets came out 32 to 37% slower, from coupling.
     - serious
     - SDC read before the first routing, clock nets of 30 um or more at
       double width and spacing, repeaters on nets over 100 um before
       routing.
     - run L2, with -24.2 ps at global route, -57.8 ps routed and hold
       +2.2 ps at FF without an ECO round (run record Global route against the
       routed block). The 33.6 ps left between the two is taken by a 30 ps
       setup margin at global route (commit ``5647dce``). Run N reached
       -27.5 ps at global route and -14.2 ps on 3 endpoints in sign-off after
       one ECO round. Run O reached +4.3 ps at global route and +6.0 ps at SS
       in sign-off after one ECO round, and setup passes.
   * - C5
     - In run I2, useful skew delayed leaves of port registers (port skew
       60.0 ps at SS) and cost a -0.7 ps hold miss.
     - serious
     - Leaves of port registers and macros are left alone, and a move is
       bounded by the flip-flops' hold slack at every corner.
     - run N's sign-off, with port skew 25.5 ps (limit 44.45) and hold
       +3.4 ps at FF and +4.1 ps at SS. Run O's sign-off, with port skew
       23.9 ps and hold +2.0 ps at FF, +8.1 ps at TT and +10.4 ps at SS.
   * - C6
     - Runs I and I2 show slew misses at the ``scan_out`` port buffers, fed
       from chains ending across the block, and 18 inputs left unbuffered.
     - minor
     - Chains in sectors ending beside their pins, chain 16's pins beside
       the AXI4-Lite pins, and port buffers kept from the tree on.
     - run N's sign-off, with no unbuffered port and no ``scan_out`` slew
       miss. Run N left 13 SE pins of the posterior memory's clock gates and
       their clones over the slew limit at SS. With each gate taking
       ``scan_en`` from a nearby leaf of its tree (commit ``c1150c6``), run O's
       sign-off passes the slew limit.
   * - C7
     - Run I2 shows M6.W.2, V7.M7.EN.1 and V1.S.3 on the grid, and 3.99% of
       drop at the register files.
     - serious
     - Via stacks of 8 rows, straps between the register files' stripes, M2
       end caps on the rails' V1 arrays.
     - run K, with no M6.W.2 or V7.M7.EN.1 marker and 2.05% and 2.52% of
       drop. V1.S.3 stayed open until a routed run with the end caps (run
       record Power grid, deck rules and IR drop). Run N has no judged drc
       marker with seeds 1 and 2, and a drop of 2.54%. Run O has no judged drc
       marker with seed 1, and drops of 2.06% on VDD and 2.54% on VSS at TT.
       At SS, the corner of the targets, release 1.0's grid drops 3.12% on
       VSS (run U, runs/ir_ss.rst); release 1.0.1, with M9 straps in pairs,
       drops 2.16% on VDD and 2.41% on VSS and has no judged drc marker
       with seeds 1, 2 and 3 (runs X and Y, runs/release_1_0_1.rst).

Reset change
------------

The registered core reset (C2) changes the reset architecture, so the changed
specification was reviewed against the requirements in the same way. The
findings below held for the documents. Where the RTL behaved as the finding
said, the RTL was fixed. Where it did not, the documents were corrected to say
what the RTL does. Bench run ``reset_edges`` works every case through.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A beat or a status word is handshaken at edge k + 2, the edge at
       which its unit takes the reset. An AXI4-Lite commit handshaken at the
       first edge of an AXI reset is dropped unanswered.
     - serious
     - ``llr_ready``, ``hd_valid`` and ``hd_last`` also reset from the pin
       register, so they fall at k + 1. The AXI case stays, because refusing
       it needs 890 + 890 ps in a 1,778 ps period. The master must be reset
       with ``axi_rst_n``, as the documents now say.
     - ``reset_edges``, with beats at k + 1 and k + 2, the status word from
       k - 1 to k + 2 and a commit at edge a.
   * - T2
     - Clock-gated registers leaving reset load their data input.
     - serious
     - Not so in the RTL. The ``clk`` gates' enables reset to 0 and their
       flip-flops hold data only, and the AXI gated registers take their
       defaults through a registered reset. The documents were corrected.
     - ``reset_edges``, with the AXI registers read right after a reset and
       ``s_axi_wdata`` held at a non-default value.
   * - T3
     - A done event near a core reset lasts one ``clk`` cycle and is lost in
       one ``axi_clk`` phase.
     - serious
     - An event that has begun keeps its second cycle through the reset, and
       no event begins while ``rst_n`` is low.
     - ``reset_edges``, with the status word and ``llr_last`` at k - 1 to
       k + 2, in both phases.
   * - T4
     - Table access decisions and STATUS bit 1 disagree by one edge at the
       end of a core reset.
     - minor
     - Not so in the RTL. Both use one sample, set for ``axi_clk`` edges
       k + 3 to m + 2, and the documents now give the window.
     - ``reset_edges``, with a commit, a fetch and a STATUS read at every edge
       from k - 6 to k + 6 and m - 6 to m + 6.
   * - T5
     - A first beat during an AXI reset takes an undecided configuration.
     - minor
     - Documented. At ``clk`` edge a + 1 it takes the CONFIG defaults.
     - ``reset_edges``, with the first beat from a - 1 to a + 2.
   * - T6
     - A core reset cuts the hard-decision stream without a marker.
     - minor
     - Documented. The sink is reset with ``rst_n``.
     - ``reset_edges``, with a reset during the output.
   * - T7
     - The rest of a block cut by a core reset, under a CONFIG written during
       its load, can match the new length and be decoded.
     - minor
     - Documented as the source's duty. The source is reset with ``rst_n``.
     - ``reset_edges``, with 52 beats and CONFIG changed to 52 during the
       load.
   * - T8 to T11
     - STATUS during a core reset, units without a reset register, the
       ``rst_n`` budget, and the tables after both resets, unstated or
       stated twice differently.
     - minor
     - Stated once in the specification and the interface.
     - ``reset_edges``, with STATUS and the tables read after each reset.

Clock plan
----------

The clock plan of release 1.1 (:doc:`clock_plan`) was reviewed as first
written, before the tree was built. Concrete cases were worked by hand from the
kit's NLDM tables and run O's extracted stage delays. The last column names the
run that covers each finding, and says where it has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The farthest record macro pin (x 12, y 241 um) is about 415 um from the
       ``clk`` pin. With four BUFx16f stages and its wire it leads the
       register mean by -7 to +19 ps at FF, against 55 ps.
     - serious
     - Macro pins in groups of two with a BUFx24 beside them, each group on
       the trunk node chosen for the lead, repeaters every 80 um, the branch
       in SLVT, and a macro root of its own beside the pin.
     - the tree stage's report of the lead at the latest pin, on placement
       parasitics (runs/clock_tree_1_1.rst); routed runs not yet run.
   * - K2
     - No upper bound on the lead. Banks fed near the root lead by about
       112 ps at SS, and more register levels would push bank read data past
       its hold at SS.
     - serious
     - A window of 55 ps at FF to about 140 ps at SS, with near groups hung on
       later trunk levels and each group's driver trimmed towards 70 ps.
     - the tree stage's report of the lead at both corners.
   * - K3
     - A 25 ps spread does not remove hold buffers on scan links between
       clusters once OCV and the 15 ps repair margin are counted.
     - serious
     - Hold buffers counted by cause at the tree stage and global route
       (flow/reports/hold_causes.tcl), and the margins judged from them.
     - hold_causes on release 1.0's tree stage and on trial f's
       (runs/clock_tree_1_1.rst): 7,502 and 4,244 hold buffers, 3,577 and
       1,540 of them for the margin; final database not yet run.
   * - K4
     - Equal depth alone leaves ``axi_clk`` about 30 ps early, and the
       mismatch moves with the corner because ``clk`` carries more wire.
     - minor
     - ``axi_clk``'s trunk copies the ``clk`` trunk stage for stage, with the
       same cells and wire, and is trimmed towards the nodes it copies.
     - the tree stage's report of ``axi_clk`` minus ``clk`` at FF and SS.
   * - K5
     - Input port registers more than a few picoseconds late need about four
       hold buffers on each of 271 input bits.
     - minor
     - Not built: a probe found that 344 of the 399 port registers launch a
       path with less than 27 ps of hold slack at FF, so clocking them early
       moves the hold buffers to those paths. Hold repair uses the kit's
       delay cells instead.
     - hold_causes on trial f's and run T's tree stages: 1,127 and 240
       port-budget hold buffers (runs/clock_tree_1_1.rst).
   * - K6
     - The lead, spread and match are judged on estimated wiring, which
       routing moves by 20 to 50 ps on the wire-heavy paths.
     - minor
     - Clock wire estimated on M6, where release 1.0 routed 95% of its long
       clock wire, and the tree judged again after global route.
     - run R's global route: setup +13.5 ps after repair, hold met before
       repair (runs/clock_tree_1_1.rst); routed runs not yet run.
   * - K7
     - A four-way trunk split gives 10 to 21 ps of wire skew between its
       children.
     - minor
     - Binary trunk levels with nodes at their halves' centroids.
     - the tree stage's trunk arrivals: within about 2 ps a level at FF down
       to trunk3, but 22 ps at trunk4 where macro groups load trunk3 nets, and
       6.4 ps with ``MACRO_MIRROR`` (runs/clock_tree_1_1.rst, trials base and n).
   * - K8
     - The macro branch is left off the non-default rule and the upper
       layers, and no command holds only trunk nets to upper layers.
     - minor
     - Every clock net of 30 um and more takes double spacing at global
       route. No command sets layers for single nets; the layer split is
       reported from the global route's guides.
     - run R's global route: 75% of the guides of clock nets of 40 um and
       more on M6 and M7.
   * - K9
     - An ICGx2 on 20 flip-flops passes sign-off's 60 ps clock-pin slew at
       TT.
     - minor
     - The trim sizes up any cluster driver whose slew at SS passes 80 ps.
     - sign-off's clocks check, not yet run on the new tree.
   * - K10
     - The ECO stage still pads leaves for useful skew.
     - minor
     - At most three pads ahead of a leaf (CTS_LEAF_PAD_MAX), so that no run
       passes three buffers.
     - flow/reports/clock_runs.tcl on the final database, not yet run.
   * - K11
     - The power target compares total power, and no release 1.0 clock figure
       is given.
     - minor
     - The target is sign-off's ``clock_power_mw`` on both databases, with
       the bench's workload.
     - sign-off's power check on run Q's final database (release 1.0
       rebuilt): 16.2 mW of 233.5 mW; on the new tree, not yet run.
