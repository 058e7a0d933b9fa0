// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;
  localparam real CorePeriod = 7.2727;
  localparam int  ResetCycles = 40;
  localparam int  SettleCycles = 16;
  localparam int  RunCycles = 200;

  // clocks, clk_cfg rising with every second clk_core edge, lanes at their own phases
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rd_clk0 = 1'b0;
  logic rd_clk1 = 1'b0;
  logic rd_clk2 = 1'b0;
  logic rd_clk3 = 1'b0;

  always #(CorePeriod / 2) clk_core = ~clk_core;
  always @(posedge clk_core) clk_cfg <= ~clk_cfg;
  initial begin
    #1.3 forever #(CorePeriod / 2) rd_clk0 = ~rd_clk0;
  end
  initial begin
    #2.9 forever #(CorePeriod / 2) rd_clk1 = ~rd_clk1;
  end
  initial begin
    #4.4 forever #(CorePeriod / 2) rd_clk2 = ~rd_clk2;
  end
  initial begin
    #5.9 forever #(CorePeriod / 2) rd_clk3 = ~rd_clk3;
  end

  // resets, asserted 1 ns after power-up
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_phy_n = 1'b1;

  // control outputs
  wire         axi_awready;
  wire         axi_wready;
  wire  [5:0]  axi_bid;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire  [5:0]  axi_rid;
  wire  [1:0]  axi_rresp;
  wire         axi_rlast;
  wire         axi_rvalid;
  wire         cfg_awready;
  wire         cfg_wready;
  wire  [1:0]  cfg_bresp;
  wire         cfg_bvalid;
  wire         cfg_arready;
  wire  [1:0]  cfg_rresp;
  wire         cfg_rvalid;
  wire         phy_cke;
  wire         phy_cs_n;
  wire  [19:0] phy_ca;
  wire  [7:0]  phy_wmask;
  wire         phy_wvalid;
  wire         cam_out_valid;

  // data outputs, qualified by a valid
  wire  [63:0]  axi_rdata;
  wire  [31:0]  cfg_rdata;
  wire  [63:0]  phy_wdata;
  wire  [127:0] cam_out_data;

  // scan outputs, meaningful only in shift mode
  wire  [12:0]  scan_out;

  alstonite_dmc dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rd_clk0       (rd_clk0),
    .rd_clk1       (rd_clk1),
    .rd_clk2       (rd_clk2),
    .rd_clk3       (rd_clk3),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_phy_n     (rst_phy_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out),
    .axi_awid      (6'd0),
    .axi_awaddr    (32'd0),
    .axi_awlen     (8'd0),
    .axi_awsize    (3'd3),
    .axi_awburst   (2'd1),
    .axi_awqos     (4'd0),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (64'd0),
    .axi_wstrb     (8'd0),
    .axi_wlast     (1'b0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_arid      (6'd0),
    .axi_araddr    (32'd0),
    .axi_arlen     (8'd0),
    .axi_arsize    (3'd3),
    .axi_arburst   (2'd1),
    .axi_arqos     (4'd0),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .cfg_awaddr    (32'd0),
    .cfg_awprot    (3'd0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (1'b0),
    .cfg_araddr    (32'd0),
    .cfg_arprot    (3'd0),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (1'b0),
    .phy_cke       (phy_cke),
    .phy_cs_n      (phy_cs_n),
    .phy_ca        (phy_ca),
    .phy_wdata     (phy_wdata),
    .phy_wmask     (phy_wmask),
    .phy_wvalid    (phy_wvalid),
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
    .cam_out_data  (cam_out_data),
    .cam_out_valid (cam_out_valid)
  );

  // outputs under check
  localparam int Outputs = 27;
  string names [Outputs] = '{
    "axi_awready", "axi_wready", "axi_bid", "axi_bresp", "axi_bvalid", "axi_arready", "axi_rid",
    "axi_rresp", "axi_rlast", "axi_rvalid", "cfg_awready", "cfg_wready", "cfg_bresp", "cfg_bvalid",
    "cfg_arready", "cfg_rresp", "cfg_rvalid", "phy_cke", "phy_cs_n", "phy_ca", "phy_wmask",
    "phy_wvalid", "cam_out_valid", "axi_rdata", "cfg_rdata", "phy_wdata", "cam_out_data"
  };
  int widths [Outputs] = '{1, 1, 6, 2, 1, 1, 6, 2, 1, 1, 1, 1, 2, 1, 1, 2, 1, 1, 1, 20, 8, 1, 1, 64, 32, 64, 128};
  localparam int Controls = 23;
  logic [127:0] values [Outputs];
  logic         qualifier [Outputs];
  int           first_cycle [Outputs];
  int           qualified_cycles [Outputs];
  int           failures = 0;
  int           unknown_at_start = 0;
  int           cycle = 0;
  bit           released = 1'b0;

  always_comb begin
    values[0] = axi_awready;
    values[1] = axi_wready;
    values[2] = axi_bid;
    values[3] = axi_bresp;
    values[4] = axi_bvalid;
    values[5] = axi_arready;
    values[6] = axi_rid;
    values[7] = axi_rresp;
    values[8] = axi_rlast;
    values[9] = axi_rvalid;
    values[10] = cfg_awready;
    values[11] = cfg_wready;
    values[12] = cfg_bresp;
    values[13] = cfg_bvalid;
    values[14] = cfg_arready;
    values[15] = cfg_rresp;
    values[16] = cfg_rvalid;
    values[17] = phy_cke;
    values[18] = phy_cs_n;
    values[19] = phy_ca;
    values[20] = phy_wmask;
    values[21] = phy_wvalid;
    values[22] = cam_out_valid;
    values[23] = axi_rdata;
    values[24] = cfg_rdata;
    values[25] = phy_wdata;
    values[26] = cam_out_data;
  end

  // Control outputs must be known in every cycle once the reset has acted. Data outputs
  // may be unknown while their valid is low.
  always_comb begin
    for (int index = 0; index < Controls; index++) begin
      qualifier[index] = 1'b1;
    end
    qualifier[23] = axi_rvalid === 1'b1;
    qualifier[24] = cfg_rvalid === 1'b1;
    qualifier[25] = phy_wvalid === 1'b1;
    qualifier[26] = cam_out_valid === 1'b1;
  end

  // sample in the middle of every clk_core cycle
  always @(negedge clk_core) begin
    cycle++;

    // list the outputs that wait for a clock edge in reset
    if (cycle == 1) begin
      $write("reset_xcheck: unknown in cycle 1:");
      for (int index = 0; index < Outputs; index++) begin
        if ($isunknown(values[index])) begin
          $write(" %s", names[index]);
        end
      end
      $display("");
      $fflush();
    end

    if (cycle > SettleCycles) begin
      for (int index = 0; index < Outputs; index++) begin
        if (qualifier[index]) begin
          qualified_cycles[index]++;
          if ($isunknown(values[index]) && first_cycle[index] < 0) begin
            string bits;
            bits = "";
            for (int bit_index = widths[index] - 1; bit_index >= 0; bit_index--) begin
              bits = {bits, $sformatf("%b", values[index][bit_index])};
            end
            first_cycle[index] = cycle;
            failures++;
            $display("FAIL reset_xcheck: %s is %0d'b%s in cycle %0d (%0t ps), %s reset", names[index],
                     widths[index], bits, cycle, $time, released ? "after" : "during");
            $fflush();
          end
        end
      end
    end
  end

  initial begin
    for (int index = 0; index < Outputs; index++) begin
      first_cycle[index] = -1;
      qualified_cycles[index] = 0;
    end
    $display("reset_xcheck: control outputs, checked in every cycle:");
    for (int index = 0; index < Controls; index++) begin
      $display("  %s", names[index]);
    end
    $display("reset_xcheck: data outputs, checked only while their valid is high:");
    $display("  axi_rdata (axi_rvalid), cfg_rdata (cfg_rvalid), phy_wdata (phy_wvalid), cam_out_data (cam_out_valid)");
    $display("reset_xcheck: not checked: scan_out, which is read only in shift mode");

    // Look at the outputs before any reset or clock edge. They must be unknown, or the
    // simulation is not four-state and the check below proves nothing.
    #0.5;
    $write("reset_xcheck: unknown at power-up:");
    for (int index = 0; index < Outputs; index++) begin
      if ($isunknown(values[index])) begin
        unknown_at_start++;
        $write(" %s", names[index]);
      end
    end
    $display("");
    if (unknown_at_start == 0) begin
      $display("FAIL reset_xcheck: no output is unknown at power-up");
    end

    // hold every reset, then release them together in the middle of a cycle
    #0.5;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_phy_n = 1'b0;
    $display("reset_xcheck: resets asserted for %0d clk_core cycles, checking from cycle %0d", ResetCycles,
             SettleCycles + 1);
    $fflush();
    repeat (ResetCycles) @(posedge clk_core);
    @(negedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_phy_n = 1'b1;
    released = 1'b1;
    $display("reset_xcheck: resets released at %0t ps, running %0d cycles", $time, RunCycles);
    $fflush();
    repeat (RunCycles) @(posedge clk_core);
    @(negedge clk_core);

    // report
    for (int index = Controls; index < Outputs; index++) begin
      if (qualified_cycles[index] == 0) begin
        $display("reset_xcheck: %s not checked, its valid never rose", names[index]);
      end else begin
        $display("reset_xcheck: %s checked in %0d cycles with its valid high", names[index], qualified_cycles[index]);
      end
    end
    $display("reset_xcheck: phy_cke %b phy_cs_n %b phy_ca %h phy_wmask %h at the end", phy_cke, phy_cs_n, phy_ca,
             phy_wmask);
    if (failures || unknown_at_start == 0) begin
      $display("FAIL reset_xcheck: outputs unknown after reset: %0d", failures);
    end else begin
      $display("RESET XCHECK PASS: %0d control outputs known in %0d cycles", Controls, cycle - SettleCycles);
    end
    $finish;
  end

endmodule
