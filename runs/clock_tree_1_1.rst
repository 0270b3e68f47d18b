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

Open
----

The register spread (38.3 ps at FF in trial f), the lead at the latest macro
pin (43.3 ps) and the ``axi_clk`` match (-10.8 ps at FF, -17.0 ps at SS after
repair) miss the plan's targets on placement parasitics, and stand in
signoff/pending (``clock-tree-spread``, ``macro-lead``, ``axi-clk-match``).
Run R has not been routed in detail, so the hold buffers of a final database,
the clock power (release 1.0: 16.22 mW) and sign-off are not yet measured on
the new tree. The tree
stage's 1,127 port-budget hold buffers (review finding K5) are the largest
class left.
