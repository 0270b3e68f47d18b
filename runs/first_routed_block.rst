First routed block (run F)
==========================

Run F took the frozen netlist from detailed placement to the GDS with the
committed flow (``make gds NUM_THREADS=12``, from commit ``c7b17f1`` on), in
the main build folder, on 12 threads. Its placement is run E's: the same
inputs gave the same figures (setup WNS -1.7 ps, TNS -5.7 ps at SS, 55,536
cells after detailed placement).

Clock tree and repair on placement parasitics
---------------------------------------------

Stage time 2,824 s (``7_cts``); ``reports/7_cts_clock.txt`` and
``reports/7_cts.txt``::

   before repair
     slow  setup wns   -261.9 tns   -90111.2   hold wns    -68.7 tns   -20151.1
     fast  setup wns    -20.2 tns      -20.2   hold wns    -58.5 tns   -22157.6
   after repair
     slow  setup wns   -104.1 tns    -7822.0   hold wns     13.9 tns        0.0
     fast  setup wns     20.5 tns        0.0   hold wns     13.8 tns        0.0
   cells 73062, area 10277 um2, slvt 1.7%
   hold buffers 10376

.. list-table:: The tree after repair (ps)
   :header-rows: 1

   * - figure
     - FF
     - SS
   * - register insertion, mean
     - 374.8
     - 642.4
   * - register spread (first to last)
     - 54.4
     - 82.8
   * - macro clock pins, mean
     - 297.9
     - 500.6
   * - macro lead over the register mean
     - 76.9
     - 141.8
   * - ``axi_clk`` registers minus ``clk`` registers
     - 3.3
     - 33.6

R12 asks for at least 55 ps of macro lead at FF: the latest macro clock pin
arrives at 308.8 ps, 66.0 ps ahead of the register mean.

The worst paths after repair begin at ports. ``scan_in[0]`` reaches the
first flop of its chain, 320 um away at (11.7, 154.4) um, over an unbuffered
net (349 ps at SS), since the resizer does not buffer a net that a port
drives; ``rst_n`` reaches the posterior memory's load registers through its
buffer tree and three gates (-77.5 ps). The timing ECO stage now puts a
buffer beside each input port with a failing path before it repairs
(``flow/port_buffers.tcl``).

Global route and repair on its parasitics
-----------------------------------------

Stage time 5,042 s (``8_global_route``), of which the resistance-aware
routing took 35 min 33 s and ended with no overflow on any layer, the bank
channel included (R5)::

   after first routing
     slow  setup wns    -71.8 tns   -11148.5   hold wns    -70.4 tns     -112.7
     fast  setup wns    138.9 tns        0.0   hold wns    -19.9 tns      -23.4
   bank channel 117.8 39.7 295.5 69.7 um
     8_congestion-10.rpt: 89 congested gcells, 60 in the bank channel
   after repair
     slow  setup wns    -36.5 tns     -241.3   hold wns     13.8 tns        0.0
     fast  setup wns    145.1 tns        0.0   hold wns     12.9 tns        0.0
   cells 74075, area 10382 um2, slvt 2.2%
   Total wirelength: 1459758 um

Setup repair brought all 883 failing endpoints to +0.03 ps; hold repair (962
endpoints at first) then took the bank write path back to -36.5 ps
(``u_posterior_memory.write_tag[2]_reg`` to ``bank_write_word[0][179]_reg``).
The port paths of the tree stage met after routing, with the long port nets
on the upper layers.

Detailed route
--------------

The first detailed route of this database stopped in iteration 0 on DRT-0255,
at pin ``wd_in[234]`` of a 256x256 (``g_depth[2].g_group[1]``). A cut-down
route of that macro's nets alone stopped at the same place. The pin, 96 nm
along the south edge, had M5 tracks at both ends and in its middle, and the
worker's east edge (x = 123.69 um) cut it between its west end and its middle
track, so the worker held only the track on the pin's end, where a via does
not fit. Before the macros moved onto the tracks (run D), both tracks inside
a 96 nm pin lay 24 nm from its ends, and no worker stopped on a 256x256 pin.

The 256x256 view's pins are therefore moved 24 nm along the edge, still
covering the kit's pin (``flow/views/macro_lef.py``, ``96+24``), which puts
both tracks 24 nm inside each pin on every placed instance (8,352 pins
counted). The register file keeps its 48 nm pins, centred on a track.

