Unit interfaces
===============

The units meet at the interfaces below. The decode engine (``sequencer``,
``posterior_memory``, ``barrel_shifter``, ``check_node_lane``,
``check_message_memory``, ``intermediate_buffer``) is joined inside
``ldpc_core``, and its internal signals follow the pipeline table of
:doc:`specification`. Names ending in ``_n`` are active low. All units but
``axi_lite_slave`` run on ``clk``. The ``rst_n`` input of a ``clk`` unit is
that unit's own reset, the output of its unit reset register in ``ldpc_core``,
two ``clk`` cycles behind the ``rst_n`` pin. The ``pin_rst_n`` input of
``llr_input`` and ``hd_output`` is the pin register's output, one cycle behind
the pin, and resets their port registers as well.

Clock gate
----------

.. code-block:: systemverilog

   module clock_gate (
     input  logic clk,
     input  logic enable,       // a register; in axi_lite_slave ORed with the asserted reset
     input  logic test_enable,  // scan_en
     output logic gated_clk
   );

The wrapper instantiates the kit's ICG cell (ICGx1_ASAP7_75t_L: CLK, ENA, SE,
GCLK).

Configuration and status
------------------------

``axi_lite_slave`` drives the live configuration (``cfg_*``). ``llr_input``
takes it at every edge at which a first beat can be accepted, so the block's
copy (``block_*``) holds the configuration of the block's first beat from that
beat until the core is idle again.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``cfg_enable``
     - 1
     - ``axi_lite_slave``
     - ``llr_input``
     - CONTROL.enable
   * - ``cfg_base_graph``, ``block_base_graph``
     - 1
     - ``axi_lite_slave``, ``llr_input``
     - ``llr_input``, engine, ``hd_output``
     - 0 for base graph 1, 1 for base graph 2
   * - ``cfg_lift``, ``block_lift``
     - 4
     - as above
     - as above
     - W - 1 (0 to 11)
   * - ``cfg_max_iterations``, ``block_max_iterations``
     - 6
     - as above
     - as above, engine
     - 1 to 63
   * - ``cfg_offset``, ``block_offset``
     - 4
     - as above
     - as above, engine
     - beta
   * - ``core_busy``
     - 1
     - ``sequencer``
     - ``axi_lite_slave``
     - register; high from the first accepted beat to the accepted status word
       or the discard
   * - ``core_idle``
     - 1
     - ``sequencer``
     - ``llr_input``
     - register; the block state is idle
   * - ``core_in_reset``
     - 1
     - ``sequencer``
     - ``axi_lite_slave``
     - register; the sequencer's ``rst_n`` was low at the last ``clk`` edge,
       so it is set at edge k + 2 and cleared at edge m + 2 (edges as in
       the specification), one edge behind the core registers' reset
   * - ``core_result``
     - 32
     - ``sequencer``
     - ``axi_lite_slave``
     - RESULT register
   * - ``core_iteration_cycles``, ``core_loop_latency``, ``core_decode_cycles``
     - 16, 5, 20
     - ``sequencer``
     - ``axi_lite_slave``
     - performance registers
   * - ``event_done``, ``event_length_error``
     - 1
     - ``sequencer``
     - ``axi_lite_slave``
     - high for exactly two ``clk`` cycles, so that one ``axi_clk`` edge sees
       each event; none begins while ``rst_n`` is low, and one that has begun
       is not cut short

Table access
------------

``axi_lite_slave`` decides each table access (OKAY when the core is neither busy
nor in reset, else SLVERR) at an ``axi_clk`` edge E, two ``axi_clk`` cycles after
it accepted the access, and for an OKAY access raises ``sched_commit``,
``sched_fetch`` or ``column_commit`` for exactly one ``axi_clk`` cycle from E.
``table_hold`` is high from the acceptance until that pulse has fallen.
``schedule_store`` registers the access at the first ``clk`` edge that sees the
pulse high (a rising-edge detector with a flop that needs no reset), and the
macros perform it at the next edge. A fetch's data is valid on
``sched_fetch_data`` from the second ``clk`` edge after the pulse is first seen,
and ``axi_lite_slave`` takes it at the second ``axi_clk`` edge after E. The
index registers live in ``axi_lite_slave`` and increment there after an OKAY
commit.

