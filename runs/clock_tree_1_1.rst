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
  two, so it arrives early, by 14 to 33 ps at FF depending on the trim.
* Insertion stays under 400 ps at SS with 6 or 7 levels (377 and 396 ps).
  Trial f's 396 ps leaves little for routing.

Open
----

The register spread (38.3 ps at FF in trial f), the lead at the latest macro
pin (43.3 ps) and the ``axi_clk`` match (-13.9 ps at FF, -23.2 ps at SS) miss
the plan's targets on placement parasitics. Trial f continues to global route
(run R) for its hold buffers, setup after repair and the layers of its clock
wire.
