module posterior_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic [4:0]   read_rotation,
  output logic         read_hold,
  output logic [255:0] read_data,
  output logic [4:0]   forward_rotation,
  input  logic [255:0] forward_rotated,
  output logic [255:0] rotated_data,
  input  logic         gather_load,
  input  logic [255:0] gather_in,
  output logic [255:0] gather_data,
  output logic [4:0]   inverse_rotation,
  input  logic [255:0] inverse_rotated,
  output logic         empty,
  input  logic         bank_write,
  input  logic [1:0]   bank_write_bank,
  input  logic [7:0]   bank_write_address,
  input  logic [255:0] bank_write_data,
  input  logic         bank_read,
  input  logic [1:0]   bank_read_bank,
  input  logic [7:0]   bank_read_address,
  output logic [31:0]  bank_read_sign,
  output logic         bank_read_valid
);

  localparam int LANES = 32;
  localparam int BITS = 8 * LANES;
  localparam int BANKS = 4;
  localparam int REGISTERS = 4;
  localparam int ENTRIES = 32;

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] address;
  } tag_t;

  tag_t read_tag;
  logic read_issue;

  assign read_tag = {read_bank, read_address};

  // scoreboard of windows in flight, in read order
  logic [ENTRIES-1:0] entry_valid;
  tag_t               entry_tag [ENTRIES];
  logic [4:0]         entry_rotation [ENTRIES];
  logic [4:0]         tail;
  logic [4:0]         rotate_pointer;
  logic [4:0]         head;
  logic [ENTRIES-1:0] entry_match;
  logic               in_flight;
  logic               scoreboard_full;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    assign entry_match[entry] = entry_valid[entry] && entry_tag[entry] == read_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_issue && tail == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    tag_t       stored_tag;
    logic [4:0] stored_rotation;

    always_ff @(posedge entry_clk) begin
      stored_tag <= read_tag;
      stored_rotation <= read_rotation;
    end

    assign entry_tag[entry] = stored_tag;
    assign entry_rotation[entry] = stored_rotation;
  end

  assign in_flight = |entry_match;
  assign scoreboard_full = &entry_valid;

  // write register
  logic            write_valid;
  logic            write_pop;
  tag_t            write_tag;
  logic [BITS-1:0] write_data;

  // collision registers
  logic [REGISTERS-1:0] occupied;
  tag_t                 held_tag [REGISTERS];
  logic [1:0]           held_bank [REGISTERS];
  logic [7:0]           held_address [REGISTERS];
  logic [BITS-1:0]      held_data [REGISTERS];
  logic                 collision_stall;

  assign collision_stall = write_valid && write_tag.bank == read_bank && &occupied;
  assign read_hold = in_flight || scoreboard_full || collision_stall;
  assign read_issue = read_request && !read_hold;

  // bank ports
  logic [BANKS-1:0] read_here;
  logic [BANKS-1:0] writeback_here;
  logic [BANKS-1:0] drain_here;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write_enable;
  logic [7:0]       bank_address [BANKS];
  logic [BITS-1:0]  bank_write_word [BANKS];
  logic [BITS-1:0]  bank_read_word [BANKS];
  logic [REGISTERS-1:0] drain_select [BANKS];
  logic [REGISTERS-1:0] drain;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 decode_read;
    logic                 stream_read;
    logic [REGISTERS-1:0] waiting;
    logic [REGISTERS-1:0] select;
    logic [7:0]           drain_address;
    logic [BITS-1:0]      drain_data;

    assign decode_read = read_issue && read_bank == 2'(bank);
    assign stream_read = bank_read && bank_read_bank == 2'(bank);
    assign read_here[bank] = decode_read || stream_read;
    assign writeback_here[bank] = write_valid && write_tag.bank == 2'(bank);

    for (genvar register = 0; register < REGISTERS; register++) begin : g_waiting
      assign waiting[register] = occupied[register] && held_bank[register] == 2'(bank);
    end

    // lowest-numbered register first
    assign select = waiting & (~waiting + 1'b1);
    assign drain_select[bank] = select;

    always_comb begin
      drain_address = '0;
      drain_data = '0;
      for (int register = 0; register < REGISTERS; register++) begin
        drain_address |= {8{select[register]}} & held_address[register];
        drain_data |= {BITS{select[register]}} & held_data[register];
      end
    end

    assign drain_here[bank] = !read_here[bank] && !writeback_here[bank] && |waiting;
    assign bank_enable[bank] = read_here[bank] || writeback_here[bank] || drain_here[bank];
    assign bank_write_enable[bank] = !read_here[bank] && (writeback_here[bank] || drain_here[bank]);

    always_comb begin
      if (decode_read)
        bank_address[bank] = read_address;
      else if (stream_read)
        bank_address[bank] = bank_read_address;
      else if (writeback_here[bank])
        bank_address[bank] = write_tag.address;
      else
        bank_address[bank] = drain_address;
    end

    assign bank_write_word[bank] = writeback_here[bank] ? write_data : drain_data;

    sram_256x256 u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_write_word[bank]),
      .read_data    (bank_read_word[bank])
    );
  end

  // collision register placement, invalidation and drain
  logic [REGISTERS-1:0] free;
  logic [REGISTERS-1:0] place;
  logic [REGISTERS-1:0] invalidate;
  logic                 collide;

  assign collide = write_valid && read_here[write_tag.bank];
  assign free = ~occupied;
  assign place = {REGISTERS{collide}} & free & (~free + 1'b1);

  for (genvar register = 0; register < REGISTERS; register++) begin : g_register
    logic held_clk;

    assign invalidate[register] = write_valid && occupied[register] && held_tag[register] == write_tag;
    assign drain[register] = drain_here[held_bank[register]] && drain_select[held_bank[register]][register];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (place[register]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    tag_t            stored_tag;
    logic [BITS-1:0] stored_data;

    always_ff @(posedge held_clk) begin
      stored_tag <= write_tag;
      stored_data <= write_data;
    end

    assign held_tag[register] = stored_tag;
    assign held_bank[register] = stored_tag.bank;
    assign held_address[register] = stored_tag.address;
    assign held_data[register] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      occupied <= place | (occupied & ~invalidate & ~drain);
  end

  // read select and read register
  logic                 read_valid1;
  logic                 stream_valid1;
  logic [1:0]           read_bank1;
  logic [REGISTERS-1:0] read_hit1;
  logic [4:0]           rotation1;
  logic [BITS-1:0]      selected;
  logic                 read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      stream_valid1 <= 1'b0;
      read_hit1 <= '0;
    end else begin
      read_valid1 <= read_issue || bank_read;
      stream_valid1 <= bank_read;
      for (int register = 0; register < REGISTERS; register++)
        read_hit1[register] <= read_issue && occupied[register] && held_tag[register] == read_tag;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_issue ? read_bank : bank_read_bank;
    rotation1 <= read_rotation;
  end

  always_comb begin
    selected = '0;
    for (int register = 0; register < REGISTERS; register++)
      selected |= {BITS{read_hit1[register]}} & held_data[register];
    for (int bank = 0; bank < BANKS; bank++)
      selected |= {BITS{!(|read_hit1) && read_bank1 == 2'(bank)}} & bank_read_word[bank];
  end

  clock_gate u_read_gate (.clk(clk), .enable(read_valid1), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

  // forward rotation and rotated register
  logic       rotate_valid2;
  logic       stream_valid2;
  logic [4:0] rotation2;
  logic       rotated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid2 <= 1'b0;
      stream_valid2 <= 1'b0;
      bank_read_valid <= 1'b0;
    end else begin
      rotate_valid2 <= read_valid1 && !stream_valid1;
      stream_valid2 <= stream_valid1;
      bank_read_valid <= stream_valid2;
    end
  end

  always_ff @(posedge clk) begin
    rotation2 <= rotation1;
  end

  assign forward_rotation = rotation2;

  clock_gate u_rotated_gate (.clk(clk), .enable(rotate_valid2), .test_enable(scan_en), .gated_clk(rotated_clk));

  always_ff @(posedge rotated_clk) begin
    rotated_data <= forward_rotated;
  end

  // hard decisions for the output stream
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      bank_read_sign[lane] <= read_data[8 * lane + 7];
  end

  // gather register and the tag of the window written back next
  logic       gather_clk;
  logic       gather_valid;
  tag_t       gather_tag;
  logic [4:0] gather_rotation;

  clock_gate u_gather_gate (.clk(clk), .enable(gather_load), .test_enable(scan_en), .gated_clk(gather_clk));

  always_ff @(posedge gather_clk) begin
    gather_data <= gather_in;
    gather_tag <= entry_tag[rotate_pointer];
    gather_rotation <= entry_rotation[rotate_pointer];
  end

  assign inverse_rotation = gather_rotation;

  // write register: write-backs, and stream beats during the load
  logic write_load;
  logic write_clk;

  assign write_load = gather_valid || bank_write;

  clock_gate u_write_gate (.clk(clk), .enable(write_load), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    if (gather_valid) begin
      write_tag <= gather_tag;
      write_data <= inverse_rotated;
    end else begin
      write_tag <= {bank_write_bank, bank_write_address};
      write_data <= bank_write_data;
    end
  end

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      tail <= '0;
      rotate_pointer <= '0;
      head <= '0;
      gather_valid <= 1'b0;
      write_valid <= 1'b0;
      write_pop <= 1'b0;
    end else begin
      if (write_pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (read_issue) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 1'b1;
      end
      if (gather_load)
        rotate_pointer <= rotate_pointer + 1'b1;
      gather_valid <= gather_load;
      write_valid <= write_load;
      write_pop <= gather_valid;
    end
  end

  assign empty = !(|entry_valid) && !(|occupied);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!collide || |free);
      assert (!gather_load || entry_valid[rotate_pointer]);
      assert (!(read_issue && bank_read));
    end
  end

endmodule
