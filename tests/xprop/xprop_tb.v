`timescale 1ns/10ps

module xprop_tb;

  localparam [7:0] CONTROL      = 8'h00;
  localparam [7:0] CONFIG       = 8'h04;
  localparam [7:0] STATUS       = 8'h08;
  localparam [7:0] IRQ_STATUS   = 8'h0C;
  localparam [7:0] IRQ_ENABLE   = 8'h10;
  localparam [7:0] SCHED_INDEX  = 8'h24;
  localparam [7:0] COLUMN_INDEX = 8'h30;
  localparam [7:0] COLUMN_BANK  = 8'h34;

  localparam [31:0] CONFIG_DEFAULT = 32'h0108_0B00;
  localparam [31:0] CONFIG_WRITTEN = 32'h0204_0001;
  localparam integer WINDOW = 64;
  localparam integer LIMIT = 200;

  reg          clk = 1'b0;
  reg          axi_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          axi_rst_n = 1'b0;
  reg  [191:0] llr_data = 192'd0;
  reg          llr_valid = 1'b0;
  reg          llr_last = 1'b0;
  wire         llr_ready;
  wire [31:0]  hd_data;
  wire         hd_valid;
  wire         hd_last;
  reg          hd_ready = 1'b1;
  reg  [7:0]   s_axi_awaddr = 8'd0;
  reg          s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  reg  [31:0]  s_axi_wdata = 32'd0;
  reg  [3:0]   s_axi_wstrb = 4'hF;
  reg          s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  reg          s_axi_bready = 1'b0;
  reg  [7:0]   s_axi_araddr = 8'd0;
  reg          s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  reg          s_axi_rready = 1'b0;
  wire         irq;
  reg          scan_en = 1'b0;
  reg  [16:0]  scan_in = 17'd0;
  wire [16:0]  scan_out;

  ldpc_core dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .hd_data       (hd_data),
    .hd_valid      (hd_valid),
    .hd_last       (hd_last),
    .hd_ready      (hd_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks: axi_clk rises with every other clk rise
  always #5 begin
    clk = ~clk;
    if (clk) axi_clk = ~axi_clk;
  end

  // error log
  integer errors = 0;
  integer samples = 0;
  integer accesses = 0;

  task error(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("%t ns  error: %0s", $realtime, message);
    end
  endtask

  // reset edges seen by each domain
  integer axi_reset_edges = 0;


  // the core's registers take rst_n two clk edges after the pin, and as many edges as it was sampled low
  reg [1:0] core_reset_pipe = 2'b00;
  reg       core_reset_taken = 1'b0;

  always @(posedge clk) begin
    core_reset_pipe <= {core_reset_pipe[0], ~rst_n};
    core_reset_taken <= core_reset_pipe[1];
  end
  always @(posedge axi_clk) axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;

  // output monitor, in the middle of every clk cycle
  reg watch = 1'b0;

  task known(input value, input [8*16-1:0] name);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors = errors + 1;
      if (errors <= 20) $display("%t ns  error: %0s is %b", $realtime, name, value);
    end
  endtask

  task low(input value, input [8*16-1:0] name, input [8*16-1:0] reset);
    if (value !== 1'b0) begin
      errors = errors + 1;
      if (errors <= 20) $display("%t ns  error: %0s is %b while %0s is asserted", $realtime, name, value, reset);
    end
  endtask

  always @(negedge clk)
    if (watch) begin
      samples = samples + 1;
      known(llr_ready, "llr_ready");
      known(hd_valid, "hd_valid");
      known(hd_last, "hd_last");
      known(s_axi_awready, "s_axi_awready");
      known(s_axi_wready, "s_axi_wready");
      known(s_axi_bvalid, "s_axi_bvalid");
      known(s_axi_arready, "s_axi_arready");
      known(s_axi_rvalid, "s_axi_rvalid");
      known(irq, "irq");
      if (s_axi_bvalid === 1'b1) begin
        known(s_axi_bresp[1], "s_axi_bresp[1]");
        known(s_axi_bresp[0], "s_axi_bresp[0]");
      end
      if (s_axi_rvalid === 1'b1) begin
        known(s_axi_rresp[1], "s_axi_rresp[1]");
        known(s_axi_rresp[0], "s_axi_rresp[0]");
      end

      if (core_reset_taken) begin
        low(llr_ready, "llr_ready", "rst_n");
        low(hd_valid, "hd_valid", "rst_n");
        low(hd_last, "hd_last", "rst_n");
      end
      if (axi_reset_edges > 0) begin
        low(s_axi_awready, "s_axi_awready", "axi_rst_n");
        low(s_axi_wready, "s_axi_wready", "axi_rst_n");
        low(s_axi_bvalid, "s_axi_bvalid", "axi_rst_n");
        low(s_axi_arready, "s_axi_arready", "axi_rst_n");
        low(s_axi_rvalid, "s_axi_rvalid", "axi_rst_n");
        low(irq, "irq", "axi_rst_n");
      end
    end

  // time steps: drive 1 ns after an edge
  task clk_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
      #1;
    end
  endtask

  task axi_cycles(input integer count);
    begin
      repeat (count) @(posedge axi_clk);
      #1;
    end
  endtask

  // axi4-lite master
  task axi_write(input [7:0] address, input [31:0] data);
    integer waited;
    reg taken;
    begin
      axi_cycles(1);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      taken = 1'b0;
      waited = 0;
      while (!taken && waited < LIMIT) begin
        @(negedge axi_clk);
        taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
        axi_cycles(1);
        waited = waited + 1;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (!taken) error("write not accepted");

      s_axi_bready = 1'b1;
      taken = 1'b0;
      waited = 0;
      while (!taken && waited < LIMIT) begin
        @(negedge axi_clk);
        taken = s_axi_bvalid === 1'b1;
        if (taken && s_axi_bresp !== 2'b00) error("write answered with an error response");
        axi_cycles(1);
        waited = waited + 1;
      end
      s_axi_bready = 1'b0;
      if (!taken) error("no write response");
      accesses = accesses + 1;
    end
  endtask

  task axi_read_address(input [7:0] address);
    integer waited;
    reg taken;
    begin
      axi_cycles(1);
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      taken = 1'b0;
      waited = 0;
      while (!taken && waited < LIMIT) begin
        @(negedge axi_clk);
        taken = s_axi_arready === 1'b1;
        axi_cycles(1);
        waited = waited + 1;
      end
      s_axi_arvalid = 1'b0;
      if (!taken) error("read not accepted");
    end
  endtask

  task axi_read_data(output [31:0] data);
    integer waited;
    reg taken;
    begin
      s_axi_rready = 1'b1;
      data = 32'hxxxx_xxxx;
      taken = 1'b0;
      waited = 0;
      while (!taken && waited < LIMIT) begin
        @(negedge axi_clk);
        taken = s_axi_rvalid === 1'b1;
        if (taken) begin
          data = s_axi_rdata;
          if (s_axi_rresp !== 2'b00) error("read answered with an error response");
        end
        axi_cycles(1);
        waited = waited + 1;
      end
      s_axi_rready = 1'b0;
      if (!taken) error("no read response");
      accesses = accesses + 1;
    end
  endtask

  task axi_read(input [7:0] address, output [31:0] data);
    begin
      axi_read_address(address);
      axi_read_data(data);
    end
  endtask

  task axi_expect(input [7:0] address, input [31:0] expected);
    reg [31:0] data;
    begin
      axi_read(address, data);
      if (data !== expected) begin
        errors = errors + 1;
        $display("%t ns  error: register 0x%h reads %h, expected %h", $realtime, address, data, expected);
      end else begin
        $display("%t ns  register 0x%h reads %h", $realtime, address, data);
      end
    end
  endtask

  // llr stream
  task send_beat(input last);
    integer waited;
    reg taken;
    begin
      clk_cycles(1);
      llr_data = {32{6'b110101}};
      llr_last = last;
      llr_valid = 1'b1;
      taken = 1'b0;
      waited = 0;
      while (!taken && waited < LIMIT) begin
        @(negedge clk);
        taken = llr_ready === 1'b1;
        clk_cycles(1);
        waited = waited + 1;
      end
      llr_valid = 1'b0;
      llr_last = 1'b0;
      if (!taken) error("llr beat not accepted");
    end
  endtask

  task wait_irq(input value);
    integer waited;
    begin
      waited = 0;
      while (irq !== value && waited < LIMIT) begin
        clk_cycles(1);
        waited = waited + 1;
      end
      if (irq !== value) error("irq did not reach its expected level");
    end
  endtask

  task expect_level(input value, input expected, input [8*16-1:0] name);
    if (value !== expected) begin
      errors = errors + 1;
      $display("%t ns  error: %0s is %b, expected %b", $realtime, name, value, expected);
    end
  endtask

  // sequence
  integer    column;

  initial begin
    $timeformat(-9, 1, "", 9);
    $display("%t ns  both resets asserted", $realtime);

    // a two-state simulation would hide everything below
    #1;
    if ((^{llr_ready, hd_valid, hd_last, s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq}) !== 1'bx)
      error("control outputs known before the first clock edge");
    axi_cycles(2);
    watch = 1'b1;
    axi_cycles(6);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("%t ns  both resets released", $realtime);
    clk_cycles(WINDOW);
    axi_expect(CONFIG, CONFIG_DEFAULT);
    axi_expect(IRQ_ENABLE, 32'h0);
    axi_expect(CONTROL, 32'h0);
    axi_expect(STATUS, 32'h0);
    axi_expect(SCHED_INDEX, 32'h0);
    axi_expect(COLUMN_INDEX, 32'h0);

    // registers, column table and enable
    axi_write(CONFIG, CONFIG_WRITTEN);
    axi_write(IRQ_ENABLE, 32'h3);
    axi_write(SCHED_INDEX, 32'd5);
    axi_write(COLUMN_INDEX, 32'd0);
    for (column = 0; column < 4; column = column + 1)
      axi_write(COLUMN_BANK, column);
    axi_write(CONTROL, 32'h1);
    axi_expect(CONFIG, CONFIG_WRITTEN);
    axi_expect(IRQ_ENABLE, 32'h3);
    axi_expect(SCHED_INDEX, 32'd5);
    axi_expect(COLUMN_INDEX, 32'd4);

    // a short block is discarded and raises length_error
    send_beat(1'b0);
    send_beat(1'b0);
    send_beat(1'b1);
    wait_irq(1'b1);
    axi_expect(IRQ_STATUS, 32'h2);
    $display("%t ns  short block discarded, irq %b", $realtime, irq);

    // core reset alone in the middle of a block
    send_beat(1'b0);
    send_beat(1'b0);
    clk_cycles(1);
    rst_n = 1'b0;
    $display("%t ns  rst_n asserted alone", $realtime);
    axi_expect(STATUS, 32'h2);
    clk_cycles(4);
    rst_n = 1'b1;
    $display("%t ns  rst_n released", $realtime);
    clk_cycles(WINDOW);
    expect_level(llr_ready, 1'b1, "llr_ready");
    expect_level(irq, 1'b1, "irq");
    axi_expect(CONFIG, CONFIG_WRITTEN);
    axi_expect(STATUS, 32'h0);

    // axi reset alone, with a read response pending
    axi_read_address(CONFIG);
    axi_cycles(3);
    expect_level(s_axi_rvalid, 1'b1, "s_axi_rvalid");
    axi_rst_n = 1'b0;
    $display("%t ns  axi_rst_n asserted alone", $realtime);
    axi_cycles(4);
    axi_rst_n = 1'b1;
    $display("%t ns  axi_rst_n released", $realtime);
    clk_cycles(WINDOW);
    expect_level(irq, 1'b0, "irq");
    expect_level(llr_ready, 1'b0, "llr_ready");
    axi_expect(CONFIG, CONFIG_DEFAULT);
    axi_expect(IRQ_ENABLE, 32'h0);
    axi_expect(CONTROL, 32'h0);
    axi_expect(IRQ_STATUS, 32'h0);
    axi_expect(SCHED_INDEX, 32'h0);
    axi_expect(COLUMN_INDEX, 32'h0);
    clk_cycles(WINDOW);

    if (errors == 0) begin
      $display("xprop PASS: %0d cycles sampled, %0d axi accesses, no control output unknown", samples, accesses);
      $finish;
    end else begin
      $display("xprop FAIL: %0d errors in %0d cycles sampled", errors, samples);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #200000;
    $display("xprop FAIL: time-out at %t ns, %0d errors", $realtime, errors);
    $fatal(1);
  end

endmodule
