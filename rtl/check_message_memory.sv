module check_message_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          read,
  input  logic [1:0]    read_group,
  input  logic [7:0]    read_address,
  output logic [1023:0] read_data,
  input  logic          write_request,
  input  logic [1:0]    write_group,
  input  logic [7:0]    write_address,
  input  logic [1023:0] write_data
);

  localparam int LANE_GROUPS = 4;
  localparam int DEPTH_GROUPS = 3;
  localparam int WORD = 256;

  // a record waits here until its depth group is not read
  logic       pending;
  logic [1:0] pending_group;
  logic [7:0] pending_address;
  logic       write_now;

  assign write_now = pending && !(read && read_group == pending_group);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (write_request)
      pending <= 1'b1;
    else if (write_now)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      pending_group <= write_group;
      pending_address <= write_address;
    end
  end

  // depth group read in the previous cycle; no read gives a zero record
  logic [DEPTH_GROUPS-1:0] read_select;
  logic [DEPTH_GROUPS-1:0] reading;
  logic [DEPTH_GROUPS-1:0] writing;
  logic [WORD-1:0]         macro_data [DEPTH_GROUPS][LANE_GROUPS];

  for (genvar depth = 0; depth < DEPTH_GROUPS; depth++) begin : g_depth
    assign reading[depth] = read && read_group == 2'(depth);
    assign writing[depth] = write_now && pending_group == 2'(depth);

    for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
      sram_256x256 u_record (
        .clk          (clk),
        .chip_enable  (reading[depth] || writing[depth]),
        .write_enable (writing[depth]),
        .address      (writing[depth] ? pending_address : read_address),
        .write_data   (write_data[WORD*group +: WORD]),
        .read_data    (macro_data[depth][group])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select <= '0;
    else
      read_select <= reading;
  end

  always_comb begin
    read_data = '0;
    for (int depth = 0; depth < DEPTH_GROUPS; depth++)
      for (int group = 0; group < LANE_GROUPS; group++)
        read_data[WORD*group +: WORD] |= {WORD{read_select[depth]}} & macro_data[depth][group];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((reading & writing) == '0);
      assert (!(write_request && pending && !write_now));
    end
  end

endmodule
