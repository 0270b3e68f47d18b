Ratlam-LDPC decoder core specification
=======================================

Ratlam-LDPC is a layered offset min-sum decoder for the 5G NR LDPC codes of
base graphs 1 and 2, as defined in 3GPP TS 38.212, Section 5.3.2. It decodes
one code block at a time at lifting sizes Z from 32 to 384 in steps of 32. The
core is one flat hardened block, ``ldpc_core``, in ASAP7 at 1.125 GHz (889 ps).
It contains 22 SRAM macros and about 48,000 placed standard cells, and 32 such
cores sit side by side in the baseband processor.

The sizing parameter is ``LANES``, fixed at 32. A window is 32 LLRs, and a
column of Z LLRs occupies W = Z/32 windows (1 to 12). Fewer lanes are not
possible. At 24 lanes, base graph 1 at Z = 384 would need 68 x 16 = 1,088
windows against the 1,024 words of the four banks, and a 32 x 6-bit input beat
would no longer be one window.

The ports, registers and streams are specified in :doc:`interface`. The
findings of the design review and the test or run that covers each are listed
in :doc:`design_review`.

Decoding
--------

Base graphs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - base graph
     - layers
     - columns
     - systematic columns
     - circulants
     - largest row degree
   * - 1
     - 46
     - 68
     - 22
     - 316
     - 19
   * - 2
     - 42
     - 52
     - 10
     - 197
     - 10

Layer l of the base graph is row l of TS 38.212 Table 5.3.2-2 (base graph 1)
or Table 5.3.2-3 (base graph 2). Circulant (l, c) has the shift
s = V(l, c) mod Z, with V taken from the set index that contains Z (Table
5.3.2-1). Check row i of layer l is connected to LLR (i + s) mod Z of column c.

Data layout
~~~~~~~~~~~

LLR index v of column c is held in window v mod W, lane v div W. The check rows
of layer l are grouped the same way: row-window j (0 to W-1) holds check rows
j + Wk in lane k.

A circulant of shift s = qW + r, seen from row-window j, reads window
w = (j + r) mod W of its column. The window is rotated so that lane k of the
rotated window holds lane (k + t) mod 32 of the stored window, with the rotation
t = q when j + r < W and t = (q + 1) mod 32 otherwise. The inverse rotation
returns lane k to stored lane (k + t) mod 32.

Quantization
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - channel LLR
     - 6-bit two's complement, sign-extended to 8 bits on entry
   * - posterior LLR (P)
     - 8-bit two's complement, saturated to -127 to +127
   * - variable-to-check value Q = P - R_old
     - 8-bit, saturated to -127 to +127
   * - check message (R)
     - sign and 4-bit magnitude
   * - row record, per lane
     - 32 bits in all: m1 (4 bits), m2 (4), the index of the smallest magnitude
       (5) and the sign of every Q of the row (19)

The magnitude \|Q\| is saturated to 15 before the minimum search. The record's
magnitudes are stored with the offset already applied:
m1 = max(min1 - beta, 0) and m2 = max(min2 - beta, 0), where min1 is the
smallest and min2 the second smallest saturated magnitude of the row, and beta
is the offset of the block's configuration (default 1). The index is the
position in the row of the first Q whose magnitude equals min1. A Q of zero
counts as positive.

Row update
~~~~~~~~~~

For row-window j of layer l, with the circulants at positions i = 0 to d-1 of
the row, each lane computes:

#. Phase 1, for each i: P_i is read and rotated, R_old_i is formed from the
   row's record of the previous iteration, and Q_i = sat(P_i - R_old_i).
   The minimum search runs over \|Q_i\|, and the sign of Q_i is kept.
#. Phase 2, for each i: R_new_i has magnitude m2 where i equals the index and
   m1 elsewhere, and its sign is the exclusive OR of the signs of all Q of the
   row except Q_i. P_new_i = sat(Q_i + R_new_i) is rotated back and written to
   its window.

