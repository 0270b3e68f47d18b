module hd_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        scan_en,
  output logic [31:0] hd_data,
  output logic        hd_valid,
  output logic        hd_last,
  input  logic        hd_ready,
  input  logic        block_base_graph,
  input  logic [3:0]  block_lift,
  input  logic        output_start,
  input  logic [31:0] status_word,
  output logic [6:0]  output_column,
  input  logic [1:0]  output_column_bank,
  output logic        bank_read_next,
  output logic [1:0]  bank_read_bank_next,
  output logic [7:0]  bank_read_address_next,
  output logic        bank_read,
  output logic [1:0]  bank_read_bank,
  input  logic [31:0] bank_read_sign,
  input  logic        bank_read_valid,
  output logic        output_done
);

  localparam int Credits = 5;

  logic        active;
  logic        reads_issued;
  logic        status_issued;
  logic [4:0]  column;
  logic [3:0]  window;
  logic        column_end;
  logic        address_step;
  logic [7:0]  bank_read_address;
  logic [2:0]  outstanding;
  logic        take;
  logic        issue;
  logic        issue_read;
  logic        issue_status;
  logic [3:0]  status_delay;
  logic [1:0]  read_delay;
  logic        arrive;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        fifo_empty;
  logic [32:0] fifo_entry [4];
  logic [32:0] fifo_head;
  logic        output_free;
  logic        load_from_fifo;
  logic        load_arrival;
  logic        push;
  logic        load_last;
  logic [31:0] load_data;
  logic        active_next;
  logic        reads_issued_next;
  logic        status_issued_next;
  logic [2:0]  outstanding_next;
  logic        issue_read_next;
  logic        arrive_next;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic        address_load;
  logic        data_load;
  logic [3:0]  entry_load;
  logic        address_clk;
  logic        data_clk;
  logic [3:0]  entry_clk;

  // read sequence
  // every beat in flight, queued or on the port holds one of the credits, so
  // the queue can never overflow whatever hd_ready does. A credit is reused
  // one cycle after its beat leaves, to keep hd_ready off the read path.
  assign take         = hd_valid & hd_ready;
  assign issue        = active & ~status_issued & (outstanding != 3'(Credits));
  assign issue_read   = issue & ~reads_issued;
  assign issue_status = issue & reads_issued;

  assign column_end    = window == block_lift;
  assign output_column = active ? {2'b0, column} : 7'd0;

  always_comb begin
    active_next        = active;
    reads_issued_next  = reads_issued;
    status_issued_next = status_issued;
    if (output_start) begin
      active_next        = 1'b1;
      reads_issued_next  = 1'b0;
      status_issued_next = 1'b0;
    end else begin
      if (take & hd_last) active_next = 1'b0;
      if (issue_read & column_end & (column == (block_base_graph ? 5'd9 : 5'd21)))
        reads_issued_next = 1'b1;
      if (issue_status) status_issued_next = 1'b1;
    end
  end

  assign outstanding_next = outstanding + {2'd0, issue} - {2'd0, take};
  assign issue_read_next  = active_next & ~status_issued_next & ~reads_issued_next &
                            (outstanding_next != 3'(Credits));

  assign bank_read_next         = issue_read;
  assign bank_read_bank_next    = output_column_bank + window[1:0];
  assign bank_read_address_next = bank_read_address + {7'd0, address_step};

  always_ff @(posedge clk)
    if (!rst_n) begin
      active        <= 1'b0;
      reads_issued  <= 1'b0;
      status_issued <= 1'b0;
      outstanding   <= 3'd0;
      bank_read     <= 1'b0;
      status_delay  <= 4'd0;
      read_delay    <= 2'd0;
      output_done   <= 1'b0;
      address_load  <= 1'b0;
    end else begin
      active        <= active_next;
      reads_issued  <= reads_issued_next;
      status_issued <= status_issued_next;
      outstanding   <= outstanding_next;
      bank_read     <= bank_read_next;
      status_delay  <= {status_delay[2:0], issue_status};
      read_delay    <= {read_delay[0], bank_read};
      output_done   <= take & hd_last;
      address_load  <= issue_read_next | ~active_next;
    end

  // read position, back at the start in every cycle without a block so that
  // its gate enable is a register
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    if (!active) begin
      column            <= 5'd0;
      window            <= 4'd0;
      address_step      <= 1'b0;
      bank_read_address <= 8'd0;
    end else begin
      bank_read_bank    <= bank_read_bank_next;
      bank_read_address <= bank_read_address_next;
      address_step      <= (window[1:0] == 2'd3) | column_end;
      if (column_end) begin
        column <= column + 5'd1;
        window <= 4'd0;
      end else begin
        window <= window + 4'd1;
      end
    end

  // queue behind the output register
  // Every arrival is written at the write pointer, which moves only when the
  // arrival is queued, to keep hd_ready off the entry gates. The slot written
  // is free or read out at the same edge.
  assign arrive         = bank_read_valid | status_delay[3];
  assign arrive_next    = read_delay[1] | status_delay[2];
  assign fifo_empty     = write_pointer == read_pointer;
  assign output_free    = ~hd_valid | hd_ready;
  assign load_from_fifo = output_free & ~fifo_empty;
  assign load_arrival   = output_free & fifo_empty & arrive;
  assign push           = arrive & ~load_arrival;

  assign write_pointer_next = write_pointer + {2'd0, push};
  assign read_pointer_next  = read_pointer + {2'd0, load_from_fifo};

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      entry_load    <= 4'd0;
      data_load     <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      for (int entry = 0; entry < 4; entry++)
        entry_load[entry] <= arrive_next & (write_pointer_next[1:0] == 2'(entry));
      data_load     <= arrive_next | (write_pointer_next != read_pointer_next);
    end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [32:0] stored;

    always_ff @(posedge entry_clk[entry])
      stored <= {status_delay[3], bank_read_sign};

    assign fifo_entry[entry] = stored;
  end

  assign fifo_head = fifo_entry[read_pointer[1:0]];

  // output registers
  // the source is chosen by the queue alone, to keep hd_ready off the data
  // multiplexers.
  assign load_last = fifo_empty ? status_delay[3] : fifo_head[32];
  assign load_data = fifo_empty ? bank_read_sign : fifo_head[31:0];

  // the port registers also take the pin register's reset, an edge ahead of
  // the unit, so that no beat leaves at an edge at which the unit resets
  always_ff @(posedge clk)
    if (!rst_n || !pin_rst_n) begin
      hd_valid <= 1'b0;
      hd_last  <= 1'b0;
    end else if (output_free) begin
      hd_valid <= load_from_fifo | load_arrival;
      hd_last  <= (load_from_fifo | load_arrival) & load_last;
    end

  // the gate opens whenever there is a beat to load, and hd_ready decides
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    if (output_free)
      hd_data <= load_last ? status_word : load_data;

endmodule
