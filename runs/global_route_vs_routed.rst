Global route against the routed block
=====================================

Setup at SS got worse from global route to the routed block in every run, and
worst in run K::

   after repair (global route)      slow  setup wns    -57.1 tns    -4548.4
   extracted (detailed route)       slow  setup wns    -99.4 tns   -31804.9

Run I showed the same (-76.3 ps and TNS -5.1 ns at global route, -88.8 ps and
TNS -22.6 ns routed), although the estimate's net resistance and capacitance
agreed with the extraction on average.

Comparison
----------

The 100 worst endpoints of run K's routed block were timed at both stages in
sessions of their own at the slow corner: global route on the estimate from its
own guides (``estimate_parasitics -global_routing``), the routed block on the
flow's extraction (``read_spef``), each with the SDC read after the parasitics.
Both reproduce the stages' WNS (-57.1 and -99.4 ps). The groups of nets were
then swapped back one at a time to their global-route values. All 100 endpoints
are ``u_posterior_memory.bank_write_word`` registers, as are 887 of the 964
that fail after routing, and they lose 56.9 ps each on average (5,686 ps).

.. list-table::
   :header-rows: 1

   * - cause
     - ps lost over the 100 endpoints
     - share
   * - clock arrivals: the posterior memory's gated branches and the LLR
       input's beat branch arrive 17 to 28 ps later routed, the register tree
       5.4 ps later
     - 2,414
     - 42%
   * - coupling on dense nets (60 to 70% of their capacitance), clock and data
     - 3,587
     - 63%
   * - resistance from driver to each sink on the bank write bus's multi-sink
       nets (30 to 43% more, same total)
     - 1,606
     - 28%
   * - nets that the repair buffered
     - 343
     - 6%
   * - detours (routed nets are 3 to 8% shorter than at global route)
     - about 0
     - 0%

The shares overlap, since coupling and resistance act on the same nets as the
clock arrivals. Nets with less than 45% of coupling came out 16% below the
estimate's capacitance, nets with more than 70% 16% above it and 35% slower,
so no uniform factor predicts the routed slack: per-layer resistance and
capacitance fitted to the extraction left the estimate 61 ps optimistic,
and net derates of 1.2 to 1.35 overshot the routed WNS with 15 to 17 ps of
spread per endpoint. The router also saw no clock net in its first routing,
because the SDC was read after it::

   [INFO GRT-0019] Found 0 clock nets.

so the clock layers M4 to M7 did not apply, and 12% of the clock wire lay on M2
and M3 (17.5% after routing).

Fix
---

Commit ``df58980`` reads the SDC on placement parasitics before the first
routing, so that the router finds the clock nets (4,824 in run L), gives clock
nets of 30 um or more double width and spacing on M4 to M7 (171 in run L), and
puts repeaters on nets over 100 um before the first routing (3,077 buffers on
2,947 nets in run L). The repeaters came first at global route's repair, where
every repeater rerouted its nets and repair_design had made no progress after
20 minutes; they moved ahead of the first routing.

Run L
-----

With double width as well (run L), global route had reached -16.1 ps and TNS
-0.2 ns after repair. Run L's global route was resumed from its first-routing checkpoint, with the
stage's own commands, after the repair had stopped on a port buffer that hold
repair could not buffer behind (RSZ-3009, fixed in the same commit). Run L2's
repair stopped once on an inconsistent estimate (EST-0104) after the port
buffers had been given their supplies inside the repair (fixed in commit
``2c36902``) and was likewise resumed from its first-routing checkpoint.

.. list-table::
   :header-rows: 1

   * - stage
     - run K
     - run L2
   * - first routing, setup at SS
     - not recorded
     - -49.4 ps, TNS -14.5 ns
   * - global route after repair, setup at SS
     - -57.1 ps, TNS -4.5 ns
     - -24.2 ps, TNS -0.8 ns
   * - global route after repair, hold at FF
     - 9.7 ps
     - 15.0 ps
   * - overflow
     - 0
     - 0
   * - detailed route, extracted, setup at SS
     - -99.4 ps, TNS -31.8 ns
     - -57.8 ps, TNS -8.0 ns
   * - detailed route, extracted, hold at FF
     - -13.9 ps
     - +2.2 ps

The first detailed route of run L (12 threads) did not converge. Its marker
count went from 56,881 after the first pass to 16,117, 14,520, 6,431, 4,948
and 4,175 in five iterations, where run I had reached 5 after four, and 4,012
of the 4,175 were of one kind, on clock nets on M5::

   violation type: Rect Only
        srcs: net:clknet_5_16__leaf_clk_regs
        bbox = (245.7120, 62.1970) - (245.7360, 62.2240) on Layer M5

Wires at double width form jogs that the kit's rectangles-only rule forbids.
The route was stopped, and commit ``aa36631`` keeps the double spacing of the
clock nets and drops the double width. Run L's global route was then run again
from its tree with that rule (run L2 below).

The analysis of run K and the proposals behind the fix were made on run K's
databases; the routed effect of the fix is run L2's.

Run L2's detailed route (12 threads, 53 min) converged like run I's, from
46,904 markers after the first pass to 7,579, 384, 95 and then 0, with no
unrouted net. From global route to the routed block, setup at SS fell by 33.6 ps
(42.3 ps in run K) and TNS grew by 7.2 ns (27.3 ns in run K), and hold at FF
fell by 12.8 ps (23.6 ps in run K), so that the routed block meets hold before
any ECO round. The worst routed path is still the bank write path
(``u_posterior_memory.write_tag[5]_reg`` to ``bank_write_word[1][150]_reg``).
The gap left is open: the repair at global route does not yet see 33.6 ps of
the routed delay on that path, and no margin has been set for it
(``SETUP_SLACK_MARGIN`` stays 0).