R_old_i is formed from the stored record in the same way as R_new_i. In the
first iteration of a block R_old is zero, so the check-message memory needs no
clearing between blocks.

The order of the circulants within a row does not change the result, and the
row-windows of one layer touch disjoint windows. The decoder is therefore equal
to sequential layered decoding in layer order, which is what the reference model
computes.

Early termination
~~~~~~~~~~~~~~~~~

Hard decisions are the signs of P (1 for a negative value). In phase 1 each
lane forms the exclusive OR of the signs of its row's P_i, which is the parity
check of that check row on the hard decisions as read. In phase 2 each lane
compares the sign of P_new_i with the sign of P_i. Phase 2 sees Q_i and R_new_i
but not P_i, so the phase-2 stage keeps the row's old record as well and
rebuilds the old sign as the sign of Q_i + R_old_i, computed with 9 bits. This
is exact: where Q_i was saturated, \|P_i\| is at least 113 and the sign cannot
differ.

A decode ends after an iteration in which every parity check held and no hard
decision changed, or after the configured maximum number of iterations. The
first read of the next iteration is not issued until the termination test of the
current one has been decided, so the decode always ends with the P values that
passed the test. The test is decided d + 6 cycles after the iteration's last
read, where d is the degree of the last layer, and the next iteration's first
read can issue d + 7 cycles after it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``llr_input``
     - LLR stream, with sign extension, beat count, the home address of each
       window and configuration capture at the first beat
   * - ``hd_output``
     - hard-decision stream, which sends the sign bits of the systematic
       columns and then the status word
   * - ``axi_lite_slave``
     - AXI4-Lite slave, registers, interrupt and table access (``axi_clk``)
   * - ``schedule_store``
     - two 256x34 macros as one 512-entry table, and the 68-entry column table
   * - ``sequencer``
     - block state machine, which walks the layers, row-windows and circulants
       and forms the window, rotation and bank of each read, the bubbles, the
       iteration count and the termination
   * - ``posterior_memory``
     - four 256x256 banks, read select, four collision registers with tag
       compare and drain, in-flight scoreboard, write register, stream port
   * - ``barrel_shifter``
     - 32-lane cyclic rotation of 8-bit lanes, with one instance forward and one
       inverse
   * - ``check_node_lane``
     - one lane: phase 1 (Q, minimum search, a one-cycle recursion) and phase 2
       (R_new, P_new, parity and hard-decision change)
   * - ``check_message_memory``
     - twelve 256x256 macros, four wide by three deep
   * - ``intermediate_buffer``
     - four 64x64 register files as a 64-deep circular buffer of Q windows
   * - wrappers
     - ``sram_256x256``, ``sram_256x34``, ``regfile_64x64``, ``clock_gate``

Each group of 8 lanes owns one macro of each check-message depth group (three
macros) and one 64x64 register file (8 lanes x 8 bits). The four lane groups are
the physical unit of the floorplan.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - organization
   * - posterior banks
     - fakeram7_256x256
     - 4
     - one window per word
   * - check messages
     - fakeram7_256x256
     - 12
     - 4 wide (one per lane group) x 3 deep
   * - intermediate Q
     - fakeregfile_64x64
     - 4
     - one per lane group, both clocks on ``clk``
   * - schedule
     - fakeram7_256x34
     - 2
     - 512 entries of 34 bits

Posterior banks
~~~~~~~~~~~~~~~

Window w of column c is stored in bank (b_c + w) mod 4 at address
c x A + (w div 4), where A = ceil(W/4) and b_c is the column's base bank from
the column table. Base graph 1 at Z = 384 uses 68 x 3 = 204 words of each bank.

Check messages
~~~~~~~~~~~~~~