A database keeps a master's pin shapes, so the view could not be changed in
place: ``odb::dbBox_destroy`` left the old rectangles, the pins came out
120 nm long, and the second route stopped on DRT-0255 at two other 256x256
pins. Run F's database was instead rebuilt from the global
route's DEF and guides with the new view, in two OpenROAD sessions::

   read_db build/ldpc_core/8_global_route_unpatched.odb
   write_def build/drt5/gr.def
   write_guides build/drt5/gr.guide

   read_lef $TECH_LEF ; read_lef of each cell LEF and macro view
   read_def build/drt5/gr.def
   read_guides build/drt5/gr.guide
   add_global_connection -net VDD -pin_pattern {^VDD$} -power
   add_global_connection -net VSS -pin_pattern {^VSS$} -ground
   global_connect
   write_db build/ldpc_core/8_global_route.odb

and routed from there by ``make gds NUM_THREADS=12 ECO_ROUNDS=0 -o
build/ldpc_core/8_global_route.odb``. A run from the floorplan with the new
view needs neither step.

No worker stopped on the rebuilt database. Router markers after each
iteration (``logs/9_detail_route.log``)::

   46122  7679  6189  599  292  280  278  276  275  275  275  275  275  275  274 ...

From iteration 5 on, every marker lies at the pin rows of the four posterior
banks, along the lower banks' north edges (y = 39.7 um) and the upper banks'
south edges (y = 69.7 um), and every one is between a supply shape and a pin
wire (``reports/9_route_drc.rpt-15.rpt``, 274 markers)::

   Short  (255.1200, 39.6950) (255.1440, 39.7300) M5   srcs: net:VDD net:net19162
   Short  (240.0960, 69.7190) (240.1200, 69.8030) M5   srcs: net:VSS net:net19779

