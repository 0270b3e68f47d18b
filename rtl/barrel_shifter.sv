module barrel_shifter #(
  parameter bit INVERSE = 1'b0
) (
  input  logic [4:0]   rotation,
  input  logic [255:0] data_in,
  output logic [255:0] data_out
);

  localparam int LANES = 32;
  localparam int WIDTH = 8;
  localparam int BITS = LANES * WIDTH;

  // forward: lane k takes lane (k + t) mod 32; inverse: lane k goes back to lane (k + t) mod 32
  logic [BITS-1:0] level [0:5];

  assign level[0] = data_in;

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    localparam int STEP = WIDTH << stage;
    logic [BITS-1:0] rotated;

    if (INVERSE) begin : g_left
      assign rotated = {level[stage][BITS-STEP-1:0], level[stage][BITS-1:BITS-STEP]};
    end else begin : g_right
      assign rotated = {level[stage][STEP-1:0], level[stage][BITS-1:STEP]};
    end

    assign level[stage + 1] = rotation[stage] ? rotated : level[stage];
  end

  assign data_out = level[5];

endmodule