The records are stored by processing position. The m-th row-window that an
iteration processes (m counts from 0 at the first row-window of the first
layer) is stored in depth group m mod 3 at address m div 3, in the four macros
of that depth group, 256 bits of 8 lanes each. Base graph 1 at Z = 384 has
46 x 12 = 552 row-windows and needs 184 words of each macro. Two depth groups
(512 row-windows) would not hold it.

A record is read in the cycle in which its row-window's first circulant is
read. Its new record is written in the first cycle after phase 1, of the three
or more that it waits in the phase-2 stage, in which its depth group is not
being read. A macro is never read and written in one cycle, and an assertion
in ``check_message_memory`` checks this.

Intermediate buffer
~~~~~~~~~~~~~~~~~~~

Phase 1 writes each Q window at the write pointer, and phase 2 reads them back
in the same order at the read pointer. At most two rows of 19 windows are held,
well within the 64 entries.

Schedule table
~~~~~~~~~~~~~~

One base graph is loaded at a time, with 316 entries for base graph 1 or 197
for base graph 2. Entries 0 to 255 are held in the first macro and 256 to 511
in the second. The entries list the layers in base-graph row order and, within
a layer, the circulants in the order that the mapping script chose.

.. list-table:: Schedule entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - column
     - base-graph column c
   * - 11:7
     - q
     - shift div W
   * - 15:12
     - r
     - shift mod W
   * - 17:16
     - bank
     - base bank b_c of the column
   * - 18
     - first
     - first circulant of the layer
   * - 19
     - last
     - last circulant of the layer
   * - 20
     - end
     - last entry of the table
   * - 24:21
     - start
     - first row-window j0 of the layer (first entry only, else 0)
   * - 29:25
     - degree
     - degree d of the layer (first entry only, else 0)
   * - 33:30
     -
     - zero

The column table holds b_c for each of the 68 columns, so that the streams can
find the home bank of a column without searching the schedule. Both tables are
loaded over AXI4-Lite and kept through either reset.

The sequencer reads the schedule from a block's first beat on, ahead of its
window reads, and predicts where each row ends from the degree in the layer's
first entry. It keeps up with one read a cycle when every layer has a degree of
at least 3, as in both base graphs. The one prediction that fails, the table's
end when W = 1, is corrected within the iteration wait.

Any table that lists every circulant of the configured base graph and Z with
these fields is valid. The circulant order within a layer, j0 and the base
banks change the cycle counts only.

Schedule and banks
------------------

The sequencer processes, in every iteration, the layers in table order. Within
layer l it processes the row-windows j0, j0 + 1, ..., W - 1, 0, ..., j0 - 1, and
within each row-window it reads the circulants in entry order. It issues at most
one window read per cycle. The pipeline writes back at most one window per
cycle, a fixed number of cycles after phase 2 starts.

The offline mapping script orders the circulants of each row, picks each
layer's j0 to keep the in-flight stalls low, and chooses the base bank of each
column by the greedy, most-constrained-first mapping with register fallback of
"A Design Approach Dedicated to Pattern-Based and Conflict-Free Parallel Memory
System" (Briki, Chavet, Coussy and Martin, Section 3), so that the window read
and the window written back in one cycle seldom share a bank. The hardware
follows the table and resolves the rest at run time by these rules:

In-flight stall
   A read whose window has been read earlier and not yet written back is held.
   It can issue from the cycle after the one in which that write-back is issued.

Collision
   A write-back whose bank is read in the same cycle goes to a free collision
   register (bank, address, data). A write-back always invalidates a collision
   register that holds its address.

Collision stall
   A read is held when its bank is the bank of this cycle's write-back and all
   four collision registers are occupied. The write-back then goes to its bank.

Drain
   A collision register writes its window to its bank in a cycle in which that
   bank is neither read nor written back. Where several wait for one bank, the
   lowest-numbered goes first.

Read select
   A read whose bank and address match an occupied collision register takes the
   register's data instead of the bank's.

