module ldpc_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [191:0] llr_data,
  input  logic         llr_valid,
  input  logic         llr_last,
  output logic         llr_ready,
  output logic [31:0]  hd_data,
  output logic         hd_valid,
  output logic         hd_last,
  input  logic         hd_ready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int LANES = 32;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // core reset
  logic pin_rst_n;
  logic sequencer_rst_n;
  logic llr_input_rst_n;
  logic hd_output_rst_n;
  logic posterior_memory_rst_n;
  logic check_message_memory_rst_n;
  logic intermediate_buffer_rst_n;

  // pin register
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // unit registers, kept apart: synthesis merges registers that share an input
  (* keep *)
  always_ff @(posedge clk) begin
    sequencer_rst_n <= pin_rst_n;
    llr_input_rst_n <= pin_rst_n;
    hd_output_rst_n <= pin_rst_n;
    posterior_memory_rst_n <= pin_rst_n;
    check_message_memory_rst_n <= pin_rst_n;
    intermediate_buffer_rst_n <= pin_rst_n;
  end

  // configuration and status
  logic        cfg_enable;
  logic        cfg_base_graph;
  logic [3:0]  cfg_lift;
  logic [5:0]  cfg_max_iterations;
  logic [3:0]  cfg_offset;
  logic        block_base_graph;
  logic [3:0]  block_lift;
  logic [5:0]  block_max_iterations;
  logic [3:0]  block_offset;
  logic        core_idle;
  logic        core_busy;
  logic        core_in_reset;
  logic [31:0] core_result;
  logic [15:0] core_iteration_cycles;
  logic [4:0]  core_loop_latency;
  logic [19:0] core_decode_cycles;
  logic        event_done;
  logic        event_length_error;

  // table access
  logic        table_hold;
  logic [8:0]  sched_index;
  logic [33:0] sched_write_data;
  logic        sched_commit;
  logic        sched_fetch;
  logic [33:0] sched_fetch_data;
  logic [6:0]  column_index;
  logic [1:0]  column_write_bank;
  logic        column_commit;
  logic [1:0]  column_read_bank;
  logic        entry_read;
  logic [8:0]  entry_address;
  logic [33:0] entry_data;

  // streams
  logic [6:0]   input_column;
  logic [1:0]   input_column_bank;
  logic [6:0]   output_column;
  logic [1:0]   output_column_bank;
  logic         bank_write_next;
  logic         bank_write;
  logic [1:0]   bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [255:0] bank_write_data;
  logic         bank_read_next;
  logic [1:0]   bank_read_bank_next;
  logic [7:0]   bank_read_address_next;
  logic         bank_read;
  logic [1:0]   bank_read_bank;
  logic [31:0]  bank_read_sign;
  logic         bank_read_valid;
  logic         block_start;
  logic         block_loaded;
  logic         block_discard;
  logic         output_start;
  logic [31:0]  status_word;
  logic         output_done;

  // posterior reads and write-backs
  logic         read_request_next;
  logic [1:0]   read_bank_next;
  logic [7:0]   read_address_next;
  logic [1:0]   read_bank;
  logic [7:0]   read_address;
  logic [4:0]   read_rotation;
  logic         read_issue;
  logic         posterior_empty;
  logic [255:0] read_data;
  logic [4:0]   forward_rotation;
  logic [255:0] forward_rotated;
  logic [255:0] rotated_data;
  logic         gather_load;
  logic [255:0] gather_in;
  logic [255:0] gather_data;
  logic [4:0]   inverse_rotation;
  logic [255:0] inverse_rotated;

  // check-message records and the lane row
  logic          record_read;
  logic [1:0]    record_read_group;
  logic [7:0]    record_read_address;
  logic [1023:0] record_read_data;
  logic          record_write;
  logic [1:0]    record_write_group;
  logic [7:0]    record_write_address;
  logic [1023:0] record_write_data;
  logic          record_load;
  logic [4:0]    old_position;
  logic          record_keep;
  logic          input_load;
  logic          phase1;
  logic          phase1_first;
  logic [4:0]    phase1_position;
  logic [255:0]  q_write;
  logic          record_final;
  logic          buffer_write;
  logic          buffer_read;
  logic [255:0]  q_read;
  logic          phase2;
  logic [4:0]    phase2_position_next;
  logic [31:0]   lane_parity_fail_next;
  logic [31:0]   lane_changed_next;

  axi_lite_slave u_axi_lite_slave (
    .axi_clk               (axi_clk),
    .axi_rst_n             (axi_rst_n),
    .scan_en               (scan_en),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .irq                   (irq),
    .cfg_enable            (cfg_enable),
    .cfg_base_graph        (cfg_base_graph),
    .cfg_lift              (cfg_lift),
    .cfg_max_iterations    (cfg_max_iterations),
    .cfg_offset            (cfg_offset),
    .core_busy             (core_busy),
    .core_in_reset         (core_in_reset),
    .core_result           (core_result),
    .core_iteration_cycles (core_iteration_cycles),
    .core_loop_latency     (core_loop_latency),
    .core_decode_cycles    (core_decode_cycles),
    .event_done            (event_done),
    .event_length_error    (event_length_error),
    .table_hold            (table_hold),
    .sched_index           (sched_index),
    .sched_write_data      (sched_write_data),
    .sched_commit          (sched_commit),
    .sched_fetch           (sched_fetch),
    .sched_fetch_data      (sched_fetch_data),
    .column_index          (column_index),
    .column_write_bank     (column_write_bank),
    .column_commit         (column_commit),
    .column_read_bank      (column_read_bank)
  );

  schedule_store u_schedule_store (
    .clk                (clk),
    .sched_index        (sched_index),
    .sched_write_data   (sched_write_data),
    .sched_commit       (sched_commit),
    .sched_fetch        (sched_fetch),
    .sched_fetch_data   (sched_fetch_data),
    .column_index       (column_index),
    .column_write_bank  (column_write_bank),
    .column_commit      (column_commit),
    .column_read_bank   (column_read_bank),
    .entry_read         (entry_read),
    .entry_address      (entry_address),
    .entry_data         (entry_data),
    .input_column       (input_column),
    .input_column_bank  (input_column_bank),
    .output_column      (output_column),
    .output_column_bank (output_column_bank)
  );

  llr_input u_llr_input (
    .clk                  (clk),
    .rst_n                (llr_input_rst_n),
    .pin_rst_n            (pin_rst_n),
    .scan_en              (scan_en),
    .llr_data             (llr_data),
    .llr_valid            (llr_valid),
    .llr_last             (llr_last),
    .llr_ready            (llr_ready),
    .cfg_enable           (cfg_enable),
    .cfg_base_graph       (cfg_base_graph),
    .cfg_lift             (cfg_lift),
    .cfg_max_iterations   (cfg_max_iterations),
    .cfg_offset           (cfg_offset),
    .table_hold           (table_hold),
    .block_base_graph     (block_base_graph),
    .block_lift           (block_lift),
    .block_max_iterations (block_max_iterations),
    .block_offset         (block_offset),
    .input_column         (input_column),
    .input_column_bank    (input_column_bank),
    .bank_write_next      (bank_write_next),
    .bank_write           (bank_write),
    .bank_write_bank      (bank_write_bank),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data),
    .core_idle            (core_idle),
    .block_start          (block_start),
    .block_loaded         (block_loaded),
    .block_discard        (block_discard)
  );

  hd_output u_hd_output (
    .clk                    (clk),
    .rst_n                  (hd_output_rst_n),
    .pin_rst_n              (pin_rst_n),
    .scan_en                (scan_en),
    .hd_data                (hd_data),
    .hd_valid               (hd_valid),
    .hd_last                (hd_last),
    .hd_ready               (hd_ready),
    .block_base_graph       (block_base_graph),
    .block_lift             (block_lift),
    .output_start           (output_start),
    .status_word            (status_word),
    .output_column          (output_column),
    .output_column_bank     (output_column_bank),
    .bank_read_next         (bank_read_next),
    .bank_read_bank_next    (bank_read_bank_next),
    .bank_read_address_next (bank_read_address_next),
    .bank_read              (bank_read),
    .bank_read_bank         (bank_read_bank),
    .bank_read_sign         (bank_read_sign),
    .bank_read_valid        (bank_read_valid),
    .output_done            (output_done)
  );

  sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (sequencer_rst_n),
    .block_lift            (block_lift),
    .block_max_iterations  (block_max_iterations),
    .block_start           (block_start),
    .block_loaded          (block_loaded),
    .block_discard         (block_discard),
    .core_idle             (core_idle),
    .core_busy             (core_busy),
    .core_in_reset         (core_in_reset),
    .core_result           (core_result),
    .core_iteration_cycles (core_iteration_cycles),
    .core_loop_latency     (core_loop_latency),
    .core_decode_cycles    (core_decode_cycles),
    .event_done            (event_done),
    .event_length_error    (event_length_error),
    .output_start          (output_start),
    .status_word           (status_word),
    .output_done           (output_done),
    .entry_read            (entry_read),
    .entry_address         (entry_address),
    .entry_data            (entry_data),
    .read_request_next     (read_request_next),
    .read_bank_next        (read_bank_next),
    .read_address_next     (read_address_next),
    .read_bank             (read_bank),
    .read_address          (read_address),
    .read_rotation         (read_rotation),
    .read_issue            (read_issue),
    .posterior_empty       (posterior_empty),
    .record_read           (record_read),
    .record_read_group     (record_read_group),
    .record_read_address   (record_read_address),
    .record_write          (record_write),
    .record_write_group    (record_write_group),
    .record_write_address  (record_write_address),
    .record_load           (record_load),
    .old_position          (old_position),
    .record_keep           (record_keep),
    .input_load            (input_load),
    .phase1                (phase1),
    .phase1_first          (phase1_first),
    .phase1_position       (phase1_position),
    .record_final          (record_final),
    .buffer_write          (buffer_write),
    .buffer_read           (buffer_read),
    .phase2                (phase2),
    .phase2_position_next  (phase2_position_next),
    .gather_load           (gather_load),
    .lane_parity_fail_next (lane_parity_fail_next),
    .lane_changed_next     (lane_changed_next)
  );

  posterior_memory u_posterior_memory (
    .clk                    (clk),
    .rst_n                  (posterior_memory_rst_n),
    .scan_en                (scan_en),
    .read_request_next      (read_request_next),
    .read_bank_next         (read_bank_next),
    .read_address_next      (read_address_next),
    .read_bank              (read_bank),
    .read_address           (read_address),
    .read_rotation          (read_rotation),
    .read_issue             (read_issue),
    .read_data              (read_data),
    .forward_rotation       (forward_rotation),
    .forward_rotated        (forward_rotated),
    .rotated_data           (rotated_data),
    .gather_load            (gather_load),
    .gather_in              (gather_in),
    .gather_data            (gather_data),
    .inverse_rotation       (inverse_rotation),
    .inverse_rotated        (inverse_rotated),
    .empty                  (posterior_empty),
    .bank_write_next        (bank_write_next),
    .bank_write             (bank_write),
    .bank_write_bank        (bank_write_bank),
    .bank_write_address     (bank_write_address),
    .bank_write_data        (bank_write_data),
    .bank_read_next         (bank_read_next),
    .bank_read_bank_next    (bank_read_bank_next),
    .bank_read_address_next (bank_read_address_next),
    .bank_read              (bank_read),
    .bank_read_bank         (bank_read_bank),
    .bank_read_sign         (bank_read_sign),
    .bank_read_valid        (bank_read_valid)
  );

  barrel_shifter #(.INVERSE(1'b0)) u_forward_rotator (
    .rotation (forward_rotation),
    .data_in  (read_data),
    .data_out (forward_rotated)
  );

  barrel_shifter #(.INVERSE(1'b1)) u_inverse_rotator (
    .rotation (inverse_rotation),
    .data_in  (gather_data),
    .data_out (inverse_rotated)
  );

  check_message_memory u_check_message_memory (
    .clk           (clk),
    .rst_n         (check_message_memory_rst_n),
    .read          (record_read),
    .read_group    (record_read_group),
    .read_address  (record_read_address),
    .read_data     (record_read_data),
    .write_request (record_write),
    .write_group   (record_write_group),
    .write_address (record_write_address),
    .write_data    (record_write_data)
  );

  intermediate_buffer u_intermediate_buffer (
    .clk        (clk),
    .rst_n      (intermediate_buffer_rst_n),
    .write      (buffer_write),
    .write_data (q_write),
    .read       (buffer_read),
    .read_data  (q_read)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    check_node_lane u_lane (
      .clk                   (clk),
      .scan_en               (scan_en),
      .offset                (block_offset),
      .record_load           (record_load),
      .record_in             (record_read_data[32*lane +: 32]),
      .old_position          (old_position),
      .record_keep           (record_keep),
      .input_load            (input_load),
      .posterior_in          (rotated_data[8*lane +: 8]),
      .phase1                (phase1),
      .phase1_first          (phase1_first),
      .phase1_position       (phase1_position),
      .q_out                 (q_write[8*lane +: 8]),
      .record_final          (record_final),
      .record_out            (record_write_data[32*lane +: 32]),
      .parity_fail_next      (lane_parity_fail_next[lane]),
      .position_load         (buffer_read),
      .phase2_position_next  (phase2_position_next),
      .phase2                (phase2),
      .q_in                  (q_read[8*lane +: 8]),
      .posterior_out         (gather_in[8*lane +: 8]),
      .decision_changed_next (lane_changed_next[lane])
    );
  end

endmodule
