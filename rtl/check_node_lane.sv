module check_node_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  offset,
  input  logic        record_load,
  input  logic [31:0] record_in,
  input  logic [4:0]  old_position,
  input  logic        record_keep,
  input  logic        input_load,
  input  logic [7:0]  posterior_in,
  input  logic        phase1,
  input  logic        phase1_first,
  input  logic [4:0]  phase1_position,
  output logic [7:0]  q_out,
  input  logic        record_final,
  output logic [31:0] record_out,
  output logic        parity_fail_next,
  input  logic        position_load,
  input  logic [4:0]  phase2_position_next,
  input  logic        phase2,
  input  logic [7:0]  q_in,
  output logic [7:0]  posterior_out,
  output logic        decision_changed_next
);

  // record: m1 in 3:0, m2 in 7:4, index in 12:8, sign of position i in bit 13 + i
  localparam int DEGREE = 19;

  function automatic logic [4:0] message(input logic [31:0] record, input logic parity,
                                          input logic [4:0] position);
    logic [3:0] magnitude;
    logic [DEGREE-1:0] signs;
    signs = record[31:13];
    magnitude = (position == record[12:8]) ? record[7:4] : record[3:0];
    return {signs[position] ^ parity, magnitude};
  endfunction

  function automatic logic [8:0] add_message(input logic [7:0] value, input logic [4:0] check);
    logic [8:0] extended;
    extended = {value[7], value};
    return check[4] ? extended - {5'd0, check[3:0]} : extended + {5'd0, check[3:0]};
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] value);
    if (!value[8] && value[7])
      return 8'sd127;
    else if (value[8] && (!value[7] || value[6:0] == 7'd0))
      return -8'sd127;
    else
      return value[7:0];
  endfunction

  function automatic logic [3:0] reduce_offset(input logic [3:0] value, input logic [3:0] beta);
    return (value > beta) ? value - beta : 4'd0;
  endfunction

  logic record_clk;
  logic keep_clk;
  logic input_clk;
  logic phase1_clk;
  logic final_clk;
  logic position_clk;
  logic phase2_clk;

  clock_gate u_record_gate   (.clk(clk), .enable(record_load),   .test_enable(scan_en), .gated_clk(record_clk));
  clock_gate u_keep_gate     (.clk(clk), .enable(record_keep),   .test_enable(scan_en), .gated_clk(keep_clk));
  clock_gate u_input_gate    (.clk(clk), .enable(input_load),    .test_enable(scan_en), .gated_clk(input_clk));
  clock_gate u_phase1_gate   (.clk(clk), .enable(phase1),        .test_enable(scan_en), .gated_clk(phase1_clk));
  clock_gate u_final_gate    (.clk(clk), .enable(record_final),  .test_enable(scan_en), .gated_clk(final_clk));
  clock_gate u_position_gate (.clk(clk), .enable(position_load), .test_enable(scan_en), .gated_clk(position_clk));
  clock_gate u_phase2_gate   (.clk(clk), .enable(phase2),        .test_enable(scan_en), .gated_clk(phase2_clk));

  // old record and its check message, a cycle ahead of phase 1
  logic [31:0] old_record;
  logic        old_parity;
  logic [4:0]  old_message;

  always_ff @(posedge record_clk) begin
    old_record <= record_in;
  end

  assign old_parity = ^old_record[31:13];

  always_ff @(posedge clk) begin
    old_message <= message(old_record, old_parity, old_position);
  end

  // old record for phase 2, kept until the record final
  logic [32:0] kept_record;

  always_ff @(posedge keep_clk) begin
    kept_record <= {old_parity, old_record};
  end

  // phase 1
  logic [7:0]        posterior;
  logic [8:0]        difference;
  logic [8:0]        difference_abs;
  logic [3:0]        magnitude;
  logic              q_sign;
  logic [3:0]        min1;
  logic [3:0]        min2;
  logic [4:0]        min_index;
  logic [DEGREE-1:0] signs;
  logic              q_parity;
  logic              p_parity;
  logic              lower1;
  logic              lower2;

  always_ff @(posedge input_clk) begin
    posterior <= posterior_in;
  end

  assign difference = add_message(posterior, {~old_message[4], old_message[3:0]});
  assign q_sign = difference[8];
  assign difference_abs = q_sign ? -difference : difference;
  assign magnitude = (difference_abs > 9'd15) ? 4'd15 : difference_abs[3:0];
  assign lower1 = magnitude < min1;
  assign lower2 = magnitude < min2;

  always_ff @(posedge phase1_clk) begin
    q_out <= saturate(difference);
    if (phase1_first) begin
      min1 <= magnitude;
      min2 <= 4'd15;
      min_index <= phase1_position;
      q_parity <= q_sign;
      p_parity <= posterior[7];
    end else begin
      if (lower1) begin
        min1 <= magnitude;
        min2 <= min1;
        min_index <= phase1_position;
      end else if (lower2) begin
        min2 <= magnitude;
      end
      q_parity <= q_parity ^ q_sign;
      p_parity <= p_parity ^ posterior[7];
    end
    for (int i = 0; i < DEGREE; i++) begin
      signs[i] <= (signs[i] && !phase1_first) || (q_sign && phase1_position == 5'(i));
    end
  end

  // record final
  logic [31:0] new_record;
  logic        new_parity;
  logic [32:0] phase2_old_record;

  always_ff @(posedge final_clk) begin
    new_record <= {signs, min_index, reduce_offset(min2, offset), reduce_offset(min1, offset)};
    new_parity <= q_parity;
    phase2_old_record <= kept_record;
  end

  assign record_out = new_record;
  assign parity_fail_next = p_parity;

  // phase 2
  // The lane keeps its own copy of the position, so that no fan-out tree along
  // the lane row lies on the phase-2 paths.
  logic [4:0] phase2_position;
  logic [8:0] new_sum;
  logic [8:0] old_sum;
  logic [7:0] posterior_new;

  always_ff @(posedge position_clk) begin
    phase2_position <= phase2_position_next;
  end

  assign new_sum = add_message(q_in, message(new_record, new_parity, phase2_position));
  assign old_sum = add_message(q_in, message(phase2_old_record[31:0], phase2_old_record[32], phase2_position));
  assign posterior_new = saturate(new_sum);
  assign decision_changed_next = posterior_new[7] != old_sum[8];

  always_ff @(posedge phase2_clk) begin
    posterior_out <= posterior_new;
  end

endmodule
