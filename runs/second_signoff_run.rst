Second whole sign-off run (run I)
=================================

Run I took the frozen RTL from an empty build folder to the GDS and through
``make signoff``, with the fixes that run H0's sign-off called for in the
tree, routing and ECO stages. The stages to detailed placement ran with
commit ``f2c6dd3`` on 12 threads and reproduced run H exactly (setup -28.4
ps with ideal clocks, 55,340 cells). The clock tree is run J's
(runs/cts_slow_padding.rst), built on this placement by the committed
``flow/cts.tcl`` with the same stage hash. Global and detailed routing ran
with commit ``5825ddc`` on 12 threads, and ``make signoff NUM_THREADS=12``
with commit ``7351094`` in a clean checkout of that commit, which found every
earlier stage up to date by its content hash. Figures are from run I's
reports (``build/ldpc_core/reports``) unless another run is named.

Port budgets and the SDC
------------------------

The SDC sets each port's budget from the mean clock arrival that the timer
computes when it is read (``at_mean_arrival``). The routing stages read it
right after the database, before any parasitics, so the mean came out about
100 ps early at FF. On run I's tree database that showed -108 ps of input
hold at FF (``llr_data`` into the beat registers) that was not there; read
after the parasitics, the figures equal the tree stage's own. The global
route, detailed route, ECO and final stages now read the SDC once, after
their parasitics. Run H's global-route repair had worked on the early
budgets. A second ``read_sdc`` in one session, tried first, was followed by a
crash in the timer's update (``sta::Search::tnsDecr``) on a test of the ECO
stage, so each stage reads it once.

The first try of run I's global route stopped at its ``write_db`` with
STA-0565, because ``flow/global_route.tcl`` was edited while the stage ran:
OpenROAD reads its script as it goes. The stage was run again from the tree.

Global route
------------

Stage time 2,340 s. No layer overflows after the resistance-aware routing
and after the repair's incremental routing (R5); total usage 19.9%.
``reports/8_global_route.txt``::

   after first routing
     slow  setup wns   -228.8 tns   -60370.5   hold wns     -3.5 tns      -12.0
     fast  setup wns    -15.4 tns      -15.4   hold wns      0.0 tns        0.0
   bank channel 117.8 39.7 295.5 69.7 um
     8_congestion-10.rpt: 79 congested gcells, 52 in the bank channel
   after repair
     slow  setup wns    -76.3 tns    -5134.6   hold wns     13.8 tns        0.0
     fast  setup wns    131.9 tns        0.0   hold wns     11.7 tns        0.0
   cells 73379, area 10336 um2, slvt 2.2%

Repair added 193 buffers for slew, 116 for setup and 217 hold buffers. The
worst setup paths after repair run from the lower schedule-store macro's read
port into the sequencer's queue (-76.3 ps), through a 166 ps stage of wire.
With the budgets read after the parasitics, hold at the ports no longer
shows false misses (run H: -85.4 ps at SS after the first routing).

Detailed route
--------------

Stage time 1,689 s; router markers after each iteration::

   44236  7498  5964  274  5  5  0

``reports/9_detail_route.txt``, on OpenRCX's extraction::

   router violations 0
   unrouted nets 0
   extracted parasitics
     slow  setup wns    -88.8 tns   -22554.9   hold wns    -11.1 tns      -27.8
     fast  setup wns    123.0 tns        0.0   hold wns    -13.0 tns     -160.9

The worst setup paths are the posterior memory's bank write paths again
(``write_tag[8]_reg`` to ``bank_write_word[0][178]_reg``, -88.8 ps). The
launching register hangs behind the write clock gate and four leaf pads
(clock at 690.9 ps at SS), the capturing one on the register tree (577.5
ps), so 113 ps of the cycle go to skew before the 783 ps of logic and wire.
The worst hold paths run from lane 25's ``posterior_out`` registers into the
gather registers (-13.0 ps at FF).

On the same netlist, the global route's estimated parasitics
(``estimate_parasitics -global_routing -spef_file``) and the extraction agree
on average: the extracted capacitance is 0.96 to 1.07 of the estimate for nets
over 2 fF, and the resistance 0.91 to 0.99.

ECO round
---------

