module intermediate_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [255:0] write_data,
  input  logic         read,
  output logic [255:0] read_data
);

  localparam int LANE_GROUPS = 4;
  localparam int WORD = 64;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
    regfile_64x64 u_buffer (
      .clk           (clk),
      .read          (read),
      .read_address  (read_pointer),
      .read_data     (read_data[WORD*group +: WORD]),
      .write         (write),
      .write_address (write_pointer),
      .write_data    (write_data[WORD*group +: WORD])
    );
  end

endmodule
