Power grid, deck rules and IR drop
==================================

Run I2's whole sign-off run failed three deck rules and the IR limit on the
power grid (runs/second_signoff_run.rst): M6.W.2 (1,717 markers), V7.M7.EN.1
(183), V1.S.3 (269), and 3.99% of drop on VDD and 3.86% on VSS at the four
intermediate-buffer register files.

M6.W.2 and V7.M7.EN.1
---------------------

The grid's M5 to M8 via stacks had 20 rows, so their M6 pads were 1.536 um tall
against the 640 nm M6 width limit, and the end cuts of their 21-row V7 arrays
had M7 flush on three sides. Commit ``db337b0`` caps the stacks at 8 rows and
gives V6 and V7 the same rows. Run K took that grid through detailed routing
and one ECO round on the previous RTL, and sign-off's drc then found neither
rule (``signoff run --only drc,ir,routing``, four threads, 236 of 1,176
windows)::

   fail pending/rule/M6.W.2: nothing fails under the pending row ldpc_core:drc:rule/M6.W.2: remove the row
   fail pending/rule/V7.M7.EN.1: nothing fails under the pending row ldpc_core:drc:rule/V7.M7.EN.1: remove the row

Both rows left signoff/pending.

V1.S.3
------

Every marker of runs I and I2 (274 and 269) pairs two V1 cuts 27.17 or 28.46 nm
apart, corner to corner, against 30 nm. One is an end cut of the 1 x 3 V1 array
that pdngen places where an M1 rail meets an M5 strap
(``via1_2_120_18_1_3_36_36``). The other is a V1 on the M2 track 45 nm from the
rail, a router via on a cell pin (218 in run I2, on 45 master and pin pairs,
BUFx2/Y the most frequent) or the V1 drawn inside SDFHx1 and SDFHx2 on their SE
pin (51). No marker has another source. The deck takes the M2 within 5.5 nm of a
cut and removes shapes 5 nm wide or less before it looks for end caps::

   m2ovlp5v1 = (m2 & v1.sized(5.nm + 2.dbu) - v1).sized(-2.5.nm).sized(2.5.nm)
   v1.edges.not_interacting(m2ovlp5v1).space(30.nm, euclidian).output("V1.S.3", ...)

The kit's M1 to M2 via rule gives the grid's end cut 2 nm of M2, 5 nm with the
V2 pad above, so it counts as a cut without an end cap, and the pair falls
under V1.S.3 (30 nm) instead of V1.S.4 (27 nm). The cuts sit 27 nm apart in y
on the fixed M2 tracks and 3 or 9 nm apart in x, because the M5 straps sit on
M7 tracks, which puts the grid's cuts off the M1 track grid. Stock ASAP7 blocks
draw M2 follow-pin rails, which give every rail cut its end cap.

Commit ``0c567d5`` adds an M2 pad over each supply V1 array that reaches 10 nm
past its end cuts (``PDN_V1_END_CAP``). The pairs then fall under V1.S.4, which
both distances pass (the 3 nm case by 0.17 nm). The pads were placed on run L's
grid (68,954 arrays); run K, on the earlier grid, still has 265 markers. The
fix rests on the geometry and a pdngen test of 20 rows; sign-off's drc has not
run on a routed block with it, so the row stays open.

IR drop
-------

The drop of runs I and I2 peaked at one supply node of each register file,
whose M5 straps lay over supply stripes of their own net, so that only 9 of 18
VDD stripes and 10 of 19 VSS stripes got via stacks. The grid of commit
``db337b0`` puts the register files' straps between their stripes, with a second
M6 strap and narrow M8 straps there. Sign-off's ir on run K's routed block, with
the bump feed points and the specification's macro powers::

   VDD  Worstcase IR drop: 1.44e-02 V   Percentage drop  : 2.05 %
   VSS  Worstcase IR drop: 1.77e-02 V   Percentage drop  : 2.52 %

.. list-table::
   :header-rows: 1

   * - figure
     - run I2
     - run K
   * - M6.W.2 markers
     - 1,717
     - 0
   * - V7.M7.EN.1 markers
     - 183
     - 0
   * - V1.S.3 markers
     - 269
     - 265 (end caps not in this grid)
   * - static drop, VDD
     - 3.99%
     - 2.05%
   * - static drop, VSS
     - 3.86%
     - 2.52%

Both IR rows left signoff/pending. Run K's routing check also found 2 M3
spacing markers beside a check-message macro after its ECO round, which the
router's own count showed (2 after detailed routing).

Power
-----

Sign-off's power in run I2 was 233.7 mW against the plan's 146 mW. Its
instance report shows why: each macro's figure is the specification's (106 mW
in all) plus the internal energy of its Liberty view at the workload's
accesses, 84.4 mW (3.3 mW for each 256x256, 6.3 mW for each register file, 3.2
mW for each schedule macro), while the logic drew 43.3 mW against the plan's
40 mW. The specification now says so (Power grid). Run K's power was not
written on its own, since its sign-off ran only drc, ir and routing.

Not checked
-----------

The deck ran on 236 of the 1,176 windows in run K, with the default seed. The
closing run runs drc with a second seed as well.
