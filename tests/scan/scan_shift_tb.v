`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 17;
  localparam integer MARGIN = 64;
  localparam integer DEPTH = 4096;

  // shift clock, with axi_clk divided by 1 from the same source
  reg clk = 1'b0;
  wire axi_clk = clk;

  always #5 clk = ~clk;

  reg               scan_en = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  ldpc_core dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b0),
    .llr_data      (192'd0),
    .llr_valid     (1'b0),
    .llr_last      (1'b0),
    .llr_ready     (),
    .hd_data       (),
    .hd_valid      (),
    .hd_last       (),
    .hd_ready      (1'b0),
    .s_axi_awaddr  (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chains as traced from the netlist
  reg [31:0] chain_length [0:CHAINS-1];
  reg        chain_inverting [0:CHAINS-1];

  // one prbs-31 (x^31 + x^28 + 1) per chain, and the bits applied in every cycle
  reg [30:0]       prbs [0:CHAINS-1];
  reg [CHAINS-1:0] applied [0:DEPTH-1];

  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg     first_value [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer failures;
  reg     expected;
  reg     bit_in;

  initial begin
    $readmemh("chain_length.mem", chain_length);
    $readmemb("chain_inverting.mem", chain_inverting);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_length[chain] === 1'bx || chain_inverting[chain] === 1'bx || chain_length[chain] == 0) begin
        $display("scan FAIL: no length or inversion for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
      prbs[chain] = 31'h5A5A_0001 ^ (chain << 8);
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + MARGIN + 1;
    if (cycles > DEPTH) begin
      $display("scan FAIL: %0d shift cycles exceed the bench's depth of %0d", cycles, DEPTH);
      $finish;
    end

    // shift: sample in the middle of the cycle, then drive the next bit
    // A bit driven at falling edge n is captured by the first flip-flop at the
    // next rising edge, so it reaches scan_out by falling edge n + length.
    scan_en = 1'b1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (cycle >= chain_length[chain]) begin
          expected = applied[cycle - chain_length[chain]][chain] ^ chain_inverting[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_in = prbs[chain][30] ^ prbs[chain][27];
        prbs[chain] = {prbs[chain][29:0], bit_in};
        applied[cycle][chain] = bit_in;
      end
      scan_in = applied[cycle];
    end

    // results
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0 && checked[chain] > MARGIN)
        $display("chain %2d  length %5d  %s  PASS  %0d bits checked", chain, chain_length[chain],
                 chain_inverting[chain] ? "inverted" : "true    ", checked[chain]);
      else begin
        failures = failures + 1;
        $display("chain %2d  length %5d  %s  FAIL  %0d of %0d bits wrong, first in cycle %0d (%b)", chain,
                 chain_length[chain], chain_inverting[chain] ? "inverted" : "true    ", errors[chain],
                 checked[chain], first_error[chain], first_value[chain]);
      end
    end
    if (failures == 0)
      $display("scan PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("scan FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
