Second global route, on the frozen netlist
==========================================

``flow/global_route.tcl`` ran on the clock tree of run D (cts_second_tree.rst)
with eight threads, after ``pin_access`` had found an access point on every
pin, turned macros included (runs/pin_access.rst).

Routing
-------

The run of the netlist before the last RTL change (run B) still overflowed
after 20 extra iterations, in the row gaps of array column 0 and in the 9 um
strip between that column and the core's west side, which held 1,248 cells::

   (0, 180) Horizontal 46    (0, 200) Horizontal 34    (20, 200) Horizontal 19

With soft blockages over both strips beside the outer columns, run D's first
routing cleared all overflow after 19 extra iterations (25 min 38 s)::

   8_congestion-10.rpt: 112 congested gcells, 62 in the bank channel
   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        2068833    583331   28.20%      0 / 0 / 0
   M7        1378761    150694   10.93%      0 / 0 / 0
   Total    11270187   2287914   20.30%      0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1489759 um

The congestion left at iteration 10 lies at the west end of the bank channel
and above the upper banks (x 120 to 180 um), where the LLR input and the read
distribution leave the cluster. The bank channel (design-review finding R5)
routes without overflow.

Timing
------

::

   after first routing
     slow  setup wns   -357.7 tns  -122525.6   hold wns   -112.3 tns   -20702.3
     fast  setup wns    -30.3 tns      -62.9   hold wns   -134.1 tns   -17730.6

Against the tree stage's -69.8 ps on placement parasitics, the routed
parasitics cost about 290 ps on the worst paths, which end at the bank
write registers in the bank channel (after repair_design the worst endpoint
was u_posterior_memory.bank_write_word[0][48]), and hold
at FF fell from +12.6 to -134.1 ps as the clock nets took their routed
layers. repair_design then stopped the stage: it left five BUFx24 over the
check-message array that the legalizer's default window could not place
(DPL-0036), and both legalizations of the stage now search a wider window.

The full stage, with setup and hold repair on routing parasitics, was run
again. To reach a routed database and a whole sign-off run within the same
session, a second branch took the checkpoint written after the first routing,
ran repair_design and legalization only (setup -228.9 ps at SS, hold
-134.3 ps at FF), and went on to detailed routing in build/quick/.

Resistance-aware layer assignment
---------------------------------

The same first routing with ``global_route -resistance_aware`` (four threads,
36 min 28 s) also ended with no overflow, with 3% less wire and more of it on
M6 and M7::

   M6        1694211    260395   15.37%      0 / 0 / 0
   M7        1378761    184348   13.37%      0 / 0 / 0
   Total    11270187   2230078   19.79%      0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1451137 um

.. list-table:: After the first routing
   :header-rows: 1

   * - figure
     - default layer assignment
     - resistance-aware
   * - setup WNS / TNS at SS (ps)
     - -357.7 / -122,526
     - -39.0 / -4,321
   * - hold WNS / TNS at FF (ps)
     - -134.1 / -17,731
     - -14.4 / -16.4
   * - hold WNS at SS (ps)
     - -112.3
     - -63.3

The default assignment put long nets on M2 and M3, whose resistance per um is
3.9 and 3.1 times that of M6 in the platform's RC table, so the paths that cross the die lost up to
290 ps. ``flow/global_route.tcl`` now routes resistance-aware.

The stage's setup repair on this routing found 456 failing endpoints, worst
at u_posterior_memory.bank_write_word[0][236] (-39.0 ps), and had not
finished after 15 minutes. To reach detailed routing in this session, that
repair was stopped, and a branch (build/quick2/) ran only repair_design and
legalization on the checkpoint, which left::

   slow setup wns -35.9 tns -4772.9 hold wns -42.3 tns -49.9
   fast setup wns  59.8 tns     0.0 hold wns  -8.6 tns -10.6

and added the 96 nm pin rectangles of runs/pin_access.rst to the 256x256
master before detailed routing. Setup and hold repair on routing parasitics
were therefore not run on this database.
