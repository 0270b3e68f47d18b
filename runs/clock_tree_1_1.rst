Clock tree of release 1.1
=========================

The clock tree stage was rewritten to the clock plan (doc/clock_plan.rst): a
register tree of equal levels down to clock-gate clones and cluster buffers, an
``axi_clk`` trunk that copies the ``clk`` trunk, and macro groups hung on trunk
nodes. Every trial below ran ``flow/cts.tcl`` on run Q's placed database, 4
threads each, and stopped after the tree and its trim (``CTS_STOP_AFTER_TREE``)
unless the row says otherwise. Figures are the stage's own report
(``reports/7_cts_clock.txt``) on placement parasitics.

Run Q is release 1.0 rebuilt from its commit (``63d4210``) in an empty build
folder at 13 threads, for the baseline figures that need its databases. Its
placement is the one every trial starts from.

Run Q's final netlist counts as release 1.0's (flow/reports/count_cells.py):
11,405 flip-flops, 6,406 clock network cells, 8,623 hold buffers and 46,584
logic and repair cells. On its final database, with routed wire lengths,
flow/reports/clock_runs.tcl fails with runs of 16 (``clk``, a bank's macro pin
pads) and 23 (``axi_clk``, ``axi_clk_delay1_0`` to ``axi_clk_delay0_19``).

Sign-off's power check alone (``signoff run --only power``, 4 threads) on run
Q's final database and netlist, with the bench's workload and extracted
parasitics at TT, gives the clock power that release 1.1 is measured against::

   power_mw 233.49, clock_power_mw 16.22, macro_power_mw 189.79, sequential_power_mw 11.09,
   combinational_power_mw 16.39, leakage_power_mw 2.99, workload_ns 49868.2

The total equals run P's 233.5 mW.

Release 1.0's tree stage
------------------------

flow/reports/clock_runs.tcl fails on run Q's tree stage, as it must::

   clk: 5594 nets, 4980 buffers and inverters, 613 clock gates, 12044 sinks
     runs by length (cells: runs): 1: 338, 2: 846, 3: 141, 4: 8, 6: 8, 7: 2, 9: 1, 11: 5, 13: 4, 15: 1, 16: 1
     runs over 3 cells: 30
   clock_runs: FAILED: runs longer than 3 cells: clk has a run of 16 cells, ... axi_clk has a run of 23 cells

The register delay chain counts 9 there, since its last BUFx2 drives a 66 um
net and counts as a trunk repeater. The longest ``clk`` runs are the macro
pins' pads (up to 16 cells).

flow/reports/hold_causes.tcl on the same database, at FF on placement
parasitics, finds 7,502 hold buffers, 6,659 of them on the worst hold paths of
4,838 endpoints:

.. list-table::
   :header-rows: 1

   * - cause
     - endpoints
     - hold buffers
   * - margin (the path met hold without them)
     - 3,871
     - 3,577
   * - skew (met at zero skew)
     - 655
     - 1,580
   * - port budget (input port start)
     - 288
     - 1,401
   * - short path (fails even at zero skew)
     - 24
     - 101

The port-budget buffers sit mostly on ``llr_data``, whose registers arrive
about 51 ps after the register mean at FF. flow/reports/clock_paths.tcl gives
the launch and capture clock paths of the 100 worst setup paths at SS a common
share of 45.6% of the capture insertion on average (38.6% at least), most of it
the register delay chain.

Run Q's global route took 6,305 s on a machine shared with the trials (run
P's took 6,111 s). The step times below are read from the times at which its
log lines appeared, sampled every 10 s:

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - what it did
   * - pin access, constraints, non-default rules
     - 191
     - 166 clock nets at double spacing
   * - long-wire repeaters
     - 30
     - 3,067 buffers on 2,943 nets
   * - first routing
     - about 1,950
     - 5,653 clock nets, overflow removed after 15 of at most 30 extra
       iterations, each about 125 s with the timer updated every third; the
       router's own figure is 00:31:40 and 1,420,212 um
   * - repair of design, incremental routing
     - about 580
     - 40 buffers on 25 nets
   * - repair of setup
     - about 1,740
     - 1,484 failing endpoints, 2,239 cells resized, 30 buffers
   * - repair of hold
     - about 1,700
     - 924 failing endpoints, 841 hold buffers
   * - incremental routing and reports
     - about 100
     -

