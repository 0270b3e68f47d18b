module posterior_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_request_next,
  input  logic [1:0]   read_bank_next,
  input  logic [7:0]   read_address_next,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic [4:0]   read_rotation,
  output logic         read_issue,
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
  input  logic         bank_write_next,
  input  logic         bank_write,
  input  logic [1:0]   bank_write_bank,
  input  logic [7:0]   bank_write_address,
  input  logic [255:0] bank_write_data,
  input  logic         bank_read_next,
  input  logic [1:0]   bank_read_bank_next,
  input  logic [7:0]   bank_read_address_next,
  input  logic         bank_read,
  input  logic [1:0]   bank_read_bank,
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
  tag_t next_tag;

  assign read_tag = {read_bank, read_address};
  assign next_tag = {read_bank_next, read_address_next};

  // The bank pins, the issue and the clock-gate enables are registers decided
  // a cycle ahead from the next state. The banks are clocked ahead of the
  // registers, and a path into a bank pin would lose that lead.
  logic [BANKS-1:0]     drain_here;
  logic [REGISTERS-1:0] place;
  logic [ENTRIES-1:0]   entry_load;
  logic                 write_load;

  // scoreboard of windows in flight, in read order
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_valid_next;
  tag_t               entry_tag [ENTRIES];
  logic [4:0]         entry_rotation [ENTRIES];
  logic [4:0]         tail;
  logic [4:0]         tail_next;
  logic [4:0]         rotate_pointer;
  logic [4:0]         head;
  logic [ENTRIES-1:0] entry_match;
  logic               in_flight_next;
  logic               full_next;
  logic               write_pop;

  assign tail_next = tail + 5'(read_issue);

  always_comb begin
    entry_valid_next = entry_valid;
    if (write_pop)
      entry_valid_next[head] = 1'b0;
    if (read_issue)
      entry_valid_next[tail] = 1'b1;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;

    assign entry_match[entry] = entry_valid_next[entry] && entry_tag[entry] == next_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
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

  // the window issued now is still being written into its entry
  assign in_flight_next = (|(entry_match & ~(ENTRIES'(read_issue) << tail))) || (read_issue && read_tag == next_tag);
  assign full_next = &entry_valid_next;

  // write register
  logic            write_valid;
  logic            write_valid_next;
  tag_t            write_tag;
  tag_t            write_tag_next;
  logic [BITS-1:0] write_data;
  logic [BITS-1:0] write_data_next;
  logic            gather_valid;
  tag_t            gather_tag;

  assign write_valid_next = write_load;
  assign write_tag_next = gather_valid ? gather_tag : {bank_write_bank, bank_write_address};
  assign write_data_next = gather_valid ? inverse_rotated : bank_write_data;

  // collision registers
  logic [REGISTERS-1:0] occupied;
  logic [REGISTERS-1:0] occupied_next;
  tag_t                 held_tag [REGISTERS];
  logic [1:0]           held_bank [REGISTERS];
  logic [1:0]           held_bank_next [REGISTERS];
  logic [7:0]           held_address_next [REGISTERS];
  logic [BITS-1:0]      held_data [REGISTERS];
  logic                 collision_stall_next;
  logic                 issue_next;

  assign collision_stall_next = write_valid_next && write_tag_next.bank == read_bank_next && &occupied_next;
  assign issue_next = read_request_next && !in_flight_next && !full_next && !collision_stall_next;

  for (genvar register = 0; register < REGISTERS; register++) begin : g_held_next
    assign held_bank_next[register] = place[register] ? write_tag.bank : held_bank[register];
    assign held_address_next[register] = place[register] ? write_tag.address : held_tag[register].address;
  end

  // bank ports
  logic [BANKS-1:0]     read_here;
  logic [BANKS-1:0]     read_here_next;
  logic [BANKS-1:0]     drain_here_next;
  logic [BANKS-1:0]     bank_enable;
  logic [BANKS-1:0]     bank_write_enable;
  logic [7:0]           bank_address [BANKS];
  logic [BITS-1:0]      bank_write_word [BANKS];
  logic [BITS-1:0]      bank_read_word [BANKS];
  logic [REGISTERS-1:0] drain_select [BANKS];
  logic [REGISTERS-1:0] drain;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [REGISTERS-1:0] waiting;
    logic [REGISTERS-1:0] waiting_next;
    logic [REGISTERS-1:0] select_next;
    logic                 decode_read_next;
    logic                 stream_read_next;
    logic                 writeback_next;
    logic [7:0]           drain_address;
    logic [BITS-1:0]      drain_data;
    logic [7:0]           address_next;

    assign read_here[bank] = (read_issue && read_bank == 2'(bank)) || (bank_read && bank_read_bank == 2'(bank));

    // lowest-numbered register first
    for (genvar register = 0; register < REGISTERS; register++) begin : g_waiting
      assign waiting[register] = occupied[register] && held_bank[register] == 2'(bank);
      assign waiting_next[register] = occupied_next[register] && held_bank_next[register] == 2'(bank);
    end

    assign drain_select[bank] = waiting & (~waiting + 1'b1);
    assign select_next = waiting_next & (~waiting_next + 1'b1);

    // a register placed in this cycle drains with the write register's data
    always_comb begin
      drain_address = '0;
      drain_data = '0;
      for (int register = 0; register < REGISTERS; register++) begin
        drain_address |= {8{select_next[register]}} & held_address_next[register];
        drain_data |= {BITS{select_next[register]}} & held_data[register];
      end
      if (|(select_next & place))
        drain_data = write_data;
    end

    assign decode_read_next = issue_next && read_bank_next == 2'(bank);
    assign stream_read_next = bank_read_next && bank_read_bank_next == 2'(bank);
    assign writeback_next = write_valid_next && write_tag_next.bank == 2'(bank);
    assign read_here_next[bank] = decode_read_next || stream_read_next;
    assign drain_here_next[bank] = !read_here_next[bank] && !writeback_next && |waiting_next;

    always_comb begin
      if (decode_read_next)
        address_next = read_address_next;
      else if (stream_read_next)
        address_next = bank_read_address_next;
      else if (writeback_next)
        address_next = write_tag_next.address;
      else
        address_next = drain_address;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_here[bank] <= 1'b0;
        bank_enable[bank] <= 1'b0;
        bank_write_enable[bank] <= 1'b0;
      end else begin
        drain_here[bank] <= drain_here_next[bank];
        bank_enable[bank] <= read_here_next[bank] || writeback_next || drain_here_next[bank];
        bank_write_enable[bank] <= !read_here_next[bank] && (writeback_next || drain_here_next[bank]);
      end
    end

    always_ff @(posedge clk) begin
      bank_address[bank] <= address_next;
      bank_write_word[bank] <= writeback_next ? write_data_next : drain_data;
    end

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
  logic [REGISTERS-1:0] free_next;
  logic [REGISTERS-1:0] invalidate;
  logic                 collide;
  logic                 collide_next;

  assign collide = write_valid && read_here[write_tag.bank];
  assign free = ~occupied;
  assign occupied_next = place | (occupied & ~invalidate & ~drain);
  assign collide_next = write_valid_next && read_here_next[write_tag_next.bank];
  assign free_next = ~occupied_next;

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
    assign held_data[register] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      occupied <= occupied_next;
  end

  // decisions for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      place <= '0;
      entry_load <= '0;
      write_load <= 1'b0;
    end else begin
      read_issue <= issue_next;
      place <= {REGISTERS{collide_next}} & free_next & (~free_next + 1'b1);
      entry_load <= ENTRIES'(issue_next) << tail_next;
      write_load <= gather_load || bank_write_next;
    end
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
  logic [4:0] gather_rotation;

  clock_gate u_gather_gate (.clk(clk), .enable(gather_load), .test_enable(scan_en), .gated_clk(gather_clk));

  always_ff @(posedge gather_clk) begin
    gather_data <= gather_in;
    gather_tag <= entry_tag[rotate_pointer];
    gather_rotation <= entry_rotation[rotate_pointer];
  end

  assign inverse_rotation = gather_rotation;

  // write register: write-backs, and stream beats during the load
  logic write_clk;

  clock_gate u_write_gate (.clk(clk), .enable(write_load), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    write_tag <= write_tag_next;
    write_data <= write_data_next;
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
      entry_valid <= entry_valid_next;
      tail <= tail_next;
      if (write_pop)
        head <= head + 1'b1;
      if (gather_load)
        rotate_pointer <= rotate_pointer + 1'b1;
      gather_valid <= gather_load;
      write_valid <= write_valid_next;
      write_pop <= gather_valid;
    end
  end

  assign empty = !(|entry_valid) && !(|occupied);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!collide || |free);
      assert (place == ({REGISTERS{collide}} & free & (~free + 1'b1)));
      assert (!gather_load || entry_valid[rotate_pointer]);
      assert (!(read_issue && bank_read));
    end
  end

endmodule
