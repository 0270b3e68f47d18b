Integration notes
=================

``ldpc_core`` is hardened once and placed 32 times in a row of the baseband
processor. Its ports, registers and streams are specified in :doc:`interface`.

Each figure names the run that produced it, and the runs are described under
Runs. The closing run is run O, the ``make signoff`` run at commit ``c1150c6``.
Its final database gave the hand-off views, which ``make handoff`` built from
it at commit ``63d4210`` (the views' scripts of ``c1150c6`` and a pin table).
Figures that run O did not report come from the earlier runs named beside
them. Release 1.0 (run P, ``make signoff`` at commit ``63d4210``) rebuilt run
O's final database byte for byte, so every figure given for run O is also
release 1.0's. The block handed over is release 1.0.1 (run Y): release 1.0's
routed block with M9 straps in pairs, added by a metal-only ECO. Sign-off's
frozen check holds its netlist, cells, placement, clock tree, signal pins,
outline and layers M1 to V7 to release 1.0's, and ``eco/check_m8.tcl`` holds
M8, so run O's figures hold for it too, except the supply pins, the feed points
and the static drop, which are given for run Y.

Clocks
------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` the
processor's divide-by-two of ``clk``, rising together with every other ``clk``
edge. Both clock pins are on the south edge, on M5, about 20 um apart (positions
under Pins). The block times every path between the two clocks as synchronous
and allows at most 30 ps of skew between the two clock pins, early or late, on
top of the 25 ps setup and 8 ps hold uncertainty. The constraints of both modes
(``constraints/ldpc_core_func.sdc`` and ``constraints/ldpc_core_shift.sdc``)
charge that skew as extra clock uncertainty on the paths from either clock to
the other.

.. list-table:: Clock uncertainty in both modes
   :header-rows: 1

   * - check
     - within ``clk`` or ``axi_clk``
     - between ``clk`` and ``axi_clk``, either direction
   * - setup
     - 25 ps
     - 55 ps
   * - hold
     - 8 ps
     - 38 ps

Integration must keep the pin skew within 30 ps at every corner, because the
block cannot repair a crossing once hardened.

The port budgets are counted from the mean clock arrival at the block's
registers. The top-level clock tree must therefore balance each core's clock
pins as sinks with the block's insertion delay, which is the mean register
arrival from the pin and is given below. The closing run's figures (run O,
commit ``c1150c6``) come from sign-off on the routed and extracted block, and
are the ones to balance against. Run L's come from the clock tree stage's
report after repair and rest on placement parasitics. Run I2's come from an
earlier tree on the RTL before the registered core reset.

.. list-table:: Clock insertion delay, mean register arrival from the pin (ps)
   :header-rows: 1

   * - run
     - corner
     - ``clk`` registers
     - ``axi_clk`` registers
   * - run O
     - SS
     - 599.3
     - 612.0
   * - run O
     - TT
     - 435.3
     - 440.2
   * - run O
     - FF
     - 340.8
     - 340.0
   * - run L
     - SS
     - 632.6 (608.1 to 669.7)
     - 661.4 (654.9 to 667.4)
   * - run L
     - FF
     - 361.8 (351.5 to 403.0)
     - 365.3 (360.0 to 369.6)
   * - run I2
     - SS
     - 644.8
     - 660.0
   * - run I2
     - TT
     - 472.9
     - 476.4
   * - run I2
     - FF
     - 374.5
     - 369.5

The ranges in parentheses are the earliest and latest arrivals over run L's
11,274 ``clk`` and 131 ``axi_clk`` registers.

Pins
----

Signal pins are on M4 at the west and east edges and on M5 at the south and
north edges. The table gives the pin centres along each edge, from the die's
south-west corner, and the range that the flow's pin constraints allow. The
positions were read by ``flow/handoff/pin_table.tcl`` (``make handoff`` writes
them to ``reports/pin_table.txt``) from the placed database of run O, which
places the pins as runs I to N did. Pins do not move after the macro and pin
stage.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 9 7 38 7 20 19

   * - edge
     - layer
     - ports
     - pins
     - placed (um)
     - allowed (um)
   * - west
     - M4
     - ``llr_data[191:0]``, ``llr_valid``, ``llr_last``, ``llr_ready``
     - 195
     - y 84.300 to 102.924
     - y 7.16 to 102.98
   * - east
     - M4
     - ``hd_data[31:0]``, ``hd_valid``, ``hd_last``, ``hd_ready``
     - 35
     - y 99.660 to 102.924
     - y 7.16 to 102.98
   * - south
     - M5
     - ``clk`` (x 186.156), ``rst_n`` (x 206.508), ``axi_clk`` (x 206.604)
     - 3
     - x 186.156 to 206.604
     - x 186.11 to 226.99
   * - south
     - M5
     - ``s_axi_*``, ``irq``, ``axi_rst_n``, and chain 16's ``scan_out[16]``
       (x 297.708) and ``scan_in[16]`` (x 298.092) at the east end of the group
     - 102
     - x 288.396 to 298.092
     - x 288.31 to 390.50
   * - north
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - x 205.740 to 214.476
     - x 198.55 to 214.55

Every input is timed with a ``BUFx2_ASAP7_75t_L`` driving it, and every output
with a 5 fF load. The minimum delay is 0 ps on every port. An input budget is
the latest arrival at the pin after the clock edge at the block's registers,
and an output budget is the time that the top level needs after the pin, its
capture register's setup included.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input (ps)
     - output (ps)
   * - LLR stream
     - ``llr_data``, ``llr_valid``, ``llr_last`` in, ``llr_ready`` out
     - ``clk``
     - 360
     - 360
   * - hard-decision stream
     - ``hd_ready`` in, ``hd_data``, ``hd_valid``, ``hd_last`` out
     - ``clk``
     - 400
     - 400
   * - core reset
     - ``rst_n``
     - ``clk``
     - 445
     -
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 890
     - 890
   * - interrupt
     - ``irq``
     - ``axi_clk``
     -
     - 890
   * - AXI reset
     - ``axi_rst_n``
     - ``axi_clk``
     - 890
     -
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 445
     - 445

``scan_en`` is held low in functional mode and has no budget there. The budgets
of shift mode are given under Scan.

LLR scaling
-----------

Check messages reach at most 15 minus the offset. The channel LLRs must
therefore be scaled so that the check messages can still outweigh a wrong one,
because a parity bit of degree one received wrong with a magnitude of 15 or
more can never be corrected. The bench cases use
LLR = round(4 x received amplitude), saturated to +-31, for BPSK of unit
amplitude. The rate dematcher sends punctured positions as zero and filler
positions at the largest positive value.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous to ``clk`` and ``axi_clk`` and
active low, with the input budgets given under Pins. At power-up both must be
asserted together for at least 4 ``clk`` cycles. Afterwards either can be
asserted alone, with the outcomes in :doc:`interface`.

``rst_n`` passes a pin register and a register in each unit. With edge k the
first ``clk`` edge that samples ``rst_n`` low and edge m the first that samples
it high again, ``llr_ready``, ``hd_valid`` and ``hd_last`` fall at edge k + 1,
the core registers take the reset from edge k + 2 to edge m + 1
(RESET_LATENCY = 2), ``llr_ready`` can rise at edge m + 2, and the first beat
of a block can be handshaken at edge m + 3. A pulse of one cycle is enough. The
last transfers of both streams are handshaken at edge k + 1 and are lost with
the aborted block, and a core reset cuts both streams without a marker, so the
LLR source and the hard-decision sink should be reset with ``rst_n``. The AXI
side sees the delayed reset. A table access decided while the core registers
are in reset is answered with SLVERR and changes nothing, and STATUS bit 1
reads 1 then. The exact edges are given in :doc:`specification` (Clocks,
resets and modes).

``axi_rst_n`` is used directly and acts at the first ``axi_clk`` edge that
samples it (edge a). The AXI4-Lite outputs fall at that edge, and a transfer
still handshaken there is dropped without a response, because refusing it would
need a path from the reset pin to the ready outputs that the 890 ps budgets do
not leave. The AXI4-Lite master must therefore be reset with ``axi_rst_n``. A
running decode completes with the configuration that it captured at its first
beat. An access in the first cycle after ``axi_rst_n`` rises is handled
normally.

Both tables are kept through either reset and through both together. Their
contents are unknown only after power-up, when software must load them.

Scan
----

In shift mode both clocks run at 10 ns with ``axi_clk`` generated from ``clk``
by -divide_by 1, ``scan_en`` is high, and every other port has a 2.5 ns tester
budget. Sixteen chains are on ``clk`` and chain 16 on ``axi_clk``. The SDFH scan
flip-flops have an inverting output, so a chain inverts its data once for every
flip-flop it holds.

Routing and power
-----------------

The block uses M1 to M7 for signals and M8 and M9 for power. Part of M7 is left
to the top level for its LLR distribution across the decoder row.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 is vertical, with a 64 nm pitch and 32 nm wires. The first M7 track is
centred 0.016 um east of the die's west edge, so track i (counted from 0) is
centred at x = 0.016 + 0.064 i um. Tracks 16 to 23 of every 24 are reserved for
the top level. The first reserved group has its centres at x = 1.040 to
1.488 um, and every following group lies 1.536 um further east. The die holds
6,455 M7 tracks and 269 reserved groups. The last group (tracks 6,448 to 6,454,
x = 412.688 to 413.072 um) has only seven tracks, because the die ends there.
These positions were read from the floorplan check and the track grid of
``make ci-flow`` at commit ``d0a4057``. Each core must be placed so that its M7
tracks lie on the top level's M7 track grid.

The block has no shape on a reserved track. ``flow/checks/check_layout.tcl``
found none of run O's 83,336 M7 shapes on one in the routed final database
(run N: 0 of 86,978; run I: 0 of 44,519). The abstract check passed on run I's
views with 2,151 reserved tracks open and the other 4,304 M7 tracks
obstructed, and passed again on run N's and run O's views.

Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps. They are 1.6 um wide and run
vertically over the core's height, in pairs 2.7 um apart, two of each rail in
every 10.8 um pitch: VDD centred at x = 4.86 + 10.8 n and 7.56 + 10.8 n um, VSS
at x = 10.26 + 10.8 n and 12.96 + 10.8 n um (n = 0 to 37). The last VSS
partner (x = 412.56 um) would cross the core's edge and is left out, so VDD has
76 straps and VSS 75. These positions were read from the pair grid that the
ECO builds on the frozen floorplan (``build/ldpc_core_eco/grid/4_pdn.odb``, from
``flow/pdn.tcl`` with ``eco/pdn_pairs.patch``), and the abstract of ``make
handoff`` carries them as pin shapes (``flow/checks/check_abstract.py``).

Sign-off's IR analysis feeds the grid at the points in
``signoff/ldpc_core_eco.bumps.toml``, which ``flow/power/bumps.py`` derives from
the pair grid (``make eco_bumps``). Each rail has a 50 um bump grid, with a VDD
bump at the die's centre (206.55, 138.375 um) and the VSS grid offset by half a
pitch in both directions. Each bump is a 16 um pad, given to sign-off as 1.6 um
squares along the M9 straps of its rail beneath the pad, all supplied ideally.

.. list-table:: Feed points
   :header-rows: 1

   * - rail
     - bumps
     - first bump centre (um)
     - points
   * - VDD
     - 45 (9 x 5)
     - (6.55, 38.375)
     - 1,300
   * - VSS
     - 48 (8 x 6)
     - (31.55, 13.375)
     - 1,380

Every point lies on a strap of its own rail in the pair grid. The block's drop
holds for a supply that reaches its straps at these points, from a bump grid
centred on the core. In a row of cores
the chip's bump grid falls on each core differently unless the row pitch is a
multiple of 50 um and the grid is centred on a core, so the top-level analysis
must feed each core through its M9 straps from the chip's own bump positions.

IR drop
~~~~~~~

The block's limit is a static drop of 3% per rail at SS (18.9 mV of 0.63 V),
at the SS corner's power and measured from its feed points. The drops of the
levels above add to it, so the chip's IR budget must leave the block at least
3% of 0.63 V on each rail. Sign-off's ``ir`` check judged these figures at SS,
as the locked limits name that corner; they are estimates, since they rest on
the macro powers.

.. list-table:: Static IR drop at SS at the feed points
   :header-rows: 1

   * - block
     - VDD
     - VSS
     - worst node
   * - release 1.0.1 (run Y)
     - 2.16% (13.6 mV)
     - 2.41% (15.2 mV)
     - register files of the intermediate buffer, group 1 for VDD and group 2
       at (257.4, 148.66 um) for VSS

Macro power
~~~~~~~~~~~

For IR analysis the locked limits give each macro instance a fixed power
(``[power.macro_mw]`` in ``signoff/ldpc_core.limits.toml``). Sign-off adds to it
the internal energy that the macro's Liberty view gives for the workload's
accesses, as the Power grid section of :doc:`specification` explains. In run I2
that came to 84.4 mW more, so the macros drew 190.4 mW and the block 233.7 mW at
TT on the bench's workload. Sign-off takes the block's power at SS, the corner
that the locked limits name: on release 1.0.1 (run Y) it gave 226.6 mW for the
block and 189.8 mW for the macros at SS, and no figure per instance.

.. list-table:: Macro power (mW per instance)
   :header-rows: 1

   * - macro
     - instances
     - limits
     - sign-off, run I2
   * - ``fakeram7_256x256``
     - 16
     - 6
     - 9.3
   * - ``fakeregfile_64x64``
     - 4
     - 2
     - 8.3
   * - ``fakeram7_256x34``
     - 2
     - 1
     - 4.2

The SRAMs and register files have a typical view only, with a 10% derate on
their delays and checks. The following figures rest on that view and are
estimates:

* every path through a macro at SS and at FF, in the block's own timing and in
  the hand-off timing models
* the macros' power, and with it the block's power and its IR drop

Schedule tables
---------------

The schedule and column tables are made offline by ``mapping/map_schedule.py``
for both base graphs at every supported Z (32 to 384 in steps of 32) and are
loaded over AXI4-Lite as described in :doc:`interface`. ``make tables`` writes
them to ``mapping/tables/`` together with ``mapping/report.txt``. Each table is
a pair of files, for example ``bg1_z384.hex`` with one 34-bit schedule entry per
line (316 entries for base graph 1 and 197 for base graph 2) and
``bg1_z384_columns.hex`` with the base bank of each of the 68 columns. The
script evaluates each table over three iterations from an empty pipeline and
fails if base graph 1 at Z = 384 needs 4,500 cycles or more, or a table needs
more than four collision registers or 32 scoreboard entries. The committed
report passes, and the bench measures the same 3,833 cycles per iteration for
base graph 1 at Z = 384 (run O's sign-off).

.. list-table:: Summary of mapping/report.txt over Z = 32 to 384
   :header-rows: 1

   * - figure
     - base graph 1
     - base graph 2
   * - cycles per iteration
     - 532 to 3,833
     - 387 to 2,395
   * - reads held by an in-flight window (cycles)
     - 0 to 175
     - 0 to 159
   * - reads held by full collision registers (cycles)
     - 0
     - 0
   * - reads held by a full scoreboard (cycles)
     - 0
     - 0
   * - peak collision registers
     - 1 to 4
     - 1 to 3
   * - peak scoreboard occupancy
     - 26 to 27
     - 13 to 18

The most cycles are at Z = 384 and the most in-flight stalls at Z = 32.

Hand-off views
--------------

``make handoff`` builds the views for chip integration from the final database
of a run, under ``handoff/`` in the run's build folder (``FLOW_BUILD``, by
default ``build/ldpc_core``). ``make signoff`` builds them as its last step.
Each view is remade only when its own inputs change, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - file
     - content
     - make target
   * - ``ldpc_core.gds``
     - the layout that sign-off reads, a link to ``final.gds``
     - ``handoff``
   * - ``ldpc_core.lef``
     - abstract with the signal pins, the M9 supply straps as pins, and
       obstructions on every layer the block uses, open over the reserved M7
       tracks
     - ``handoff``
   * - ``ldpc_core_ss.lib``, ``ldpc_core_ff.lib``
     - timing models of the routed block in functional mode at SS and FF
     - ``handoff``
   * - ``ldpc_core.v``
     - netlist without fillers, taps and decaps
     - ``handoff``
   * - ``ldpc_core_physical.v``
     - netlist with fillers, taps and decaps, and with supply connections
     - ``handoff``
   * - ``ldpc_core_ss.spef``, ``ldpc_core_ff.spef``
     - extracted parasitics, both links to ``final.spef``
     - ``handoff``
   * - ``ldpc_core_func.sdc``, ``ldpc_core_shift.sdc``
     - constraints of each mode, the files that ``signoff/ldpc_core.toml``
       lists
     - ``handoff``
   * - ``reports/check_abstract.txt``
     - result of the abstract check
     - ``handoff``
   * - ``reports/model_ports.txt``
     - port slacks through each timing model against flat timing
     - ``handoff``
   * - ``reports/pin_table.txt``
     - pin centres by edge and layer (Pins)
     - ``handoff``
   * - ``mapping/tables/``, ``mapping/report.txt``
     - schedule and column tables for both base graphs at every supported Z,
       and the mapping report (Schedule tables), committed in the repository
       rather than built under ``handoff/``
     - ``tables``

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, which
covers every layer the block uses with one obstruction. The flow then cuts a
window out of the M7 obstruction over each group of reserved tracks, reaching
one minimum spacing (32 nm) past the outer reserved wires, so that the top
level can use every reserved track. The block's own M7 wires keep that spacing
from the routing blockages over the reserved tracks.
``flow/checks/check_abstract.py`` passes the abstract only if no M7 obstruction
or pin shape covers any part of a reserved track (its centre plus or minus 16
nm), every other M7 track is obstructed over the block's height, and every
signal pin lies on its edge from the port table of :doc:`interface`, on M4 at
the west and east edges and on M5 at the south and north edges.

Each timing model is written in an OpenROAD session of its own, with only its
corner's cell libraries loaded, the routed database, the extracted parasitics
and propagated clocks. The macros have a typical view only, so figures through
them are estimates at both corners. The models are written from a copy of the
functional constraints without ``set_driving_cell`` and with port delays
counted from the clock edge at the port. ``write_timing_model`` would count the
driving cell into every arc, and ``at_mean_arrival`` times the block while the
constraints are read, after which ``write_timing_model`` writes slower
clock-to-output arcs.

``write_timing_model`` ignores ``set_timing_derate``, so the models hold no
on-chip variation, and a port's slack through a model comes out better than in
flat timing. On inputs that is the whole difference. A probe on the clock tree
database of commit ``f3c5b92``, with placement parasitics written as SPEF,
found the model's setup arc for ``s_axi_araddr`` equal to flat timing within
0.001 ps without derates, and the 50.8 ps derated difference at SS equal to 5%
of the data path (19.8 ps) plus 5% of the capture clock's 620 ps insertion
(31.0 ps). The top level must apply its own derates to the model's arcs.

Outputs differ for three further reasons, so an output within about 40 ps of
its budget must be checked against the flat netlist and SPEF:

* The clock-to-output arc is built from the arrival at the pin without external
  load, and the top level's load is added as one lumped capacitance on the
  driving cell. The wire between the driver and the pin is not charged for it.
  On the probe's ``scan_out[4]``, a flop driving 58.6 fF of wire, the model was
  30.8 ps early. On run O's routed block, whose ``scan_out`` pins have a
  buffer beside them, the model was at most 10.7 ps early on ``scan_out`` at SS
  without derates.
* ``s_axi_awready`` and ``s_axi_wready`` are driven by one cell. Each model pin
  carries only its own load, so the model is about 28 ps early on both at SS
  unless the top level loads them together (run O: 28.0 and 26.9 ps at SS,
  14.0 and 12.9 ps at FF, without derates).
* Each output has a single clock-to-output arc, built from the latest path, and
  it serves for hold as well. Output hold through a model is optimistic by the
  spread of the block's output paths, 20 to 32 ps at SS in the probe, and
  21.7 to 28.4 ps at SS and 8.7 to 14.0 ps at FF on run O's routed block
  (without derates, ``s_axi_awready`` and ``s_axi_wready`` aside).

``reports/model_ports.txt`` times every port through each model and on the flat
block at the same corner with the same constraints, and gives the largest
difference in each port group, with the derates and without them. On run O's
routed block it was 50.9 ps at SS and 28.1 ps at FF, both on the setup of
``s_axi_araddr``, within 0.5 ps of the probe's derate figures (50.8 and
28.6 ps). Without the derates the largest difference was 28.4 ps at SS (hold of
``llr_ready``) and 14.0 ps at FF (setup of ``s_axi_awready``). Run N gave 51.1
and 28.2 ps with the derates. The top level adds the report's differences to
its margin on the block's ports.

ASAP7's extraction rules have a single RC corner, so the SS and FF parasitics
are one and the same extraction, given under both names. The two SDC files
source sign-off's ``sdc.tcl`` and count port budgets from the mean clock
arrival at the block's registers, so they time the flat block with its netlist
and parasitics, not the models.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - run I
     - the frozen RTL from an empty build folder through ``make signoff``,
       routed and extracted, with the clock tree of the previous tree stage
       (run J's)
   * - run I2
     - run I's route with two ECO rounds, through the whole sign-off
   * - run K
     - the power grid of commit ``db337b0`` on the RTL of runs I and I2
   * - run L
     - the RTL with the registered core reset, placed, with the clock tree
       stage of commit ``2b6d77a`` and placement parasitics
   * - run N
     - ``make signoff`` from an empty build folder at commit ``5647dce``,
       through sign-off and the hand-off views
   * - run O
     - the closing run, ``make signoff`` from an empty build folder at commit
       ``c1150c6``, with each clock gate's test enable taken from a nearby
       leaf of the ``scan_en`` tree and two ECO rounds, through sign-off; the
       hand-off views built from its final database by ``make handoff`` at
       commit ``63d4210``
   * - run P
     - release 1.0, ``make signoff`` from an empty build folder at commit
       ``63d4210``, whose final database equals run O's
   * - run X
     - release 1.0.1, ``make signoff`` from an empty build folder at commit
       ``a545a65``: release 1.0's database rebuilt with its scripts, the M9
       pairs added by the ECO of ``eco/``, and the ECO's sign-off
       configuration (``signoff/ldpc_core_eco.toml``)
   * - run Y
     - release 1.0.1, signed off: ``make signoff`` from an empty build folder
       in a clean checkout of tag ``v1.0.1`` (commit ``63de893``), as run X
       with the bus report's rule fixed; every sign-off figure equals run
       X's, and the project's scripts passed
   * - ``make ci-flow``
     - the floorplan, pins and power grid of commit ``d0a4057``, through
       placement
