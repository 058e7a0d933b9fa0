// Scan shift flush testbench

`timescale 1ns/1ps

module scan_flush_tb;
  localparam int Chains = 13;
  localparam real Period = 40.0;

  // one test clock on all six clock ports, resets inactive
  logic               test_clock = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic               rst_n = 1'b1;
  logic [Chains-1:0]  scan_in = '0;
  wire  [Chains-1:0]  scan_out;

  int   length [Chains];
  bit   invert [Chains];
  int   longest = 0;
  int   phase_cycles;
  int   total_cycles;
  int   checked [Chains];
  int   misses [Chains];
  int   first_miss [Chains];
  int   failures = 0;

  alstonite_dmc dut (
    .clk_core      (test_clock),
    .clk_cfg       (test_clock),
    .rd_clk0       (test_clock),
    .rd_clk1       (test_clock),
    .rd_clk2       (test_clock),
    .rd_clk3       (test_clock),
    .rst_core_n    (rst_n),
    .rst_cfg_n     (rst_n),
    .rst_phy_n     (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .axi_awid      (6'd0),
    .axi_awaddr    (32'd0),
    .axi_awlen     (8'd0),
    .axi_awsize    (3'd0),
    .axi_awburst   (2'd0),
    .axi_awqos     (4'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_wdata     (64'd0),
    .axi_wstrb     (8'd0),
    .axi_wlast     (1'b0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_bid       (),
    .axi_bresp     (),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_arid      (6'd0),
    .axi_araddr    (32'd0),
    .axi_arlen     (8'd0),
    .axi_arsize    (3'd0),
    .axi_arburst   (2'd0),
    .axi_arqos     (4'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_rid       (),
    .axi_rdata     (),
    .axi_rresp     (),
    .axi_rlast     (),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .cfg_awaddr    (32'd0),
    .cfg_awprot    (3'd0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (),
    .cfg_bresp     (),
    .cfg_bvalid    (),
    .cfg_bready    (1'b0),
    .cfg_araddr    (32'd0),
    .cfg_arprot    (3'd0),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (),
    .cfg_rdata     (),
    .cfg_rresp     (),
    .cfg_rvalid    (),
    .cfg_rready    (1'b0),
    .phy_cke       (),
    .phy_cs_n      (),
    .phy_ca        (),
    .phy_wdata     (),
    .phy_wmask     (),
    .phy_wvalid    (),
    .lane0_data    (16'd0),
    .lane0_valid   (1'b0),
    .lane1_data    (16'd0),
    .lane1_valid   (1'b0),
    .lane2_data    (16'd0),
    .lane2_valid   (1'b0),
    .lane3_data    (16'd0),
    .lane3_valid   (1'b0),
    .cam_in_data   (128'd0),
    .cam_in_valid  (1'b0),
    .cam_out_data  (),
    .cam_out_valid ()
  );

  // Shift 0011 through every chain, then a single one and a single zero. The one and the
  // zero enter each chain at a cycle of its own, so a chain that is one flop longer or
  // shorter, or that leaves through another chain's port, shows at least one miss.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < phase_cycles) begin
      return logic'(((cycle + chain) >> 1) & 1);
    end
    if (cycle < 2 * phase_cycles) begin
      return logic'(cycle == phase_cycles + chain);
    end
    return logic'(cycle != 2 * phase_cycles + chain);
  endfunction

  initial begin
    logic expected;

    // read the traced chains
    for (int chain = 0; chain < Chains; chain++) begin
      int value;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL scan_flush: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      checked[chain] = 0;
      misses[chain] = 0;
      first_miss[chain] = -1;
    end
    phase_cycles = longest + Chains + 1;
    total_cycles = 3 * phase_cycles;
    $display("scan_flush: shifting %0d cycles of %0.1f ns, longest chain %0d", total_cycles, Period, longest);
    $fflush();

    // Drive scan_in, sample scan_out, then pulse the clock. The sample of cycle c shows
    // what entered the chain in cycle c - length.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(Period / 4);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
              $display("FAIL scan_flush: chain %0d cycle %0d: scan_out %b, expected %b (bit shifted in at cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
      end
      #(Period / 4);
      test_clock = 1'b1;
      #(Period / 2);
      test_clock = 1'b0;
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_flush: cycle %0d of %0d", cycle + 1, total_cycles);
        $fflush();
      end
    end

    // report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d: length %5d, %5d bits checked, %5d misses", chain, length[chain],
               checked[chain], misses[chain]);
      if (misses[chain] || checked[chain] < 2 * length[chain]) begin
        failures++;
      end
    end
    if (failures) begin
      $display("FAIL scan_flush: %0d of %0d chains do not shift", failures, Chains);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