.. code-block:: systemverilog

   module axi_lite_slave (
     input  logic        axi_clk,
     input  logic        axi_rst_n,
     input  logic        scan_en,
     input  logic [7:0]  s_axi_awaddr,
     input  logic        s_axi_awvalid,
     output logic        s_axi_awready,
     input  logic [31:0] s_axi_wdata,
     input  logic [3:0]  s_axi_wstrb,
     input  logic        s_axi_wvalid,
     output logic        s_axi_wready,
     output logic [1:0]  s_axi_bresp,
     output logic        s_axi_bvalid,
     input  logic        s_axi_bready,
     input  logic [7:0]  s_axi_araddr,
     input  logic        s_axi_arvalid,
     output logic        s_axi_arready,
     output logic [31:0] s_axi_rdata,
     output logic [1:0]  s_axi_rresp,
     output logic        s_axi_rvalid,
     input  logic        s_axi_rready,
     output logic        irq,
     output logic        cfg_enable,
     output logic        cfg_base_graph,
     output logic [3:0]  cfg_lift,
     output logic [5:0]  cfg_max_iterations,
     output logic [3:0]  cfg_offset,
     input  logic        core_busy,
     input  logic        core_in_reset,
     input  logic [31:0] core_result,
     input  logic [15:0] core_iteration_cycles,
     input  logic [4:0]  core_loop_latency,
     input  logic [19:0] core_decode_cycles,
     input  logic        event_done,
     input  logic        event_length_error,
     output logic        table_hold,
     output logic [8:0]  sched_index,
     output logic [33:0] sched_write_data,
     output logic        sched_commit,
     output logic        sched_fetch,
     input  logic [33:0] sched_fetch_data,
     output logic [6:0]  column_index,
     output logic [1:0]  column_write_bank,
     output logic        column_commit,
     input  logic [1:0]  column_read_bank
   );

.. code-block:: systemverilog

   module schedule_store (
     input  logic        clk,
     input  logic [8:0]  sched_index,
     input  logic [33:0] sched_write_data,
     input  logic        sched_commit,
     input  logic        sched_fetch,
     output logic [33:0] sched_fetch_data,
     input  logic [6:0]  column_index,
     input  logic [1:0]  column_write_bank,
     input  logic        column_commit,
     output logic [1:0]  column_read_bank,   // column table at column_index
     input  logic        entry_read,         // sequencer port
     input  logic [8:0]  entry_address,
     output logic [33:0] entry_data,         // two cycles after entry_read
     input  logic [6:0]  input_column,
     output logic [1:0]  input_column_bank,
     input  logic [6:0]  output_column,
     output logic [1:0]  output_column_bank
   );

The sequencer reads the table only while the core is busy, and table accesses
reach it only while the core is idle, so the two never meet at the macros.
Every access is registered and reaches the macros at the next edge.
``entry_data`` is the macro output and holds the entry of the last read, which
the sequencer requested two cycles before the entry appears.

Streams and banks
-----------------

.. code-block:: systemverilog

   module llr_input (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         pin_rst_n,            // llr_ready only
     input  logic         scan_en,
     input  logic [191:0] llr_data,
     input  logic         llr_valid,
     input  logic         llr_last,
     output logic         llr_ready,
     input  logic         cfg_enable,
     input  logic         cfg_base_graph,
     input  logic [3:0]   cfg_lift,
     input  logic [5:0]   cfg_max_iterations,
     input  logic [3:0]   cfg_offset,
     input  logic         table_hold,
     output logic         block_base_graph,
     output logic [3:0]   block_lift,
     output logic [5:0]   block_max_iterations,
     output logic [3:0]   block_offset,
     output logic [6:0]   input_column,
     input  logic [1:0]   input_column_bank,
     output logic         bank_write_next,      // bank_write at the next edge
     output logic         bank_write,
     output logic [1:0]   bank_write_bank,
     output logic [7:0]   bank_write_address,
     output logic [255:0] bank_write_data,      // lane k in bits 8k+7 to 8k
     input  logic         core_idle,
     output logic         block_start,          // a cycle after the first beat is accepted
     output logic         block_loaded,         // with the block's last bank write
     output logic         block_discard         // a cycle after llr_last with the wrong count
   );

   module hd_output (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        pin_rst_n,          // hd_valid and hd_last only
     input  logic        scan_en,
     output logic [31:0] hd_data,
     output logic        hd_valid,
     output logic        hd_last,
     input  logic        hd_ready,
     input  logic        block_base_graph,
     input  logic [3:0]  block_lift,
     input  logic        output_start,       // one cycle; the banks hold the final P
     input  logic [31:0] status_word,        // stable from output_start to output_done
     output logic [6:0]  output_column,
     input  logic [1:0]  output_column_bank,
     output logic        bank_read_next,     // the read port at the next edge
     output logic [1:0]  bank_read_bank_next,
     output logic [7:0]  bank_read_address_next,
     output logic        bank_read,
     output logic [1:0]  bank_read_bank,
     input  logic [31:0] bank_read_sign,     // bit k: sign of lane k
     input  logic        bank_read_valid,    // exactly three cycles after bank_read
     output logic        output_done         // a cycle after the status word is accepted
   );

``posterior_memory`` serves ``bank_write`` and ``bank_read`` only outside the
decode and flush states, when no decode read or write-back is issued. It
registers its bank pins a cycle ahead, from ``bank_write_next`` and the
``bank_read_*_next`` signals, which hold the values that the ports take at the
next edge. A stream write passes the write register, so it reaches its bank a
cycle after ``bank_write``. The block control signals are registers, high for
one cycle. The bank write port's signals are registers in ``llr_input``, and
``hd_data``, ``hd_valid`` and ``hd_last`` are registers in ``hd_output``.
