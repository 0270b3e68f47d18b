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

  localparam logic [7:0] Control         = 8'h00;
  localparam logic [7:0] Config          = 8'h04;
  localparam logic [7:0] Status          = 8'h08;
  localparam logic [7:0] IrqStatus       = 8'h0C;
  localparam logic [7:0] IrqEnable       = 8'h10;
  localparam logic [7:0] Result          = 8'h14;
  localparam logic [7:0] IterationCycles = 8'h18;
  localparam logic [7:0] LoopLatency     = 8'h1C;
  localparam logic [7:0] DecodeCycles    = 8'h20;
  localparam logic [7:0] SchedIndex      = 8'h24;
  localparam logic [7:0] SchedLow        = 8'h28;
  localparam logic [7:0] SchedHigh       = 8'h2C;
  localparam logic [7:0] ColumnIndex     = 8'h30;
  localparam logic [7:0] ColumnBank      = 8'h34;

  localparam logic [1:0] Okay   = 2'b00;
  localparam logic [1:0] SlvErr = 2'b10;

  typedef enum logic [2:0] {
    Idle,
    Handshake,
    Settle,
    Decide,
    Pulse,
    Capture,
    Respond
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        write_access;
  logic        sched_access;
  logic        fetch_access;
  logic        column_access;
  logic        write_request;
  logic        full_strobe;
  logic        register_write;
  logic        register_read;
  logic        table_allowed;
  logic        index_step;
  logic        column_step;
  logic [31:0] sched_low;
  logic [1:0]  fetched_high;
  logic [1:0]  table_bits;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [31:0] read_value;
  logic        rdata_load;
  logic        low_load;
  logic        index_load;
  logic        column_load;
  logic        register_reset;
  logic        low_clk;
  logic        index_clk;
  logic        column_clk;
  logic        rdata_clk;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  assign write_request  = s_axi_awvalid & s_axi_wvalid;
  assign full_strobe    = s_axi_wstrb == 4'hF;
  assign register_write = state == Handshake && write_access && full_strobe && !sched_access &&
                          !column_access;
  assign register_read  = state == Handshake && !write_access && !fetch_access;
  assign table_allowed  = ~core_busy & ~core_in_reset;
  assign index_step     = state == Pulse && sched_access;
  assign column_step    = state == Pulse && column_access;

  // transaction sequence
  // ready rises one cycle after both valids are seen, so that the address
  // channel is never taken without its data. Table accesses raise table_hold
  // at that edge already, which keeps the first LLR beat of a block away
  // from the access.
  always_ff @(posedge axi_clk)
    if (!axi_rst_n) begin
      state          <= Idle;
      write_ready    <= 1'b0;
      s_axi_arready  <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= Okay;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= Okay;
      write_access   <= 1'b0;
      sched_access   <= 1'b0;
      fetch_access   <= 1'b0;
      column_access  <= 1'b0;
      table_hold     <= 1'b0;
      sched_commit   <= 1'b0;
      sched_fetch    <= 1'b0;
      column_commit  <= 1'b0;
      fetched_high   <= 2'd0;
    end else begin
      case (state)
        Idle:
          if (write_request || s_axi_arvalid) begin
            state         <= Handshake;
            write_ready   <= write_request;
            s_axi_arready <= ~write_request;
            write_access  <= write_request;
            sched_access  <= write_request && full_strobe && s_axi_awaddr == SchedHigh;
            column_access <= write_request && full_strobe && s_axi_awaddr == ColumnBank;
            fetch_access  <= !write_request && s_axi_araddr == SchedLow;
            table_hold    <= write_request ? full_strobe && (s_axi_awaddr == SchedHigh ||
                                                             s_axi_awaddr == ColumnBank)
                                           : s_axi_araddr == SchedLow;
          end

        Handshake: begin
          write_ready   <= 1'b0;
          s_axi_arready <= 1'b0;
          if (sched_access || column_access || fetch_access) begin
            state <= Settle;
          end else begin
            state        <= Respond;
            s_axi_bvalid <= write_access;
            s_axi_bresp  <= full_strobe ? Okay : SlvErr;
            s_axi_rvalid <= ~write_access;
            s_axi_rresp  <= Okay;
          end
        end

        Settle:
          state <= Decide;

        Decide:
          if (table_allowed) begin
            state         <= Pulse;
            sched_commit  <= sched_access;
            sched_fetch   <= fetch_access;
            column_commit <= column_access;
          end else begin
            state        <= Respond;
            table_hold   <= 1'b0;
            s_axi_bvalid <= write_access;
            s_axi_bresp  <= SlvErr;
            s_axi_rvalid <= ~write_access;
            s_axi_rresp  <= SlvErr;
          end

        Pulse: begin
          sched_commit  <= 1'b0;
          sched_fetch   <= 1'b0;
          column_commit <= 1'b0;
          table_hold    <= 1'b0;
          if (write_access) begin
            state        <= Respond;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= Okay;
          end else begin
            state <= Capture;
          end
        end

        Capture: begin
          state        <= Respond;
          fetched_high <= sched_fetch_data[33:32];
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= Okay;
        end

        default:
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state        <= Idle;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
      endcase
    end

  // table write data
  always_ff @(posedge axi_clk)
    if (state == Handshake && write_access) table_bits <= s_axi_wdata[1:0];

  assign sched_write_data  = {table_bits, sched_low};
  assign column_write_bank = table_bits;

  // control and interrupt
  always_comb begin
    irq_status_next = irq_status | {event_length_error, event_done};
    irq_enable_next = irq_enable;
    if (register_write && s_axi_awaddr == IrqStatus)
      irq_status_next = (irq_status & ~s_axi_wdata[1:0]) | {event_length_error, event_done};
    if (register_write && s_axi_awaddr == IrqEnable)
      irq_enable_next = s_axi_wdata[1:0];
  end

  always_ff @(posedge axi_clk)
    if (!axi_rst_n) begin
      cfg_enable <= 1'b0;
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq        <= 1'b0;
    end else begin
      if (register_write && s_axi_awaddr == Control) cfg_enable <= s_axi_wdata[0];
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end

  // configuration
  // It loads through enable multiplexers rather than a clock gate, to take its
  // defaults at the first edge of axi_rst_n, when llr_input can still capture
  // it for a block. A registered gate enable would open an edge later.
  always_ff @(posedge axi_clk)
    if (!axi_rst_n) begin
      cfg_base_graph     <= 1'b0;
      cfg_lift           <= 4'd11;
      cfg_max_iterations <= 6'd8;
      cfg_offset         <= 4'd1;
    end else if (register_write && s_axi_awaddr == Config) begin
      cfg_base_graph     <= s_axi_wdata[0];
      cfg_lift           <= s_axi_wdata[11:8] > 4'd11 ? 4'd11 : s_axi_wdata[11:8];
      cfg_max_iterations <= s_axi_wdata[21:16] == 6'd0 ? 6'd1 : s_axi_wdata[21:16];
      cfg_offset         <= s_axi_wdata[27:24];
    end

  // table registers
  // The gate enables are registers set at the edge that enters Handshake or
  // Pulse. These registers therefore take the reset an edge late, through
  // register_reset.
  always_ff @(posedge axi_clk)
    if (!axi_rst_n) begin
      register_reset <= 1'b1;
      low_load       <= 1'b1;
      index_load     <= 1'b1;
      column_load    <= 1'b1;
    end else begin
      register_reset <= 1'b0;
      low_load       <= state == Idle && write_request && full_strobe && s_axi_awaddr == SchedLow;
      index_load     <= (state == Idle && write_request && full_strobe && s_axi_awaddr == SchedIndex) ||
                        (state == Decide && table_allowed && sched_access);
      column_load    <= (state == Idle && write_request && full_strobe && s_axi_awaddr == ColumnIndex) ||
                        (state == Decide && table_allowed && column_access);
    end

  clock_gate u_low_gate (
    .clk         (axi_clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk)
    sched_low <= register_reset ? 32'd0 : s_axi_wdata;

  clock_gate u_index_gate (
    .clk         (axi_clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk)
    if (register_reset)
      sched_index <= 9'd0;
    else if (index_step)
      sched_index <= sched_index + 9'd1;
    else
      sched_index <= s_axi_wdata[8:0];

  clock_gate u_column_gate (
    .clk         (axi_clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk)
    if (register_reset)
      column_index <= 7'd0;
    else if (column_step)
      column_index <= column_index == 7'd67 ? 7'd0 : column_index + 7'd1;
    else
      column_index <= s_axi_wdata[6:0];

  // read data
  always_comb
    case (s_axi_araddr)
      Control:         read_value = {31'd0, cfg_enable};
      Config:          read_value = {4'd0, cfg_offset, 2'd0, cfg_max_iterations, 4'd0, cfg_lift,
                                     7'd0, cfg_base_graph};
      Status:          read_value = {30'd0, core_in_reset, core_busy};
      IrqStatus:       read_value = {30'd0, irq_status};
      IrqEnable:       read_value = {30'd0, irq_enable};
      Result:          read_value = core_result;
      IterationCycles: read_value = {16'd0, core_iteration_cycles};
      LoopLatency:     read_value = {27'd0, core_loop_latency};
      DecodeCycles:    read_value = {12'd0, core_decode_cycles};
      SchedIndex:      read_value = {23'd0, sched_index};
      SchedHigh:       read_value = {30'd0, fetched_high};
      ColumnIndex:     read_value = {25'd0, column_index};
      ColumnBank:      read_value = {30'd0, column_read_bank};
      default:         read_value = 32'd0;
    endcase

  // the gate opens for a register read, the capture of a fetch and the
  // decision on a fetch, which clears the data only when it is refused
  always_ff @(posedge axi_clk)
    if (!axi_rst_n)
      rdata_load <= 1'b0;
    else
      rdata_load <= (state == Idle && !write_request && s_axi_arvalid && s_axi_araddr != SchedLow) ||
                    (state == Pulse && !write_access) || (state == Settle && fetch_access);

  clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    if (state == Capture)
      s_axi_rdata <= sched_fetch_data[31:0];
    else if (state == Handshake)
      s_axi_rdata <= read_value;
    else if (!table_allowed)
      s_axi_rdata <= 32'd0;

endmodule
