Interface
=========

``ldpc_core`` has two clocks, an LLR input stream, a hard-decision output
stream, an AXI4-Lite slave with an interrupt, and scan ports. Every signal is
active high except the resets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - south
     - core reset, synchronous, active low
   * - ``axi_clk``
     - 1
     - in
     -
     - south
     - AXI4-Lite clock, ``clk`` divided by two outside the block
   * - ``axi_rst_n``
     - 1
     - in
     - ``axi_clk``
     - south
     - AXI reset, synchronous, active low
   * - ``llr_data``
     - 192
     - in
     - ``clk``
     - west
     - one window: lane k in bits 6k+5 to 6k, 6-bit two's complement
   * - ``llr_valid``
     - 1
     - in
     - ``clk``
     - west
     - beat valid
   * - ``llr_last``
     - 1
     - in
     - ``clk``
     - west
     - last beat of a block
   * - ``llr_ready``
     - 1
     - out
     - ``clk``
     - west
     - beat accepted when high with ``llr_valid``
   * - ``hd_data``
     - 32
     - out
     - ``clk``
     - east
     - hard decisions of one window (bit k for lane k), or the status word
   * - ``hd_valid``
     - 1
     - out
     - ``clk``
     - east
     - beat valid
   * - ``hd_last``
     - 1
     - out
     - ``clk``
     - east
     - marks the status word, the last beat of a block
   * - ``hd_ready``
     - 1
     - in
     - ``clk``
     - east
     - beat accepted when high with ``hd_valid``
   * - ``s_axi_awaddr``
     - 8
     - in
     - ``axi_clk``
     - south
     - write address (byte address)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1
     - in, out
     - ``axi_clk``
     - south
     - write address handshake
   * - ``s_axi_wdata``
     - 32
     - in
     - ``axi_clk``
     - south
     - write data
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``axi_clk``
     - south
     - write strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1
     - in, out
     - ``axi_clk``
     - south
     - write data handshake
   * - ``s_axi_bresp``
     - 2
     - out
     - ``axi_clk``
     - south
     - write response: 00 OKAY, 10 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1
     - out, in
     - ``axi_clk``
     - south
     - write response handshake
   * - ``s_axi_araddr``
     - 8
     - in
     - ``axi_clk``
     - south
     - read address (byte address)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1
     - in, out
     - ``axi_clk``
     - south
     - read address handshake
   * - ``s_axi_rdata``
     - 32
     - out
     - ``axi_clk``
     - south
     - read data
   * - ``s_axi_rresp``
     - 2
     - out
     - ``axi_clk``
     - south
     - read response: 00 OKAY, 10 SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1
     - out, in
     - ``axi_clk``
     - south
     - read data handshake
   * - ``irq``
     - 1
     - out
     - ``axi_clk``
     - south
     - interrupt, high while an enabled interrupt bit is set
   * - ``scan_en``
     - 1
     - in
     -
     - north
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - 17
     - in
     -
     - north, chain 16 south
     - scan chain inputs; chain 16 is on ``axi_clk``
   * - ``scan_out``
     - 17
     - out
     -
     - north, chain 16 south
     - scan chain outputs

``scan_en`` is low in functional operation. The RTL ties ``scan_out`` low, and
the chains are stitched after synthesis.

LLR stream
----------

A block is 68W beats for base graph 1 or 52W beats for base graph 2, where W is
the configured Z/32. Beat number cW + w carries window w of column c, and lane
k of the beat holds LLR w + Wk of column c. All columns are carried, punctured
and filler positions included as the rate dematcher sets them. ``llr_last``
marks the block's last beat.

``llr_ready`` is high only in these cases, and never from the ``clk`` edge
after ``rst_n`` is first sampled low until the core has left reset (see
Resets):

* The core is idle, CONTROL.enable is set, and no table access holds it off
  (see Table access). The next accepted beat is the first of a block, and the
  configuration is captured from CONFIG as it stood in the cycle before.
