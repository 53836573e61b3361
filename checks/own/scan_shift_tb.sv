// Scan shift through all four chains of a cabac_dec netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam logic [7:0] HEADER = 8'b0011_0101;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  cabac_dec dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (1'b0),
    .bs_data       ('0),
    .bs_valid      (1'b0),
    .bs_ready      (),
    .syn_data      (),
    .syn_valid     (),
    .syn_ready     (1'b0),
    .coef_data     (),
    .coef_valid    (),
    .coef_ready    (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks carry the tester clock in shift mode
  always begin
    #(SHIFT_PERIOD_NS / 2.0);
    core_clk = !core_clk;
    cfg_clk = !cfg_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int pattern_length;

  // Each chain gets the header, a run of zeros whose length differs by chain, a single
  // one and then zeros. The lone one shows any length error, and the differing runs show
  // two chains swapped at their ports.
  function automatic logic pattern(int chain, int index);
    int one_at = 8 + 4 * chain;
    if (index < 0) return 1'bx;
    if (index < 8) return HEADER[7 - index];
    return logic'(index == one_at);
  endfunction

  initial begin
    int errors;
    int checked [CHAINS];
    int cycles;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("scan: +length%0d and +invert%0d must be given", chain, chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] < 1) begin
        $error("scan: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_length = longest + 16;
    cycles = longest + pattern_length;
    $display("scan: shifting %0d cycles, a pattern of %0d bits a chain", cycles, pattern_length);

    // Drive on the falling edge, compare before the next one
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        if (index >= 0 && index < pattern_length) begin
          automatic logic expected = pattern(chain, index) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 8) begin
              $error("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the pattern after %0d flops)",
                     chain, cycle, scan_out[chain], expected, index, length[chain]);
            end
          end
          checked[chain]++;
        end
        scan_in[chain] = cycle < pattern_length ? pattern(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared", chain, length[chain], checked[chain]);
      if (checked[chain] != pattern_length) begin
        $error("scan: chain %0d compared %0d bits, not %0d", chain, checked[chain], pattern_length);
        errors++;
      end
    end
    if (errors) begin
      $error("scan: %0d mismatches", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
