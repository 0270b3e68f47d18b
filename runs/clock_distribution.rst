Clock distribution
==================

Run I's tree (run J's stage, runs/cts_slow_padding.rst) met the macro lead and
sign-off's port skew, but its registers spread over 48.0 ps at FF and 64.6 ps
at SS after the leaf pads, the tree stage inserted 10,096 hold buffers, and
run I's worst setup path lost 113 ps to clock skew: the launching register sat
behind the posterior memory's write gate and four leaf pads (690.9 ps), the
capturing one on the plain register tree (577.5 ps). The specification now
states the tree's targets (Timing budgets): at most 25 ps of spread at FF, 88
ps at SS with the port registers within 44.45 ps of the mean, at least 55 ps of
macro lead, and fewer than 3,000 hold buffers in the final database.

Cause
-----

The tree builder treats the 276 clock gates as sinks of a tree of their own,
clustered four to a buffer over up to 168 um, and builds a subtree below each
gate::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2051 sinks.
   [INFO CTS-0010]  Clock net "u_posterior_memory.u_write_gate.gated_clk" has 266 sinks.

9,294 of the 11,265 ``clk`` flip-flops sit behind a gate, 2,113 of them behind
the eight gates of the posterior memory with 256 to 271 flip-flops each, spread
over 124 x 50 um. Their subtrees were three to four levels deep below the gate,
against six to seven levels for the ungated register tree, and the tree
builder's latency balancing matched the two only coarsely: as built, run K's
registers spread over 101.8 ps at FF and 147.3 ps at SS, and the leaf pads that
closed the spread at FF (3,308 buffers) opened it again at SS, since a pad's
delay grows with the corner while the wire it stands in for does not.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - placement
     - spread at FF
     - spread at SS
     - hold buffers at the tree
     - cells after the tree
   * - stock tree, leaf pads at FF and SS (run K, as run J)
     - run K
     - 48.0 ps
     - 64.6 ps
     - 10,096
     - 72,430
   * - stock tree, leaf pads at FF and SS
     - run L
     - 54.6 ps after balancing; stopped in setup repair
     - 81.2 ps
     - not reached
     - not reached
   * - gates cloned for clusters of 20 flip-flops (ICGx2) and placed at them,
       gates' tree clustered like the registers', ``-balance_levels``
       (commit ``2b6d77a``)
     - run L
     - 51.5 ps
     - 61.6 ps
     - 7,609
     - 67,953
   * - late leaves moved one level up the register tree, before the pads
     - run L
     - worse: latest leaf 395.0 ps as built, from 306.3 ps
     - not reached
     - not reached
     - not reached

The second attempt (run L's tree) added 343 gate clones to the 276 gates. The
gates' tree then had 613 sinks in clusters of up to 10 within 50 um, and the
gated flip-flops came out together: at FF the 1,241 gated leaf nets (9,214
flip-flops) arrive within 14.1 ps of each other (353.6 to 367.7 ps), and at SS
within 31.2 ps. The spread that is left is the ungated register tree's: its 260
leaf nets (2,060 flip-flops) reach up to 402.6 ps at FF, 35 ps after the latest
gated leaf, at the far ends of the lane row (x 38 to 51 um and 346 to 371 um, y
about 130 um), through nine BUFx12 levels below the register tree's root. The
leaf pads lift the early leaves only to the 95th percentile, so those leaves
set the spread. The port registers lie within -24.5 and +10.3 ps of the mean at
SS and -8.2 and +7.1 ps at FF (434 registers).

The third attempt fed each leaf buffer that arrived more than 15 ps after the
median from its grandparent net. Every move hung a distant leaf buffer on a
higher net and slowed that net's other loads, so the latest leaf came 89 ps
later, and the step was dropped. It ran only to the tree, with the trial switch
``CTS_STOP_BEFORE_REPAIR``.

Setup after the tree's repair is -72.5 ps at SS (TNS -2.2 ns) with the cloned
gates, against -46.8 ps (TNS -4.3 ns) for run K's tree. The hold margins keep
their values with reasons from the routed runs (flow/route.mk): the tree and
global route repair hold to 15 ps, since hold at FF fell by 24 to 25 ps at the
worst endpoint from global route to the routed block in runs I and K, and the
ECO repairs to 3 ps, since its extraction and sign-off agreed on hold at FF in
run I.

Open
----

The spread targets are missed by the three attempts: 51.5 ps at FF against 25,
with 61.6 ps at SS inside its 88 ps. What limits it is the ungated register
tree's depth at the ends of the lane row, which the tree builder balances to the
gates' tree only through delay buffers at its root. The hold buffers fell to
7,609 at the tree; the count in the final database is in runs/runs.rst for run
L. The item stays in signoff/pending as ``clock-tree-spread``.