An M8 strap crosses each of those rows (39.16 to 40.76 um VDD, 69.4 to
71.0 um VSS), and pdngen stacked vias from the M5 straps up to it on the pin
row itself and ran the M5 straps into the stacks. Over the check-message
array, the nearest M8 strap ends 1.1 um short of the pin row, and no marker
lies there. The power grid now keeps a band along every turned macro's pin
row free of supply vias and M5 straps (``flow/pdn_pin_rows.tcl``: 0.8 um
outside the edge, 0.3 um inside; 371 vias removed and 110 M5 straps cut on
run G's grid, check_power_grid clean on both nets).

The route ran all 64 iterations (3 h 51 min from the start of the stage) and
ended with 276 markers and no unrouted net (``reports/9_detail_route.txt``).
On its own extracted parasitics (OpenRCX, ``rcx_patterns.rules``)::

   router violations 276
   unrouted nets 0
   extracted parasitics
     slow  setup wns    -93.8 tns   -21368.5   hold wns     -5.5 tns      -12.1
     fast  setup wns    123.2 tns        0.0   hold wns    -10.0 tns      -26.3

The worst setup paths are the bank write paths again, now from
``u_posterior_memory.g_register[2].stored_tag[6]_reg`` to
``bank_write_word[0][182]_reg`` (-93.8 ps), 57 ps worse than the global
route's estimate. No ECO round ran on this database (``ECO_ROUNDS=0``).

The finishing stage then placed 1,583,207 filler cells (after a first try
stopped on DPL-0050, since only LVT fillers were listed and 2.2% of the cells
are SLVT), wrote final.odb, final.def and the extracted final.spef (the same
figures as above; 74,075 cells, 10,382 um2, 2.2% SLVT), and the stream gave
``final.gds`` (268 MB, 38 s; a first try stopped because KLayout takes the
format from the file's extension). That GDS is of a route with 276 markers.
The picture of the routed block is runs/ldpc_core_routed.png (scaled to
1,600 pixels).

Hold buffers
------------

After the global-route stage, run F holds 11,218 hold buffers in 7,580
chains. By the cell that drives each chain (``8_global_route`` database,
counted by a script of the session, not committed): flip-flops 4,070,
other logic 2,289, the 256x256 macros 938, the register files 43, ports
240. By the pin where a chain ends: an inverter's input 4,043 buffers, a
flip-flop's D 3,152, a flip-flop's scan input 1,914. Most chains therefore
mend short register-to-register paths across the tree's 54 ps spread at FF,
with the flow's 15 ps hold margin on top, rather than the macros' read paths
that the macro lead makes shorter.

Run G
-----

Run G starts from the floorplan with the moved 256x256 pins and the cleared
pin rows (``make global_route FLOW_BUILD=build/runG NUM_THREADS=4``). Sign-off's
placement, grid and macros checks pass on its placed database
(``signoff run ... --only grid,macros,placement``), and so does ``make
ci-flow`` on it. Detailed placement ends at -35.7 ps (TNS -253.4 ps) at SS,
against -1.7 ps in runs E and F, since the moved pins change the placement.
Its tree stage (2,574 s) put buffers beside six input ports before repair
(``scan_in[0]`` -93.7 ps, ``llr_valid`` -85.5 ps, ``rst_n`` -83.0 ps,
``hd_ready``, ``scan_in[1]``, ``scan_in[16]``), and ended at -15.0 ps at SS
(TNS -199.0 ps) with hold met (+12.5 ps at FF), 72,540 cells and 10,579 hold
buffers::

   after repair
     slow   clk registers                   629.7    556.8    687.3    130.5  11265
     slow   clk macro pins                  491.2    478.7    507.5     28.8     26
     fast   clk registers                   368.9    342.8    418.0     75.3  11265
     fast   clk macro pins                  292.8    281.5    305.0     23.5     26
     fast   macro lead 76.2 ps, axi_clk minus clk 9.8 ps

The latest macro pin leads the register mean by 63.9 ps at FF (R12 met). The
register spread, 75.3 ps at FF, is wider than run F's 54.4 ps.

Its global-route stage (4,615 s) ended with no overflow on any layer (30
congested gcells in the bank channel at the tenth extra iteration, against
60 in run F)::

   after first routing
     slow  setup wns    -38.1 tns    -6538.0   hold wns    -96.8 tns     -185.1
     fast  setup wns     84.3 tns        0.0   hold wns    -25.1 tns      -67.1
   after repair
     slow  setup wns    -22.2 tns     -113.8   hold wns    -13.8 tns      -21.2
     fast  setup wns    111.5 tns        0.0   hold wns    -28.7 tns     -937.5
   cells 73673, area 10351 um2, slvt 1.8%

Setup repair reached +0.02 ps on all 604 failing endpoints before hold repair;
hold repair then left misses at both corners, and the bank write path
(``write_tag[0]_reg`` to ``bank_write_word[1][160]_reg``) at -22.2 ps.

Its detailed route (``make gds FLOW_BUILD=build/runG NUM_THREADS=12``)
stopped after 506 s, in iteration 0, on DRT-0255 at pin ``wd_in[195]`` of the
256x256 ``g_depth[2].g_group[0]``, for net
``g_lane[6].u_lane.new_record[3]``. The pin ran from x = 27.900 to 27.996 um
and the worker's edge lay at x = 27.930 um. The floorplan had moved the macro
so that the centre of the moved 96 nm pin lay on an M5 track, which put
tracks on both ends of every 256x256 pin again: the 24 nm move of the view
and the floorplan's move onto the tracks cancelled. The floorplan now puts
the tracks symmetric inside each pin (``flow/macros.tcl``): a pin as long as
an even number of pitches has its centre halfway between two tracks, so the
96 nm pin, centred on the kit's pin again (view ``96``), has its two tracks
24 nm inside its ends. Built from the committed floorplan with this rule,
every macro and IO pin lies where run G's database has it (the positions,
dumped from both 3_macros databases, compared equal); the change moves
only the pin rectangles in the view. Run G was not routed further; run H
starts from the floorplan with the rule (see runs/first_signoff_run.rst).

Sign-off and the project's own scripts on run F
-----------------------------------------------

The steps of ``make signoff`` were run by hand on run F's final database
(``make`` itself would have rebuilt the stages before detailed routing, whose
view changed): ``write_netlist.tcl``, then ``signoff run signoff/ldpc_core.toml
-D build=build/ldpc_core --record -j 12`` and the own scripts beside it. The
own scripts all passed::

   xprop PASS: 560 cycles sampled, 29 axi accesses, no control output unknown
   scan PASS: 17 chains, 778 shift cycles
   latency PASS: 9 cycles, 15 at most
   check_layout PASS, 0 of 8 items failed
     utilization, cells and macros 51.2%; SLVT 1612 of 74077 (2.2%); M7 shapes
     on reserved tracks 0 of 48881; signal nets routed 77661 of 77661, none above M7
   buses: 20 buses, 34 stages written to runs/bus_plan.rst

The bus report's worst stages are the write gather (gather register to the
bank write registers, -42.7 ps), the lane status (lane registers to the
sequencer's group registers, -32.6 ps) and the bank address and control
(-13.8 ps), on run F's parasitics; runs/bus_plan.rst is generated by
flow/reports/buses.tcl. Of the sign-off run, these checks had
passed when this record was written, 12 minutes in: lock, size, structure,
design, bench, coverage, equiv, placement, gatesim (on the final netlist),
mutants and rtl; antenna, rebuilt and frozen had nothing to judge. The
layout, timing, power, IR and deck checks were still running, and the run's
verdict and figures (runs/signoff.csv) are not recorded.