Stage time 1,749 s (``10_eco``), one round, on the stage's own extraction in
a session of its own. The scan enable is left free in this stage, so that its
net and the shift paths are repaired, and hold is repaired at SS, TT and FF.
``reports/10_eco.txt``::

   before the ECO, extracted parasitics
     slow  setup wns    -88.8 tns   -22558.2   hold wns    -11.1 tns      -27.8
     typical setup wns     81.9 tns        0.0   hold wns     -9.5 tns      -30.1
     fast  setup wns    123.8 tns        0.0   hold wns    -13.0 tns     -161.9
   port buffers on failing inputs: 1
   port buffers on bare outputs: 10
   round 1: 584 new or resized cells, 1246 nets to route again
   after round 1, extracted parasitics
     slow  setup wns    -73.2 tns    -3044.4   hold wns      8.3 tns        0.0
     typical setup wns     63.5 tns        0.0   hold wns     13.0 tns        0.0
     fast  setup wns    109.8 tns        0.0   hold wns      8.3 tns        0.0
   router violations 3

Repair design buffered the scan enable's nets (22 buffers on 27 nets with
slew misses). Setup repair resized 336 cells and added 16 buffers, and
reached -7.1 ps on its own estimates for the changed nets; routed and
extracted, the bank write paths still miss by 73.2 ps. Hold repair added 289
buffers. The router met no DRT-1231 stop, and ended at 3 M3 spacing markers
beside three check-message record macros after 24 iterations.

Finish and GDS
--------------

``reports/final.txt``: 73,717 cells, 10,368 um2, 2.5% SLVT, 1,583,549 filler
cells; the stream took 24 s.

Sign-off
--------

``make signoff NUM_THREADS=12`` ran ``signoff run signoff/ldpc_core.toml -D
build=build/ldpc_core --out build/signoff/ldpc_core --record -j 12`` and then
the project's own scripts; it took 91 minutes in all. The verdict::

   SIGNOFF FAIL ldpc_core (not signed off): 21 passed; failed: drc, lvs,
   slack, clocks; open: routing, ir, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

LVS, hold and port skew failed only because their rows in signoff/pending
(from run H0) no longer had anything to hold; those rows are removed. In
detail:

.. list-table::
   :header-rows: 1

   * - check
     - run H0
     - run I
   * - setup at SS
     - -103.7 ps, 876 endpoints, 23.66 ns
     - -73.2 ps, 232 endpoints, 2.99 ns
   * - hold, SS / TT / FF, both modes
     - -4.0 / -8.7 / -11.7 ps
     - +8.3 / +13.8 / +8.3 ps
   * - port skew at SS (clk)
     - 71.1 ps, 136 of 766 over 44.45
     - 42.2 ps, none over
   * - slew
     - up to 450 ps on the scan enable's pins
     - up to 516 ps, 16 pins at SS, on the inputs of the ECO's scan_out port buffers
   * - port buffers
     - 30 scan_out ports
     - 18 inputs (``s_axi_araddr[0]`` and 17 more)
   * - router rules on the final database
     - 19 of 24 items fail (no patches)
     - 3 M3 spacing markers
   * - deck (236 of 1,176 windows)
     - 8 rules, 44,249 V1.M2.EN.2 and more; 6 M2 shapes missing from the GDS
     - M6.W.2 1,711, V7.M7.EN.1 176, V1.S.3 274; the GDS holds every shape
   * - LVS
     - 6 M2 shapes missing
     - pass
   * - IR drop, VDD / VSS
     - 3.99% / 3.86%
     - 3.99% / 3.86%

With the router's patches kept, every deck rule that run H0 found in the
signal routing is gone, and so are the missing shapes. The two power-grid
rules and the IR drop are the old grid's; commit ``db337b0`` changes the
grid for all three, and it has not been through a routed run yet.
The 16 slew misses are on the nets from the chains' last flops to the
scan_out port buffers, which the ECO places at the ports; the 18 unbuffered
inputs lost their buffers to the global route's setup repair.

The project's own scripts, on run I's final database and netlist, all pass:
``tests/xprop`` (560 cycles, no control output unknown), ``tests/scan`` (17
chains, 777 shift cycles), ``tests/latency`` (loop latency 9 cycles),
``flow/checks/check_layout.tcl`` (0 of 8 items failed: 1.5005 outline, 2.5%
SLVT, no M7 shape on a reserved track, no signal above M7) and the bus
report (runs/bus_plan.rst, generated from this database).