Layer-change bubbles
   Where a layer of degree d_prev is followed by one of smaller degree d_next,
   the first read of the new layer is issued at least d_prev - d_next cycles
   later than the cycle after the previous layer's last read. Only one
   row-window is then ever in phase 2, and the write-backs of two row-windows
   never fall in one cycle.

Iteration wait
   The first read of an iteration is issued only after the previous iteration's
   termination test has been decided.

The Murphi models of :doc:`model_checking` settled four points of these
rules:

* The read select compares against, and takes data from, the collision
  registers as they stand in the cycle after the read's issue edge. A register
  can drain at the next edge, so a pipeline station added ahead of the select
  must capture the register's data at the same edge as the bank's word.
* The collision stall and the scoreboard-full hold count the registers and
  entries occupied at the start of the cycle. A register that drains or is
  invalidated in a cycle is not free for that cycle's write-back. A write-back
  first invalidates a register holding its address and then takes the lowest
  free one.
* The scoreboard must hold at least the largest row degree, or a row can
  deadlock against its own write-backs. Its 32 entries hold a row of 19.
* The iteration wait alone does not order the next iteration's first read
  after the last write-back (at a loop latency of 9 the last write-back comes
  one cycle after that read). The in-flight stall orders it.

The mapping script models these rules cycle by cycle and reports, for every
table, the cycles per iteration, the bubbles, the in-flight stalls and the peak
collision-register occupancy, which must not exceed four. Base graph 1 at
Z = 384 needs 316 x 12 = 3,792 reads and 31 bubbles an iteration, so the stalls
and the iteration wait may cost at most 677 cycles against the 4,500-cycle
bound. The same rules are model-checked in Murphi (see Verification).

Pipeline and loop latency
-------------------------

The loop latency is counted from the clock edge that issues the read of a
row-window's last circulant to the edge that issues the write-back of that
row-window's first circulant. The bound is 15 cycles without contention, and
the design takes 9.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 0
     - bank read issued (last circulant)
     - bank channel
   * - 1
     - bank data, collision-register select, read register
     - bank channel
   * - 2
     - forward rotation, rotated register
     - bank channel
   * - 3
     - transport to the lane row, lane input register
     - lane row
   * - 4
     - phase 1: Q, minimum search, Q register
     - lane row
   * - 5
     - record final; Q written to the intermediate buffer; intermediate-buffer
       read of the first circulant issued
     - lane row
   * - 6
     - phase 2: R_new, P_new, lane output register
     - lane row
   * - 7
     - transport to the bank channel, gather register
     - bank channel
   * - 8
     - inverse rotation, write register
     - bank channel
   * - 9
     - bank write issued (first circulant)
     - bank channel

Circulant i of a row-window is in phase 1 four cycles after its read, and in
phase 2 d + 5 - (its read delay) cycles later. Phase 2 and the write-back
never stall. A window is in flight for d + 8 cycles when its row was read
without a stall, so the scoreboard holds at most 32 windows. A read is also
held while the scoreboard is full.

Block sequence
--------------

A block passes through these states:

.. list-table::
   :header-rows: 1

   * - state
     - action
     - ends when
   * - idle
     - ``llr_ready`` asserted while enabled and no table access is pending
     - the first beat is accepted
   * - load
     - each beat is written to its bank
     - the beat with ``llr_last`` is accepted
   * - decode
     - iterations
     - the termination test ends the decode
   * - flush
     - remaining write-backs and collision registers drain
     - scoreboard and collision registers are empty
   * - output
     - hard decisions of the systematic columns, then the status word
     - the status word is accepted

A block whose beat count differs from 68W (base graph 1) or 52W (base graph 2)
at its ``llr_last`` is discarded from the load state without decoding, and the
length-error interrupt bit is set. Beats past the expected count are accepted
and dropped. Busy is the span from the first accepted beat to the accepted
status word, or to the discarding beat.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - period (shift)
   * - ``clk``
     - input port
     - 0.889 ns
     - 10 ns
   * - ``axi_clk``
     - input port, the processor's divide-by-two of ``clk``
     - 1.778 ns, generated from ``clk`` with -divide_by 2
     - 10 ns, generated from ``clk`` with -divide_by 1

