Design review
=============

The plan was reviewed against the requirements before design work started, by
reviews that worked concrete cases through it and recomputed its budgets. A
second review of the plan added S1 to S4. Every finding below held for the
plan, and the plan was corrected for each. The last column names the test or
run that covers the finding and whether it has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Base graph 1, layer 3 (degree 19) followed by layer 4 (degree 3): two
       row-windows in phase 2 at once, two write-backs a cycle, or 25 cycles of
       loop latency.
     - serious
     - d_prev - d_next bubbles at each layer change, in the sequencer, the
       mapping script, the Murphi model and the reference timing.
     - bench run ``layers`` over every layer change of base graph 1, with the
       assertion in the lane control that one row-window is in phase 2; the
       mapping report's cycles per iteration.
   * - R2
     - Base graph 1, Z = 352: the record write of the iteration's last
       row-window meets the read of row-window 0 in the same depth group.
     - serious
     - The record write is issued in the first cycle of its wait in which its
       depth group is not read.
     - bench run ``z352`` over two iterations or more, with the assertion in
       ``check_message_memory`` that no macro is read and written in one cycle.
       The assertion fired on a copy of the RTL with the write arbitration
       removed and the record write a cycle late (base graph 2, Z = 64).
   * - R3
     - ``axi_rst_n`` alone behind a closed configuration clock gate keeps the
       old value; after power-up the flops stay X and ``irq`` can be unknown.
     - serious
     - Every gate in front of reset flops has the asserted reset ORed into its
       enable.
     - the four-state simulation (no control output unknown after reset), and
       the bench run ``resets`` (configuration written, AXI reset alone,
       defaults read back).
   * - R4
     - At 24 lanes base graph 1 at Z = 384 needs 1,088 windows against 1,024
       words, and a beat is no longer a window.
     - serious
     - ``LANES`` stays 32; the planned size follows the trial synthesis.
     - the trial synthesis cell count by unit in runs/, and the bench run
       ``workload`` at base graph 1, Z = 384.
   * - R5
     - Lower banks turned R270: all 512 data bits cross the 20 um bank channel,
       about 1,500 wires against 700 tracks.
     - serious
     - The lower pair takes the upper pair's orientation mirrored top to
       bottom; the channel is 30 um.
     - the macro placement script, held by the CI floorplan check; global-route
       overflow in the bank channel.
   * - R6
     - Rotated macros' M4 supply stripes run parallel to M5: about 37% of them
       get no via at a 5.4 um strap pitch.
     - serious
     - A macro grid over every macro, landing on its own stripes.
     - the CI flow's unconnected-supply check after the power grid; sign-off's
       macros and grid checks.
   * - R7
     - Static drop about 3.2% over the check-message array and 3.7% over the
       bank cluster with one feed point a bump.
     - serious
     - Bumps fed as points along the M9 straps under each 16 um pad, VDD and
       VSS offset by half a pitch, denser M8 and M9 where needed.
     - IR analysis on the first routed database; sign-off's ir check with the
       stated sources.
   * - R8
     - P_old = -2, R_old = -6, R_new = +1: Q = +4 and P_new = +5, a flipped
       decision that the sign of Q hides, so the decode stops early.
     - minor
     - Phase 2 rebuilds the old sign from Q and the old record (the
       specification, Early termination).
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
     - Indirect access through an index register and two data registers; the
       outcome during a decode and a core reset is specified.
     - bench run ``tables``: commits during a decode and during a core reset.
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
       clock tree; sign-off's slack check.
   * - S1
     - Base graph 1, Z = 384: the termination test of an iteration is decided
       about 10 cycles after its last read, while the next iteration's reads
       have already begun; stopping there leaves windows in flight, and letting
       the row finish changes P after the test passed.
     - serious
     - The first read of an iteration waits for the previous iteration's
       termination test (about d + 7 cycles, inside the 677-cycle allowance);
       the mapping script models the wait.
     - bench runs ``lateflip`` and ``workload`` (results equal to the model,
       which ends with the tested P); the mapping report's cycles per
       iteration.
   * - S2
     - Z = 384, output stalled before column 5 while software loads a table
       that moves that column's base bank: wrong bits leave with a good status.
     - serious
     - Busy from the first accepted beat to the accepted status word; table
       commits and fetches while busy answer SLVERR and change nothing; the
       configuration is captured at the first beat; CONTROL.enable holds off
       the next block.
     - bench run ``tables``: commits during a decode, read back afterwards.
   * - S3
     - A core reset after 400 of 816 beats: counting beats would join the
       remaining 416 with the next block and misalign every later block.
     - serious
     - Every block ends at ``llr_last``; a block of the wrong length is
       discarded with a length-error interrupt.
     - bench run ``resets`` (core reset during input, then the next block) and
       ``tables`` (short and long blocks).
   * - S4
     - ``axi_clk`` arriving 40 ps after ``clk`` at the pins turns 5 ps of hold
       slack on a crossing into a 35 ps miss that integration cannot repair.
     - minor
     - The integration notes allow at most 30 ps between the two clock pins,
       and the SDC adds it to the uncertainty between the clocks for setup and
       hold.
     - the SDC's inter-clock uncertainty, timed by ``signoff run --early`` in CI
       and by sign-off's slack check.
