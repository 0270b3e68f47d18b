Unit interfaces
===============

The decode engine (``sequencer``, ``posterior_memory``, ``barrel_shifter``,
``check_node_lane``, ``check_message_memory``, ``intermediate_buffer``) is
joined inside ``ldpc_core``, and its internal signals follow the pipeline table
of :doc:`specification`. Names ending in ``_n`` are active low. All units but
``axi_lite_slave`` run on ``clk``. The ``rst_n`` input of a ``clk`` unit is
that unit's own reset, the output of its unit reset register in ``ldpc_core``,
two ``clk`` cycles behind the ``rst_n`` pin. The ``pin_rst_n`` input of
``llr_input`` and ``hd_output`` is the pin register's output, one cycle behind
the pin, and resets their port registers as well.

Clock gate
----------

.. list-table:: ``clock_gate`` ports
   :header-rows: 1

   * - port
     - direction
     - width
     - note
   * - ``clk``
     - in
     - 1
     -
   * - ``enable``
     - in
     - 1
     - a register, ORed with the asserted reset in ``axi_lite_slave``
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``
   * - ``gated_clk``
     - out
     - 1
     -

The wrapper instantiates the kit's ICG cell, ICGx1_ASAP7_75t_L, with the pins
CLK, ENA, SE and GCLK.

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
     - register, high from the first accepted beat to the accepted status
       word or the discard
   * - ``core_idle``
     - 1
     - ``sequencer``
     - ``llr_input``
     - register, high while the block state is idle
   * - ``core_in_reset``
     - 1
     - ``sequencer``
     - ``axi_lite_slave``
     - register, high when the sequencer's ``rst_n`` was low at the last
       ``clk`` edge. It is set at edge k + 2 and cleared at edge m + 2 (edges
       as in :doc:`specification`, Core reset), one edge behind the core
       registers' reset.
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
       each event. No event begins while ``rst_n`` is low, and one that has
       begun is not cut short.

Table access
------------

``axi_lite_slave`` decides each table access at an ``axi_clk`` edge E, two
``axi_clk`` cycles after it accepted the access. The access is answered OKAY
when the core is neither busy nor in reset, and SLVERR otherwise. For an OKAY
access the slave raises ``sched_commit``, ``sched_fetch`` or ``column_commit``
for exactly one ``axi_clk`` cycle from E.
``table_hold`` is high from the ``axi_clk`` edge at which the slave first sees
the access, one edge before the acceptance, until that pulse has fallen.
``schedule_store`` registers the access at the first ``clk`` edge that sees the
pulse high (a rising-edge detector with a flop that needs no reset), and the
macros perform it at the next edge. A fetch's data is valid on
``sched_fetch_data`` from the second ``clk`` edge after the pulse is first seen,
and ``axi_lite_slave`` takes it at the second ``axi_clk`` edge after E. The
index registers live in ``axi_lite_slave`` and increment there after an OKAY
commit.

.. list-table:: ``axi_lite_slave`` ports
   :header-rows: 1

   * - port
     - direction
     - width
     - note
   * - ``axi_clk``
     - in
     - 1
     -
   * - ``axi_rst_n``
     - in
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     -
   * - ``s_axi_awaddr``
     - in
     - 8
     -
   * - ``s_axi_awvalid``
     - in
     - 1
     -
   * - ``s_axi_awready``
     - out
     - 1
     -
   * - ``s_axi_wdata``
     - in
     - 32
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     -
   * - ``s_axi_wvalid``
     - in
     - 1
     -
   * - ``s_axi_wready``
     - out
     - 1
     -
   * - ``s_axi_bresp``
     - out
     - 2
     -
   * - ``s_axi_bvalid``
     - out
     - 1
     -
   * - ``s_axi_bready``
     - in
     - 1
     -
   * - ``s_axi_araddr``
     - in
     - 8
     -
   * - ``s_axi_arvalid``
     - in
     - 1
     -
   * - ``s_axi_arready``
     - out
     - 1
     -
   * - ``s_axi_rdata``
     - out
     - 32
     -
   * - ``s_axi_rresp``
     - out
     - 2
     -
   * - ``s_axi_rvalid``
     - out
     - 1
     -
   * - ``s_axi_rready``
     - in
     - 1
     -
   * - ``irq``
     - out
     - 1
     -
   * - ``cfg_enable``
     - out
     - 1
     -
   * - ``cfg_base_graph``
     - out
     - 1
     -
   * - ``cfg_lift``
     - out
     - 4
     -
   * - ``cfg_max_iterations``
     - out
     - 6
     -
   * - ``cfg_offset``
     - out
     - 4
     -
   * - ``core_busy``
     - in
     - 1
     -
   * - ``core_in_reset``
     - in
     - 1
     -
   * - ``core_result``
     - in
     - 32
     -
   * - ``core_iteration_cycles``
     - in
     - 16
     -
   * - ``core_loop_latency``
     - in
     - 5
     -
   * - ``core_decode_cycles``
     - in
     - 20
     -
   * - ``event_done``
     - in
     - 1
     -
   * - ``event_length_error``
     - in
     - 1
     -
   * - ``table_hold``
     - out
     - 1
     -
   * - ``sched_index``
     - out
     - 9
     -
   * - ``sched_write_data``
     - out
     - 34
     -
   * - ``sched_commit``
     - out
     - 1
     -
   * - ``sched_fetch``
     - out
     - 1
     -
   * - ``sched_fetch_data``
     - in
     - 34
     -
   * - ``column_index``
     - out
     - 7
     -
   * - ``column_write_bank``
     - out
     - 2
     -
   * - ``column_commit``
     - out
     - 1
     -
   * - ``column_read_bank``
     - in
     - 2
     -