Both clocks are derived from one source and are phase-aligned at the block's
pins, so every crossing between them is timed as a synchronous path. Setup
uncertainty is 25 ps and hold uncertainty 8 ps in both modes. The largest skew
between the two clock pins that the block's timing allows is given in
:doc:`integration` (Clocks).

Crossings between the domains use levels that stay stable for at least one
``axi_clk`` period. Events from ``clk`` to ``axi_clk`` are held for two ``clk``
cycles, so exactly one ``axi_clk`` edge sees them. Requests from ``axi_clk`` to
``clk`` are detected as a rising edge in the ``clk`` domain.

Resets are synchronous and active low: ``rst_n`` for the ``clk`` domain and
``axi_rst_n`` for the ``axi_clk`` domain. Both are asserted together at
power-up for at least 4 ``clk`` cycles. Either can also be asserted alone.

* A core reset alone aborts a decode, empties both streams, clears the result
  and performance registers, and keeps the AXI registers and both tables.
  While the core is in reset ``llr_ready`` and ``hd_valid`` are low, and table
  accesses over AXI4-Lite that are decided then are answered with SLVERR and
  change nothing.
* An AXI reset alone returns the AXI registers to their defaults and clears the
  interrupt. A running decode completes with the configuration that it captured
  at its first beat. The AXI4-Lite ready and valid outputs fall at edge a (see
  AXI reset) and stay low until the first cycle after ``axi_rst_n`` rises.

Core reset
~~~~~~~~~~

``rst_n`` has an input budget of 445 ps, too little to reach registers across
the block. It is sampled by one flip-flop beside its pin (the pin register),
which drives one flip-flop in each ``clk`` unit with a reset (the unit reset
registers of ``sequencer``, ``llr_input``, ``hd_output``, ``posterior_memory``,
``check_message_memory`` and ``intermediate_buffer``). Every ``clk`` register
with a synchronous reset takes it from its unit's reset register. The stream
port registers ``llr_ready``, ``hd_valid`` and ``hd_last`` are in addition held
in reset while the pin register is low. No logic reads ``rst_n`` directly, so
the pin has one load and each stage has a full cycle to reach its loads. Both
stages are ordinary scan flip-flops without a reset of their own, so they hold
X after power-up until ``rst_n`` has been low for two edges.

``schedule_store``, ``barrel_shifter`` and ``check_node_lane`` have no unit
reset register, because they hold nothing that a reset must clear. The barrel
shifter is combinational, and the lanes hold data only, loaded through gates
whose enables come from the sequencer. ``schedule_store`` holds the tables,
which both resets keep, and its access registers are loaded in every cycle from
the table pulses of ``axi_lite_slave`` and the sequencer's fetch, which are
reset in their own units.

Edge k is the first ``clk`` edge that samples ``rst_n`` low and edge m the
first that samples it high again. The stream ports close one cycle after the
pin, and the core reset acts two cycles after it (RESET_LATENCY = 2). The core
registers take the reset at as many edges as ``rst_n`` was sampled low, so a
pulse of one cycle is enough.

.. list-table::
   :header-rows: 1

   * - ``clk`` edges
     - core registers
     - ``llr_ready``, ``hd_valid`` and ``hd_last``
   * - k
     - run on
     - run on
   * - k + 1
     - run on
     - fall
   * - k + 2 to m + 1
     - take their reset values
     - held low
   * - m + 2
     - first edge out of reset
     - ``llr_ready`` can rise
   * - m + 3
     - running
     - the first beat can be handshaken

Neither stream takes a transfer at an edge at which its unit takes the reset.
The last transfers are handshaken at edge k + 1, with these outcomes:

* A beat handshaken at edge k or k + 1 is taken by ``llr_input`` and lost with
  the block that the reset aborts.
* A status word accepted at edge k or earlier raises the done event. One
  accepted at edge k + 1 completes the hard-decision stream, but the sequencer
  takes the reset at the next edge and raises no done event.
* A block discarded by an ``llr_last`` beat accepted at edge k or earlier
  raises the length-error event. One discarded at edge k + 1 raises none.

An event from ``clk`` to ``axi_clk`` that has begun is not cut short. Its second
cycle is not cleared by the reset, so exactly one ``axi_clk`` edge sees it.
RESULT is written at the edge at which the done event begins and is cleared at
edge k + 2 with the other core registers, so the done event of a status word
accepted at edge k finds RESULT already cleared.

STATUS bit 1 (core in reset) is a register in the sequencer that is set at edge
k + 2 and cleared at edge m + 2. An ``axi_clk`` edge E therefore sees it set
when k + 3 <= E <= m + 2. A table commit or fetch is decided at the
``axi_clk`` edge two ``axi_clk`` cycles after its handshake, on the same
sample, so it is answered with SLVERR exactly when a STATUS read handshaken at
that edge would read bit 1 set. An access decided OKAY is carried out in full,
even when its macro write falls inside the core reset, because the tables have
no reset.

AXI reset
~~~~~~~~~

``axi_rst_n`` resets only the ``axi_clk`` registers beside the south pins,
whose input budget is 890 ps, and it is used directly without a pin register.
Edge a is the first ``axi_clk`` edge that samples it low and edge a' the first
that samples it high again. The AXI4-Lite ready and valid outputs are
registers, so they fall at edge a, and a transfer can still be handshaken at
edge a. Such a transfer is dropped. It gets no response and changes no register
or table, and the master must therefore be reset with ``axi_rst_n``. Refusing
it would need a path from ``axi_rst_n`` to the ready outputs, for which the
890 ps input and 890 ps output budgets leave no time in the 1,778 ps
``axi_clk`` period. A table access whose commit or fetch pulse was raised
before edge a is carried out, but its response is lost.

CONTROL and CONFIG take their defaults at edge a. ``llr_ready`` samples
CONTROL.enable before that edge, so a first beat can still be handshaken at
``clk`` edge a + 1, and its block takes the CONFIG defaults. A first beat
handshaken at edge a takes CONFIG as it was written. A write that clears
CONTROL.enable acts one ``clk`` edge late in the same way.

Clock gates
~~~~~~~~~~~

In the ``clk`` domain every clock-gate enable is a register with the reset
value 0, so every gate is closed while the core is in reset. The flip-flops
behind these gates hold data only and have no reset. In ``axi_lite_slave`` the
gates in front of SCHED_LO, SCHED_INDEX and COLUMN_INDEX have the asserted
reset ORed into their registered enable, because a closed gate would otherwise
keep the old value (or X after power-up) through the reset. These registers
take their reset values from a registered copy of the reset. They take the
reset at the ``axi_clk`` edges from the one after edge a up to edge a', one
edge after the other AXI registers and one edge longer, and after edge a' they
load only for an access. CONFIG loads through enable multiplexers instead, to
take its defaults at edge a.

Modes
~~~~~

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop
(SDFH, with an inverting output), stitched by location into 16 chains on
``clk`` and one on ``axi_clk``. After the clock tree the chains are stitched
again leaf by leaf, so that consecutive flip-flops mostly share a leaf buffer
and the shift paths need few hold buffers. Clock gates are instantiated through
``clock_gate`` (ICG cell, test enable on ``scan_en``) on every register group
with an enable: lane phase registers, rotator stages, collision registers,
record registers and configuration.

Floorplan
---------