* The core is loading a block. Every beat up to and including the one with
  ``llr_last`` is accepted, whatever the count. ``llr_ready`` stays high in
  every cycle of the load.

``llr_ready`` falls in the cycle after the beat with ``llr_last`` is accepted
and stays low until the block has been output or discarded. A block whose beat
count at ``llr_last`` differs from the configured count is discarded without
decoding, IRQ_STATUS.length_error is set, and the core returns to idle. Beats
past the configured count are accepted and dropped. A core reset in the middle
of a block therefore loses that block, and the remaining beats up to its
``llr_last`` arrive as a short block, which is discarded in the same way. The
next block is decoded normally.

The remainder is discarded only because its count differs from the configured
count. If CONFIG is written while the aborted block is loading, the remainder
can match the new count, and it is then decoded as a block of the new
configuration. The source should therefore be reset together with ``rst_n``,
or CONFIG left unchanged until the remainder has been discarded.

Hard-decision stream
--------------------

After decoding, the core sends Kb x W beats, where Kb is 22 for base graph 1 and
10 for base graph 2, and then the status word. Beat number cW + w carries the
hard decisions of window w of column c, and bit k is 1 when the decoded LLR
w + Wk of column c is negative. ``hd_last`` is high with the status word only.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - iterations performed (1 to 63)
   * - 7:6
     - zero
   * - 8
     - converged, set when the last iteration passed every parity check with no
       hard decision changed
   * - 31:9
     - zero

Once raised, a beat stays on ``hd_data`` until it is accepted. Back-pressure on
either stream delays the core and changes no result. ``hd_valid`` is low while
the core is in reset. A core reset during the output withdraws ``hd_valid``
without an ``hd_last``, and nothing in the stream marks the cut, so the sink
must be reset together with ``rst_n`` or drop the partial block.

Registers
---------

The registers are 32 bits wide and are addressed in bytes. An address whose
bits 1:0 are not 00 is an unused address. Reads of unused addresses return zero
with OKAY, and writes to them change nothing and return OKAY. Writes to
read-only registers change nothing and return OKAY. A write whose
``s_axi_wstrb`` is not 1111 changes nothing and returns SLVERR. Fields not
listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CONTROL
     - read/write
     - 0x00000000
     - bit 0 enable, which lets the core accept the first beat of a block;
       clear while CONFIG's base graph or W or a table changes (see Table
       access)
   * - 0x04
     - CONFIG
     - read/write
     - 0x01080B00
     - see CONFIG fields
   * - 0x08
     - STATUS
     - read
     - 0x00000000, bit 1 set while the core is in reset
     - bit 0 busy (from the first accepted beat to the accepted status word or
       the discard), and bit 1 core in reset (seen set by the ``axi_clk`` edges
       from k + 3 to m + 2, see Resets)
   * - 0x0C
     - IRQ_STATUS
     - read, write 1 to clear
     - 0x00000000
     - bit 0 done (status word accepted), and bit 1 length_error (block
       discarded). An event at the edge of a write that clears its bit leaves
       the bit set.
   * - 0x10
     - IRQ_ENABLE
     - read/write
     - 0x00000000
     - bits 1:0, one for each IRQ_STATUS bit
   * - 0x14
     - RESULT
     - read
     - 0x00000000
     - status word of the last block output
   * - 0x18
     - ITERATION_CYCLES
     - read
     - 0x00000000
     - bits 15:0, the longest iteration of the last decoded block, in cycles
   * - 0x1C
     - LOOP_LATENCY
     - read
     - 0x00000000
     - bits 4:0, the longest loop latency measured in the last decoded block
   * - 0x20
     - DECODE_CYCLES
     - read
     - 0x00000000
     - bits 19:0, the cycles from the first read to the end of the last
       decoded block's termination test, both counted
   * - 0x24
     - SCHED_INDEX
     - read/write
     - 0x00000000
     - bits 8:0, the schedule entry for the next access
   * - 0x28
     - SCHED_LO
     - read/write
     - 0x00000000
     - A write holds bits 31:0 of the entry to commit. A read returns bits
       31:0 of the entry at SCHED_INDEX, fetched by this read.
   * - 0x2C
     - SCHED_HI
     - read/write
     - 0x00000000
     - A write holds bits 33:32 of the entry in bits 1:0 and commits the
       entry. A read returns bits 33:32 of the entry fetched by the last
       SCHED_LO read.
   * - 0x30
     - COLUMN_INDEX
     - read/write
     - 0x00000000
     - bits 6:0, the column for the next column-table access. At 68 to 127,
       COLUMN_BANK reads 0, a commit changes no column and returns OKAY, and
       the index steps on to 127 and then to 0.
   * - 0x34
     - COLUMN_BANK
     - read/write
     -
     - A write holds the base bank of the column at COLUMN_INDEX in bits 1:0
       and commits it. A read returns the base bank of the column at
       COLUMN_INDEX.

