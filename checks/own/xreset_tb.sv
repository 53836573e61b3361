// Control outputs of cabac_dec after reset, from an unknown start in four states
`timescale 1ns / 1ps

module xreset_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 10;
  localparam int CHECKED_CYCLES = 200;
  // The reset passes two synchronizer flops and then an output register, which takes
  // three cfg_clk cycles. One more is allowed before the first check.
  localparam int RESET_LATENCY_CFG_CYCLES = 4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;

  wire bs_ready;
  wire syn_valid;
  wire coef_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [3:0] scan_out;

  cabac_dec dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .bs_data       ('0),
    .bs_valid      (1'b0),
    .bs_ready      (bs_ready),
    .syn_data      (),
    .syn_valid     (syn_valid),
    .syn_ready     (1'b0),
    .coef_data     (),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // One loop makes both clocks, so every cfg_clk rising edge is a core_clk rising edge
  always begin
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b1;
    cfg_clk = !cfg_clk;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
  end

  string names [8] = '{"bs_ready", "syn_valid", "coef_valid", "s_axi_awready",
                       "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    @(negedge core_clk);
    $display("xreset: control outputs in the first cycle %b, scan_out %b", {bs_ready, syn_valid, coef_valid,
             s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}, scan_out);
  end

  initial begin
    int errors;
    int checks;
    int cycles_after_reset;
    logic [7:0] controls;

    errors = 0;
    checks = 0;
    cycles_after_reset = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        rst_n = 1'b1;
      end
    join_none
    repeat (RESET_LATENCY_CFG_CYCLES) @(posedge cfg_clk);

    // Sample in mid-cycle, from the reset's arrival until CHECKED_CYCLES after its release
    while (cycles_after_reset < CHECKED_CYCLES) begin
      @(negedge core_clk);
      if (rst_n) begin
        cycles_after_reset++;
      end
      controls = {bs_ready, syn_valid, coef_valid, s_axi_awready,
                  s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(controls[7 - bit_index])) begin
          errors++;
          if (errors <= 8) begin
            $error("xreset: %s is %b in core cycle %0d (rst_n %b, rising after cycle %0d)", names[bit_index],
                   controls[7 - bit_index], cycle, rst_n, RESET_CYCLES);
          end
        end
      end
      checks++;
    end

    $display("xreset: 8 control outputs sampled %0d times from core cycle %0d, %0d unknown", checks,
             cycle - checks + 1, errors);
    $display("xreset: scan_out is %b and is not checked, because with scan_en low it shows the chains' last flops", scan_out);
    if (errors) begin
      $display("XRESET FAIL");
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
