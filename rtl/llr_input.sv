module llr_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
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
  output logic         bank_write_next,
  output logic         bank_write,
  output logic [1:0]   bank_write_bank,
  output logic [7:0]   bank_write_address,
  output logic [255:0] bank_write_data,
  input  logic         core_idle,
  output logic         block_start,
  output logic         block_loaded,
  output logic         block_discard
);

  logic         accept;
  logic         first_beat;
  logic         loading;
  logic         complete;
  logic         base_graph;
  logic [3:0]   lift;
  logic [6:0]   column;
  logic [3:0]   window;
  logic [6:0]   beat_column;
  logic [3:0]   beat_window;
  logic         column_end;
  logic         block_end;
  logic         count_reached;
  logic         past_count;
  logic         count_right;
  logic         address_step;
  logic [191:0] beat_data;
  logic         beat_clk;
  logic         config_clk;
  logic         ready_next;
  logic         loading_next;
  logic         config_open;

  assign accept     = llr_valid & llr_ready;
  assign first_beat = accept & ~loading;

  // position of the beat on the bus
  // the first beat uses the live configuration, because the block's copy is
  // taken at the same edge.
  assign base_graph  = loading ? block_base_graph : cfg_base_graph;
  assign lift        = loading ? block_lift : cfg_lift;
  assign beat_column = loading ? column : 7'd0;
  assign beat_window = loading ? window : 4'd0;

  assign column_end    = beat_window == lift;
  assign block_end     = beat_column == (base_graph ? 7'd51 : 7'd67);
  assign count_reached = column_end & block_end;
  assign past_count    = loading & complete;
  assign count_right   = count_reached & ~past_count;

  assign input_column = beat_column;

  // stream control
  assign ready_next      = ~(accept & llr_last) & (loading | accept | (core_idle & cfg_enable & ~table_hold));
  assign loading_next    = accept ? ~llr_last : loading;
  assign bank_write_next = accept & ~past_count;

  // llr_ready also takes the pin register's reset, an edge ahead of the rest
  // of the unit, so that no beat is taken at an edge at which the unit resets
  always_ff @(posedge clk)
    if (!rst_n || !pin_rst_n)
      llr_ready <= 1'b0;
    else
      llr_ready <= ready_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      loading       <= 1'b0;
      complete      <= 1'b0;
      bank_write    <= 1'b0;
      block_start   <= 1'b0;
      block_loaded  <= 1'b0;
      block_discard <= 1'b0;
      config_open   <= 1'b0;
    end else begin
      loading       <= loading_next;
      bank_write    <= bank_write_next;
      block_start   <= first_beat;
      block_loaded  <= accept & llr_last & count_right;
      block_discard <= accept & llr_last & ~count_right;
      config_open   <= ready_next & ~loading_next;
      if (accept)
        complete <= count_reached | past_count;
    end

  // beat registers and home address
  // The gate opens whenever llr_ready is high, to keep llr_valid off its
  // enable. A beat taken without an accept is never used, and the position
  // moves only with an accepted beat.
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (llr_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= llr_data;
    if (accept) begin
      bank_write_bank <= input_column_bank + beat_window[1:0];
      address_step    <= (beat_window[1:0] == 2'd3) | column_end;
      if (!loading)
        bank_write_address <= 8'd0;
      else
        bank_write_address <= bank_write_address + {7'd0, address_step};
      if (column_end) begin
        column <= beat_column + 7'd1;
        window <= 4'd0;
      end else begin
        column <= beat_column;
        window <= beat_window + 4'd1;
      end
    end
  end

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign bank_write_data[8*lane +: 8] = {{2{beat_data[6*lane+5]}}, beat_data[6*lane +: 6]};
  end

  // block configuration, taken in every cycle that can accept a first beat
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_open),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    block_base_graph     <= cfg_base_graph;
    block_lift           <= cfg_lift;
    block_max_iterations <= cfg_max_iterations;
    block_offset         <= cfg_offset;
  end

endmodule