Run I2: two ECO rounds with useful skew
---------------------------------------

Run I2 is run I's detailed route taken again through the ECO stage of
commit ``754976e`` (useful skew in each round), with two rounds, in a build
folder of its own (``make gds FLOW_BUILD=build/runI2 -o
build/runI2/9_detail_route.odb ECO_ROUNDS=2 NUM_THREADS=8``, run I's
``9_detail_route.odb`` copied in). Stage time 3,472 s. ``reports/10_eco.txt``::

   before the ECO, extracted parasitics
     slow  setup wns    -88.8 tns   -22558.2   hold wns    -11.1 tns      -27.8
   port buffers on failing inputs: 1
   port buffers on bare outputs: 10
   useful skew: 366 buffers on 139 leaf nets
   round 1: 3131 new or resized cells, 5617 nets to route again
   after round 1, extracted parasitics
     slow  setup wns    -31.6 tns     -530.3   hold wns      0.4 tns        0.0
     typical setup wns     68.6 tns        0.0   hold wns      4.9 tns        0.0
     fast  setup wns    110.4 tns        0.0   hold wns      1.4 tns        0.0
   useful skew: 10 buffers on 7 leaf nets
   round 2: 625 new or resized cells, 1208 nets to route again
   after round 2, extracted parasitics
     slow  setup wns    -25.7 tns     -459.1   hold wns     -0.7 tns       -0.7
     typical setup wns     71.5 tns        0.0   hold wns      4.9 tns        0.0
     fast  setup wns    114.7 tns        0.0   hold wns      3.5 tns        0.0
   router violations 0

The later clocks cost hold: the repair added 2,609 hold buffers in the first
round and 569 in the second, against 289 in run I's round. Both routes
converged to no marker. The final stage, which reads the SDC after its own
extraction, gives -32.5 ps setup at SS and -0.7 ps hold at SS, with 76,977
cells (10,603 um2, 2.3% SLVT); the ECO stage had read the port budgets once,
before its first round.

Sign-off of run I2, ``signoff run signoff/ldpc_core.toml -D build=build/runI2
--out build/signoff/runI2 --record -j 12`` (56 minutes, beside another
run)::

   SIGNOFF FAIL ldpc_core (not signed off): 22 passed; failed: routing, slack,
   clocks; open: ir, drc, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run I
     - run I2
   * - setup at SS
     - -73.2 ps, 232 endpoints, 2.99 ns, bank write path
     - -32.2 ps, 77 endpoints, 0.71 ns, ``rst_n`` to a check-message chip enable
   * - hold at SS / TT / FF
     - +8.3 / +13.8 / +8.3 ps
     - -0.7 ps (one endpoint) / pass / pass
   * - port skew at SS / TT (clk)
     - 42.2 ps / 23.6 ps
     - 60.0 ps (25 port registers over) / 44.49 ps (1 over)
   * - slew, pins over at SS / TT / FF
     - 16 / 3 / 5
     - 11 / 6 / 35
   * - router rules
     - 3 M3 spacing markers
     - pass
   * - LVS
     - pass
     - pass
   * - deck: M6.W.2, V7.M7.EN.1, V1.S.3
     - 1,711, 176, 274
     - 1,717, 183, 269
   * - IR drop, VDD / VSS
     - 3.99% / 3.86%
     - 3.99% / 3.86%
   * - cells
     - 73,717
     - 76,977

Useful skew removed the bank write paths from the setup misses; what is left
starts at the ``rst_n`` port, whose budget no clock skew can help. It also
delayed leaves that hold port registers (``rotate_pointer[1]_reg`` 60 ps after
the mean at SS), which port skew then failed: the skew step must leave port
registers' leaves alone. The router rules pass on both ECO rounds' routes.
The project's own scripts pass on run I2's final netlist and database
(xprop, scan with 17 chains, latency 9 cycles, check_layout 0 of 8 items
failed; check_layout needs ``2_floorplan.odb``, which was copied in from run
I). The bus report was not run on run I2, so runs/bus_plan.rst is run I's.