The global route stage now writes these times into its report itself
(``time`` lines of ``reports/8_global_route.txt``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` mean SS / FF (ps)
     - spread FF / SS (ps)
     - macro lead at FF, mean / latest pin (ps)
     - ``axi_clk`` minus ``clk``, FF (ps)
   * - a
     - first build: 6 levels, M5 wire estimate, one macro branch from the
       root with column hubs, ``axi_clk`` as a binary BUFx2 tree
     - 348.1 / 218.5
     - 40.8 / 57.3
     - 2.3 / -49.6
     - -63.7
   * - b
     - trunk split four ways instead of two
     - 315.1 / 201.3
     - 52.9 / 86.0
     - -15.0 / -66.9
     - -52.0
   * - d
     - 7 levels, BUFx4 locals, M6 wire estimate, macro groups of two on
       chosen trunk nodes (LVT), ``axi_clk`` trunk copying ``clk``'s
     - 373.6 / 226.2
     - 35.2 / 57.3
     - 53.4 / 25.9
     - -21.9
   * - g
     - 6 levels, BUFx8 locals, SLVT macro branch with its own root, cluster
       drivers moved between locals
     - 377.1 / 228.2
     - 38.0 / 69.1
     - 66.6 / 42.0
     - -33.3
   * - f
     - as g with 7 levels and BUFx4 locals; the whole stage, repair included
     - 395.8 / 238.1
     - 38.3 / 65.7
     - 63.7 / 43.3
     - -13.9
   * - h
     - as f, with ``axi_clk`` copying only the trunk stages on 40 um or more
       and a binary tree below over clusters of at most 4
     - 391.5 / 235.9
     - 38.4 / 69.4
     - 61.5 / 41.1
     - -19.8

What the trials showed:

* The trunk balances by construction. In trial a the trunk nodes of each level
  arrived within 2 ps of each other at FF (141.2 to 142.3 ps at the last
  level), and the taps within 8 ps. A four-way split (trial b) was worse by
  12 ps of spread.
* The macro lead is set by distance. The records at the array's far corners
  are about 400 um of wire from the ``clk`` pin, the farthest sinks of the
  block, and even from the root their pins arrive after about 185 to 200 ps at
  FF in LVT, against a register mean of about 220 to 240 ps. The SLVT branch
  gained about 16 ps at the latest pin (trial d to g). The latest pin still
  leads by 42 to 43 ps, short of 55.
* The spread that is left comes from below the taps. In trial g the cluster
  drivers' mean arrivals lie within 213.1 to 240.3 ps from the 1st to the
  99th percentile of the flip-flops. The tails are clusters that no size step
  can move further: ICGx1 on small gates at the early end (209 ps) and ICGx5
  on the posterior memory's register gates near the bank channel at the late
  end (243 ps), whose locals arrive late. Trim by size steps swings at the tap
  and local levels (most steps there were taken back).
* ``axi_clk``'s copied trunk drives one load a stage where ``clk``'s drives
  two, so it arrives early, by 14 to 33 ps at FF depending on the trim. In
  trial f the copy ran down to the tap, and its last stages drove single loads
  on short wire: flow/reports/clock_runs.tcl failed on trial f's tree stage
  with a run of 4 (``axi_clk_trunk3`` to ``axi_clk_tap_0``). Trial h copies
  only the stages on 40 um or more and passes that report (longest run 1 on
  both clocks), but its binary tree over small clusters spreads the
  ``axi_clk`` registers over 30.4 ps at FF, against 9.8 ps in trial f.
* Insertion stays under 400 ps at SS with 6 or 7 levels (377 and 396 ps).
  Trial f's 396 ps leaves little for routing.

Trial f's whole stage
---------------------

Trial f ran the whole tree stage (3,471 s at 4 threads beside other runs),
with the scan chains stitched again, port buffers and repair. Against release
1.0's tree stage (run Q):

.. list-table::
   :header-rows: 1

   * - figure
     - run Q (release 1.0)
     - trial f
   * - clock buffers and gates (flow/reports/clock_runs.tcl)
     - 4,980 buffers and inverters, 613 gates
     - 379 buffers, 782 gates
   * - cells after the stage
     - 68,726
     - 60,259
   * - hold buffers at the stage
     - 7,502
     - 4,244
   * - of them for margin, skew, port budget, short paths
     - 3,577, 1,580, 1,401, 101
     - 1,540, 1,407, 1,127, 135
   * - setup after repair at SS
     - -72.4 ps (TNS -2.96 ns)
     - -56.9 ps (TNS -1.26 ns)
   * - common share of capture insertion, 100 worst setup paths
     - 45.6% mean, 38.6% least
     - 30.9% mean, 22.7% least
   * - port registers from their clock's mean, SS and FF
     - -16.9 to +14.6 ps at SS, -10.0 to +7.7 ps at FF
     - -35.1 to +24.2 ps at SS, -17.7 to +10.9 ps at FF
   * - mean register insertion after repair, ``clk`` and ``axi_clk`` at SS
     - 633.7 and 656.8 ps
     - 386.6 and 369.6 ps
   * - register spread of ``clk`` after repair, FF and SS
     - 55.9 and 64.8 ps
     - 38.3 and 67.0 ps
   * - macro lead at FF, mean
     - 78.2 ps
     - 63.6 ps (43.3 ps at the latest pin)

The worst setup paths after repair launch late and capture early. The
posterior memory's ``write_tag[7]_reg`` arrives at 420.7 ps at SS and
``bank_write_word[1][147]_reg`` at 335.3 ps, and their clock paths share only
the root and the trunk's centre (82.4 ps). The spread at SS (about 67 ps)
therefore costs setup directly, where at FF the trim held it to 38 ps. The
first path (``scan_in[0]`` to ``g_lane[6].u_lane.min1[1]_reg/SI``, -55.7 ps)
is the port path of chain 0's first flip-flop.

Global route of trial f (run R)
-------------------------------

Run R is trial f's tree stage taken on through ``flow/global_route.tcl`` at
8 threads, beside run Q's detailed route. Its report::

   time pin access and setup            264 s
   time long-wire repeaters              39 s
   time first routing                  2232 s
   after first routing
     slow  setup wns    -42.3 tns    -7316.2   hold wns      3.6 tns        0.0
     fast  setup wns    152.8 tns        0.0   hold wns      8.6 tns        0.0
   clock nets of 40 um and more, guide length by layer (um): M1 608, M2 626, M3 635, M4 825, M5 1172, M6 6225, M7 5421
     8_congestion.rpt: 2 congested gcells, 1 in the bank channel

The stage ended after 4,481 s (run Q: 6,305 s)::

   time repair of design                503 s
   time repair of setup                1104 s
   time repair of hold                  237 s
   time incremental routing              53 s
   after repair
     slow  setup wns     13.5 tns        0.0   hold wns     15.1 tns        0.0
     fast  setup wns    192.9 tns        0.0   hold wns     15.0 tns        0.0
   cells 63527, area 9784 um2, slvt 3.5%

.. list-table::
   :header-rows: 1

   * - figure, global route after repair
     - run Q (release 1.0)
     - run R
   * - setup at SS
     - +4.3 ps (run P)
     - +13.5 ps
   * - hold buffers added at global route
     - 841 (924 failing endpoints)
     - 132 (130 failing endpoints)
   * - cells
     - 72,980
     - 63,527
   * - repair of setup, repair of hold
     - about 1,740 and 1,700 s
     - 1,104 and 237 s

The router found 1,181 clock nets (run Q: 5,653) and removed its overflow
after 15 extra iterations, as in run Q, so the new tree leaves the first
routing's time where it was: the overflow that the extra iterations remove is
not on clock nets. After the first routing hold is met at both corners
without repair (+3.6 ps at SS, +8.6 ps at FF), and setup is -42.3 ps at SS
before repair. Of the guides of clock nets 40 um and longer, 75% lie on M6 and
M7.

Hold repair with delay cells (run T)
------------------------------------

Trial f's tree stage repaired hold with BUFx2, about 12 ps at FF each. The
platform bars every ``*xp*`` cell, and with them the kit's HB delay cells.
``flow/hold_repair.tcl`` frees HB1xp67 to HB4xp67 (LVT) only while
``repair_timing -hold`` runs, at the tree stage, at global route and in the
ECO. From the kit's FF and SS Liberty at 10 ps input slew, HB4xp67 gives about
30 and 52 ps at light load for 0.102 um2, BUFx2 about 12 and 21 ps for
0.073 um2. On the placed block with ideal clocks and a 40 ps hold margin
(a probe, not a flow stage), the resizer took HB4xp67 every time: 13,174 of
them reached +12.3 ps, where BUFx2 stopped at -21.2 ps after 13,128 (RSZ-0060).

Run T is ``make signoff NUM_THREADS=12`` from an empty build folder at commit
``cf43e95``: trial h's tree (the committed ``axi_clk`` copy) with the delay
cells. Its tree stage (1,764 s) reports the same tree as trial h, and after
repair setup -50.2 ps at SS (trial f: -56.9 ps), hold +15.0 ps at FF, 58,224
cells and 2,163 hold buffers (trial f: 4,244). flow/reports/hold_causes.tcl
on its database, at FF on placement parasitics:

.. list-table::
   :header-rows: 1

   * - cause
     - endpoints
     - hold buffers, run T
     - hold buffers, trial f
   * - port budget
     - 248
     - 240
     - 1,127
   * - margin (met hold without them)
     - 1,812
     - 1,396
     - 1,540
   * - skew (met at zero skew)
     - 407
     - 403
     - 1,407
   * - short path
     - 53
     - 58
     - 135

All 53 short-path endpoints are ``axi_clk`` to ``clk`` crossings, whose hold
uncertainty is 38 ps. The margin class is now the largest: the 15 ps of
``HOLD_SLACK_MARGIN`` at the tree stage and global route stand for the fall of
hold at FF from global route to the routed block that runs I and K measured
on release 1.0's tree (24 to 25 ps at the worst endpoint).

Run T's global route (3,622 s)::

   time pin access and setup            134 s
   time long-wire repeaters              47 s
   time first routing                  1987 s
   after first routing
     slow  setup wns    -37.8 tns    -3911.6   hold wns      9.9 tns        0.0
     fast  setup wns    165.8 tns        0.0   hold wns     10.2 tns        0.0
   time repair of design                472 s
   time repair of setup                 755 s
   time repair of hold                  141 s
   time incremental routing              53 s
   after repair
     slow  setup wns     30.0 tns        0.0   hold wns     15.3 tns        0.0
     fast  setup wns    184.7 tns        0.0   hold wns     15.0 tns        0.0
   cells 61450, area 9702 um2, slvt 3.3%

The repair of hold added 96 buffers (94 failing endpoints), and setup reached
the 30 ps margin that global route works to (run R: +13.5 ps).

Run T's detailed route took 8,510 s at 12 threads (run P: 5,207 s at 13,
beside the trials of this record) and left 7 router markers, all metal
spacing: five on M6 against the VSS strap and two on M3 at macro edges, which
the ECO stage reads and routes again. On the routed block's extracted
parasitics (``reports/9_detail_route.txt``)::

   slow  setup wns    -15.9 tns      -35.5   hold wns     21.0 tns        0.0
   fast  setup wns    208.5 tns        0.0   hold wns      4.9 tns        0.0

From global route after repair to the routed block, hold at FF fell by 10.1 ps
at the worst endpoint (release 1.0's tree, runs I and K: 24 to 25 ps), and
setup at SS by 45.9 ps (run L2: 33.6 ps, run K: 42.3 ps). The 15 ps hold
margin of the tree stage and global route, set for release 1.0's tree, is
therefore larger than the new tree needs; it was kept in run T.

Run T's ECO (one round so far) found setup failing at SS and hold met, added
2 useful-skew buffers on the leaves of ``u_posterior_memory.read_clk_clone23``
and ``_clone24`` (16 flops each, -15.9 and -12.0 ps), buffered 23 bare ports
and changed 42 cells. Its detailed route then stopped with DRT-1231 (no access
point for ``u_posterior_memory.bank_write_word[3][131]_reg/SE``), the first
such stop in any run; the stage's retry took the wires off that pin's net as
well and routed again (try 2). The route of try 2 left 6 markers; the stage freed the 4 nets on them and
routed a third time, which left 5. On the extracted parasitics after round 1
(``reports/10_eco.txt``)::

   slow  setup wns      8.7 tns        0.0   hold wns     21.0 tns        0.0
   typical setup wns    158.5 tns        0.0   hold wns     12.9 tns        0.0
   fast  setup wns    208.5 tns        0.0   hold wns      4.9 tns        0.0

Setup at SS is +8.7 ps on the flow's extraction (release 1.0: +6.0 ps) with
hold met at the three corners, from one round; the stage took 8,611 s. The final database and GDS
followed (285 and 41 s). flow/reports/count_cells.py on run T's final
netlist::

   61502 instances: other logic and repair 46600, flip-flop 11405, hold buffer 2259, clock network 1216, macro 22

against release 1.0's 73,018 instances with 6,406 clock network cells and
8,623 hold buffers (run Q's final netlist). Run T's sign-off had only begun
when this record was written: its verdict, the clock power, the other clock
reports and the hand-off views are not in it.

Trial v's global route (trial u's tree, 3 threads) after the first routing::

   slow  setup wns    -40.8 tns    -5678.6   hold wns     15.9 tns        0.0
   fast  setup wns    151.2 tns        0.0   hold wns     -1.0 tns       -2.3

against run T's -37.8 ps and +10.2 ps; its repair had not ended.

Trials j to s: where the spread and the lead come from
------------------------------------------------------

Trials j to s ran the tree part of ``flow/cts.tcl`` (``CTS_STOP_AFTER_TREE``)
on run T's placement, copied from a ``make place NUM_THREADS=12`` at commit
``9bea2c9`` whose placement inputs equal ``cf43e95``'s, at 3 threads each,
beside run T. Trial "base" is the committed tree as it stands and repeats trial
h's report. The probes named below are OpenROAD scripts run by hand on the
trials' databases (placement parasitics, clocks propagated); they are not
part of the flow.

Arrivals at each level's outputs at FF on trial base (ps):

.. list-table::
   :header-rows: 1

   * - level
     - nodes
     - first
     - last
   * - clk_trunk3
     - 8
     - 134.5
     - 141.7
   * - clk_trunk4
     - 16
     - 153.0
     - 175.2
   * - clk_tap
     - 32
     - 169.5
     - 192.7
   * - clk_local
     - 128
     - 185.7
     - 215.3
   * - cluster drivers
     - 963
     - 199.8
     - 248.7
   * - ``clk`` flip-flops
     - 11,274
     - 213.3
     - 251.7

The trunk4 spread of 22 ps comes from the macro groups: they hung on trunk
nodes, and ``clk_trunk3_2`` drove five of them besides its two trunk4 nodes,
over 194 um; its trunk4 nodes arrived at 167.3 and 175.2 ps against 153 to 164
for the rest.

.. list-table::
   :header-rows: 1

   * - trial
     - change against trial base
     - spread at FF, SS
     - macro lead at FF, mean and latest pin
     - ``axi_clk`` minus ``clk`` at FF
   * - base
     - none (trial h's tree)
     - 38.4, 69.4
     - 61.5, 41.1
     - -19.8
   * - j
     - the trim also sizes the trunk3 and trunk4 nodes, 8 rounds
     - 38.9, 70.9
     - 60.0, 39.1
     - -15.3
   * - m
     - ``MACRO_TREE_SPAN`` 130 (80)
     - 37.4, 73.8
     - 48.1, 30.5
     - -20.7
   * - n
     - ``MACRO_MIRROR`` 1: each macro group hangs on a copy of its node's chain
       from ``clk_macro_root``, so no register trunk net carries macro loads
     - 40.7, 75.6
     - 51.3, 28.9
     - -13.3
   * - o
     - n, and the locals trimmed again after the cluster drivers move between
       them
     - 33.1, 59.6
     - 46.3, 24.0
     - -10.8
   * - p
     - o, and late macro groups hung one stage higher on the copies, up to three
       rounds (``MACRO_LEAD_MIN`` 55)
     - 33.1, 59.6
     - 59.1, 24.0
     - -10.8
   * - q
     - p, with the locals trimmed by the mean arrival of the flops below them
       (``local_flops``) in place of their own output
     - 33.1, 58.2
     - 59.9, 24.8
     - -9.5
   * - r
     - q, ``MACRO_GROUP_SPAN`` 20 (45)
     - 33.1, 58.2
     - -3.9, -53.6
     - -9.5
   * - s
     - q, and clusters of fewer than ``CTS_CLUSTER_MIN`` sinks joined to their
       gate's nearest cluster within 80 um (``CTS_CLUSTER_MERGE`` 1)
     - 29.8, 54.6
     - 49.3, 28.0
     - -3.1
   * - t
     - s, and regrouping stops at 10 loads a local (``CTS_REGROUP_LOADS``, 12)
     - 26.3, 45.4
     - 49.2, 27.9
     - -4.3
   * - u
     - s, with ``CTS_REGROUP_LOADS`` 9
     - 25.0, 41.4
     - 49.4, 28.3
     - -4.8
   * - check
     - none, on the working copy with every new setting at its default
     - 38.4, 69.4
     - 61.5, 41.1
     - -19.8

What each showed:

* j: the trim takes most trunk steps back (trunk4: 6 of 18 resized, 4 taken
  back in the first round), since a larger node loads its parent's net and moves
  its siblings. Sizing does not remove a wire or load imbalance.
* n: the macro copies leave the trunk4 nodes within 147.3 to 153.7 ps at FF
  (6.4 ps, from 22), but the flip-flops' spread as built stays at 58 ps: the
  levels below the trunk make the spread. The lighter trunk brings the register
  mean 11 ps earlier, which shortens the macro lead.
* o: the regrouping of cluster drivers leaves locals with up to 12 loads late
  and locals with 1 or 2 loads early; trimming the locals once more after it
  takes the spread at FF from 40.7 to 33.1 ps and at SS from 75.6 to 59.6 ps,
  and brings ``axi_clk`` within 10.8 ps. Between the 0.1 and 99.9 percentiles
  the ``clk`` flip-flops span 22.3 ps (206.5 to 228.8 ps).
* p: raising late groups takes the mean lead from 46.3 to 59.1 ps, but the two
  far record groups (the arrays' corners, about 400 um of wire from the clk
  pin) already hang on ``clk_root`` and cannot rise. Their chain: the macro
  root, four BUFx24 repeaters and the driver, each stage about 19 ps of cell
  and 10 to 14 ps of wire at FF, then 19 ps over the driver's 42 um net to two
  pins: 195.5 ps at the latest pin against a register mean of 219.5 ps.
* q: the spread's ends are single flip-flops: ``u_llr_input.beat_data[5]_reg``
  at 196.3 ps on a clone of the beat gate that drives it alone (an ICGx2 that
  no trim step slows), and the bank write words under a local with two loads.
  From the 0.5 to the 99.5 percentile the flops span 16.9 ps (209.2 to
  226.1 ps).
* r: with single-pin groups the node chooser's estimate put far groups on
  trunk3 nodes, and one stage of raising a round could not bring them back.
* s: with the small clusters merged (435 clones and 146 cluster buffers, from
  526 and 172) the spread at FF is 29.8 ps, the best of the trials, and
  ``axi_clk`` is within 3.1 ps at FF. Its ends: a local that drives a single
  cluster buffer of 16 flops (206.5 ps), and a BUFx6f local that regrouping
  left with 12 loads, whose ICGx5 gates drive 20 flops each (236.3 ps). From
  the 0.1 to the 99.9 percentile the flops span 24.2 ps.
* t and u: capping the loads that regrouping gives a local removes the late
  end (locals of 11 and 12 loads feeding ICGx5 gates of 20 flops). Trial u
  meets the plan's 25 ps at FF on placement parasitics, with 41.4 ps at SS and
  ``axi_clk`` within 4.8 ps, but its register mean (221.5 ps at FF, 368.6 ps at
  SS) is 14 ps earlier than trial base's, and its latest macro pin leads by
  28.3 ps, against 41.1 ps in trial base. Neither tree has been routed.
* v: trial u's settings through the whole tree stage (scan chains stitched
  again, port buffers, repair; 3 threads). After repair the spread is 25.0 ps
  at FF and 41.4 ps at SS, mean insertion 368.4 ps (``clk``) and 345.9 ps
  (``axi_clk``) at SS, setup -39.2 ps at SS (run T: -50.2 ps), hold +14.8 ps at
  FF, 2,381 hold buffers (run T: 2,163) and 58,288 cells. Port registers lie
  within -18.8 to +7.9 ps of the mean at FF. Not yet taken to global route.
* check: with the new settings at their defaults the tree repeats run T's
  (trial h's) report to the tenth of a picosecond, so the committed defaults
  build release 1.1's candidate tree.

Port registers early (review finding K5)
----------------------------------------

A probe on trial base's tree database took the worst hold path at FF to each
of the 399 endpoints that an input port reaches (ports other than the clocks,
``scan_en`` and ``scan_in``), and the worst hold path launched by the same
flip-flop. Before any hold repair, 245 of the 399 fail hold from the port
(least -35.5 ps, median -17.4 ps), and 344 of the 399 launch a path whose hold
slack is under 27 ps (median +19.7 ps). Clocking the port registers 12 ps
early, one local stage, would take 12 ps off each launched path as well, so
344 of them would fall under the 15 ps margin: the hold buffers move to the
next stage rather than go. The plan's early port clusters were therefore not
built. With the delay cells, run T's tree stage needs 240 hold buffers for
port budgets (trial f: 1,127).

Open
----

The tree that run T builds (the committed defaults) misses the spread (38.4 ps
at FF at the tree stage), the macro lead (41.1 ps at the latest pin) and the
``axi_clk`` match (-19.8 ps at FF) on placement parasitics. Trial u's options
meet the spread at the tree stage (25.0 ps at FF, also after repair in trial
v) and bring ``axi_clk`` within 6 ps, but lead the latest macro pin by only
28.3 ps; they have not been taken to global route or routed. The rows
``clock-tree-spread``, ``macro-lead`` and ``axi-clk-match`` stand in
signoff/pending. Run T's final database, its cell counts by
flow/reports/count_cells.py, the common clock share and hold causes there, the
clock power, sign-off and the hand-off views are not yet measured.