The outline is a 3:2 rectangle sized for 48% starting utilization (standard
cells and macros over the core). The macros cover 46,374 um2 (16 x 2,793,
4 x 234 and 2 x 375), and the logic was estimated at 7,000 um2, which gives a
core of about 408 x 272 um. The outline is fixed at RTL freeze from the
measured synthesis area: 7,091 um2 of cells give a core of 408.78 x 272.43 um
and a die of 413.10 x 276.75 um.

* The check-message array, three rows by four columns, is placed flush with
  the north edge and turned R90 so that its pins face south. Column g serves
  lane group g. The rows are 6 um apart so that the upper rows' pins reach the
  lanes on M5 and M7 over the lower macros.
* The lane row runs across the middle as four groups of 8 lanes, each under
  its column, with its 64x64 register file at the top of the group (pins
  facing south).
* A band below the lane row holds the distribution and gather buses with their
  repeaters and register stations.
* The four posterior banks form a 2 x 2 cluster in the south centre. The upper
  pair is R90 (pins facing south) and the lower pair is that orientation
  mirrored top to bottom (pins facing north), so that bit i of every bank lies
  at the same x. All pins face a 30 um channel that holds the read select, the
  collision registers, the scoreboard, both rotators and the write register.
  R270 is not used there, because it reverses the bit order and would send all
  512 data bits across the channel's midline.
* ``llr_input`` is placed in the south-west, near the west pins.
* The two schedule macros are stacked east of the banks with their pins facing
  west, between the sequencer's fetch queue in the bank channel and
  ``axi_lite_slave``, which loads the tables from the south pins.
* ``hd_output`` is placed in the south-east near the east pins, and
  ``axi_lite_slave`` near the south pins.

Macros sit on the manufacturing grid with halos, and narrow channels carry soft
placement blockages, as do the strips between the outer array columns and the
core's sides. The kit's macro pins are 24 nm squares on M4, which the router
cannot reach once the macro is turned, so the turned macros are placed with a
view whose signal pins are longer along the edge, centred on the kit's pin, and
each turned macro is moved by less than half an M5 pitch so that the M5 tracks
inside each pin lie as far from its ends as they can. The register file's pins
are 48 nm long and have their centre on a track. The 256x256's pins (144 nm
apart) are 96 nm long, and their two tracks lie 24 nm inside their ends. Where
a detailed-routing worker's edge cut a pin whose ends lay on tracks, the worker
kept only the track on the end, where a via does not fit, and stopped
(DRT-0255, runs F and G).

Signals route on M1 to M7. M7 is vertical with a 64 nm pitch, and tracks 16 to
23 of every 24, counted from the first M7 track at the die's west edge, are
reserved for the top level. They carry no shape of the block, routing blockages
keep the router off them, and the LEF abstract leaves them open.

Power grid
----------

The grid consists of M1 follow-pin rails, M5 vertical and M6 horizontal straps
over the standard-cell area, and M8 horizontal and M9 vertical straps above
them. A macro's supply pins are M4 stripes every 0.768 um, which run vertical,
parallel to M5, once the macro is turned by 90 degrees. Each turned macro
therefore gets a grid of its own whose M6 straps cross its stripes, with
stacked vias to M4. M7 carries only the via stacks from M6 to M8, placed on
unreserved tracks. The block's supply pins are its M9 straps, two 1.6 um straps
of each net 2.7 um apart in every 10.8 um pitch. A band along each
turned macro's pin row, 0.8 um outside its edge and 0.3 um inside, carries no
supply via and no M5 strap, so that every pin is reached by an M5 wire from
outside. Where an M8 strap crossed a pin row, its via stacks took the pins'
tracks. M6 and M8 straps pass over the band.

For IR analysis the macros draw 6 mW (256x256), 2 mW (64x64) and 1 mW (256x34),
106 mW in all, and the logic about 40 mW. Sign-off adds to each macro's figure
the internal energy that its Liberty view gives for the workload's accesses,
which this estimate left out. In run I2 that came to 84.4 mW more (3.3 mW for
each 256x256, 6.3 mW for each register file and 3.2 mW for each schedule
macro), so the block drew 233.7 mW with 43.3 mW of logic, against 146 mW here.
Each register file then draws about 8.3 mW, which is why the drop peaks at the
register files.