.. list-table:: CONFIG fields
   :header-rows: 1

   * - bits
     - field
     - values
   * - 0
     - base graph
     - 0 for base graph 1, 1 for base graph 2
   * - 11:8
     - W - 1
     - values above 11 are stored as 11
   * - 21:16
     - maximum iterations
     - 0 is stored as 1
   * - 27:24
     - offset beta
     -

An iteration spans the cycles from the one in which its first read issues to
the one in which its termination test is decided, both counted. The loop
latency is measured on the first row-window of every iteration, from the cycle
that issues the read of its last circulant to the cycle that issues the
write-back of its first. The performance registers clear when the block enters
the decode state, after its last beat, so they hold the previous block's
figures through the next block's load. RESULT, ITERATION_CYCLES, LOOP_LATENCY,
DECODE_CYCLES and STATUS are held in the ``clk`` domain. A core reset clears them, and an AXI reset does
not. IRQ_STATUS takes a done or length-error event within four ``axi_clk``
cycles of the ``clk`` edge at which the status word or the discarding beat is
accepted.

Table access
------------

A write of SCHED_HI commits the 34-bit entry {SCHED_HI bits 1:0, SCHED_LO}
at SCHED_INDEX, which then increments (511 wraps to 0). A read of SCHED_LO
fetches the entry at SCHED_INDEX, returns its low 32 bits and keeps its upper
bits for SCHED_HI, without moving the index. A write of COLUMN_BANK commits the
bank of the column at COLUMN_INDEX, which then increments (67 wraps to 0). A
read of COLUMN_BANK is an ordinary register read, which returns the stored bank
without moving the index, with OKAY at any time.

These commits and fetches are decided at the ``axi_clk`` edge two ``axi_clk``
cycles after their handshake, and reach the tables only if the core is then
idle and out of reset. Otherwise each of them is answered with SLVERR and
changes no table entry, no index and no staged data. An access
decided OKAY is carried out in full, even if a core reset begins after the
decision. After a block, a table access decided at ``axi_clk`` edge D is
answered OKAY when the block's status word was accepted at ``clk`` edge D - 2
or earlier, and SLVERR when it was accepted at D - 1 or later; the same holds
for the beat that discards a block.

At a block's first beat, CONFIG's base graph and W must match both tables, and
both must be completely loaded. Software clears CONTROL.enable before it
changes the base graph or W or loads a table, and sets it after the last
commit. A block started otherwise has undefined results and may not end before
a core reset. To load tables for the next block, software therefore clears
CONTROL.enable, waits for the done or length-error interrupt of a block that
has already started, loads the tables, and then sets CONTROL.enable.

Where a table access and the first beat of a block can meet, the table access
wins. The slave first sees an access at the ``axi_clk`` edge at which it
samples the access's valid signals while idle, one ``axi_clk`` edge before the
handshake. ``llr_ready`` is held low from the ``clk`` edge after the slave first
sees the access until the ``clk`` edge after the access ends, which is its decision
edge when it is refused and the end of its commit or fetch pulse when it is
carried out. The access is decided with the busy state of the core at its
decision edge. A decode therefore always runs on the tables as they stood at
its first beat.

