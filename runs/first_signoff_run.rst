First whole sign-off run (run H)
================================

Run H took the frozen RTL from synthesis to the GDS with the committed flow,
in the main build folder, on 12 threads (``make gds NUM_THREADS=12``, from
commit ``7874031`` on, in an empty build folder). It is the first run with
the floorplan's symmetric track rule for the turned macros' pins (see
runs/first_routed_block.rst, run G) and with the pin rows kept clear of
supply vias (``flow/pdn_pin_rows.tcl``). Every figure below is from run H's
reports (``build/ldpc_core/reports``) unless another run is named.

Stages to placement
-------------------

Stage times (``logs/*.time``): synthesis 59 s, floorplan 8 s, macros 6 s,
power grid 85 s, global placement with scan 389 s, detailed placement 63 s.
After detailed placement (``reports/6_detail_place_*.txt``), with ideal
clocks at SS: setup WNS -28.4 ps, TNS -333.7 ps, 55,340 cells, 11,396 scan
flip-flops, 0.4% SLVT. The worst path is ``scan_in[16]`` into the AXI
chain's first flop (``u_axi_lite_slave.sched_low[1]_reg/SI``), timed in the
functional mode as a crossing from ``clk`` to ``axi_clk``.

Clock tree
----------

Stage time 2,303 s (``7_cts``). Buffers went beside six input ports before
repair (``hd_ready`` -33.1 ps, ``llr_valid`` -73.0 ps, ``rst_n`` -92.9 ps,
``scan_in[0]`` -83.0 ps, ``scan_in[16]`` -22.8 ps, ``scan_in[1]`` -41.6 ps).
``reports/7_cts.txt`` and ``reports/7_cts_clock.txt``::

   before repair
     slow  setup wns   -214.3 tns   -74998.1   hold wns    -75.2 tns   -12674.8
     fast  setup wns     36.2 tns        0.0   hold wns    -56.7 tns   -19538.7
   after repair
     slow  setup wns    -47.7 tns    -4984.1   hold wns     13.9 tns        0.0
     fast  setup wns     74.0 tns        0.0   hold wns     13.5 tns        0.0
   cells 72283, area 10210 um2, slvt 1.4%

   after repair
     corner branch                           mean    first     last   spread  sinks
     slow   clk registers                   641.9    581.1    681.1     99.9  11265
     slow   axi_clk registers               675.5    665.1    689.5     24.3    131
     slow   clk macro pins                  502.5    488.6    519.3     30.7     26
     slow   macro lead 139.4 ps, axi_clk minus clk 33.6 ps
     fast   clk registers                   375.2    355.9    411.2     55.3  11265
     fast   axi_clk registers               378.2    373.3    390.6     17.3    131
     fast   clk macro pins                  298.9    287.5    308.8     21.3     26
     fast   macro lead 76.3 ps, axi_clk minus clk 3.0 ps
   hold buffers 10101

The latest macro clock pin (308.8 ps) leads the register mean (375.2 ps) by
66.4 ps at FF, so R12's 55 ps are met at every macro pin. The worst setup
paths after repair run from ``rst_n`` through its buffer tree to the
posterior memory's load registers (``u_posterior_memory.entry_load[9]_reg``,
-47.7 ps).

Global route
------------

``reports/8_global_route.txt``; the first, resistance-aware routing ended
with no overflow on any layer after 15 extra iterations (R5). At the tenth
extra iteration 82 gcells still overflowed, 54 of them in the bank channel
between the posterior banks; the final routing has none::

   after first routing
     slow  setup wns    -50.7 tns   -15721.9   hold wns    -85.4 tns     -147.2
     fast  setup wns    135.5 tns        0.0   hold wns    -24.5 tns      -33.2
   bank channel 117.8 39.7 295.5 69.7 um
     8_congestion-10.rpt: 82 congested gcells, 54 in the bank channel
   after repair
     slow  setup wns     -0.1 tns       -0.1   hold wns     14.7 tns        0.0
     fast  setup wns    145.3 tns        0.0   hold wns     10.3 tns        0.0
   cells 73223, area 10303 um2, slvt 1.9%

Stage time 5,608 s (``8_global_route``). Setup repair took 969 failing
endpoints to -0.1 ps (``scan_in[16]`` into the AXI chain). Hold repair found
726 endpoints inside its 15 ps margin, inserted 3 buffers and reported that
it could not repair the rest within the margin (RSZ-0064); no hold check
fails at either corner. After the repair's incremental routing no layer overflows.

Detailed route
--------------

Stage time 5,759 s (``9_detail_route``), of which the router took 84.5 min.
No worker stopped on a macro pin, and the route converged in eight
iterations. Router markers after each iteration (``logs/9_detail_route.log``)::

   44873  7208  5500  363  25  3  3  0

``reports/9_detail_route.txt``, on OpenRCX's extraction
(``rcx_patterns.rules``)::

   router violations 0
   unrouted nets 0
   extracted parasitics
     slow  setup wns   -103.6 tns   -23623.7   hold wns     -4.0 tns      -13.3
     fast  setup wns    129.8 tns        0.0   hold wns    -11.7 tns     -146.2

Setup at SS is 103.5 ps worse than the global route's estimate. The worst
paths are the posterior memory's bank write paths again
(``u_posterior_memory.write_tag[2]_reg`` to
``bank_write_word[0][127]_reg``): the launching register hangs behind the
write clock gate and four leaf pads (clock at 693.7 ps), the capturing one
on the register tree (601.3 ps after the edge), and the stage through the
repair buffer ``place15455`` takes 99.2 ps and the last net, into the
capturing register's D, 109.9 ps.

ECO on the routed database
--------------------------

The first ECO stage (``flow/eco.tcl`` of commit ``7874031``, two rounds)
extracted the routed database in its own session, repaired setup to
-11.7 ps on that extraction and the placer's estimates for the nets it
changed (410 cells resized, 36 buffers), and hold with 530 buffers, moved
840 cells by 19.7 um at most, and routed again the nets on their pins. That
detailed route counted 4.7 million markers at 90% of its first iteration,
against 44,873 in the stage's own first iteration, and was stopped. The
detailed-route stage writes its database before it extracts, because
OpenRCX drops the router's patches from the wires it extracts; the ECO stage
had extracted first and routed the same database afterwards, which is the
likely cause. The ECO stage now extracts in an OpenROAD session of its own
(``flow/extract.tcl``) and reads only the SPEF, and runs one round by
default.

Run H0: the routed database without ECO, to sign-off
----------------------------------------------------

So that a whole sign-off run exists while the ECO ran again, a copy of run
H's build folder, ``build/runH0``, was finished from run H's detailed route
with no ECO round (``make gds FLOW_BUILD=build/runH0 ECO_ROUNDS=0 NUM_THREADS=3
-o build/runH0/9_detail_route.odb``; the ECO stage of commit ``7874031``,
which with no round only extracted in the same session and wrote the
database). Its finishing stage placed 1,585,736 filler cells; its figures
are run H's detailed-route figures above (73,223 cells, 10,303 um2, 1.9%
SLVT). ``final.gds`` took 61 s to stream.

The second ECO attempt
----------------------

With the extraction in its own session (commit ``bccfa57`` on), the ECO
round repeated the first attempt's repair exactly (setup -11.7 ps on its
estimates, 410 resized, 36 buffers, 530 hold buffers, 840 cells moved), and
its detailed route was sane: 9,791 markers after the first iteration and
820 after the second. In the third iteration the router stopped on
DRT-1231 (``Pin u_posterior_memory.gather_data\[109\]_reg/SI does not have
access point``). The Tcl error that ``detailed_route`` raises carries only
the message's code, not the pin, so ``route_eco_nets`` found no net to
free and fell back at once to freeing every signal wire (75,635 nets), and
began a route of the whole block from the guides. That would have taken
about as long as the detailed-route stage, and the run was stopped. The
ECO stage therefore has not completed a round; the retry must read the
pin's name from the router's log, not from the Tcl error, before it frees
every wire.

Sign-off of run H0
------------------

``signoff run signoff/ldpc_core.toml -D build=build/runH0 --out
build/signoff/runH0 --record -j 4``, on run H0's final database, GDS and
netlist (``flow/write_netlist.tcl``), both modes (``func`` and ``shift``)
at SS, TT and FF. What each check gave (the run's own lines)::

   PASS  lock, size, design, structure, equiv (6 items), bench (14), coverage (3),
         gatesim (20, on the final netlist), mutants, grid (7), rtl (6),
         crossings (2), placement (4), power (4), parasitics (3), corners (11),
         macros (15)
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   FAIL  lvs          6 of 7 items passed
         gds/wires: 6 wires, vias or pins of the database are missing from the GDS, all on M2
   FAIL  drc          2 of 11 items passed, on 236 of the die's 1,176 windows
         gds/wires (the same 6), M2.S.6 494, M3.S.2 46, M3.S.6 4,441, M4.S.2 8,
         M6.W.2 1,717, V1.M2.EN.2 44,249, V1.S.3 264, V7.M7.EN.1 180
   FAIL  electrical   6 of 13 items passed
         slew/MODE/CORNER: 32 to 64 pins over 0.32 ns, all on the scan enable
         (worst clone_1_u_axi_lite_slave.u_low_gate.u_icg/SE, 450 ps at SS)
         port_buffers: 30 scan_out ports with no buffer before them
   FAIL  slack        29 of 36 items passed
         setup/func/SS  -103.7 ps, write_tag[2]_reg to bank_write_word[0][127]_reg,
                        876 of 27,725 endpoints, 23.66 ns in all
         hold/*/SS      -4.0 ps, 7 endpoints
         hold/*/TT      -8.7 ps, 6 endpoints
         hold/*/FF      -11.7 ps, 48 endpoints (lane posterior_out to the gather registers)
   FAIL  clocks       15 of 16 items passed
         port_skew/func/SS/clk: 71.1 ps (at most 44.45), u_llr_input.beat_data[30]_reg/CLK
                        at 571.2 ps against a mean of 642.2 ps; 136 of 766 port registers over
   PASS  constrained (19), sdc (21)

   FAIL  routing      5 of 24 items passed (the router's rules on the final database)
         Corner_Spacing M2 to M7 (753, 11,636, 3,532, 1,192, 33, 14), Min_Area M2 to M6,
         Lef58EolKeepOut and Lef58SpacingEndOfLine M2 to M4, Metal_Spacing M2 and M3
         note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it
   N/A   levels, faults, record (14 figures written to runs/signoff.csv)
   PASS  goals (2)

   SIGNOFF FAIL ldpc_core (not signed off): 21 passed; failed: routing, ir, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The run took 9,118 s on 4 cores. Sign-off's setup figure at SS equals the flow's own extraction (-103.6 ps),
and so does hold at FF (-11.7 ps). The router's own rules fail on the final
database although the router counted no marker on the database it wrote, and
sign-off notes that no wire of it has a patch: run H0's database lost its
patches when the ECO stage of commit ``7874031`` extracted it in the session
that wrote it. The 44,249 V1 enclosure markers of the deck are of the kind
that those patches mend; that they go with the patches is likely, and not
yet seen on a database that kept them. The scan enable is held at 0 in both modes' flow constraints,
so no repair buffers its net.

Sign-off's IR check, with the feed points under the bumps
(``signoff/ldpc_core.bumps.toml``) and the plan's macro powers, gave on VDD
a total power of 0.232 W and a worst drop of 28.0 mV (3.99%, against 3%);
on VSS 27.0 mV (3.86%); the check fails on both rails. Only four nodes of
each rail drop more than 3%: one supply pin of each of the four
intermediate-buffer macros (``u_intermediate_buffer.g_group[0]`` to
``[3]``), all at y = 148.66 um, at 3.7 to 4.0% on VDD and 3.5 to 3.9% on
VSS (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``). The grid near those
pins is the place that R7's strengthening has to reach::

   fail drop/VDD: 3.9944 % (at most 3), 28 mV at u_intermediate_buffer.g_group[0].u_buffer.u_macro (53.112, 148.66)
   fail drop/VSS: 3.859 % (at most 3), 27 mV at u_intermediate_buffer.g_group[1].u_buffer.u_macro (156.024, 148.66)

The project's own scripts on run H0's final netlist and database (the steps
of ``make signoff`` after the sign-off command)::

   xprop PASS: 560 cycles sampled, 29 axi accesses, no control output unknown
   scan PASS: 17 chains, 777 shift cycles
   latency PASS: 9 cycles, 15 at most
   check_layout PASS, 0 of 8 items failed
     utilization, cells and macros 51.2%; SLVT 1375 of 73225 (1.9%);
     M7 shapes on reserved tracks 0 of 48608; signal nets routed 76829 of 76829,
     none above M7
   buses: 20 buses, 34 stages written to runs/bus_plan.rst

The bus report's worst stages are the write gather (gather register to the
bank write registers, -57.4 ps), the lane status (lane registers to the
sequencer's group registers, -22.1 ps), the record address and control into
the check-message array (-7.8 ps) and the schedule entry (-7.3 ps), on run
H0's parasitics.