The supply is fed from the processor's bumps, which form a 50 um grid for each
rail with VDD and VSS offset by half a pitch. Each bump is a 16 um pad, given
to sign-off as points along the M9 straps beneath it. Static drop is at most 3%
per rail at SS (18.9 mV of 0.63 V), at the power of that corner.

Timing budgets
--------------

At the slow corner a stage has 889 - 25 = 864 ps before OCV. The macros have a
typical view only and take a 10% derate. Their read data comes about 240 ps
after the clock, and setup and hold at their inputs are about 55 ps. The macro
clock pins are driven from an early branch, at least 55 ps ahead of the
register mean at the fast corner (about 100 to 120 ps at the slow corner), so
that their hold is met with few buffers and their read paths gain the lead.
Every macro input and clock-gate enable is driven straight from a flip-flop,
since the lead comes off every path into a macro.

The clock tree's targets follow from these budgets. OCV takes 5% of the
launch and capture insertion below their common point, so at about 300 ps of
uncommon insertion on each side a path at SS loses about 30 ps. At FF the
shortest register-to-register path (clock to output of an SDFH and a short
wire, about 35 ps) covers the 8 ps hold uncertainty and the flip-flop's hold
time only while the two leaves are less than about 25 ps apart, and every
pair further apart needs hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - register insertion at SS
     - at most 650 ps from the ``clk`` pin
     - OCV on the uncommon part at most about 30 ps of a stage
   * - register spread at FF
     - at most 25 ps
     - short paths meet hold without buffers
   * - register spread at SS
     - at most 88 ps, and port registers within 44.45 ps of the mean at every
       corner
     - sign-off's port-register window (5% of the period)
   * - macro lead at FF
     - at least 55 ps at every macro pin
     - the macros' 50 ps input hold with the 10% derate
   * - hold buffers in the final database
     - fewer than 3,000
     - scan links between leaves and the few short paths left over

Every clock gate is cloned for each cluster of about 20 of its flip-flops and
placed at it, so that a gated flip-flop sits one gate below the tree, as an
ungated one sits below its leaf buffer. The tree builder still balances gated
and ungated branches only coarsely. After the tree is built, each leaf net is
padded with delay buffers towards the 95th percentile of the leaf arrivals at
the fast corner, and where the farthest macro pin would lead by less than
80 ps the register tree is delayed as a whole. The other macro pins
are then padded to that lead. A leaf that is more than 22 ps early at SS, half
of the port-register window, gets the pads that best balance it at both
corners, and the tree stage reports the port registers' offsets from their
clock's mean at each corner.

Port registers are placed at their pins. An input port whose path fails after
the tree gets a buffer beside it before timing repair, because the resizer does
not rebuffer a net that a port drives. Setup and hold are repaired after the
tree and after global routing. A last repair on extracted parasitics runs as an
ECO stage on the routed database, which places only new and resized cells and
routes again only the nets whose pins changed. SLVT cells are at most 35% of
the cells. LVT is the primary flavour, including flip-flops and clock
buffers.

Verification
------------

A bit-accurate Python model decodes with the quantization above and gives the
expected hard decisions, iteration counts and status words for the bench's
cases. The posterior memory's ordering rules are model-checked in Murphi
(:doc:`model_checking`). The self-checking top-level testbench is written from
this document and :doc:`interface`, and its sustained workload (base graph 1, Z
= 384, back-to-back blocks) prints ``FIGURE iteration_cycles N`` and ``FIGURE
loop_latency_cycles N`` from the performance registers and fails above 4,500 or
15. Every decoded block's performance registers are also compared exactly with
the figures that the reference model derives from the mapping script's cycle
model, and the loop latency with the design's 9 cycles.