Writes to CONFIG and CONTROL are accepted at any time. A running block keeps the
configuration that it captured, and CONTROL.enable only holds off the next
block.

AXI4-Lite
---------

The slave accepts one transaction at a time. A write is waiting while both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high. A write is accepted when both
are high, and a read is accepted when ``s_axi_arvalid`` is high and no write is
waiting. A register write takes effect at its handshake edge, which also raises
its response. The response of a register access follows within two ``axi_clk``
cycles, and that of a table access within six, counted from the handshake edge
to the edge that raises ``s_axi_bvalid`` or ``s_axi_rvalid``. ``s_axi_bvalid``
and ``s_axi_rvalid`` stay high until accepted. The next transaction is
handshaken two ``axi_clk`` edges after the previous response's handshake at the
earliest.

Interrupt
---------

``irq`` is high while (IRQ_STATUS and IRQ_ENABLE) is not zero. It is driven from
a register in the ``axi_clk`` domain.

Resets
------

The reset paths and the reasons for these edges are given in
:doc:`specification` (Clocks, resets and modes). Edge k is the first ``clk``
edge that samples ``rst_n`` low and edge m the first that samples it high
again. Edge a is the first ``axi_clk`` edge that samples ``axi_rst_n`` low and
edge a' the first that samples it high again.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` and ``axi_rst_n`` together
     - Every register and state returns to its reset value. The tables keep
       their contents, which are unknown after power-up until loaded.
   * - ``rst_n`` alone
     - The decode is aborted and both streams are emptied. RESULT, STATUS and
       the performance registers are cleared, and the AXI registers, interrupt
       bits and both tables are kept. Table accesses decided while STATUS bit 1
       is set are answered with SLVERR.
   * - ``axi_rst_n`` alone
     - The AXI registers return to their reset values and ``irq`` falls. The
       AXI4-Lite ready and valid outputs fall at edge a and stay low until the
       first cycle after ``axi_rst_n`` rises, and a transaction in progress is
       dropped. A running decode completes
       with its captured configuration, and its done event is lost if it falls
       in the reset.
   * - ``rst_n`` falls (edge k)
     - ``llr_ready``, ``hd_valid`` and ``hd_last`` fall at edge k + 1, and the
       core registers take the reset from edge k + 2 on. A beat handshaken at
       edge k or k + 1 is lost with the aborted block. A status word accepted
       at edge k or earlier raises the done event, and one accepted at edge
       k + 1 completes the stream without a done event. An ``llr_last`` beat
       of the wrong count accepted at edge k or earlier raises the length-error
       event, and one accepted at edge k + 1 raises none. An event that has
       begun lasts its two ``clk`` cycles. RESULT is cleared at edge k + 2.
   * - ``rst_n`` rises (edge m)
     - The core registers still take the reset at edges m and m + 1 and leave
       it at edge m + 2. ``llr_ready`` rises at edge m + 2 when CONTROL.enable is
       set and no table access holds it off, so the first beat of a block can
       be handshaken at edge m + 3. STATUS
       bit 1 is seen set up to the ``axi_clk`` edge at m + 2, and a table
       access decided at a later edge is answered normally.
   * - a transfer handshaken at edge a
     - The ready outputs were set before edge a, so the handshake takes place.
       The transfer is dropped without a response and changes no register or
       table, so the master must be reset with ``axi_rst_n``. A table access
       whose commit or fetch pulse was raised before edge a is carried out
       without a response.
   * - a first beat near edge a
     - A first beat handshaken at ``clk`` edge a takes CONFIG as written, and
       one handshaken at ``clk`` edge a + 1 (``llr_ready`` still high from the
       old CONTROL.enable) takes the CONFIG defaults.
   * - first cycle after ``axi_rst_n`` rises
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` may rise in
       that cycle, and an access then is handled normally.