.. list-table:: ``schedule_store`` ports
   :header-rows: 1

   * - port
     - direction
     - width
     - note
   * - ``clk``
     - in
     - 1
     -
   * - ``sched_index``
     - in
     - 9
     -
   * - ``sched_write_data``
     - in
     - 34
     -
   * - ``sched_commit``
     - in
     - 1
     -
   * - ``sched_fetch``
     - in
     - 1
     -
   * - ``sched_fetch_data``
     - out
     - 34
     -
   * - ``column_index``
     - in
     - 7
     -
   * - ``column_write_bank``
     - in
     - 2
     -
   * - ``column_commit``
     - in
     - 1
     -
   * - ``column_read_bank``
     - out
     - 2
     - column table at ``column_index``
   * - ``entry_read``
     - in
     - 1
     - sequencer port
   * - ``entry_address``
     - in
     - 9
     -
   * - ``entry_data``
     - out
     - 34
     - two cycles after ``entry_read``
   * - ``input_column``
     - in
     - 7
     -
   * - ``input_column_bank``
     - out
     - 2
     -
   * - ``output_column``
     - in
     - 7
     -
   * - ``output_column_bank``
     - out
     - 2
     -

The sequencer reads the table only while the core is busy, and table accesses
reach it only while the core is idle, so the two never meet at the macros.
Every access is registered and reaches the macros at the next edge.
``entry_data`` is the macro output and holds the entry of the last read, which
the sequencer requested two cycles before the entry appears.

Streams and banks
-----------------

.. list-table:: ``llr_input`` ports
   :header-rows: 1

   * - port
     - direction
     - width
     - note
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     -
   * - ``pin_rst_n``
     - in
     - 1
     - resets ``llr_ready`` only
   * - ``scan_en``
     - in
     - 1
     -
   * - ``llr_data``
     - in
     - 192
     -
   * - ``llr_valid``
     - in
     - 1
     -
   * - ``llr_last``
     - in
     - 1
     -
   * - ``llr_ready``
     - out
     - 1
     -
   * - ``cfg_enable``
     - in
     - 1
     -
   * - ``cfg_base_graph``
     - in
     - 1
     -
   * - ``cfg_lift``
     - in
     - 4
     -
   * - ``cfg_max_iterations``
     - in
     - 6
     -
   * - ``cfg_offset``
     - in
     - 4
     -
   * - ``table_hold``
     - in
     - 1
     -
   * - ``block_base_graph``
     - out
     - 1
     -
   * - ``block_lift``
     - out
     - 4
     -
   * - ``block_max_iterations``
     - out
     - 6
     -
   * - ``block_offset``
     - out
     - 4
     -
   * - ``input_column``
     - out
     - 7
     -
   * - ``input_column_bank``
     - in
     - 2
     -
   * - ``bank_write_next``
     - out
     - 1
     - ``bank_write`` at the next edge
   * - ``bank_write``
     - out
     - 1
     -
   * - ``bank_write_bank``
     - out
     - 2
     -
   * - ``bank_write_address``
     - out
     - 8
     -
   * - ``bank_write_data``
     - out
     - 256
     - lane k in bits 8k+7 to 8k
   * - ``core_idle``
     - in
     - 1
     -
   * - ``block_start``
     - out
     - 1
     - a cycle after the first beat is accepted
   * - ``block_loaded``
     - out
     - 1
     - with the block's last bank write
   * - ``block_discard``
     - out
     - 1
     - a cycle after ``llr_last`` with the wrong count

.. list-table:: ``hd_output`` ports
   :header-rows: 1

   * - port
     - direction
     - width
     - note
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     -
   * - ``pin_rst_n``
     - in
     - 1
     - resets ``hd_valid`` and ``hd_last`` only
   * - ``scan_en``
     - in
     - 1
     -
   * - ``hd_data``
     - out
     - 32
     -
   * - ``hd_valid``
     - out
     - 1
     -
   * - ``hd_last``
     - out
     - 1
     -
   * - ``hd_ready``
     - in
     - 1
     -
   * - ``block_base_graph``
     - in
     - 1
     -
   * - ``block_lift``
     - in
     - 4
     -
   * - ``output_start``
     - in
     - 1
     - one cycle, when the banks hold the final P
   * - ``status_word``
     - in
     - 32
     - stable from ``output_start`` to ``output_done``
   * - ``output_column``
     - out
     - 7
     -
   * - ``output_column_bank``
     - in
     - 2
     -
   * - ``bank_read_next``
     - out
     - 1
     - the read port at the next edge
   * - ``bank_read_bank_next``
     - out
     - 2
     -
   * - ``bank_read_address_next``
     - out
     - 8
     -
   * - ``bank_read``
     - out
     - 1
     -
   * - ``bank_read_bank``
     - out
     - 2
     -
   * - ``bank_read_sign``
     - in
     - 32
     - bit k is the sign of lane k
   * - ``bank_read_valid``
     - in
     - 1
     - exactly three cycles after ``bank_read``
   * - ``output_done``
     - out
     - 1
     - a cycle after the status word is accepted

``posterior_memory`` serves ``bank_write`` and ``bank_read`` only outside the
decode and flush states, when no decode read or write-back is issued. It
registers its bank pins a cycle ahead, from ``bank_write_next`` and the
``bank_read_*_next`` signals, which hold the values that the ports take at the
next edge. A stream write passes the write register, so it reaches its bank a
cycle after ``bank_write``. The block control signals are registers, high for
one cycle. The bank write port's signals are registers in ``llr_input``, and
``hd_data``, ``hd_valid`` and ``hd_last`` are registers in ``hd_output``.
