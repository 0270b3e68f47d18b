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

  // A read acts at the second edge after its request. The macro pins are
  // registers decided a cycle ahead, to keep the arbitration off the paths into
  // the array.

  // a record waits here until its depth group is not read
  logic       pending;
  logic       pending_next;
  logic [1:0] pending_group;
  logic [1:0] group_next;
  logic [7:0] pending_address;
  logic [7:0] address_next;
  logic       write_now;
  logic       write_now_next;

  assign pending_next = write_request || (pending && !write_now);
  assign group_next = write_request ? write_group : pending_group;
  assign address_next = write_request ? write_address : pending_address;
  assign write_now_next = pending_next && !(read && read_group == group_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      write_now <= 1'b0;
    end else begin
      pending <= pending_next;
      write_now <= write_now_next;
    end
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
    logic       reading_next;
    logic       writing_next;
    logic       chip_enable;
    logic [7:0] address;

    assign reading_next = read && read_group == 2'(depth);
    assign writing_next = write_now_next && group_next == 2'(depth);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reading[depth] <= 1'b0;
        writing[depth] <= 1'b0;
        chip_enable <= 1'b0;
      end else begin
        reading[depth] <= reading_next;
        writing[depth] <= writing_next;
        chip_enable <= reading_next || writing_next;
      end
    end

    always_ff @(posedge clk) begin
      address <= writing_next ? address_next : read_address;
    end

    for (genvar group = 0; group < LANE_GROUPS; group++) begin : g_group
      sram_256x256 u_record (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (writing[depth]),
        .address      (address),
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
