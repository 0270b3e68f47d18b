module ldpc_core_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_RESULT = 8'h14;
  localparam logic [7:0] ADDR_ITERATION_CYCLES = 8'h18;
  localparam logic [7:0] ADDR_LOOP_LATENCY = 8'h1C;
  localparam logic [7:0] ADDR_DECODE_CYCLES = 8'h20;
  localparam logic [7:0] ADDR_SCHED_INDEX = 8'h24;
  localparam logic [7:0] ADDR_SCHED_LO = 8'h28;
  localparam logic [7:0] ADDR_SCHED_HI = 8'h2C;
  localparam logic [7:0] ADDR_COLUMN_INDEX = 8'h30;
  localparam logic [7:0] ADDR_COLUMN_BANK = 8'h34;

  localparam logic [31:0] CONFIG_DEFAULT = 32'h01080B00;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MAX_BLOCKS = 3;
  localparam int MAX_IN_BEATS = 816;
  localparam int MAX_OUT_BEATS = 265;
  localparam int DEFAULT_BEATS = 68 * 12;
  localparam int LOOP_LATENCY_CYCLES = 9;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic axi_clk = 0;
  logic axi_rst_n = 0;
  logic [191:0] llr_data = '0;
  logic llr_valid = 0;
  logic llr_last = 0;
  wire llr_ready;
  wire [31:0] hd_data;
  wire hd_valid;
  wire hd_last;
  logic hd_ready = 0;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire irq;
  logic scan_en = 0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  ldpc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_ready(llr_ready),
    .hd_data(hd_data),
    .hd_valid(hd_valid),
    .hd_last(hd_last),
    .hd_ready(hd_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string cases_dir = "tests/cases";
  real period = 0.889;
  real drive_delay = 0.1778;
  real sample_delay = 0.0889;
  int seed = 1;
  int cycle_limit = 0;
  bit failed = 0;
  event never;

  // the caller is held so that nothing prints after the verdict
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, clk cycle %0d)", reason, test_name, cycle);
    failed = 1;
    $finish;
    @(never);
  endtask

  // clocks
  int cycle = 0;

  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    if (period < 0.05 || period > 1000.0) fail($sformatf("period_ns %f out of range", period));
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    low = period - high;
    drive_delay = period * 0.2;
    sample_delay = period * 0.1;
    forever begin
      #(low);
      clk = 1;
      axi_clk = !axi_clk;
      cycle++;
      if (cycle_limit > 0 && cycle >= cycle_limit)
        fail($sformatf("watchdog: no verdict after %0d clk cycles", cycle_limit));
      #(high);
      clk = 0;
    end
  end

  // random numbers
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [191:0] random192();
    return {random32(), random32(), random32(), random32(), random32(), random32()};
  endfunction

  // time steps
  realtime clk_drive_time = -1.0;
  realtime axi_drive_time = -1.0;

  task automatic to_drive();
    @(posedge clk);
    #(drive_delay);
    clk_drive_time = $realtime;
  endtask

  task automatic to_sample();
    #(period - drive_delay - sample_delay);
  endtask

  task automatic clk_align();
    if ($realtime != clk_drive_time) to_drive();
  endtask

  task automatic wait_cycles(input int count);
    clk_align();
    repeat (count) to_drive();
  endtask

  task automatic axi_to_drive();
    @(posedge axi_clk);
    #(drive_delay);
    axi_drive_time = $realtime;
    clk_drive_time = $realtime;
  endtask

  task automatic axi_to_sample();
    #(2.0 * period - drive_delay - sample_delay);
  endtask

  task automatic axi_align();
    if ($realtime != axi_drive_time) axi_to_drive();
  endtask

  // absolute edges
  int axi_edge_cycle = 0;

  initial begin
    forever begin
      @(posedge axi_clk);
      axi_edge_cycle = cycle;
    end
  end

  function automatic bit is_axi_edge(input int edge_number);
    return (edge_number - axi_edge_cycle) % 2 == 0;
  endfunction

  task automatic drive_after(input int edge_number);
    clk_align();
    if (cycle > edge_number) fail($sformatf("bench timing: edge %0d has passed", edge_number));
    while (cycle < edge_number) to_drive();
  endtask

  task automatic axi_drive_after(input int edge_number);
    if (!is_axi_edge(edge_number)) fail($sformatf("bench error: edge %0d is no axi_clk edge", edge_number));
    axi_align();
    if (cycle > edge_number) fail($sformatf("bench timing: axi_clk edge %0d has passed", edge_number));
    while (cycle < edge_number) axi_to_drive();
  endtask

  // case files
  logic [39:0] meta_mem [0:8];
  logic [39:0] schedule_mem [0:512];
  logic [7:0] column_mem [0:68];
  logic [199:0] llr_mem [0:MAX_BLOCKS*MAX_IN_BEATS];
  logic [39:0] hd_mem [0:MAX_BLOCKS*MAX_OUT_BEATS];
  logic [39:0] perf_mem [0:MAX_BLOCKS*3];

  string case_name = "";
  int case_graph = 0;
  int case_lift = 0;
  int case_max_iterations = 0;
  int case_beta = 0;
  int case_entries = 0;
  int case_blocks = 0;
  int in_beats = 0;
  int out_beats = 0;

  function automatic logic [31:0] case_status(input int block);
    return hd_mem[block * out_beats + out_beats - 1][31:0];
  endfunction

  // ITERATION_CYCLES, LOOP_LATENCY and DECODE_CYCLES of a block
  function automatic logic [31:0] case_performance(input int block, input int register);
    return perf_mem[3 * block + register][31:0];
  endfunction

  task automatic load_case(input string name);
    string folder;
    int count;
    folder = {cases_dir, "/", name};
    case_name = name;

    for (int i = 0; i <= 8; i++) meta_mem[i] = {8'hA5, 32'h0};
    $readmemh({folder, "/meta.hex"}, meta_mem);
    for (int i = 0; i < 8; i++)
      if (meta_mem[i][39:32] != 0) fail($sformatf("case %s: %s/meta.hex missing or shorter than 8 values", name, folder));
    if (meta_mem[8][39:32] == 0) fail($sformatf("case %s: meta.hex has more than 8 values", name));
    case_graph = int'(meta_mem[0][31:0]);
    case_lift = int'(meta_mem[1][31:0]);
    case_max_iterations = int'(meta_mem[2][31:0]);
    case_beta = int'(meta_mem[3][31:0]);
    case_entries = int'(meta_mem[4][31:0]);
    case_blocks = int'(meta_mem[5][31:0]);
    in_beats = int'(meta_mem[6][31:0]);
    out_beats = int'(meta_mem[7][31:0]);
    if (case_graph > 1 || case_lift > 11 || case_max_iterations < 1 || case_max_iterations > 63 || case_beta > 15)
      fail($sformatf("case %s: meta.hex field out of range", name));
    if (case_entries != (case_graph ? 197 : 316))
      fail($sformatf("case %s: %0d schedule entries for base graph %0d", name, case_entries, case_graph + 1));
    if (case_blocks < 1 || case_blocks > MAX_BLOCKS)
      fail($sformatf("case %s: %0d blocks, the bench holds 1 to %0d", name, case_blocks, MAX_BLOCKS));
    if (in_beats != (case_graph ? 52 : 68) * (case_lift + 1) || out_beats != (case_graph ? 10 : 22) * (case_lift + 1) + 1)
      fail($sformatf("case %s: beat counts %0d and %0d do not match the graph and lift", name, in_beats, out_beats));

    for (int i = 0; i <= 512; i++) schedule_mem[i] = {6'h29, 34'h0};
    $readmemh({folder, "/schedule.hex"}, schedule_mem);
    for (int i = 0; i < case_entries; i++)
      if (schedule_mem[i][39:30] != 0) fail($sformatf("case %s: schedule.hex short or entry %0d above 30 bits", name, i));
    if (schedule_mem[case_entries][39:34] == 0) fail($sformatf("case %s: schedule.hex has extra entries", name));

    for (int i = 0; i <= 68; i++) column_mem[i] = 8'hA0;
    $readmemh({folder, "/columns.hex"}, column_mem);
    for (int i = 0; i < 68; i++)
      if (column_mem[i] > 3) fail($sformatf("case %s: columns.hex short or bank of column %0d above 3", name, i));
    if (column_mem[68][7:4] == 0) fail($sformatf("case %s: columns.hex has more than 68 lines", name));

    count = case_blocks * in_beats;
    for (int i = 0; i <= MAX_BLOCKS * MAX_IN_BEATS; i++) llr_mem[i] = {8'hA5, 192'h0};
    $readmemh({folder, "/llr.hex"}, llr_mem);
    for (int i = 0; i < count; i++)
      if (llr_mem[i][199:192] != 0) fail($sformatf("case %s: llr.hex has %0d beats, %0d expected", name, i, count));
    if (llr_mem[count][199:192] == 0) fail($sformatf("case %s: llr.hex has more than %0d beats", name, count));

    count = case_blocks * out_beats;
    for (int i = 0; i <= MAX_BLOCKS * MAX_OUT_BEATS; i++) hd_mem[i] = {8'hA5, 32'h0};
    $readmemh({folder, "/hd.hex"}, hd_mem);
    for (int i = 0; i < count; i++)
      if (hd_mem[i][39:32] != 0) fail($sformatf("case %s: hd.hex has %0d beats, %0d expected", name, i, count));
    if (hd_mem[count][39:32] == 0) fail($sformatf("case %s: hd.hex has more than %0d beats", name, count));
    for (int b = 0; b < case_blocks; b++) begin
      logic [31:0] status;
      status = case_status(b);
      if (status[31:9] != 0 || status[7:6] != 0 || status[5:0] == 0 || int'(status[5:0]) > case_max_iterations)
        fail($sformatf("case %s: block %0d status word %08h is malformed", name, b, status));
    end

    count = case_blocks * 3;
    for (int i = 0; i <= MAX_BLOCKS * 3; i++) perf_mem[i] = {8'hA5, 32'h0};
    $readmemh({folder, "/perf.hex"}, perf_mem);
    for (int i = 0; i < count; i++)
      if (perf_mem[i][39:32] != 0) fail($sformatf("case %s: perf.hex has %0d values, %0d expected", name, i, count));
    if (perf_mem[count][39:32] == 0) fail($sformatf("case %s: perf.hex has more than %0d values", name, count));
    for (int b = 0; b < case_blocks; b++) begin
      if (case_performance(b, 0) == 0 || case_performance(b, 0) > 32'hFFFF ||
          case_performance(b, 1) != LOOP_LATENCY_CYCLES || case_performance(b, 2) > 32'hFFFFF ||
          case_performance(b, 2) < case_performance(b, 0))
        fail($sformatf("case %s: block %0d performance figures %0d, %0d, %0d are malformed", name, b,
                       case_performance(b, 0), case_performance(b, 1), case_performance(b, 2)));
    end
    $display("case %s: base graph %0d, Z %0d, %0d blocks, max iterations %0d, beta %0d", name, case_graph + 1,
             32 * (case_lift + 1), case_blocks, case_max_iterations, case_beta);
  endtask

  task automatic require_case(input bit condition, input string what);
    if (!condition) fail($sformatf("case %s does not cover what the test needs: %s", case_name, what));
  endtask

  // core-side monitor
  event core_sampled;
  int cfg_beats = DEFAULT_BEATS;
  int cfg_out_beats = 22 * 12 + 1;
  int llr_block_tag = -1;
  int llr_beat_tag = 0;

  bit loading = 0;
  int load_count = 0;
  int load_block = -1;
  int load_first_beat = 0;
  int load_beats_expected = 0;
  int load_out_beats = 0;
  bit last_taken = 0;
  bit block_held = 0;
  int expected_blocks[$];
  int hd_index = 0;
  bit hd_waiting = 0;
  logic [31:0] hd_waiting_data = '0;
  logic hd_waiting_last = 0;
  bit out_started = 0;

  int beats_in = 0;
  int blocks_out = 0;
  int length_errors = 0;
  int first_beat_edge = 0;
  int last_beat_edge = 0;
  int last_in_edge = 0;
  int decode_gap = 0;
  int done_block = -1;
  logic [31:0] last_status = '0;
  logic [1:0] irq_status_expected = '0;
  int status_edge = 0;
  int llr_ready_rise = 0;
  bit llr_ready_before = 0;

  // a block that no case holds, such as the rest of a block cut by a core reset
  bit foreign_allowed = 0;
  int foreign_out_beats = 0;
  int foreign_blocks = 0;

  // core reset as the pins see it
  localparam int RESET_LATENCY = 2;
  localparam int PORT_LATENCY = 1;

  logic [RESET_LATENCY+1:0] reset_history = '0;
  bit core_known = 0;
  int reset_edge = 0;
  int release_edge = 0;
  int llr_ready_fall = -1;
  int hd_valid_fall = -1;
  int reset_beats_lost = 0;
  int reset_last_beat_edge = 0;
  int reset_hd_beats = 0;

  task automatic check_core_reset(input int edge_number);
    string when;
    if (edge_number > release_edge && release_edge > reset_edge)
      when = $sformatf("rose at edge m+%0d, m = %0d being the first edge to sample rst_n high; the earliest is m+%0d",
                       edge_number - 1 - release_edge, release_edge, RESET_LATENCY);
    else
      when = $sformatf("high after edge k+%0d, k = %0d being the first edge to sample rst_n low; low from k+%0d on",
                       edge_number - 1 - reset_edge, reset_edge, PORT_LATENCY);
    if (llr_ready) fail({"llr_ready ", when});
    if (hd_valid) fail({"hd_valid ", when});
    if (hd_last) fail({"hd_last ", when});
  endtask

  // the pin is low, and the stream ports have not taken it yet
  task automatic check_reset_pending(input int edge_number);
    string when;
    when = $sformatf("fell at edge k+%0d, k = %0d being the first edge to sample rst_n low; it holds until k+%0d",
                     edge_number - 1 - reset_edge, reset_edge, PORT_LATENCY);
    if (loading && !llr_ready) fail($sformatf("llr_ready %s, as %0d beats of a block are in", when, load_count));
    if (hd_waiting && !hd_valid) fail($sformatf("hd_valid %s, as hd beat %0d waits", when, hd_index));
  endtask

  task automatic check_core_side();
    int edge_number;
    edge_number = cycle + 1;

    reset_history = {reset_history[RESET_LATENCY:0], !rst_n};
    if (reset_history[0] && !reset_history[1]) begin
      reset_edge = edge_number;
      llr_ready_fall = -1;
      hd_valid_fall = -1;
    end
    if (!reset_history[0] && reset_history[1]) release_edge = edge_number;
    if (llr_ready_fall < 0 && !llr_ready && edge_number > reset_edge) llr_ready_fall = edge_number - 1 - reset_edge;
    if (hd_valid_fall < 0 && !hd_valid && edge_number > reset_edge) hd_valid_fall = edge_number - 1 - reset_edge;
    if (llr_ready && !llr_ready_before) llr_ready_rise = edge_number - 1;
    llr_ready_before = llr_ready;

    // ports of an edge after which they are held in reset
    if (reset_history[PORT_LATENCY+1] || reset_history[RESET_LATENCY+1]) check_core_reset(edge_number);
    else if (core_known) begin
      if (reset_history[PORT_LATENCY:1] != 0) check_reset_pending(edge_number);
      check_streams(edge_number);
    end

    if (reset_history[RESET_LATENCY]) begin
      if (!reset_history[RESET_LATENCY+1]) begin
        reset_beats_lost = loading ? load_count : 0;
        reset_last_beat_edge = last_beat_edge;
        reset_hd_beats = out_started ? hd_index : 0;
      end
      core_known = 1;
      loading = 0;
      last_taken = 0;
      block_held = 0;
      expected_blocks.delete();
      hd_index = 0;
      hd_waiting = 0;
      out_started = 0;
    end
  endtask

  task automatic check_streams(input int edge_number);
    int block;
    int beats;
    logic [31:0] expected;

    // input stream
    if (last_taken && llr_ready) fail("llr_ready high in the cycle after the llr_last beat");
    last_taken = 0;
    if (loading && !llr_ready) fail($sformatf("llr_ready low in the middle of a block, after %0d beats", load_count));
    if (block_held && llr_ready) fail("llr_ready high while a block is decoded or output");
    if (llr_valid && llr_ready) begin
      beats_in++;
      last_beat_edge = edge_number;
      if (!loading) begin
        loading = 1;
        load_count = 0;
        load_block = llr_block_tag;
        load_first_beat = llr_beat_tag;
        load_beats_expected = cfg_beats;
        load_out_beats = cfg_out_beats;
        first_beat_edge = edge_number;
      end
      if (llr_block_tag != load_block) load_block = -1;
      load_count++;
      if (llr_last) begin
        loading = 0;
        last_taken = 1;
        if (load_count == load_beats_expected) begin
          if (load_block < 0 || load_first_beat != 0) begin
            if (!foreign_allowed) fail("bench error: a block of the configured length is not a case block");
            load_block = -1;
            foreign_out_beats = load_out_beats;
            foreign_blocks++;
          end
          expected_blocks.push_back(load_block);
          block_held = 1;
          out_started = 0;
          last_in_edge = edge_number;
        end else begin
          length_errors++;
          irq_status_expected[1] = 1;
          $display("block of %0d beats discarded (%0d configured), cycle %0d", load_count, load_beats_expected, edge_number);
        end
      end
    end

    // output stream
    if (hd_waiting && (!hd_valid || hd_data !== hd_waiting_data || hd_last !== hd_waiting_last))
      fail($sformatf("hd beat %0d changed before it was accepted (%08h/%0d to %08h/%0d, valid %0d)", hd_index,
                     hd_waiting_data, hd_waiting_last, hd_data, hd_last, hd_valid));
    if (hd_valid) begin
      if (!block_held || expected_blocks.size() == 0) fail("hd_valid high with no decoded block to output");
      block = expected_blocks[0];
      beats = block < 0 ? foreign_out_beats : out_beats;
      if (!out_started) begin
        out_started = 1;
        decode_gap = edge_number - last_in_edge;
      end
      if (hd_last !== (hd_index == beats - 1))
        fail($sformatf("hd_last is %0d on beat %0d of block %0d (%0d beats)", hd_last, hd_index, block, beats));
      if (hd_ready) begin
        if (block >= 0) begin
          expected = hd_mem[block * out_beats + hd_index][31:0];
          if (hd_data !== expected && hd_index == out_beats - 1)
            fail($sformatf("block %0d status word: got %08h, expected %08h", block, hd_data, expected));
          if (hd_data !== expected)
            fail($sformatf("block %0d hd beat %0d (column %0d window %0d): got %08h, expected %08h", block, hd_index,
                           hd_index / (case_lift + 1), hd_index % (case_lift + 1), hd_data, expected));
        end
        hd_index++;
        if (hd_index == beats) begin
          status_edge = edge_number;
          hd_index = 0;
          void'(expected_blocks.pop_front());
          block_held = 0;
          last_status = hd_data;
          done_block = block;
          irq_status_expected[0] = 1;
          blocks_out++;
        end
      end
    end
    hd_waiting = hd_valid && !hd_ready;
    hd_waiting_data = hd_data;
    hd_waiting_last = hd_last;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(period - sample_delay);
      check_core_side();
      -> core_sampled;
    end
  end

  // axi-side monitor
  bit write_open = 0;
  bit read_open = 0;
  logic [1:0] axi_reset_history = '0;
  bit axi_known = 0;
  int axi_release_edge = 0;
  bit b_waiting = 0;
  logic [1:0] b_waiting_response = '0;
  bit r_waiting = 0;
  logic [1:0] r_waiting_response = '0;
  logic [31:0] r_waiting_data = '0;

  task automatic check_axi_side();
    axi_reset_history = {axi_reset_history[0], !axi_rst_n};
    if (!axi_reset_history[0] && axi_reset_history[1]) axi_release_edge = cycle + 1;

    // outputs of an edge that sampled axi_rst_n low
    if (axi_reset_history[1]) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI ready or valid high after an edge sampling axi_rst_n low (aw %0d w %0d ar %0d b %0d r %0d)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if (irq) fail("irq high after an edge that sampled axi_rst_n low");
    end else if (axi_known) check_axi_transfers();

    if (axi_reset_history[0]) begin
      axi_known = 1;
      b_waiting = 0;
      r_waiting = 0;
    end
  endtask

  task automatic check_axi_transfers();
    if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_waiting_response))
      fail("write response changed or dropped before it was accepted");
    if (r_waiting && (!s_axi_rvalid || s_axi_rresp !== r_waiting_response || s_axi_rdata !== r_waiting_data))
      fail("read response changed or dropped before it was accepted");
    if (s_axi_bvalid && !write_open) fail("s_axi_bvalid high with no write outstanding");
    if (s_axi_rvalid && !read_open) fail("s_axi_rvalid high with no read outstanding");
    if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR) fail($sformatf("write response %b", s_axi_bresp));
    if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR) fail($sformatf("read response %b", s_axi_rresp));
    b_waiting = s_axi_bvalid && !s_axi_bready;
    b_waiting_response = s_axi_bresp;
    r_waiting = s_axi_rvalid && !s_axi_rready;
    r_waiting_response = s_axi_rresp;
    r_waiting_data = s_axi_rdata;
  endtask

  initial begin
    forever begin
      @(posedge axi_clk);
      #(2.0 * period - sample_delay);
      check_axi_side();
    end
  end

  // axi4-lite master
  int axi_ready_percent = 100;
  int write_accept_edge = 0;
  int write_response_edge = 0;
  int read_accept_edge = 0;

  function automatic bit table_access(input logic [7:0] address, input bit write);
    if (write) return address == ADDR_SCHED_HI || address == ADDR_COLUMN_BANK;
    return address == ADDR_SCHED_LO || address == ADDR_COLUMN_BANK;
  endfunction

  function automatic bit ready_draw();
    return axi_ready_percent >= 100 || random_below(100) < axi_ready_percent;
  endfunction

  // one process for each direction keeps the calls small
  bit write_request = 0;
  event write_done;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_result = '0;
  bit write_lost = 0;
  bit drop_allowed = 0;

  // an axi reset drops the transaction in progress, on both sides
  initial begin
    int waited;
    int latency;
    int limit;
    bit address_done;
    bit data_done;
    bit seen;
    bit finished;
    bit lost;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    forever begin
      wait (write_request);
      address = write_address;
      data = write_data;
      strobe = write_strobe;
      limit = table_access(address, 1) ? 6 : 2;
      axi_align();
      write_open = 1;
      s_axi_awaddr = address;
      s_axi_awvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1;
      address_done = 0;
      data_done = 0;
      lost = 0;
      waited = 0;
      while (!(address_done && data_done) && !lost) begin
        axi_to_sample();
        lost = !axi_rst_n;
        if (!lost && s_axi_awvalid && s_axi_awready) address_done = 1;
        if (!lost && s_axi_wvalid && s_axi_wready) data_done = 1;
        if (address_done && data_done) write_accept_edge = cycle + 1;
        axi_to_drive();
        if (address_done || lost) begin
          s_axi_awvalid = 0;
          s_axi_awaddr = 8'(random32());
        end
        if (data_done || lost) begin
          s_axi_wvalid = 0;
          s_axi_wdata = random32();
          s_axi_wstrb = 4'(random32());
        end
        if (++waited > 64) fail($sformatf("write to 0x%02h not accepted within 64 axi_clk cycles", address));
      end

      latency = 0;
      seen = 0;
      finished = lost;
      response = OKAY;
      while (!finished) begin
        s_axi_bready = ready_draw();
        axi_to_sample();
        latency++;
        lost = !axi_rst_n;
        finished = lost;
        if (!lost && s_axi_bvalid && !seen) begin
          seen = 1;
          if (latency > limit)
            fail($sformatf("write response to 0x%02h came %0d axi_clk cycles after acceptance (at most %0d)", address,
                           latency, limit));
        end
        if (!lost && s_axi_bvalid && s_axi_bready) begin
          response = s_axi_bresp;
          finished = 1;
          write_response_edge = cycle + 1;
        end
        axi_to_drive();
        if (latency > 64) fail($sformatf("no write response to 0x%02h", address));
      end
      s_axi_bready = 0;
      write_open = 0;
      write_result = response;
      write_lost = lost;
      write_request = 0;
      -> write_done;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    if (write_request) fail("bench error: two writes at once");
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1;
    @(write_done);
    response = write_result;
    if (write_lost && !drop_allowed) fail($sformatf("write of %08h to 0x%02h dropped by an AXI reset", data, address));
  endtask

  bit read_request = 0;
  event read_done;
  logic [7:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_result = '0;
  bit read_lost = 0;

  initial begin
    int waited;
    int latency;
    int limit;
    bit seen;
    bit finished;
    bit lost;
    logic [7:0] address;
    logic [31:0] data;
    logic [1:0] response;
    forever begin
      wait (read_request);
      address = read_address;
      limit = table_access(address, 0) ? 6 : 2;
      axi_align();
      read_open = 1;
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      lost = 0;
      waited = 0;
      while (s_axi_arvalid) begin
        axi_to_sample();
        lost = !axi_rst_n;
        finished = !lost && s_axi_arready;
        if (finished) read_accept_edge = cycle + 1;
        axi_to_drive();
        if (finished || lost) begin
          s_axi_arvalid = 0;
          s_axi_araddr = 8'(random32());
        end
        if (++waited > 64) fail($sformatf("read of 0x%02h not accepted within 64 axi_clk cycles", address));
      end

      latency = 0;
      seen = 0;
      finished = lost;
      data = '0;
      response = OKAY;
      while (!finished) begin
        s_axi_rready = ready_draw();
        axi_to_sample();
        latency++;
        lost = !axi_rst_n;
        finished = lost;
        if (!lost && s_axi_rvalid && !seen) begin
          seen = 1;
          if (latency > limit)
            fail($sformatf("read response from 0x%02h came %0d axi_clk cycles after acceptance (at most %0d)", address,
                           latency, limit));
        end
        if (!lost && s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          finished = 1;
        end
        axi_to_drive();
        if (latency > 64) fail($sformatf("no read response from 0x%02h", address));
      end
      s_axi_rready = 0;
      read_open = 0;
      read_data = data;
      read_result = response;
      read_lost = lost;
      read_request = 0;
      -> read_done;
    end
  end

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    if (read_request) fail("bench error: two reads at once");
    read_address = address;
    read_request = 1;
    @(read_done);
    data = read_data;
    response = read_result;
    if (read_lost && !drop_allowed) fail($sformatf("read of 0x%02h dropped by an AXI reset", address));
  endtask

  // register access
  logic [1:0] irq_enable_expected = '0;

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of %08h (strobes %b) to 0x%02h answered %b, expected %b", data, strobe, address, response,
                     expected));
    if (response == OKAY && address == ADDR_IRQ_STATUS) irq_status_expected &= ~data[1:0];
    if (response == OKAY && address == ADDR_IRQ_ENABLE) irq_enable_expected = data[1:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    write_expect(address, data, 4'b1111, OKAY);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of 0x%02h answered %b", address, response));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic read_refused(input logic [7:0] address, input string what);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== SLVERR) fail($sformatf("%s: read of 0x%02h answered %b, expected SLVERR", what, address, response));
  endtask

  // a column-table read is not named a fetch, so busy may answer it either way
  task automatic read_column_busy(input logic [1:0] expected, input string what);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(ADDR_COLUMN_BANK, value, response);
    if (response == OKAY && value !== {30'h0, expected})
      fail($sformatf("%s: COLUMN_BANK reads %08h, expected %0d", what, value, expected));
    if (response != OKAY && response != SLVERR) fail($sformatf("%s: COLUMN_BANK read answered %b", what, response));
  endtask

  function automatic logic [31:0] config_stored(input logic [31:0] word);
    logic [31:0] stored;
    stored = '0;
    stored[0] = word[0];
    stored[11:8] = word[11:8] > 11 ? 4'd11 : word[11:8];
    stored[21:16] = word[21:16] == 0 ? 6'd1 : word[21:16];
    stored[27:24] = word[27:24];
    return stored;
  endfunction

  task automatic note_config(input logic [31:0] word);
    logic [31:0] stored;
    stored = config_stored(word);
    cfg_beats = (stored[0] ? 52 : 68) * (int'(stored[11:8]) + 1);
    cfg_out_beats = (stored[0] ? 10 : 22) * (int'(stored[11:8]) + 1) + 1;
  endtask

  task automatic write_config(input logic [31:0] word);
    write_register(ADDR_CONFIG, word);
    note_config(word);
  endtask

  function automatic logic [31:0] case_config();
    logic [31:0] word;
    word = '0;
    word[0] = case_graph[0];
    word[11:8] = 4'(case_lift);
    word[21:16] = 6'(case_max_iterations);
    word[27:24] = 4'(case_beta);
    return word;
  endfunction

  task automatic configure();
    write_config(case_config());
    check_register(ADDR_CONFIG, case_config(), "CONFIG");
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  // resets
  task automatic power_up();
    clk_align();
    rst_n = 0;
    axi_rst_n = 0;
    repeat (4) axi_to_drive();
    rst_n = 1;
    axi_rst_n = 1;
    irq_status_expected = '0;
    irq_enable_expected = '0;
    note_config(CONFIG_DEFAULT);
  endtask

  task automatic core_reset(input int length);
    clk_align();
    rst_n = 0;
    repeat (length) to_drive();
    rst_n = 1;
  endtask

  task automatic axi_reset(input int length);
    axi_align();
    axi_rst_n = 0;
    repeat (length) axi_to_drive();
    axi_rst_n = 1;
    irq_status_expected = '0;
    irq_enable_expected = '0;
    note_config(CONFIG_DEFAULT);
  endtask

  // tables
  task automatic load_tables();
    write_register(ADDR_SCHED_INDEX, 32'h0);
    for (int i = 0; i < case_entries; i++) begin
      write_register(ADDR_SCHED_LO, schedule_mem[i][31:0]);
      write_register(ADDR_SCHED_HI, {30'h0, schedule_mem[i][33:32]});
    end
    check_register(ADDR_SCHED_INDEX, case_entries, "SCHED_INDEX after loading the schedule");
    write_register(ADDR_COLUMN_INDEX, 32'h0);
    for (int c = 0; c < 68; c++) write_register(ADDR_COLUMN_BANK, {30'h0, column_mem[c][1:0]});
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX after 68 commits");
  endtask

  task automatic check_schedule_entry(input int index, input logic [33:0] expected, input string what);
    logic [31:0] value;
    write_register(ADDR_SCHED_INDEX, index);
    read_register(ADDR_SCHED_LO, value);
    if (value !== expected[31:0])
      fail($sformatf("%s: schedule entry %0d low word %08h, expected %08h", what, index, value, expected[31:0]));
    check_register(ADDR_SCHED_HI, {30'h0, expected[33:32]}, $sformatf("%s: schedule entry %0d high bits", what, index));
  endtask

  task automatic check_column_entry(input int column, input logic [1:0] expected, input string what);
    write_register(ADDR_COLUMN_INDEX, column);
    check_register(ADDR_COLUMN_BANK, {30'h0, expected}, $sformatf("%s: bank of column %0d", what, column));
  endtask

  task automatic check_tables(input string what);
    for (int i = 0; i < case_entries; i++) check_schedule_entry(i, schedule_mem[i][33:0], what);
    for (int c = 0; c < 68; c++) check_column_entry(c, column_mem[c][1:0], what);
  endtask

  // streams
  int hd_ready_percent = 100;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      hd_ready = hd_ready_percent >= 100 || random_below(100) < hd_ready_percent;
    end
  end

  bit llr_request = 0;
  event llr_done;
  int llr_request_block = 0;
  int llr_request_first = 0;
  int llr_request_final = 0;
  bit llr_request_last = 0;
  int llr_request_gap = 0;

  initial begin
    int beat;
    bit accepted;
    forever begin
      wait (llr_request);
      beat = llr_request_first;
      clk_align();
      while (beat <= llr_request_final) begin
        if (llr_request_gap > 0 && random_below(100) < llr_request_gap) begin
          llr_valid = 0;
          llr_last = random32() & 1;
          llr_data = random192();
        end else begin
          llr_valid = 1;
          llr_data = llr_request_block < 0 ? random192() : llr_mem[llr_request_block * in_beats + beat][191:0];
          llr_last = llr_request_last && beat == llr_request_final;
          llr_block_tag = llr_request_block;
          llr_beat_tag = beat;
        end
        to_sample();
        accepted = llr_valid && llr_ready;
        to_drive();
        if (accepted) beat++;
      end
      llr_valid = 0;
      llr_last = 0;
      llr_data = random192();
      llr_request = 0;
      -> llr_done;
    end
  end

  task automatic send_beats(input int block, input int first, input int final_beat, input bit with_last,
                            input int gap_percent);
    if (llr_request) fail("bench error: two streams at once");
    llr_request_block = block;
    llr_request_first = first;
    llr_request_final = final_beat;
    llr_request_last = with_last;
    llr_request_gap = gap_percent;
    llr_request = 1;
    @(llr_done);
  endtask

  task automatic send_block(input int block, input int gap_percent);
    send_beats(block, 0, in_beats - 1, 1, gap_percent);
  endtask

  // block checks
  int max_iteration_cycles = 0;
  int max_loop_latency = 0;
  bit timing_known [0:MAX_BLOCKS-1] = '{default: 0};
  logic [31:0] known_timing [0:MAX_BLOCKS-1][0:3];

  task automatic check_performance();
    logic [31:0] iteration_cycles;
    logic [31:0] loop_latency;
    logic [31:0] decode_cycles;
    int iterations;
    int reads;
    iterations = int'(last_status[5:0]);
    reads = case_entries * (case_lift + 1);
    read_register(ADDR_ITERATION_CYCLES, iteration_cycles);
    read_register(ADDR_LOOP_LATENCY, loop_latency);
    read_register(ADDR_DECODE_CYCLES, decode_cycles);
    $display("block %0d: iterations %0d, converged %0d, ITERATION_CYCLES %0d, LOOP_LATENCY %0d, DECODE_CYCLES %0d, %0d cycles from last beat in to first beat out",
             done_block, iterations, last_status[8], iteration_cycles, loop_latency, decode_cycles, decode_gap);
    if (iteration_cycles[31:16] != 0 || loop_latency[31:5] != 0 || decode_cycles[31:20] != 0)
      fail("performance register with bits set outside its field");
    if (iteration_cycles < reads)
      fail($sformatf("ITERATION_CYCLES %0d below the %0d reads of an iteration", iteration_cycles, reads));
    if (loop_latency != LOOP_LATENCY_CYCLES)
      fail($sformatf("LOOP_LATENCY %0d, the design takes %0d cycles", loop_latency, LOOP_LATENCY_CYCLES));

    // exact figures from the pipeline model, for the block's own iteration count
    if (iteration_cycles != case_performance(done_block, 0) || decode_cycles != case_performance(done_block, 2))
      fail($sformatf("block %0d, %0d iterations: ITERATION_CYCLES %0d and DECODE_CYCLES %0d, expected %0d and %0d",
                     done_block, iterations, iteration_cycles, decode_cycles, case_performance(done_block, 0),
                     case_performance(done_block, 2)));
    if (decode_cycles >= decode_gap)
      fail($sformatf("DECODE_CYCLES %0d not below the %0d cycles between the last beat in and the first beat out",
                     decode_cycles, decode_gap));

    // a block decoded again from idle must take exactly the same cycles
    if (timing_known[done_block]) begin
      if (known_timing[done_block][0] != iteration_cycles || known_timing[done_block][1] != loop_latency ||
          known_timing[done_block][2] != decode_cycles || known_timing[done_block][3] != decode_gap)
        fail($sformatf("block %0d decoded again with other timing (before %0d, %0d, %0d, %0d cycles)", done_block,
                       known_timing[done_block][0], known_timing[done_block][1], known_timing[done_block][2],
                       known_timing[done_block][3]));
    end else begin
      timing_known[done_block] = 1;
      known_timing[done_block][0] = iteration_cycles;
      known_timing[done_block][1] = loop_latency;
      known_timing[done_block][2] = decode_cycles;
      known_timing[done_block][3] = decode_gap;
    end
    if (iteration_cycles > max_iteration_cycles) max_iteration_cycles = iteration_cycles;
    if (loop_latency > max_loop_latency) max_loop_latency = loop_latency;
  endtask

  task automatic check_irq(input string what);
    bit expected;
    expected = |(irq_status_expected & irq_enable_expected);
    if (irq !== expected) fail($sformatf("%s: irq is %0d, expected %0d", what, irq, expected));
  endtask

  task automatic check_block(input int block);
    if (done_block != block) fail($sformatf("block %0d came out, block %0d expected", done_block, block));
    wait_cycles(12);
    check_irq("after a status word");
    check_register(ADDR_RESULT, last_status, "RESULT");
    check_performance();
    check_register(ADDR_IRQ_STATUS, {30'h0, irq_status_expected}, "IRQ_STATUS after a block");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    check_register(ADDR_IRQ_STATUS, {30'h0, irq_status_expected}, "IRQ_STATUS after clearing done");
    axi_to_drive();
    axi_to_drive();
    check_irq("after clearing done");
  endtask

  task automatic wait_block(input int count);
    while (blocks_out < count) @(core_sampled);
    if (blocks_out != count) fail($sformatf("%0d blocks out, %0d expected", blocks_out, count));
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    power_up();
    load_tables();
    configure();
  endtask

  task automatic finish_pass();
    wait_cycles(40);
    if (expected_blocks.size() != 0 || loading || block_held) fail("a block is still in the core at the end of the test");
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // decode runs
  task automatic run_decode();
    int base;
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    base = blocks_out;
    fork
      for (int b = 0; b < case_blocks; b++) send_block(b, 0);
    join_none
    for (int b = 0; b < case_blocks; b++) begin
      wait_block(base + b + 1);
      check_block(b);
    end
  endtask

  task automatic test_workload();
    bring_up("workload");
    require_case(case_graph == 0 && case_lift == 11 && case_blocks == 3, "base graph 1, Z = 384, three blocks");
    for (int b = 0; b < case_blocks; b++)
      require_case(case_status(b)[5:0] >= 3 && case_status(b)[8], "every block converges after at least 3 iterations");
    run_decode();
    $display("FIGURE iteration_cycles %0d", max_iteration_cycles);
    $display("FIGURE loop_latency_cycles %0d", max_loop_latency);
    if (max_iteration_cycles == 0 || max_iteration_cycles > 4500)
      fail($sformatf("iteration_cycles %0d outside 1 to 4,500", max_iteration_cycles));
    if (max_loop_latency != LOOP_LATENCY_CYCLES)
      fail($sformatf("loop_latency_cycles %0d, the design takes %0d", max_loop_latency, LOOP_LATENCY_CYCLES));
  endtask

  task automatic test_case(input string name);
    bring_up(name);
    case (name)
      "bg2": require_case(case_graph == 1, "base graph 2");
      "z32": require_case(case_lift == 0, "Z = 32");
      "z352": require_case(case_lift == 10 && case_status(0)[5:0] >= 2, "Z = 352, at least 2 iterations");
      "layers": require_case(case_graph == 0 && case_lift == 1 && case_status(0)[5:0] >= 2,
                             "base graph 1, Z = 64, at least 2 iterations");
      "lateflip": require_case(case_status(0)[5:0] >= 2 && case_blocks == 2, "two blocks, at least 2 iterations");
      "maxiter":
        for (int b = 0; b < case_blocks; b++)
          require_case(case_max_iterations == 3 && case_status(b)[8:0] == 9'h003, "3 iterations without convergence");
      default: ;
    endcase
    run_decode();
  endtask

  // resets
  // the slave decides a table access two axi_clk cycles after accepting it
  localparam int TABLE_DECISION_CYCLES = 4;

  int table_accept_cycles = 0;

  function automatic string answer_name(input logic [1:0] response);
    if (response === OKAY) return "OKAY";
    if (response === SLVERR) return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  task automatic check_first_beat(input string what);
    $display("first beat after the core reset %s accepted %0d cycles after release", what,
             first_beat_edge - release_edge);
    if (first_beat_edge - release_edge != RESET_LATENCY + 1)
      fail($sformatf("first beat after the core reset %s accepted at edge m+%0d with llr_valid high from m, not m+%0d",
                     what, first_beat_edge - release_edge, RESET_LATENCY + 1));
  endtask

  task automatic measure_table_accept();
    int start;
    write_register(ADDR_SCHED_INDEX, 32'd39);
    write_register(ADDR_SCHED_LO, schedule_mem[39][31:0]);
    wait_cycles(12);
    axi_align();
    start = cycle;
    write_expect(ADDR_SCHED_HI, {30'h0, schedule_mem[39][33:32]}, 4'b1111, OKAY);
    table_accept_cycles = write_accept_edge - start;
  endtask

  // a schedule commit decided a given number of edges after rst_n changes
  task automatic commit_near_reset(input bit at_release, input int distance);
    int index;
    int offset;
    int measured;
    bit accept;
    logic [33:0] entry;
    logic [1:0] response;
    string edge_name;
    index = (at_release ? 40 : 50) + distance;
    entry = schedule_mem[index][33:0];
    accept = at_release ? distance > RESET_LATENCY : distance <= RESET_LATENCY;
    write_register(ADDR_SCHED_INDEX, index);
    write_register(ADDR_SCHED_LO, accept ? entry[31:0] : ~entry[31:0]);
    clk_align();
    rst_n = !at_release;
    wait_cycles(12);

    axi_align();
    offset = table_accept_cycles + TABLE_DECISION_CYCLES - 1 - distance;
    if (offset < 0) fail($sformatf("bench error: no offset puts a commit %0d edges after rst_n changes", distance));
    fork
      axi_write(ADDR_SCHED_HI, {30'h0, accept ? entry[33:32] : ~entry[33:32]}, 4'b1111, response);
      begin
        repeat (offset) to_drive();
        rst_n = at_release;
      end
    join
    measured = write_accept_edge + TABLE_DECISION_CYCLES - (at_release ? release_edge : reset_edge);
    edge_name = at_release ? $sformatf("m+%0d after", measured) : $sformatf("k+%0d of", measured);
    $display("table commit decided at edge %s a core reset: %s", edge_name, answer_name(response));
    if (measured != distance)
      fail($sformatf("bench timing: commit decided at edge %s a core reset, %0d planned", edge_name, distance));
    if (response !== (accept ? OKAY : SLVERR))
      fail($sformatf("commit decided at edge %s a core reset answered %s; the core is in reset from k+%0d to m+%0d",
                     edge_name, answer_name(response), RESET_LATENCY, RESET_LATENCY - 1));
    if (!at_release) begin
      wait_cycles(8);
      rst_n = 1;
    end
    wait_cycles(RESET_LATENCY + 2);
    check_register(ADDR_SCHED_INDEX, accept ? index + 1 : index, "SCHED_INDEX after a commit next to a core reset");
    check_schedule_entry(index, entry, "schedule after a commit next to a core reset");
  endtask

  task automatic test_resets();
    int count;
    int base;
    logic [31:0] value;
    logic [1:0] response;
    bring_up("small");
    require_case(case_graph == 1 && case_lift == 1 && case_blocks == 3, "base graph 2, Z = 64, three blocks");

    // core reset while loading
    fork
      send_block(0, 0);
      begin
        while (!(loading && load_count >= 20)) @(core_sampled);
        check_register(ADDR_STATUS, 32'h1, "STATUS while loading");
        while (!(loading && load_count >= 60)) @(core_sampled);
        count = length_errors;
        fork
          core_reset(16);
          begin
            wait_cycles(4);
            check_register(ADDR_STATUS, 32'h2, "STATUS during a core reset");
          end
        join
      end
    join
    wait_cycles(4);
    $display("core reset while loading: llr_ready fell at edge k+%0d, last beat accepted at edge k+%0d, %0d beats lost",
             llr_ready_fall, reset_last_beat_edge - reset_edge, reset_beats_lost);
    if (length_errors != count + 1) fail("the rest of a block cut by a core reset was not taken as a short block");
    check_first_beat("while loading");
    send_block(0, 0);
    wait_block(1);
    check_block(0);

    // core reset while decoding, table accesses during it
    write_register(ADDR_SCHED_INDEX, 32'd7);
    write_register(ADDR_COLUMN_INDEX, 32'd9);
    write_register(ADDR_SCHED_LO, ~schedule_mem[7][31:0]);
    send_block(1, 0);
    wait_cycles(100);
    check_register(ADDR_STATUS, 32'h1, "STATUS while decoding");
    if (blocks_out != 1) fail("bench timing: the block finished before the core reset");
    fork
      core_reset(80);
      begin
        wait_cycles(6);
        check_register(ADDR_STATUS, 32'h2, "STATUS during a core reset");
        write_expect(ADDR_SCHED_HI, {30'h0, ~schedule_mem[7][33:32]}, 4'b1111, SLVERR);
        write_expect(ADDR_COLUMN_BANK, {30'h0, ~column_mem[9][1:0]}, 4'b1111, SLVERR);
        read_refused(ADDR_SCHED_LO, "schedule fetch during a core reset");
        read_column_busy(column_mem[9][1:0], "column read during a core reset");
        if (rst_n) fail("bench timing: the core reset ended before the table accesses");
      end
    join
    wait_cycles(2);
    check_register(ADDR_RESULT, 32'h0, "RESULT after a core reset");
    check_register(ADDR_ITERATION_CYCLES, 32'h0, "ITERATION_CYCLES after a core reset");
    check_register(ADDR_LOOP_LATENCY, 32'h0, "LOOP_LATENCY after a core reset");
    check_register(ADDR_DECODE_CYCLES, 32'h0, "DECODE_CYCLES after a core reset");
    check_register(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    check_register(ADDR_CONFIG, case_config(), "CONFIG after a core reset");
    check_register(ADDR_CONTROL, 32'h1, "CONTROL after a core reset");
    check_register(ADDR_SCHED_INDEX, 32'd7, "SCHED_INDEX after commits during a core reset");
    check_register(ADDR_COLUMN_INDEX, 32'd9, "COLUMN_INDEX after commits during a core reset");
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS kept through a core reset");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_schedule_entry(7, schedule_mem[7][33:0], "schedule after commits during a core reset");
    check_column_entry(9, column_mem[9][1:0], "columns after commits during a core reset");
    wait_cycles(300);
    send_block(1, 0);
    wait_block(2);
    check_block(1);

    // core reset while a hard decision waits
    hd_ready_percent = 60;
    fork
      begin
        send_block(2, 0);
        send_block(0, 0);
      end
      begin
        while (!(block_held && hd_index >= 8)) @(core_sampled);
        hd_ready_percent = 0;
        wait_cycles(3);
        if (!hd_valid) fail("bench timing: no hard decision waiting at the core reset");
        core_reset(4);
        hd_ready_percent = 60;
        wait_cycles(RESET_LATENCY + 2);
        $display("core reset while sending hard decisions: hd_valid fell at edge k+%0d", hd_valid_fall);
      end
    join
    wait_block(3);
    check_block(0);
    check_first_beat("while sending hard decisions");
    hd_ready_percent = 100;

    // first beat from the release
    core_reset(6);
    send_block(1, 0);
    check_first_beat("from idle");
    wait_block(4);
    check_block(1);
    core_reset(RESET_LATENCY + 1);
    send_block(2, 0);
    check_first_beat("of three cycles");
    wait_block(5);
    check_block(2);

    // table commits next to both edges of a core reset
    measure_table_accept();
    for (int distance = 1; distance <= 4; distance++) commit_near_reset(1, distance);
    for (int distance = 1; distance <= 4; distance++) commit_near_reset(0, distance);

    // axi reset while decoding
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    read_register(ADDR_RESULT, value);
    base = blocks_out;
    send_block(1, 0);
    wait_cycles(50);
    axi_reset(4);
    check_register(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG after an AXI reset");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL after an AXI reset");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an AXI reset");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an AXI reset");
    check_register(ADDR_SCHED_INDEX, 32'h0, "SCHED_INDEX after an AXI reset");
    check_register(ADDR_SCHED_HI, 32'h0, "SCHED_HI after an AXI reset");
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX after an AXI reset");
    check_register(ADDR_RESULT, value, "RESULT after an AXI reset");
    check_register(ADDR_STATUS, 32'h1, "STATUS after an AXI reset, decode running");
    if (blocks_out != base) fail("bench timing: the block finished before the AXI reset checks");
    wait_block(base + 1);
    wait_cycles(12);
    check_irq("done after an AXI reset, interrupts disabled");
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a decode across an AXI reset");
    check_register(ADDR_RESULT, last_status, "RESULT after a decode across an AXI reset");
    write_register(ADDR_IRQ_STATUS, 32'h1);

    // enable held off by the reset
    count = beats_in;
    fork
      send_block(2, 0);
      begin
        wait_cycles(60);
        if (beats_in != count) fail("a beat was accepted while CONTROL.enable was clear after an AXI reset");
        configure();
      end
    join
    wait_block(base + 2);
    check_block(2);

    // axi reset with a response waiting
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    axi_ready_percent = 0;
    drop_allowed = 1;
    fork
      axi_write(ADDR_CONFIG, 32'h0A0C0501, 4'b1111, response);
      begin
        while (!s_axi_bvalid) @(core_sampled);
        wait_cycles(4);
        axi_reset(3);
      end
    join
    fork
      axi_read(ADDR_IRQ_ENABLE, value, response);
      begin
        while (!s_axi_rvalid) @(core_sampled);
        wait_cycles(4);
        axi_reset(3);
      end
    join
    drop_allowed = 0;
    axi_ready_percent = 100;
    check_register(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG after an AXI reset in the middle of its write");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an AXI reset in the middle of its read");

    // register writes then an axi reset
    write_config(32'h0A0C0501);
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    write_register(ADDR_SCHED_INDEX, 32'd33);
    write_register(ADDR_COLUMN_INDEX, 32'd7);
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONFIG, 32'h0A0C0501, "CONFIG before an AXI reset");
    check_register(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE before an AXI reset");
    write_register(ADDR_CONTROL, 32'h1);
    axi_reset(2);
    write_register(ADDR_SCHED_INDEX, 32'd9);
    $display("first AXI write after the AXI reset accepted %0d axi_clk cycles after release",
             (write_accept_edge - axi_release_edge) / 2);
    check_register(ADDR_SCHED_INDEX, 32'd9, "SCHED_INDEX written in the first cycle after an AXI reset");
    check_register(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG after an AXI reset");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an AXI reset");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL after an AXI reset");
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX after an AXI reset");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after an AXI reset");
    write_register(ADDR_COLUMN_INDEX, 32'd12);
    axi_reset(2);
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX read in the first cycle after an AXI reset");
    $display("first AXI read after the AXI reset accepted %0d axi_clk cycles after release",
             (read_accept_edge - axi_release_edge) / 2);

    // the core follows the reset configuration
    write_register(ADDR_CONTROL, 32'h1);
    count = length_errors;
    send_block(2, 0);
    wait_cycles(12);
    if (length_errors != count + 1) fail("bench error: block not taken as a length error");
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a block under the reset CONFIG");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    configure();
    send_block(2, 0);
    wait_block(base + 3);
    check_block(2);
  endtask

  // back-pressure
  task automatic test_backpressure();
    int count;
    bring_up("small");
    require_case(case_graph == 1 && case_lift == 1 && case_blocks == 3, "base graph 2, Z = 64, three blocks");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    axi_ready_percent = 50;

    // output held
    hd_ready_percent = 0;
    send_block(0, 35);
    while (!out_started) @(core_sampled);
    check_register(ADDR_STATUS, 32'h1, "STATUS while the output is held");
    wait_cycles(30);
    hd_ready_percent = 40;
    wait_block(1);
    check_block(0);

    // enable cleared while loading, configuration changed while decoding
    fork
      send_block(1, 35);
      begin
        while (!(loading && load_count >= 30)) @(core_sampled);
        write_register(ADDR_CONTROL, 32'h0);
      end
    join
    write_config(CONFIG_DEFAULT);
    wait_block(2);
    check_block(1);

    count = beats_in;
    fork
      send_block(2, 35);
      begin
        wait_cycles(60);
        if (beats_in != count) fail("a beat was accepted while CONTROL.enable was clear");
        check_register(ADDR_STATUS, 32'h0, "STATUS while held off");
        configure();
      end
    join
    wait_block(3);
    check_block(2);

    fork
      for (int b = 0; b < case_blocks; b++) send_block(b, 20);
    join_none
    for (int b = 0; b < case_blocks; b++) begin
      wait_block(4 + b);
      check_block(b);
    end
    hd_ready_percent = 100;
    axi_ready_percent = 100;
  endtask

  // tables and registers
  logic [33:0] pattern_entries [0:511];
  logic [1:0] pattern_banks [0:67];
  logic [7:0] unused_addresses [0:3] = '{8'h38, 8'h3C, 8'h7C, 8'hFC};

  task automatic test_tables();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    int count;
    load_case("small");
    require_case(case_graph == 1 && case_lift == 1 && case_blocks == 3, "base graph 2, Z = 64, three blocks");
    power_up();

    // reset values
    check_register(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    check_register(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG reset value");
    check_register(ADDR_STATUS, 32'h0, "STATUS reset value");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    check_register(ADDR_RESULT, 32'h0, "RESULT reset value");
    check_register(ADDR_ITERATION_CYCLES, 32'h0, "ITERATION_CYCLES reset value");
    check_register(ADDR_LOOP_LATENCY, 32'h0, "LOOP_LATENCY reset value");
    check_register(ADDR_DECODE_CYCLES, 32'h0, "DECODE_CYCLES reset value");
    check_register(ADDR_SCHED_INDEX, 32'h0, "SCHED_INDEX reset value");
    check_register(ADDR_SCHED_HI, 32'h0, "SCHED_HI reset value");
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX reset value");
    check_irq("after power-up");

    // unused addresses
    foreach (unused_addresses[i]) begin
      write_register(unused_addresses[i], 32'hFFFFFFFF);
      check_register(unused_addresses[i], 32'h0, "unused address");
    end

    // field widths
    write_register(ADDR_CONTROL, 32'hFFFFFFFE);
    check_register(ADDR_CONTROL, 32'h0, "CONTROL field");
    write_config(32'hFFFFFFFF);
    check_register(ADDR_CONFIG, 32'h0F3F0B01, "CONFIG with every bit set");
    write_config(32'h00000C00);
    check_register(ADDR_CONFIG, 32'h00010B00, "CONFIG with W - 1 = 12 and no iterations");
    write_config(32'hF5EAF6FE);
    check_register(ADDR_CONFIG, config_stored(32'hF5EAF6FE), "CONFIG pattern");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFFFFFC);
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE field");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFFFFFF);
    check_register(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE field");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    write_register(ADDR_SCHED_INDEX, 32'hFFFFFFFF);
    check_register(ADDR_SCHED_INDEX, 32'h1FF, "SCHED_INDEX field");
    write_register(ADDR_SCHED_INDEX, 32'hAAAAAC55);
    check_register(ADDR_SCHED_INDEX, 32'h055, "SCHED_INDEX field");
    write_register(ADDR_COLUMN_INDEX, 32'hFFFFFFC3);
    check_register(ADDR_COLUMN_INDEX, 32'h43, "COLUMN_INDEX field");
    write_register(ADDR_IRQ_STATUS, 32'hFFFFFFFF);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");

    // write strobes
    write_config(32'h02030401);
    for (int s = 0; s < 15; s++) begin
      write_expect(ADDR_CONFIG, 32'h0C150A00, 4'(s), SLVERR);
      write_expect(ADDR_CONTROL, 32'h1, 4'(s), SLVERR);
    end
    check_register(ADDR_CONFIG, 32'h02030401, "CONFIG after writes with partial strobes");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL after writes with partial strobes");
    write_register(ADDR_SCHED_INDEX, 32'd12);
    write_expect(ADDR_SCHED_HI, 32'h3, 4'b0011, SLVERR);
    write_expect(ADDR_SCHED_INDEX, 32'd40, 4'b0001, SLVERR);
    check_register(ADDR_SCHED_INDEX, 32'd12, "SCHED_INDEX after writes with partial strobes");
    write_register(ADDR_COLUMN_INDEX, 32'd5);
    write_expect(ADDR_COLUMN_BANK, 32'h2, 4'b1110, SLVERR);
    check_register(ADDR_COLUMN_INDEX, 32'd5, "COLUMN_INDEX after a write with partial strobes");
    write_expect(ADDR_IRQ_ENABLE, 32'h3, 4'b0001, SLVERR);
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write with partial strobes");

    // whole schedule and column table
    write_register(ADDR_SCHED_INDEX, 32'h0);
    for (int i = 0; i < 512; i++) begin
      pattern_entries[i] = {random32(), random32()};
      data = random32();
      write_register(ADDR_SCHED_LO, pattern_entries[i][31:0]);
      write_register(ADDR_SCHED_HI, {data[31:2], pattern_entries[i][33:32]});
    end
    check_register(ADDR_SCHED_INDEX, 32'h0, "SCHED_INDEX after 512 commits");
    for (int i = 0; i < 512; i++) check_schedule_entry(i, pattern_entries[i], "schedule pattern");
    write_register(ADDR_SCHED_INDEX, 32'd3);
    write_register(ADDR_SCHED_LO, ~pattern_entries[3][31:0]);
    check_register(ADDR_SCHED_INDEX, 32'd3, "SCHED_INDEX after a SCHED_LO write");
    read_register(ADDR_SCHED_LO, value);
    if (value !== pattern_entries[3][31:0]) fail("a SCHED_LO write changed the schedule without a commit");
    check_register(ADDR_SCHED_INDEX, 32'd3, "SCHED_INDEX after a SCHED_LO read");
    write_register(ADDR_SCHED_INDEX, 32'd511);
    write_register(ADDR_SCHED_LO, pattern_entries[511][31:0]);
    write_register(ADDR_SCHED_HI, {30'h0, pattern_entries[511][33:32]});
    check_register(ADDR_SCHED_INDEX, 32'h0, "SCHED_INDEX after a commit at 511");

    write_register(ADDR_COLUMN_INDEX, 32'h0);
    for (int c = 0; c < 68; c++) begin
      data = random32();
      pattern_banks[c] = data[1:0];
      write_register(ADDR_COLUMN_BANK, data);
    end
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX after 68 commits");
    for (int c = 67; c >= 0; c--) begin
      check_column_entry(c, pattern_banks[c], "column pattern");
      check_register(ADDR_COLUMN_INDEX, c, "COLUMN_INDEX after a COLUMN_BANK read");
    end

    // case tables and one decode
    load_tables();
    configure();
    send_block(0, 0);
    wait_block(1);
    check_block(0);

    // a read waits for a write presented with it
    axi_align();
    fork
      write_register(ADDR_IRQ_ENABLE, 32'h2);
      begin
        read_register(ADDR_IRQ_ENABLE, value);
        if (value !== 32'h2) fail($sformatf("read presented with a write returned %08h, not the written 2", value));
        if (read_accept_edge <= write_accept_edge) fail("a read was accepted ahead of a write presented with it");
      end
    join
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // table access while loading and decoding
    write_register(ADDR_SCHED_INDEX, 32'd5);
    write_register(ADDR_COLUMN_INDEX, 32'd3);
    write_register(ADDR_SCHED_LO, ~schedule_mem[5][31:0]);
    fork
      send_block(1, 0);
      begin
        while (!(loading && load_count >= 10)) @(core_sampled);
        write_expect(ADDR_SCHED_HI, {30'h0, ~schedule_mem[5][33:32]}, 4'b1111, SLVERR);
        if (!loading) fail("bench timing: the load ended before the table access");
      end
    join
    wait_cycles(30);
    check_register(ADDR_STATUS, 32'h1, "STATUS while decoding");
    write_expect(ADDR_SCHED_HI, {30'h0, ~schedule_mem[5][33:32]}, 4'b1111, SLVERR);
    write_expect(ADDR_COLUMN_BANK, {30'h0, ~column_mem[3][1:0]}, 4'b1111, SLVERR);
    read_refused(ADDR_SCHED_LO, "schedule fetch while decoding");
    read_column_busy(column_mem[3][1:0], "column read while decoding");
    check_register(ADDR_SCHED_INDEX, 32'd5, "SCHED_INDEX after a refused commit");
    check_register(ADDR_COLUMN_INDEX, 32'd3, "COLUMN_INDEX after a refused commit");
    if (blocks_out != 1) fail("bench timing: the block finished before the table accesses");
    check_register(ADDR_STATUS, 32'h1, "STATUS after table accesses while decoding");
    wait_block(2);
    check_block(1);
    check_register(ADDR_SCHED_INDEX, 32'd5, "SCHED_INDEX after the decode");
    check_tables("tables after commits while busy");

    // table access during a core reset
    write_register(ADDR_SCHED_INDEX, 32'd7);
    write_register(ADDR_COLUMN_INDEX, 32'd9);
    write_register(ADDR_SCHED_LO, ~schedule_mem[7][31:0]);
    fork
      core_reset(80);
      begin
        wait_cycles(6);
        check_register(ADDR_STATUS, 32'h2, "STATUS during a core reset");
        write_expect(ADDR_SCHED_HI, {30'h0, ~schedule_mem[7][33:32]}, 4'b1111, SLVERR);
        write_expect(ADDR_COLUMN_BANK, {30'h0, ~column_mem[9][1:0]}, 4'b1111, SLVERR);
        read_refused(ADDR_SCHED_LO, "schedule fetch during a core reset");
        read_column_busy(column_mem[9][1:0], "column read during a core reset");
        if (rst_n) fail("bench timing: the core reset ended before the table accesses");
      end
    join
    check_register(ADDR_SCHED_INDEX, 32'd7, "SCHED_INDEX after commits during a core reset");
    check_register(ADDR_COLUMN_INDEX, 32'd9, "COLUMN_INDEX after commits during a core reset");
    check_schedule_entry(7, schedule_mem[7][33:0], "schedule after commits during a core reset");
    check_column_entry(9, column_mem[9][1:0], "columns after commits during a core reset");
    send_block(2, 0);
    wait_block(3);
    check_block(2);

    // a commit meeting the first beat of a block
    for (int trial = 0; trial < 3; trial++) begin
      write_register(ADDR_SCHED_INDEX, 32'd20 + trial);
      write_register(ADDR_SCHED_LO, schedule_mem[20 + trial][31:0]);
      count = beats_in;
      axi_align();
      fork
        begin
          repeat (3 * trial) to_drive();
          send_block(trial, 0);
        end
        begin
          axi_write(ADDR_SCHED_HI, {30'h0, schedule_mem[20 + trial][33:32]}, 4'b1111, response);
          while (!(beats_in > count)) @(core_sampled);
          $display("commit next to a first beat: %s, commit accepted at cycle %0d, answered at %0d, beat at %0d",
                   response == OKAY ? "OKAY" : "SLVERR", write_accept_edge, write_response_edge, first_beat_edge);
          if (response == OKAY && first_beat_edge <= write_accept_edge)
            fail("a commit was answered OKAY, but the first beat of a block was accepted with or before it");
          if (response == SLVERR && first_beat_edge >= write_response_edge)
            fail("a commit was refused with the core idle");
          if (response != OKAY && response != SLVERR) fail("commit response neither OKAY nor SLVERR");
        end
      join
      wait_block(4 + trial);
      check_block(trial);
      check_register(ADDR_SCHED_INDEX, response == OKAY ? 32'd21 + trial : 32'd20 + trial, "SCHED_INDEX after the commit");
      check_schedule_entry(20 + trial, schedule_mem[20 + trial][33:0], "schedule after a commit next to a first beat");
    end

    // length errors and the interrupt
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    count = length_errors;
    send_beats(0, 0, 49, 1, 0);
    wait_cycles(12);
    if (length_errors != count + 1) fail("bench error: short block not seen as one");
    check_irq("after a short block");
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a short block");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing the other bit");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing length_error");
    axi_to_drive();
    axi_to_drive();
    check_irq("after clearing length_error");

    send_beats(1, 0, 0, 1, 0);
    send_beats(1, 0, in_beats - 1, 0, 0);
    send_beats(-1, 0, 4, 1, 0);
    wait_cycles(12);
    if (length_errors != count + 3) fail("bench error: one-beat and long blocks not seen as length errors");
    check_irq("after a long block");
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a long block");
    write_register(ADDR_IRQ_STATUS, 32'h2);

    send_block(1, 0);
    wait_block(7);
    wait_cycles(12);
    check_irq("done with only length_error enabled");
    check_register(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after a block");
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    axi_to_drive();
    axi_to_drive();
    check_irq("after enabling done");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    axi_to_drive();
    axi_to_drive();
    check_irq("after clearing the other bit");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    axi_to_drive();
    axi_to_drive();
    check_irq("after disabling done");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_IRQ_STATUS, 32'h1);
    axi_to_drive();
    axi_to_drive();
    check_irq("after clearing done");
    check_register(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end");
  endtask

  // reset edges
  localparam int ACCESS_COMMIT = 0;
  localparam int ACCESS_FETCH = 1;
  localparam int ACCESS_STATUS = 2;
  localparam int SPARE_ENTRY = 320;
  localparam int FETCH_ENTRY = 500;
  localparam logic [31:0] CONFIG_ONE_WINDOW = 32'h01020001;
  localparam logic [31:0] CONFIG_THREE_WINDOWS = 32'h01080201;
  localparam logic [31:0] WDATA_HELD = 32'hF5EAF6FF;

  int access_accept_cycles = 0;

  // a caller already at the sample point before the edge waits a cycle too long
  task automatic sample_before(input int edge_number);
    if (cycle + 1 > edge_number) fail($sformatf("bench timing: edge %0d has passed", edge_number));
    do @(core_sampled); while (cycle + 1 < edge_number);
  endtask

  // string literals of unequal length in a ?: are padded as vectors
  function automatic string choose(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic string edge_name(input string base, input int offset);
    return offset < 0 ? $sformatf("%s%0d", base, offset) : $sformatf("%s+%0d", base, offset);
  endfunction

  function automatic string access_name(input int kind, input bit plural = 0);
    if (kind == ACCESS_COMMIT) return plural ? "schedule commits" : "schedule commit";
    if (kind == ACCESS_FETCH) return plural ? "schedule fetches" : "schedule fetch";
    return plural ? "STATUS reads" : "STATUS read";
  endfunction

  task automatic commit_entry(input int index, input logic [33:0] entry);
    write_register(ADDR_SCHED_INDEX, index);
    write_register(ADDR_SCHED_LO, entry[31:0]);
    write_register(ADDR_SCHED_HI, {30'h0, entry[33:32]});
  endtask

  task automatic read_entry(input int index, output logic [33:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    write_register(ADDR_SCHED_INDEX, index);
    read_register(ADDR_SCHED_LO, low);
    read_register(ADDR_SCHED_HI, high);
    entry = {high[1:0], low};
  endtask

  task automatic count_table_changes(output int changed);
    logic [33:0] entry;
    logic [31:0] value;
    changed = 0;
    for (int i = 0; i < case_entries; i++) begin
      read_entry(i, entry);
      if (entry !== schedule_mem[i][33:0]) changed++;
    end
    for (int c = 0; c < 68; c++) begin
      write_register(ADDR_COLUMN_INDEX, c);
      read_register(ADDR_COLUMN_BANK, value);
      if (value !== {30'h0, column_mem[c][1:0]}) changed++;
    end
  endtask

  task automatic measure_access_accept();
    int start;
    int read_accept;
    logic [31:0] value;
    axi_align();
    start = cycle;
    read_register(ADDR_STATUS, value);
    read_accept = read_accept_edge - start;
    axi_align();
    start = cycle;
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    access_accept_cycles = write_accept_edge - start;
    if (read_accept != access_accept_cycles)
      fail($sformatf("bench error: a read is accepted %0d cycles after it is offered, a write %0d", read_accept,
                     access_accept_cycles));
  endtask

  // beats offered at edges k+1 and k+2 with the core idle
  task automatic beats_at_reset(input bit on_axi_edge, input int length, input int block);
    int k;
    int base;
    bit [1:2] taken;
    string phase;
    phase = choose(on_axi_edge, "on", "off");
    base = blocks_out;
    clk_align();
    if (!llr_ready) fail("bench timing: llr_ready low with the core idle and enabled");
    k = cycle + 3;
    if (is_axi_edge(k) != on_axi_edge) k++;
    drive_after(k - 1);
    rst_n = 0;
    drive_after(k);
    if (length == 1) rst_n = 1;
    llr_block_tag = block;
    llr_beat_tag = 0;
    llr_data = llr_mem[block * in_beats][191:0];
    llr_last = 0;
    llr_valid = 1;
    to_sample();
    taken[1] = llr_ready;
    to_drive();
    if (taken[1]) begin
      llr_beat_tag = 1;
      llr_data = llr_mem[block * in_beats + 1][191:0];
    end
    to_sample();
    taken[2] = llr_ready;
    to_drive();
    llr_valid = 0;
    llr_data = random192();
    if (length > 1) begin
      drive_after(k + length - 1);
      rst_n = 1;
    end
    if (cycle < k + length) drive_after(k + length);
    if (reset_edge != k || release_edge != k + length)
      fail($sformatf("bench timing: core reset from edge %0d to %0d, planned %0d to %0d", reset_edge, release_edge, k,
                     k + length));
    $display("beats offered at edges k+1 and k+2 of a core reset of %0d cycle%s, k %s an axi_clk edge: accepted at k+1 %0d, at k+2 %0d",
             length, choose(length == 1, "", "s"), phase, taken[1], taken[2]);
    if (taken != 2'b10)
      fail($sformatf("beats offered at edges k+1 and k+2 of a core reset: accepted at k+1 %0d, at k+2 %0d; llr_ready falls at edge k+%0d, so only the beat at k+1 is taken",
                     taken[1], taken[2], PORT_LATENCY));

    send_block(block, 0);
    check_first_beat($sformatf("of %0d cycle%s that cut a beat", length, choose(length == 1, "", "s")));
    wait_block(base + 1);
    check_block(block);
  endtask

  // the status word offered from edge k+offset
  task automatic status_at_reset(input int offset, input bit on_axi_edge, input int block);
    int k;
    int base;
    bit accepted;
    logic [31:0] value;
    string phase;
    phase = choose(on_axi_edge, "on", "off");
    base = blocks_out;
    send_block(block, 0);
    while (!(block_held && out_started && hd_index == out_beats - 1)) @(core_sampled);
    hd_ready_percent = 0;
    while (!(hd_valid && hd_last)) @(core_sampled);
    k = cycle + 4;
    if (is_axi_edge(k) != on_axi_edge) k++;
    fork
      begin
        drive_after(k - 1);
        rst_n = 0;
        drive_after(k + 5);
        rst_n = 1;
      end
      begin
        sample_before(k + offset - 1);
        hd_ready_percent = 100;
        @(core_sampled);
        accepted = hd_valid && hd_last && hd_ready;
      end
    join
    wait_cycles(RESET_LATENCY + 2);
    if (accepted && (blocks_out != base + 1 || status_edge != k + offset))
      fail($sformatf("bench timing: status word of block %0d accepted at edge %s, planned %s", block,
                     edge_name("k", status_edge - k), edge_name("k", offset)));

    // the event reaches IRQ_STATUS within four axi_clk cycles
    wait_cycles(12);
    read_register(ADDR_IRQ_STATUS, value);
    $display("status word offered from edge %s of a core reset, k %s an axi_clk edge: %s, IRQ_STATUS.done %0d",
             edge_name("k", offset), phase, choose(accepted, "accepted", "not accepted"), value[0]);
    if (accepted != (offset <= PORT_LATENCY))
      fail($sformatf("status word offered from edge %s of a core reset %s; hd_valid falls at edge k+%0d",
                     edge_name("k", offset), choose(accepted, "accepted", "not accepted"), PORT_LATENCY));
    if (value[0] != (offset <= 0))
      fail($sformatf("status word offered from edge %s of a core reset, k %s an axi_clk edge: IRQ_STATUS.done %0d; a status word accepted at edge k or earlier raises the done event, one at k+1 none",
                     edge_name("k", offset), phase, value[0]));
    check_register(ADDR_RESULT, 32'h0, $sformatf("RESULT after a status word offered from edge %s of a core reset",
                                                  edge_name("k", offset)));
    write_register(ADDR_IRQ_STATUS, 32'h3);
    irq_status_expected = '0;
  endtask

  // the llr_last beat of a short block offered from edge k+offset
  task automatic length_error_at_reset(input int offset, input bit on_axi_edge);
    int k;
    bit accepted;
    logic [31:0] value;
    string phase;
    phase = choose(on_axi_edge, "on", "off");
    send_beats(0, 0, 3, 0, 0);
    clk_align();
    k = cycle + 4;
    if (is_axi_edge(k) != on_axi_edge) k++;
    fork
      begin
        drive_after(k - 1);
        rst_n = 0;
        drive_after(k + 5);
        rst_n = 1;
      end
      begin
        drive_after(k + offset - 1);
        llr_beat_tag = 4;
        llr_data = llr_mem[4][191:0];
        llr_last = 1;
        llr_valid = 1;
        to_sample();
        accepted = llr_ready;
        to_drive();
        llr_valid = 0;
        llr_last = 0;
        llr_data = random192();
      end
    join
    wait_cycles(RESET_LATENCY + 14);
    read_register(ADDR_IRQ_STATUS, value);
    $display("llr_last of a short block offered at edge %s of a core reset, k %s an axi_clk edge: %s, IRQ_STATUS.length_error %0d",
             edge_name("k", offset), phase, choose(accepted, "accepted", "not accepted"), value[1]);
    if (accepted != (offset <= PORT_LATENCY))
      fail($sformatf("llr_last beat offered at edge %s of a core reset %s; llr_ready falls at edge k+%0d",
                     edge_name("k", offset), choose(accepted, "accepted", "not accepted"), PORT_LATENCY));
    if (value[1] != (offset <= 0))
      fail($sformatf("llr_last of a short block at edge %s of a core reset, k %s an axi_clk edge: IRQ_STATUS.length_error %0d; a discard at edge k or earlier raises the event, one at k+1 none",
                     edge_name("k", offset), phase, value[1]));
    write_register(ADDR_IRQ_STATUS, 32'h3);
    irq_status_expected = '0;
  endtask

  // one table access or STATUS read handshaken at an edge near a core reset
  task automatic access_near_reset(input int kind, input bit at_release, input int offset, output string outcome);
    int index;
    int start;
    int change_edge;
    int accept_edge;
    int decision;
    int rise;
    bit refused;
    bit in_reset;
    logic [33:0] previous;
    logic [33:0] entry;
    logic [33:0] stored;
    logic [31:0] value;
    logic [1:0] response;
    string what;
    string where;
    string base;

    base = choose(at_release, "m", "k");
    index = FETCH_ENTRY + 1;
    previous = '0;
    entry = '0;
    if (kind == ACCESS_COMMIT) begin
      index = SPARE_ENTRY + (at_release ? 20 : 0) + offset + 8;
      previous = {random32(), random32()};
      entry = ~previous;
      commit_entry(index, previous);
      write_register(ADDR_SCHED_INDEX, index);
      write_register(ADDR_SCHED_LO, entry[31:0]);
    end else if (kind == ACCESS_FETCH) begin
      write_register(ADDR_SCHED_INDEX, FETCH_ENTRY);
      read_register(ADDR_SCHED_LO, value);
      write_register(ADDR_SCHED_INDEX, index);
    end
    if (at_release) begin
      clk_align();
      rst_n = 0;
      wait_cycles(12);
    end

    axi_align();
    start = cycle + 8 + (offset > 0 ? offset : 0);
    if (!is_axi_edge(start)) start++;
    change_edge = start + access_accept_cycles - offset;
    fork
      begin
        axi_drive_after(start);
        case (kind)
          ACCESS_COMMIT: axi_write(ADDR_SCHED_HI, {30'h0, entry[33:32]}, 4'b1111, response);
          ACCESS_FETCH: axi_read(ADDR_SCHED_LO, value, response);
          default: axi_read(ADDR_STATUS, value, response);
        endcase
      end
      begin
        drive_after(change_edge - 1);
        rst_n = at_release;
      end
    join
    if (cycle < change_edge) drive_after(change_edge);
    accept_edge = kind == ACCESS_COMMIT ? write_accept_edge : read_accept_edge;
    what = access_name(kind);
    where = edge_name(base, accept_edge - change_edge);
    if (accept_edge - change_edge != offset || (at_release ? release_edge : reset_edge) != change_edge)
      fail($sformatf("bench timing: %s handshaken at edge %s, planned %s", what, where, edge_name(base, offset)));
    if (!at_release) begin
      wait_cycles(16);
      rst_n = 1;
      wait_cycles(RESET_LATENCY + 3);
    end else if (cycle < release_edge + RESET_LATENCY + 2) begin
      drive_after(release_edge + RESET_LATENCY + 2);
    end

    // STATUS bit 1 is seen by the axi_clk edges from k+3 to m+2, decisions come two axi_clk cycles after the handshake
    decision = kind == ACCESS_STATUS ? accept_edge : accept_edge + TABLE_DECISION_CYCLES;
    in_reset = at_release ? decision <= change_edge + RESET_LATENCY : decision > change_edge + RESET_LATENCY;
    refused = kind != ACCESS_STATUS && in_reset;
    outcome = kind == ACCESS_STATUS ? $sformatf("%s %0d", where, value[1]) : $sformatf("%s %s", where,
                                                                                       answer_name(response));
    case (kind)
      ACCESS_COMMIT, ACCESS_FETCH: begin
        if (response !== (refused ? SLVERR : OKAY))
          fail($sformatf("%s handshaken at edge %s answered %s; decided at edge %s, where STATUS bit 1 is %0d",
                         what, where, answer_name(response), edge_name(base, decision - change_edge), in_reset));
        if (kind == ACCESS_COMMIT) begin
          check_register(ADDR_SCHED_INDEX, response == OKAY ? index + 1 : index,
                         $sformatf("SCHED_INDEX after a commit handshaken at edge %s, answered %s", where,
                                   answer_name(response)));
        end else begin
          check_register(ADDR_SCHED_INDEX, index, $sformatf("SCHED_INDEX after a fetch handshaken at edge %s", where));
          check_register(ADDR_SCHED_HI, response == OKAY ? 32'h2 : 32'h1,
                         $sformatf("SCHED_HI after a fetch handshaken at edge %s, answered %s", where,
                                   answer_name(response)));
          if (response == OKAY && value !== ~32'(index))
            fail($sformatf("fetch handshaken at edge %s returned %08h, entry %0d holds %08h", where, value, index,
                           ~32'(index)));
        end
      end
      default:
        if (response !== OKAY || value[31:2] != 0 || value[0] || value[1] != in_reset)
          fail($sformatf("STATUS read handshaken at edge %s: %08h answered %s; bit 1 is seen set by the axi_clk edges from k+3 to m+2",
                         where, value, answer_name(response)));
    endcase

    // llr_ready is held off until the edge after the access ends, at its decision or the end of its pulse
    rise = release_edge + RESET_LATENCY;
    if (kind != ACCESS_STATUS && decision + (refused ? 1 : 3) > rise) rise = decision + (refused ? 1 : 3);
    if (llr_ready_rise != rise)
      fail($sformatf("llr_ready rose at edge %s after a %s handshaken at edge %s and answered %s, expected at %s",
                     edge_name("m", llr_ready_rise - release_edge), what, where, answer_name(response),
                     edge_name("m", rise - release_edge)));
    if (kind == ACCESS_COMMIT) begin
      read_entry(index, stored);
      if (stored !== (response == OKAY ? entry : previous))
        fail($sformatf("schedule entry %0d reads %09h after a commit handshaken at edge %s, answered %s (previous %09h, committed %09h)",
                       index, stored, where, answer_name(response), previous, entry));
    end
  endtask

  task automatic accesses_near_reset(input int kind, input bit at_release);
    string outcome;
    string line;
    line = "";
    for (int offset = -6; offset <= 6; offset++) begin
      access_near_reset(kind, at_release, offset, outcome);
      line = offset > -6 ? {line, ", ", outcome} : outcome;
    end
    $display("%s handshaken near a core reset: %s", access_name(kind, 1), line);
  endtask

  // a first beat offered from edge a+offset of an axi reset, CONTROL.enable set before it
  task automatic first_beat_at_axi_reset(input int offset, input int block);
    int a;
    int count;
    int base;
    int taken;
    bit accepted;
    configure();
    axi_align();
    a = cycle + 8;
    count = beats_in;
    base = blocks_out;
    accepted = 0;
    fork
      begin
        drive_after(a + offset - 1);
        send_block(block, 0);
      end
      begin
        drive_after(a - 1);
        axi_rst_n = 0;
        drive_after(a);
        note_config(CONFIG_DEFAULT);
        axi_reset(3);
        wait_cycles(40);
        accepted = beats_in != count;
        if (!accepted) configure();
      end
    join
    taken = first_beat_edge - a;
    $display("first beat offered from edge %s of an AXI reset: %s", edge_name("a", offset),
             choose(accepted, $sformatf("accepted at edge %s", edge_name("a", taken)),
                    "not accepted before CONTROL was written again"));
    if (accepted != (offset <= 1) || (accepted && taken != offset))
      fail($sformatf("first beat offered from edge %s of an AXI reset %s; llr_ready samples CONTROL.enable before edge a, which clears it",
                     edge_name("a", offset), choose(accepted, $sformatf("accepted at edge %s", edge_name("a", taken)),
                                                    "not accepted")));
    if (accepted && taken == 1) begin
      wait_cycles(12);
      check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a block with its first beat at edge a+1 of an AXI reset, under the CONFIG defaults");
      write_register(ADDR_IRQ_STATUS, 32'h2);
    end else begin
      wait_block(base + 1);
      check_block(block);
    end
  endtask

  task automatic test_reset_edges();
    int count;
    int base;
    int a;
    logic [33:0] entry;
    logic [33:0] stored;
    logic [31:0] value;
    logic [1:0] response;
    bit handshake;
    bring_up("small");
    require_case(case_graph == 1 && case_lift == 1 && case_blocks == 3, "base graph 2, Z = 64, three blocks");
    measure_access_accept();

    // beats at the first edges
    beats_at_reset(1, 6, 0);
    beats_at_reset(0, 6, 1);
    beats_at_reset(0, 1, 2);

    // events at the first edges
    for (int offset = -1; offset <= RESET_LATENCY; offset++) begin
      status_at_reset(offset, 1, (offset + 3) % 3);
      status_at_reset(offset, 0, (offset + 4) % 3);
    end
    for (int offset = -1; offset <= RESET_LATENCY; offset++) begin
      length_error_at_reset(offset, 1);
      length_error_at_reset(offset, 0);
    end

    // hard decisions cut
    base = blocks_out;
    send_block(1, 0);
    while (!(block_held && out_started && hd_index >= 8)) @(core_sampled);
    core_reset(4);
    wait_cycles(RESET_LATENCY + 2);
    $display("core reset during the hard decisions: hd_valid fell at edge k+%0d, the sink took %0d of the %0d beats of block 1, none with hd_last",
             hd_valid_fall, reset_hd_beats, out_beats);
    send_block(1, 0);
    wait_block(base + 1);
    check_block(1);

    // rest of a block under a new configuration
    base = blocks_out;
    count = foreign_blocks;
    send_beats(2, 0, 51, 0, 0);
    write_config(CONFIG_ONE_WINDOW);
    core_reset(4);
    foreign_allowed = 1;
    send_beats(2, 52, 103, 1, 0);
    for (int i = 0; i < 4000 && blocks_out == base; i++) wait_cycles(1);
    if (blocks_out == base) begin
      read_register(ADDR_IRQ_STATUS, value);
      fail($sformatf("rest of a block cut by a core reset, 52 beats under a CONFIG of 52 written during its load, not decoded within 4,000 cycles (IRQ_STATUS %08h); it matches the new count and is decoded",
                     value));
    end
    if (foreign_blocks != count + 1) fail("bench error: foreign block count");
    $display("rest of a block cut by a core reset, 52 beats under a CONFIG of 52: decoded, status word %08h",
             last_status);
    if (last_status[31:9] != 0 || last_status[7:6] != 0 || last_status[5:0] == 0 || last_status[5:0] > 2)
      fail($sformatf("status word %08h of a block decoded with at most 2 iterations", last_status));
    foreign_allowed = 0;
    wait_cycles(12);
    write_register(ADDR_IRQ_STATUS, 32'h3);
    irq_status_expected = '0;
    write_config(case_config());

    // gated registers across a core reset
    base = blocks_out;
    send_block(2, 0);
    wait_cycles(300);
    if (!block_held || out_started) fail("bench timing: block 2 not decoding at the core reset");
    core_reset(1);
    send_block(0, 0);
    check_first_beat("of one cycle in the middle of a decode");
    wait_block(base + 1);
    check_block(0);

    fork
      core_reset(24);
      begin
        wait_cycles(4);
        write_config(CONFIG_THREE_WINDOWS);
      end
    join
    if (!rst_n) fail("bench timing: CONFIG written after the core reset");
    send_block(0, 0);
    wait_cycles(12);
    check_register(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a block under the CONFIG written during a core reset");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    write_config(case_config());

    // status during and after a core reset
    fork
      core_reset(40);
      begin
        wait_cycles(RESET_LATENCY + 2);
        check_register(ADDR_STATUS, 32'h2, "STATUS during a core reset of an idle core");
      end
    join
    wait_cycles(RESET_LATENCY + 1);
    check_register(ADDR_STATUS, 32'h0, "STATUS right after a core reset");

    // table accesses near both edges
    commit_entry(FETCH_ENTRY, {2'b01, ~32'(FETCH_ENTRY)});
    commit_entry(FETCH_ENTRY + 1, {2'b10, ~32'(FETCH_ENTRY + 1)});
    for (int at_release = 0; at_release < 2; at_release++)
      for (int kind = ACCESS_COMMIT; kind <= ACCESS_STATUS; kind++) accesses_near_reset(kind, at_release);

    // tables after each reset
    core_reset(8);
    wait_cycles(RESET_LATENCY + 2);
    check_tables("tables after a core reset");
    axi_reset(3);
    check_tables("tables after an AXI reset");
    power_up();
    count_table_changes(count);
    $display("both resets together: %0d of the %0d table entries changed", count, case_entries + 68);
    if (count != 0) fail($sformatf("%0d table entries changed by both resets together, which keep the tables", count));
    configure();
    base = blocks_out;
    send_block(0, 0);
    wait_block(base + 1);
    check_block(0);

    // first beat against an axi reset
    for (int offset = -1; offset <= 2; offset++) first_beat_at_axi_reset(offset, (offset + 1) % 3);

    // gated registers across an axi reset
    configure();
    write_register(ADDR_SCHED_INDEX, FETCH_ENTRY);
    read_register(ADDR_SCHED_LO, value);
    write_register(ADDR_SCHED_LO, 32'h5A5A5A5A);
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    write_register(ADDR_SCHED_INDEX, 32'd33);
    write_register(ADDR_COLUMN_INDEX, 32'd7);
    write_config(32'h0A0C0501);
    axi_align();
    s_axi_awaddr = ADDR_CONFIG;
    s_axi_wdata = WDATA_HELD;
    s_axi_wstrb = 4'hF;
    axi_reset(3);
    check_register(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG right after an AXI reset with s_axi_wdata held");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL right after an AXI reset with s_axi_wdata held");
    check_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE right after an AXI reset with s_axi_wdata held");
    check_register(ADDR_SCHED_INDEX, 32'h0, "SCHED_INDEX right after an AXI reset with s_axi_wdata held");
    check_register(ADDR_COLUMN_INDEX, 32'h0, "COLUMN_INDEX right after an AXI reset with s_axi_wdata held");
    check_register(ADDR_SCHED_HI, 32'h0, "SCHED_HI right after an AXI reset with s_axi_wdata held");
    if (s_axi_wdata !== WDATA_HELD) fail("bench error: s_axi_wdata moved during the register reads");
    write_register(ADDR_SCHED_INDEX, SPARE_ENTRY + 60);
    write_register(ADDR_SCHED_HI, 32'h3);
    check_schedule_entry(SPARE_ENTRY + 60, {2'b11, 32'h0},
                         "commit after an AXI reset with s_axi_wdata held, SCHED_LO at its reset value");

    // commit at the first edge of an axi reset
    entry = {random32(), random32()};
    commit_entry(SPARE_ENTRY + 61, ~entry);
    write_register(ADDR_SCHED_INDEX, SPARE_ENTRY + 61);
    write_register(ADDR_SCHED_LO, entry[31:0]);
    drop_allowed = 1;
    axi_align();
    fork
      axi_write(ADDR_SCHED_HI, {30'h0, entry[33:32]}, 4'b1111, response);
      begin
        axi_to_drive();
        axi_rst_n = 0;
        axi_to_sample();
        handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
        axi_to_drive();
        axi_reset(3);
      end
    join
    drop_allowed = 0;
    if (!handshake) fail("bench timing: commit not handshaken at the first edge of the AXI reset");
    if (!write_lost) fail("commit handshaken at the first edge of an AXI reset was answered");
    wait_cycles(8);
    check_register(ADDR_SCHED_INDEX, 32'h0, "SCHED_INDEX after a commit handshaken at the first edge of an AXI reset");
    read_entry(SPARE_ENTRY + 61, stored);
    $display("commit handshaken at the first axi_clk edge of an AXI reset: no response, entry %s",
             choose(stored === entry, "written", choose(stored === ~entry, "kept", "corrupted")));
    if (stored !== ~entry) fail("commit handshaken at the first edge of an AXI reset changed its entry");

    // commit whose pulse rises just before an axi reset
    entry = {random32(), random32()};
    commit_entry(SPARE_ENTRY + 62, ~entry);
    write_register(ADDR_SCHED_INDEX, SPARE_ENTRY + 62);
    write_register(ADDR_SCHED_LO, entry[31:0]);
    drop_allowed = 1;
    axi_align();
    a = cycle + access_accept_cycles + TABLE_DECISION_CYCLES + 2;
    fork
      axi_write(ADDR_SCHED_HI, {30'h0, entry[33:32]}, 4'b1111, response);
      begin
        axi_drive_after(a - 2);
        axi_reset(3);
      end
    join
    drop_allowed = 0;
    if (write_accept_edge + TABLE_DECISION_CYCLES != a - 2)
      fail($sformatf("bench timing: commit decided at edge %s of an AXI reset, planned a-2",
                     edge_name("a", write_accept_edge + TABLE_DECISION_CYCLES - a)));
    if (!write_lost) fail("commit whose pulse rose at the axi_clk edge before an AXI reset was answered");
    read_entry(SPARE_ENTRY + 62, stored);
    $display("commit decided at the axi_clk edge before an AXI reset: no response, entry %s",
             choose(stored === entry, "written", choose(stored === ~entry, "kept", "corrupted")));
    if (stored !== entry) fail("commit whose pulse rose at the axi_clk edge before an AXI reset was not carried out");

    // one more block after it all
    configure();
    base = blocks_out;
    send_block(1, 0);
    wait_block(base + 1);
    check_block(1);
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 0) random_state = 32'h1;
    case (test_name)
      "workload": cycle_limit = 200000;
      "tables": cycle_limit = 120000;
      "reset_edges": cycle_limit = 150000;
      default: cycle_limit = 60000;
    endcase
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    @(posedge clk);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period);

    case (test_name)
      "workload": test_workload();
      "bg2", "z32", "z352", "layers", "lateflip", "maxiter": test_case(test_name);
      "resets": test_resets();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "reset_edges": test_reset_edges();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_pass();
  end

endmodule
