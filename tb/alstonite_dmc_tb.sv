// Alstonite-DMC top-level testbench

module alstonite_dmc_tb;
  import dmc_tb_pkg::*;

  // clocks
  real        period_ns = 7.2727;
  longint     period_ps = 7273;
  longint     half_low_ps = 3636;
  longint     half_high_ps = 3637;
  real        rd_phase_ns [4] = '{3.637, 1.3, 5.1, 6.5};
  real        rd_shift_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  logic       clk_core = 1'b0;
  logic       clk_cfg = 1'b0;
  logic [3:0] rd_clk = 4'b0000;
  bit         cfg_phase = 1'b0;
  realtime    last_core_edge = 0.0;
  longint     cycle = 0;

  // resets, all asserted at power-up
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_phy_n = 1'b0;

  // test control
  string  test_name = "";
  longint watchdog_cycles = 60000;
  int     lane_skew [4] = '{0, 0, 0, 0};

  // AXI4 host port
  logic [5:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_wdata;
  logic [7:0]   axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // AXI4-Lite configuration port
  logic [31:0]  cfg_awaddr;
  logic [2:0]   cfg_awprot;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [31:0]  cfg_araddr;
  logic [2:0]   cfg_arprot;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;

  // PHY
  logic         phy_cke;
  logic         phy_cs_n;
  logic [19:0]  phy_ca;
  logic [63:0]  phy_wdata;
  logic [7:0]   phy_wmask;
  logic         phy_wvalid;
  logic [15:0]  lane_data [4];
  logic [3:0]   lane_valid;
  logic [3:0]   lane_edge_late;
  logic         burst_valid;
  logic [255:0] burst_data;
  longint       burst_cycle;

  // camera and scan
  logic [127:0] cam_in_data;
  logic         cam_in_valid;
  logic [127:0] cam_out_data;
  logic         cam_out_valid;
  logic [12:0]  scan_out;

  alstonite_dmc dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rd_clk0       (rd_clk[0]),
    .rd_clk1       (rd_clk[1]),
    .rd_clk2       (rd_clk[2]),
    .rd_clk3       (rd_clk[3]),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_phy_n     (rst_phy_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awqos     (axi_awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arqos     (axi_arqos),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awprot    (cfg_awprot),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arprot    (cfg_arprot),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .phy_cke       (phy_cke),
    .phy_cs_n      (phy_cs_n),
    .phy_ca        (phy_ca),
    .phy_wdata     (phy_wdata),
    .phy_wmask     (phy_wmask),
    .phy_wvalid    (phy_wvalid),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .cam_in_data   (cam_in_data),
    .cam_in_valid  (cam_in_valid),
    .cam_out_data  (cam_out_data),
    .cam_out_valid (cam_out_valid)
  );

  dmc_tb_axi_master u_axi (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .awid       (axi_awid),
    .awaddr     (axi_awaddr),
    .awlen      (axi_awlen),
    .awsize     (axi_awsize),
    .awburst    (axi_awburst),
    .awqos      (axi_awqos),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .wlast      (axi_wlast),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .bid        (axi_bid),
    .bresp      (axi_bresp),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .arid       (axi_arid),
    .araddr     (axi_araddr),
    .arlen      (axi_arlen),
    .arsize     (axi_arsize),
    .arburst    (axi_arburst),
    .arqos      (axi_arqos),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .rid        (axi_rid),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp),
    .rlast      (axi_rlast),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready)
  );

  dmc_tb_cfg_master u_cfg (
    .clk       (clk_cfg),
    .drive_clk (clk_core),
    .awaddr  (cfg_awaddr),
    .awprot  (cfg_awprot),
    .awvalid (cfg_awvalid),
    .awready (cfg_awready),
    .wdata   (cfg_wdata),
    .wstrb   (cfg_wstrb),
    .wvalid  (cfg_wvalid),
    .wready  (cfg_wready),
    .bresp   (cfg_bresp),
    .bvalid  (cfg_bvalid),
    .bready  (cfg_bready),
    .araddr  (cfg_araddr),
    .arprot  (cfg_arprot),
    .arvalid (cfg_arvalid),
    .arready (cfg_arready),
    .rdata   (cfg_rdata),
    .rresp   (cfg_rresp),
    .rvalid  (cfg_rvalid),
    .rready  (cfg_rready)
  );

  dmc_tb_lpddr2 u_dev (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_phy_n     (rst_phy_n),
    .phy_cke       (phy_cke),
    .phy_cs_n      (phy_cs_n),
    .phy_ca        (phy_ca),
    .phy_wdata     (phy_wdata),
    .phy_wmask     (phy_wmask),
    .phy_wvalid    (phy_wvalid),
    .burst_valid   (burst_valid),
    .burst_data    (burst_data),
    .burst_cycle   (burst_cycle)
  );

  dmc_tb_phy_lane u_lane0 (
    .rd_clk        (rd_clk[0]),
    .clk           (clk_core),
    .lane          (0),
    .core_cycle    (cycle),
    .skew_cycles   (lane_skew[0]),
    .burst_valid   (burst_valid),
    .burst_data    (burst_data),
    .burst_cycle   (burst_cycle),
    .lane_data     (lane_data[0]),
    .lane_valid    (lane_valid[0]),
    .edge_late     (lane_edge_late[0])
  );

  dmc_tb_phy_lane u_lane1 (
    .rd_clk        (rd_clk[1]),
    .clk           (clk_core),
    .lane          (1),
    .core_cycle    (cycle),
    .skew_cycles   (lane_skew[1]),
    .burst_valid   (burst_valid),
    .burst_data    (burst_data),
    .burst_cycle   (burst_cycle),
    .lane_data     (lane_data[1]),
    .lane_valid    (lane_valid[1]),
    .edge_late     (lane_edge_late[1])
  );

  dmc_tb_phy_lane u_lane2 (
    .rd_clk        (rd_clk[2]),
    .clk           (clk_core),
    .lane          (2),
    .core_cycle    (cycle),
    .skew_cycles   (lane_skew[2]),
    .burst_valid   (burst_valid),
    .burst_data    (burst_data),
    .burst_cycle   (burst_cycle),
    .lane_data     (lane_data[2]),
    .lane_valid    (lane_valid[2]),
    .edge_late     (lane_edge_late[2])
  );

  dmc_tb_phy_lane u_lane3 (
    .rd_clk        (rd_clk[3]),
    .clk           (clk_core),
    .lane          (3),
    .core_cycle    (cycle),
    .skew_cycles   (lane_skew[3]),
    .burst_valid   (burst_valid),
    .burst_data    (burst_data),
    .burst_cycle   (burst_cycle),
    .lane_data     (lane_data[3]),
    .lane_valid    (lane_valid[3]),
    .edge_late     (lane_edge_late[3])
  );

  dmc_tb_camera u_cam (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .cam_in_data   (cam_in_data),
    .cam_in_valid  (cam_in_valid),
    .cam_out_data  (cam_out_data),
    .cam_out_valid (cam_out_valid)
  );

  // clocks

  task automatic core_clock();
    forever begin
      #(real'(half_low_ps) / 1000.0);
      last_core_edge = $realtime;
      cycle++;
      cfg_phase = !cfg_phase;
      clk_core = 1'b1;
      clk_cfg = cfg_phase;
      #(real'(half_high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  endtask

  // A lane clock keeps the core period at its own phase, and a shift stretches one low phase.
  // Set a shift only while the lane clock is high, because a low phase already under way has
  // taken its length and clears the shift at its end. A late edge of the lane model comes
  // EdgeMoveNs after its place, and the edge after it is back in place.
  localparam real EdgeMoveNs = 0.5;

  // lane clocks that the PHY stops, held low in whole periods so that each resumes at its phase
  bit rd_clk_stopped [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  task automatic lane_clock(int lane);
    real moved;
    real move;
    moved = 0.0;
    #(real'(half_low_ps) / 1000.0 + rd_phase_ns[lane]);
    forever begin
      rd_clk[lane] = 1'b1;
      #(real'(half_high_ps) / 1000.0);
      rd_clk[lane] = 1'b0;
      move = lane_edge_late[lane] ? EdgeMoveNs : 0.0;
      #(real'(half_low_ps) / 1000.0 + rd_shift_ns[lane] + move - moved);
      moved = move;
      rd_shift_ns[lane] = 0.0;
      while (rd_clk_stopped[lane]) begin
        #(real'(period_ps) / 1000.0);
      end
    end
  endtask

  // A miss of a named check is reported at once and the test goes on, so that one design
  // fault does not hide the rest of the run. The run still ends in BENCH FAIL.
  int    misses = 0;
  string first_miss = "";

  function automatic void miss(string message);
    if (misses == 0) begin
      $display("BENCH FAIL: %s (cycle %0d, %0.3f ns), the test goes on", message, cycle, $realtime);
      first_miss = message;
    end else if (misses < 8) begin
      $display("miss: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    end
    misses++;
  endfunction

  // port checks in reset

  // PHY outputs as one word, to compare them between edges
  function automatic logic [94:0] phy_pins();
    return {phy_cke, phy_cs_n, phy_ca, phy_wdata, phy_wmask, phy_wvalid};
  endfunction

  // PHY pins of a core reset: deselect, CKE low, no write beat and every byte masked
  function automatic bit phy_quiet();
    return phy_cke === 1'b0 && phy_cs_n === 1'b1 && phy_ca === 20'd0 && phy_wvalid === 1'b0 && phy_wmask === 8'hFF;
  endfunction

  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  // the host port and the PHY accept and issue nothing in core reset, once the reset has acted
  bit powered = 1'b0;

  // edge of the core reset whose PHY outputs are judged before the next edge, 0 for none
  int phy_judged_edge = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && rst_cfg_n) begin
      powered = 1'b1;
    end
    phy_judged_edge = 0;
    if (!rst_core_n && cycle > 3) begin
      core_reset_edges++;
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail($sformatf("host port ready or valid in core reset (aw %0b w %0b ar %0b b %0b r %0b)", axi_awready,
                       axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      if (core_reset_edges >= 3) begin
        phy_judged_edge = core_reset_edges;
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // C4: PHY pins at their reset values from the third edge of a core reset, sampled between edges
  // Allowing whole commands after the first two edges corrects the specification and does not ease this check.
  always @(negedge clk_core) begin
    if (phy_judged_edge > 0 && !phy_quiet()) begin
      miss($sformatf("C4: PHY not in reset after edge %0d of the core reset (cke %0b cs_n %0b ca %05h wvalid %0b wmask %02h)",
                     phy_judged_edge, phy_cke, phy_cs_n, phy_ca, phy_wvalid, phy_wmask));
    end
  end

  // The readies and valids are judged here from the second edge of a configuration reset. The
  // configuration reset cases judge them from the assertion.
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= (powered ? 2 : 3)
          && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
        fail("configuration port ready or valid in configuration reset");
      end
    end else begin
      cfg_reset_edges = 0;
    end
  end

  // configuration port closed in reset, judged at both clk_core edges while enabled
  bit      cfg_closed_on = 1'b0;
  int      cfg_closed_faults = 0;
  string   cfg_closed_first = "";
  realtime cfg_closed_first_ns = 0.0;
  int      cfg_taken_in_reset = 0;

  // ready and valid outputs of the configuration port that are not 0
  function automatic string cfg_port_open();
    string open;
    open = "";
    if (cfg_awready !== 1'b0) begin
      open = {open, $sformatf(" AWREADY %b", cfg_awready)};
    end
    if (cfg_wready !== 1'b0) begin
      open = {open, $sformatf(" WREADY %b", cfg_wready)};
    end
    if (cfg_arready !== 1'b0) begin
      open = {open, $sformatf(" ARREADY %b", cfg_arready)};
    end
    if (cfg_bvalid !== 1'b0) begin
      open = {open, $sformatf(" BVALID %b", cfg_bvalid)};
    end
    if (cfg_rvalid !== 1'b0) begin
      open = {open, $sformatf(" RVALID %b", cfg_rvalid)};
    end
    return open;
  endfunction

  function automatic void judge_cfg_closed();
    string open;
    open = cfg_port_open();
    if (cfg_closed_on && !rst_cfg_n && open != "") begin
      if (cfg_closed_faults == 0) begin
        cfg_closed_first = open.substr(1, open.len() - 1);
        cfg_closed_first_ns = $realtime;
      end
      cfg_closed_faults++;
    end
  endfunction

  always @(posedge clk_core or negedge clk_core) begin
    judge_cfg_closed();
  end

  int cfg_closed_edges = 0;
  int cfg_taken_edge = 0;

  always @(posedge clk_cfg) begin
    if (cfg_closed_on && !rst_cfg_n) begin
      cfg_closed_edges++;
      if ((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready)) begin
        cfg_taken_in_reset++;
        cfg_taken_edge = (cfg_taken_edge == 0) ? cfg_closed_edges : cfg_taken_edge;
      end
    end
  end

  // the PHY outputs change only on clk_core, a reset included
  always @(phy_cke or phy_cs_n or phy_ca or phy_wdata or phy_wmask or phy_wvalid) begin
    realtime now;
    now = $realtime;
    if (cycle > 2 && now != last_core_edge) begin
      fail($sformatf("PHY output changed %0.3f ns after the clk_core edge", now - last_core_edge));
    end
  end

  // watchdog
  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $finish;
    end
  end

  // common tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // configuration accesses go through the AXI4-Lite master one at a time
  task automatic cfg_write(logic [31:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    wait (u_cfg.served_count == u_cfg.request_count);
    u_cfg.request_write = 1'b1;
    u_cfg.request_addr = addr;
    u_cfg.request_data = data;
    u_cfg.request_strobe = strobe;
    u_cfg.request_count++;
    wait (u_cfg.served_count == u_cfg.request_count);
  endtask

  task automatic cfg_read(logic [31:0] addr, output logic [31:0] data);
    wait (u_cfg.served_count == u_cfg.request_count);
    u_cfg.request_write = 1'b0;
    u_cfg.request_addr = addr;
    u_cfg.request_count++;
    wait (u_cfg.served_count == u_cfg.request_count);
    data = u_cfg.response_data;
  endtask

  task automatic cfg_expect(logic [31:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, value, expected));
    end
  endtask

  function automatic logic [31:0] timing0(int rcd, int rp, int ras, int rrd, int faw);
    return 32'(rcd) | (32'(rp) << 5) | (32'(ras) << 10) | (32'(rrd) << 15) | (32'(faw) << 20);
  endfunction

  function automatic logic [31:0] timing1(int wr, int wtr, int rtp, int rl, int wl);
    return 32'(wr) | (32'(wtr) << 5) | (32'(rtp) << 10) | (32'(rl) << 15) | (32'(wl) << 20);
  endfunction

  // release the resets one by one, mid-cycle
  task automatic power_up();
    u_dev.next_reset = ResetCold;
    u_axi.ready_cycle = 64'h7FFF_FFFF;
    wait_cycles(10);
    #2.3 rst_cfg_n = 1'b1;
    wait_cycles(1);
    #1.7 rst_phy_n = 1'b1;
    wait_cycles(1);
    #4.1 rst_core_n = 1'b1;
    u_dev.next_reset = ResetEither;
    u_cam.running = 1'b1;
    $display("cycle %0d: resets released", cycle);
  endtask

  // wait for initialization and training, then a core reset alone is warm
  task automatic wait_ready(int limit = 40000);
    logic [31:0] status;
    longint      start;
    start = cycle;
    status = '0;
    while (!(status[StatusInitDone] && status[StatusTrainDone])) begin
      wait_cycles(u_dev.init_complete ? 16 : 512);
      cfg_read(RegStatus, status);
      if (cycle - start > limit) begin
        fail($sformatf("not ready %0d cycles after reset (STATUS %08h)", limit, status));
      end
    end
    wait_cycles(8);
    cfg_read(RegStatus, status);
    if (!status[StatusWarmStart]) begin
      fail($sformatf("STATUS %08h: warm start not set after initialization", status));
    end
    u_dev.next_reset = ResetWarm;
    u_axi.ready_cycle = cycle;
    $display("cycle %0d: initialized and trained (STATUS %08h, trained latency %0d)", cycle, status,
             status[13:8]);
  endtask

  task automatic core_reset_pulse(int cycles, real assert_ns, real release_ns, int expect_kind);
    u_dev.next_reset = expect_kind;
    @(posedge clk_core);
    #(assert_ns) rst_core_n = 1'b0;
    $display("cycle %0d: core reset asserted", cycle);
    repeat (cycles) @(posedge clk_core);
    #(release_ns) rst_core_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  task automatic wait_done(int t, int limit, string what);
    longint start;
    start = cycle;
    while (!u_axi.is_done(t)) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: transaction %0d not finished after %0d cycles", what, t, limit));
      end
    end
  endtask

  task automatic wait_idle(int limit = 30000);
    longint start;
    start = cycle;
    while (!u_axi.idle()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("host transactions still open after %0d cycles", limit));
      end
    end
  endtask

  // latency from AxVALID, or from the request's creation behind others on its channel
  function automatic longint read_latency(int t);
    return u_axi.tx_first[t] - u_axi.tx_present[t];
  endfunction

  function automatic longint write_latency(int t);
    return u_axi.tx_done[t] - u_axi.tx_present[t];
  endfunction

  function automatic longint read_latency_queued(int t);
    return u_axi.tx_first[t] - u_axi.tx_create[t];
  endfunction

  // wait for a command on the pins, 3'b101 READ, 3'b001 WRITE
  task automatic wait_pin_command(logic [2:0] code);
    do begin
      @(posedge clk_core);
    end while (!(!phy_cs_n && phy_ca[2:0] == code));
  endtask

  task automatic finish_test();
    wait_idle();
    wait_cycles(64);
    $display("host: %0d reads, %0d writes, %0d beats checked, %0d unchecked, %0d SLVERR, %0d dropped by reset",
             u_axi.reads_done, u_axi.writes_done, u_axi.beats_checked, u_axi.beats_unchecked, u_axi.beats_slverr,
             u_axi.lost);
    $display("device: ACT %0d READ %0d WRITE %0d PRE %0d REFpb %0d REFab %0d MRR %0d MRW %0d, cut beats %0d",
             u_dev.count_act, u_dev.count_rd, u_dev.count_wr, u_dev.count_pre, u_dev.count_refpb,
             u_dev.count_refab, u_dev.count_mrr, u_dev.count_mrw, u_dev.count_cut_beats);
    $display("camera: %0d transfers, %0d cycles checked, data held in %0d", u_cam.transfers,
             u_cam.checked_cycles, u_cam.held_cycles);
    if (test_name != "camera" && u_axi.beats_checked == 0) begin
      fail("no read data was checked");
    end
    $display("test %s done at cycle %0d", test_name, cycle);
    if (u_dev.misses > 0) begin
      $display("BENCH FAIL: %0d misses in the device model, the first: %s", u_dev.misses, u_dev.first_miss);
    end
    if (misses > 0) begin
      $display("BENCH FAIL: %0d misses, the first: %s", misses, first_miss);
    end else if (u_dev.misses == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // background traffic with the bench shadow as reference

  bit          traffic_on = 1'b0;
  int          traffic_write_percent = 50;
  int          traffic_crit_percent = 20;
  int          traffic_partial_percent = 20;
  int          traffic_max_open = 8;
  int          traffic_rate_percent = 40;
  int          traffic_row_base = 40;
  int          traffic_rows = 2;
  int          traffic_cols = 16;
  int          traffic_max_units = 4;
  int          traffic_id_base = 16;
  logic [31:0] traffic_state = 32'h5EED_0001;
  int          traffic_count = 0;
  int          traffic_open [$];

  function automatic int traffic_random(int range);
    traffic_state = next_random(traffic_state);
    return int'(traffic_state % 32'(range));
  endfunction

  always @(posedge clk_core) begin
    int bank;
    int row;
    int col;
    int beat;
    int units;
    int len;
    int qos;
    int id;
    int t;
    while (traffic_open.size() > 0 && u_axi.is_done(traffic_open[0])) begin
      void'(traffic_open.pop_front());
    end
    if (traffic_on && rst_core_n && traffic_open.size() < traffic_max_open &&
        traffic_random(100) < traffic_rate_percent) begin
      bank = traffic_random(8);
      row = traffic_row_base + traffic_random(traffic_rows);
      col = traffic_random(traffic_cols);
      beat = (traffic_random(4) == 0) ? traffic_random(4) : 0;
      units = 1 + traffic_random(traffic_max_units);
      len = units * 4 - 1 - beat;
      if (col * 4 + beat + len > 255) begin
        len = 255 - col * 4 - beat;
      end
      qos = (traffic_random(100) < traffic_crit_percent) ? 8 + traffic_random(8) : traffic_random(8);
      id = traffic_id_base + traffic_random(8);
      if (traffic_random(100) < traffic_write_percent) begin
        t = u_axi.write(id, dram_address(bank, row, col, beat), len, qos);
        if (traffic_random(100) < traffic_partial_percent) begin
          for (int k = 0; k <= len; k++) begin
            u_axi.set_beat(t, k, u_axi.random_data(), 8'(traffic_random(256)));
          end
        end
      end else begin
        t = u_axi.read(id, dram_address(bank, row, col, beat), len, qos);
      end
      traffic_open.push_back(t);
      traffic_count++;
    end
  end

  // rewrite what resets left unknown, then read back a region once nothing is in flight
  task automatic verify_region(int row_base, int rows, int cols, int id);
    logic [31:0] units [$];
    wait_idle();
    u_axi.unknown_units(units);
    foreach (units[i]) begin
      void'(u_axi.write(id, units[i], 3, 0));
    end
    if (units.size() > 0) begin
      $display("cycle %0d: %0d units left unknown by resets written again", cycle, units.size());
    end
    wait_idle();
    for (int row = row_base; row < row_base + rows; row++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int col = 0; col < cols; col += 4) begin
          void'(u_axi.read(id, dram_address(bank, row, col), 15, 0));
        end
      end
    end
    wait_idle();
    $display("cycle %0d: region of rows %0d to %0d read back", cycle, row_base, row_base + rows - 1);
  endtask

  // sustained row-hit read stream over one row of all eight banks

  bit stream_on = 1'b0;
  int stream_row = 64;
  int stream_unit = 0;
  int stream_chunk = 0;
  int stream_sizes [4] = '{64, 16, 32, 16};

  always @(posedge clk_core) begin
    int units;
    int bank;
    int col;
    if (stream_on && rst_core_n && u_axi.ar_queue.size() < 2) begin
      units = stream_sizes[stream_chunk % 4];
      if (units > 64 - stream_unit % 64) begin
        units = 64 - stream_unit % 64;
      end
      bank = (stream_unit / 64) % 8;
      col = stream_unit % 64;
      void'(u_axi.read(2 + stream_chunk % 4, dram_address(bank, stream_row, col), units * 4 - 1, 0));
      stream_unit = (stream_unit + units) % 512;
      stream_chunk++;
    end
  end

  // tests

  // sustained row-hit read stream, refresh running
  task automatic test_workload();
    localparam int WarmUp = 2000;
    localparam int Window = 6000;
    int    reads_before;
    int    refresh_before;
    int    bursts;
    int    refreshes;
    real   interval;
    watchdog_cycles = 45000;
    power_up();
    stream_on = 1'b1;
    wait_ready();
    wait (u_dev.count_rd > 0);
    wait_cycles(WarmUp);
    reads_before = u_dev.count_rd;
    refresh_before = u_dev.count_refpb;
    wait_cycles(Window);
    bursts = u_dev.count_rd - reads_before;
    refreshes = u_dev.count_refpb - refresh_before;
    stream_on = 1'b0;
    interval = real'(Window) / real'(bursts);
    $display("workload: %0d bursts and %0d REFpb in %0d cycles", bursts, refreshes, Window);
    $display("FIGURE burst_interval_cycles %0.2f", interval);
    if (refreshes < 8 * (Window / ResetRefi) - 8) begin
      fail($sformatf("workload: only %0d REFpb in the window, refresh not running", refreshes));
    end
    if (interval > 5.0) begin
      fail($sformatf("workload: %0.2f cycles per burst, the requirement is at most 5.0", interval));
    end
    finish_test();
  endtask

  // mixed traffic against the reference model's vectors
  task automatic test_random();
    logic [31:0] value;
    watchdog_cycles = 55000;
    u_axi.load_vectors("tests/cases/random");
    u_axi.ready_percent = 85;
    u_axi.wgap_percent = 10;
    power_up();
    cfg_write(RegRefresh, 268 | (25 << 16));
    u_dev.set_refi(268, cycle + ResetRefi + 16);
    wait_ready();
    wait_idle(20000);
    cfg_read(RegStatus, value);
    if (value[StatusUnderflow]) begin
      fail("lane underflow during random traffic");
    end
    finish_test();
  endtask

  // core reset alone in mid-traffic, accesses presented across the release
  task automatic test_reset_core();
    int          t_read;
    int          t_write;
    int          t_check;
    int          t_mask [17];
    int          writes_before;
    int          accepted;
    longint      start;
    logic [31:0] status;
    watchdog_cycles = 50000;
    power_up();
    wait_ready();
    traffic_row_base = 40;
    traffic_rows = 2;
    traffic_cols = 16;
    traffic_on = 1'b1;
    wait_cycles(1500);

    // a read presented while the core is in reset, a write in the first cycle after
    traffic_on = 1'b0;
    u_dev.next_reset = ResetWarm;
    @(posedge clk_core);
    #2.1 rst_core_n = 1'b0;
    $display("cycle %0d: core reset asserted with %0d transactions open", cycle, u_axi.outstanding());
    wait_cycles(2);
    t_read = u_axi.read(50, dram_address(5, 90, 7), 7, 8);
    wait_cycles(18);
    #3.3 rst_core_n = 1'b1;
    t_write = u_axi.write(51, dram_address(6, 90, 3), 3, 0);
    $display("cycle %0d: core reset released", cycle);
    wait_done(t_read, 40000, "read presented in core reset");
    wait_done(t_write, 40000, "write presented after core reset");
    t_check = u_axi.read(52, dram_address(6, 90, 3), 3, 0);
    wait_done(t_check, 2000, "read after the first write");
    cfg_read(RegStatus, status);
    if (!status[StatusWarmStart] || !status[StatusInitDone]) begin
      fail($sformatf("STATUS %08h after a warm core reset", status));
    end

    // a second reset under write-heavy traffic
    traffic_write_percent = 80;
    traffic_on = 1'b1;
    wait_cycles(1200);
    traffic_on = 1'b0;
    core_reset_pulse(8, 5.3, 1.2, ResetWarm);

    // Sixteen partial units take all sixteen mask entries during the warm start, and a full unit
    // behind them needs none. No WRITE can free an entry before initialization ends, so W must
    // take every beat before the first WRITE. The full unit is needed because the W skid buffer
    // takes the last beat of a unit that waits for an entry.
    writes_before = u_dev.count_wr;
    for (int i = 0; i < 17; i++) begin
      t_mask[i] = u_axi.write(53, dram_address(i % 8, 41, 12 + i / 8), 3, 0);
      if (i < 16) begin
        for (int k = 0; k < 4; k++) begin
          u_axi.set_beat(t_mask[i], k, u_axi.random_data(), (k == 1) ? 8'hE7 : 8'hFF);
        end
      end
    end
    start = cycle;
    accepted = 0;
    while (accepted < 17 && u_dev.count_wr == writes_before && cycle - start < 2000) begin
      @(posedge clk_core);
      accepted = 0;
      for (int i = 0; i < 17; i++) begin
        accepted += (u_axi.tx_wlast[t_mask[i]] >= 0) ? 1 : 0;
      end
    end
    $display("cycle %0d: mask entries: %0d of 17 units (16 partial, 1 full) accepted on W in the warm start, %0d WRITE commands",
             cycle, accepted, u_dev.count_wr - writes_before);
    if (accepted != 17 || u_dev.count_wr != writes_before) begin
      miss($sformatf("mask entries: %0d of 17 units accepted on W before the first WRITE after a core reset", accepted));
    end
    wait_ready();
    traffic_write_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(1000);
    traffic_on = 1'b0;

    // C4: resets between edges during a WRITE
    for (int trial = 0; trial < 3; trial++) begin
      reset_during_write(trial);
    end
    traffic_write_percent = 50;
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_on = 1'b0;
    verify_region(40, 2, 16, 60);
    barrier_after_reset();

    // C3: one cold start at power-up, every core reset since then warm
    $display("C3: %0d cold and %0d warm starts, %0d device RESET", u_dev.count_cold, u_dev.count_warm,
             u_dev.count_device_reset);
    if (u_dev.count_cold != 1 || u_dev.count_warm != 6 || u_dev.count_device_reset != 1) begin
      fail("C3: a warm core reset ran the cold sequence or issued a device RESET");
    end
    finish_test();
  endtask

  // A critical write of 34 units, the first since a core reset, is queued during the warm start,
  // and a best-effort write of the same ID over its last unit comes once the tracker has taken
  // the first units. A timing update then stops the refill until the tracker is empty. When the refill resumes, best-effort heads enter in the cycles between critical
  // heads, so only the barrier keeps the best-effort write behind the critical unit at its address.
  task automatic barrier_after_reset();
    int          t_crit;
    int          t_best;
    int          t_check;
    int          writes;
    logic [31:0] value;
    writes = u_dev.count_wr;
    core_reset_pulse(6, 3.4, 2.2, ResetWarm);

    // queue the critical write while initialization runs
    t_crit = u_axi.write(58, dram_address(3, 42, 0), 135, 8);
    while (u_axi.tx_wlast[t_crit] < 0) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: barrier after reset: 34 critical units of ID 58 accepted on W, %0d WRITE commands", cycle,
             u_dev.count_wr - writes);
    if (u_dev.count_wr != writes) begin
      fail("barrier after reset: a WRITE went out before the critical write was queued, the case was not exercised");
    end

    // add the best-effort write and stop the refill after the first WRITE
    wait_pin_command(3'b001);
    t_best = u_axi.write(58, dram_address(3, 42, 33), 3, 0);
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0]);
    wait_done(t_best, 3000, "best-effort write behind its ID's critical write after a core reset");
    $display("cycle %0d: barrier after reset: both writes answered, %0d WRITE commands", cycle, u_dev.count_wr - writes);
    wait_ready();

    // the shadow expects the best-effort data in the last unit
    t_check = u_axi.read(59, dram_address(3, 42, 32), 7, 0);
    wait_done(t_check, 3000, "read back over the last critical unit");
  endtask

  // C4: the core reset falls between edges during a WRITE, with the command or its data on the pins
  task automatic reset_during_write(int trial);
    logic [94:0] held;
    real         offset;
    real         to_edge;
    string       what;
    traffic_write_percent = 90;
    traffic_on = 1'b1;
    wait_cycles(200);
    if (trial == 0) begin
      do begin
        @(negedge clk_core);
      end while (!(!phy_cs_n && phy_ca[2:0] == 3'b001));
      offset = real'(half_high_ps) / 1000.0;
      what = "WRITE command";
    end else begin
      wait_pin_command(3'b001);
      wait_cycles(1 + trial);
      offset = (trial == 1) ? 1.1 : 5.9;
      #(offset);
      what = "write data";
    end
    traffic_on = 1'b0;
    held = phy_pins();
    if (trial > 0 && !phy_wvalid) begin
      fail("C4: no write beat on the pins when the core reset fell, the case was not exercised");
    end
    u_dev.next_reset = ResetWarm;
    rst_core_n = 1'b0;
    $display("cycle %0d: C4: core reset %0.1f ns into the period with the %s on the pins", cycle, offset, what);

    // outputs hold until the next edge
    #0.2;
    if (phy_pins() !== held) begin
      miss("C4: PHY outputs changed when the core reset fell");
    end
    to_edge = last_core_edge + real'(period_ps) / 1000.0 - $realtime;
    #(to_edge - 0.1);
    if (phy_pins() !== held) begin
      miss("C4: PHY outputs changed before the first edge of the core reset");
    end

    // Whole commands and beats only after edges 1 and 2, which the device model decodes and times.
    // From edge 3 on the check in reset judges every edge.
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(posedge clk_core);
      #1.0;
      $display("cycle %0d: C4: after edge %0d cke %0b cs_n %0b ca %05h wvalid %0b wmask %02h", cycle, edge_index,
               phy_cke, phy_cs_n, phy_ca, phy_wvalid, phy_wmask);
      if ((phy_cs_n && phy_ca !== 20'd0) || (!phy_wvalid && phy_wmask !== 8'hFF)) begin
        miss($sformatf("C4: part of a command after edge %0d of a core reset during %s, cs_n %0b ca %05h wvalid %0b wmask %02h",
                       edge_index, what, phy_cs_n, phy_ca, phy_wvalid, phy_wmask));
      end
    end
    wait_cycles(4 + trial);
    #2.0 rst_core_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
    wait_ready();
  endtask

  // A configuration reset falls offset_ns after a clk_cfg edge E0, and a write of 100 to URGENT
  // is driven from the next edge E1 on, held until taken. The port accepts nothing in reset, so
  // the write is taken after the release, answered, and loads.
  task automatic cfg_reset_with_write(int trial, real offset_ns);
    logic [31:0] value;
    realtime     asserted;
    int          edges;
    int          aw_edge;
    int          w_edge;
    int          b_edge;
    int          taken;
    string       seen;
    wait (u_cfg.served_count == u_cfg.request_count);
    cfg_closed_faults = 0;
    cfg_closed_edges = 0;
    cfg_taken_in_reset = 0;
    cfg_taken_edge = 0;

    // assert between E0 and E1
    @(posedge clk_cfg);
    #(offset_ns) rst_cfg_n = 1'b0;
    asserted = $realtime;
    cfg_closed_on = 1'b1;

    // queue the write, the master picks it up at E1
    u_cfg.request_write = 1'b1;
    u_cfg.request_addr = RegUrgent;
    u_cfg.request_data = 100;
    u_cfg.request_strobe = 4'hF;
    u_cfg.request_count++;

    // sample just after the assertion
    #0.1;
    judge_cfg_closed();

    // hold for eight clk_cfg edges, release between edges
    repeat (8) @(posedge clk_cfg);
    #3.1 rst_cfg_n = 1'b1;
    cfg_closed_on = 1'b0;

    // Count clk_cfg edges from the release. Ready rises on the fifth edge, so AW and W are taken
    // by the sixth, and B follows within three more: the register load, BVALID and its handshake.
    edges = 0;
    aw_edge = 0;
    w_edge = 0;
    b_edge = 0;
    while (edges < 12 && b_edge == 0) begin
      @(posedge clk_cfg);
      edges++;
      if (aw_edge == 0 && cfg_awvalid && cfg_awready) begin
        aw_edge = edges;
      end
      if (w_edge == 0 && cfg_wvalid && cfg_wready) begin
        w_edge = edges;
      end
      if (cfg_bvalid && cfg_bready) begin
        b_edge = edges;
      end
    end
    wait_cycles(2);
    seen = (cfg_closed_faults == 0) ? "port closed" :
           $sformatf("%s %0.3f ns after the assertion", cfg_closed_first, cfg_closed_first_ns - asserted);
    if (cfg_taken_in_reset > 0) begin
      seen = $sformatf("%s, AW or W taken at clk_cfg edge %0d of the reset", seen, cfg_taken_edge);
    end
    $display("cycle %0d: configuration reset %0d, %0.1f ns after a clk_cfg edge: %s, after the release AW taken at edge %0d, W at %0d, B at %0d",
             cycle, trial, offset_ns, seen, aw_edge, w_edge, b_edge);
    if (cfg_closed_faults > 0 || cfg_taken_in_reset > 0) begin
      miss($sformatf("configuration reset %0d, %0.1f ns after a clk_cfg edge: %s", trial, offset_ns, seen));
    end
    taken = (aw_edge > w_edge) ? aw_edge : w_edge;
    if (aw_edge == 0 || w_edge == 0 || taken > 6 || b_edge == 0 || b_edge > taken + 3) begin
      miss($sformatf("configuration reset %0d: write presented in reset taken at release edges %0d (AW) and %0d (W), answered at %0d",
                     trial, aw_edge, w_edge, b_edge));
    end

    // drop a write that the reset took, so the master is free again
    if (u_cfg.served_count != u_cfg.request_count) begin
      u_cfg.abandon();
    end
    cfg_read(RegUrgent, value);
    if (value != 100) begin
      miss($sformatf("configuration reset %0d: URGENT reads %0d after the write presented in reset, expected 100", trial,
                     value));
    end
  endtask

  // configuration reset alone in mid-traffic
  task automatic test_reset_cfg();
    logic [31:0] value;
    int          handshakes;
    int          next_start;
    real         offsets [4] = '{0.2, 4.6, 9.1, 14.3};
    watchdog_cycles = 80000;

    // judge the port at power-up once the first clk_cfg edge has applied the reset
    fork
      begin
        @(posedge clk_cfg);
        @(negedge clk_core);
        cfg_closed_faults = 0;
        cfg_closed_on = 1'b1;
      end
    join_none
    power_up();
    cfg_closed_on = 1'b0;
    $display("cycle %0d: configuration port at power-up: %s", cycle,
             (cfg_closed_faults == 0) ? "closed through the reset" : cfg_closed_first);
    if (cfg_closed_faults > 0) begin
      miss($sformatf("configuration port at power-up: %s at %0.3f ns in reset", cfg_closed_first, cfg_closed_first_ns));
    end
    wait_ready();

    // Reset the idle port with a write presented from the next edge. The offsets put the
    // assertion in each clk_cfg phase, 0.2 ns after one edge and 0.25 ns before the next.
    for (int trial = 0; trial < 4; trial++) begin
      cfg_reset_with_write(trial, offsets[trial]);
    end
    cfg_write(RegUrgent, 16);

    // core takes slower timing through the update handshake
    cfg_write(RegTiming0, timing0(4, 4, 8, 3, 9));
    cfg_write(RegTiming1, timing1(4, 3, 3, 3, 1));
    cfg_write(RegTiming2, 32'(11) | (32'(22) << 5));
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0]);
    u_dev.set_timing(4, 4, 8, 3, 9, 4, 3, 3, 11, 22);
    cfg_write(RegUrgent, 20);
    cfg_write(RegDeadline0 + 8, 90);
    traffic_on = 1'b1;
    wait_cycles(800);

    // reset with a read presented during it
    handshakes = u_axi.reads_done + u_axi.writes_done;
    @(posedge clk_cfg);
    #5.0 rst_cfg_n = 1'b0;
    $display("cycle %0d: configuration reset asserted", cycle);
    fork
      begin
        wait_cycles(3);
        cfg_expect(RegRefresh, ResetRefi | (25 << 16), "read presented in configuration reset");
      end
    join_none
    wait_cycles(24);
    if (u_axi.reads_done + u_axi.writes_done == handshakes) begin
      fail("host traffic stopped during the configuration reset");
    end
    #4.4 rst_cfg_n = 1'b1;
    $display("cycle %0d: configuration reset released", cycle);
    wait_cycles(40);

    // every register back at its reset value, core state kept
    cfg_expect(RegCtrl, 0, "after configuration reset");
    cfg_expect(RegTiming0, timing0(3, 3, 6, 2, 7), "after configuration reset");
    cfg_expect(RegTiming1, timing1(3, 2, 2, 3, 1), "after configuration reset");
    cfg_expect(RegTiming2, 32'(9) | (32'(18) << 5), "after configuration reset");
    cfg_expect(RegUpdate, 0, "after configuration reset");
    cfg_expect(RegUrgent, 16, "after configuration reset");
    cfg_expect(RegDeadline0 + 8, 80, "after configuration reset");
    cfg_read(RegStatus, value);
    if (!value[StatusInitDone] || !value[StatusTrainDone]) begin
      fail($sformatf("STATUS %08h after a configuration reset alone", value));
    end

    // C3: warm_start is cleared, so the next core reset is a cold start
    if (value[StatusWarmStart]) begin
      miss($sformatf("C3: STATUS %08h, warm_start set again after a configuration reset alone", value));
      next_start = ResetEither;
    end else begin
      next_start = ResetCold;
    end
    wait_cycles(1500);

    // a later core reset alone
    traffic_on = 1'b0;
    core_reset_pulse(12, 3.0, 2.0, next_start);
    u_dev.set_timing(3, 3, 6, 2, 7, 3, 2, 2, 9, 18);
    wait_ready();
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    verify_region(40, 2, 16, 60);
    finish_test();
  endtask

  // PHY reset alone in mid-traffic, long and short
  task automatic test_reset_phy();
    int          t_mask [26];
    int          accepted;
    int          answered;
    int          writes_before;
    int          t_held;
    int          t_first;
    logic [31:0] status;
    longint      last_read;
    watchdog_cycles = 80000;
    power_up();
    wait_ready();
    traffic_write_percent = 30;
    traffic_on = 1'b1;
    wait_cycles(800);

    // long reset
    @(posedge clk_core);
    #3.3 rst_phy_n = 1'b0;
    u_axi.allow_read_errors();
    $display("cycle %0d: PHY reset asserted", cycle);
    for (int i = 0; i < 5; i++) begin
      wait_cycles(1);
      u_axi.allow_read_errors();
    end
    cfg_read(RegStatus, status);
    if (!status[StatusPhyInReset]) begin
      fail($sformatf("STATUS %08h does not show the PHY reset", status));
    end
    traffic_on = 1'b0;
    t_held = u_axi.read(50, dram_address(2, 40, 5), 3, 8);
    wait_cycles(30);
    #2.2 rst_phy_n = 1'b1;
    t_first = u_axi.read(51, dram_address(3, 41, 9), 7, 0);
    $display("cycle %0d: PHY reset released", cycle);
    wait_done(t_held, 3000, "read presented in PHY reset");
    wait_done(t_first, 3000, "read presented after PHY reset");
    traffic_on = 1'b1;
    wait_cycles(1000);

    // short pulse right after a READ on the pins
    for (int i = 0; i < 3; i++) begin
      last_read = u_dev.last_rd_cycle;
      while (u_dev.last_rd_cycle == last_read) begin
        @(posedge clk_core);
      end
      #(0.7 + 2.5 * i) rst_phy_n = 1'b0;
      u_axi.allow_read_errors();
      for (int k = 0; k < 3; k++) begin
        wait_cycles(1);
        u_axi.allow_read_errors();
      end
      #1.0 rst_phy_n = 1'b1;
      for (int k = 0; k < 3; k++) begin
        wait_cycles(1);
        u_axi.allow_read_errors();
      end
      $display("cycle %0d: short PHY reset after the READ of cycle %0d", cycle, u_dev.last_rd_cycle);
      wait_cycles(600);
    end
    traffic_on = 1'b0;
    wait_idle();
    for (int lead = -1; lead < 12; lead += 3) begin
      waiting_read(lead);
    end
    linked_write_update();
    aging_beside_waiting_read(1'b0);
    aging_beside_waiting_read(1'b1);

    // Sixteen partial units take the sixteen mask entries, and full units after them need none.
    // Reads held by a PHY reset, half of them critical, stay in their rings, so the writes enter
    // the tracker and are answered while the reset lasts.
    @(posedge clk_core);
    #1.9 rst_phy_n = 1'b0;
    wait_cycles(4);
    for (int i = 0; i < 40; i++) begin
      void'(u_axi.read(54, dram_address(6, 60 + i, 0), 3, (i % 2 == 1) ? 8 : 0));
    end
    wait_cycles(120);
    writes_before = u_dev.count_wr;
    for (int i = 0; i < 26; i++) begin
      t_mask[i] = u_axi.write(55, dram_address(7, 61, i * 2), 3, 0);
      if (i < 16) begin
        for (int k = 0; k < 4; k++) begin
          u_axi.set_beat(t_mask[i], k, u_axi.random_data(), (k == 3) ? 8'h3C : 8'hFF);
        end
      end
    end
    wait_cycles(250);
    accepted = 0;
    answered = 0;
    for (int i = 0; i < 26; i++) begin
      accepted += (u_axi.tx_wlast[t_mask[i]] >= 0) ? 1 : 0;
      answered += u_axi.is_done(t_mask[i]) ? 1 : 0;
    end
    $display("cycle %0d: %0d of 16 partial and 10 full units accepted on W with the reads held, %0d WRITE commands, %0d B",
             cycle, accepted, u_dev.count_wr - writes_before, answered);
    if (accepted != 26) begin
      fail($sformatf("mask entries: only %0d of 26 units accepted while none could be written", accepted));
    end
    if (answered != 26) begin
      miss($sformatf("PHY reset: %0d of 26 writes answered in 250 cycles with 40 reads waiting for training", answered));
    end
    #2.2 rst_phy_n = 1'b1;
    wait_idle();
    cfg_read(RegStatus, status);
    if (status[StatusUnderflow] || !status[StatusTrainDone]) begin
      fail($sformatf("STATUS %08h after PHY resets", status));
    end
    // The reads are issued one every tCCD, and a best-effort entry freed by a READ is refilled a
    // few cycles later, so the reset falls once at each phase of that cadence.
    for (int lead = 90; lead < 94; lead++) begin
      writes_beside_admitted_reads(1'b0, lead);
      writes_beside_admitted_reads(1'b1, lead);
    end
    critical_write_past_aged_head(1'b1);
    critical_write_past_aged_head(1'b0);
    writes_past_linked_writes(1, 1'b1);
    writes_past_linked_writes(1, 1'b0);
    writes_past_linked_writes(9, 1'b1);
    writes_past_linked_writes(9, 1'b0);
    one_id_writes_beside_waiting_reads();
    write_behind_read_after_training();
    aging_in_phy_reset();
    for (int lane = 0; lane < 4; lane++) begin
      late_lane_clock(lane);
    end
    verify_region(40, 2, 16, 60);
    finish_test();
  endtask

  // Forty four-unit reads of 16 IDs, each to a new row of banks 0 to 3, more than the read
  // buffer's 128 slots, and a PHY reset lead cycles after the first AR, while most wait. Twenty
  // one-unit writes of 8 IDs, half critical, to one row of bank 7 come 100 cycles into the reset
  // and are answered while the reads wait, whatever their class. After the release every read
  // returns, with SLVERR only for units whose READ was on the pins before the reset.
  task automatic writes_beside_admitted_reads(bit critical, int lead);
    localparam int Reads = 40;
    localparam int Writes = 20;
    int          t_read [Reads];
    int          t_write [Writes];
    int          reads_before;
    int          slverr_before;
    int          issued;
    int          answered;
    int          slverr_units;
    longint      start;
    longint      last_b;
    longint      bound;
    logic [31:0] status;
    string       kind;
    kind = critical ? "critical" : "best-effort";
    wait_idle();
    reads_before = u_dev.count_rd;
    slverr_before = u_axi.beats_slverr;

    // queue the reads
    for (int i = 0; i < Reads; i++) begin
      t_read[i] = u_axi.read(20 + i % 16, dram_address(i % 4, 300 + i, (i * 4) % 64), 15, (critical ? 8 : 0) + i % 8);
    end

    // assert the PHY reset lead cycles after the first AR
    do begin
      @(posedge clk_core);
    end while (!(axi_arvalid && axi_arready));
    wait_cycles(lead);
    #1.7 rst_phy_n = 1'b0;
    u_axi.allow_read_errors();
    for (int i = 0; i < 5; i++) begin
      wait_cycles(1);
      u_axi.allow_read_errors();
    end
    issued = u_dev.count_rd - reads_before;
    $display("cycle %0d: PHY reset %0d cycles after the first of %0d %s reads, %0d of %0d units issued", cycle, lead, Reads,
             kind, issued, Reads * 4);
    if (issued * 2 > Reads * 4) begin
      fail("PHY reset: most reads were issued before the reset, the case was not exercised");
    end

    // stop the lane clocks once the bursts in flight have left the lane models
    wait_cycles(15);
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b1;
    end
    wait_cycles(80);

    // queue the writes, 100 cycles into the reset
    for (int i = 0; i < Writes; i++) begin
      t_write[i] = u_axi.write(40 + i % 8, dram_address(7, 1000, i), 3, (i % 2 == 1) ? 8 + 1 : 0);
    end
    start = cycle;

    // AW 1, the W beats of 20 units 80, chop, ring, stage and insertion of the last unit 12, the
    // 20 WRITEs tCCD apart 80, a turnaround from the last READ 8, PRE and ACT of row 1000 12, two
    // refreshes of bank 7 40 and B 2
    bound = 1 + Writes * 4 + 12 + Writes * 4 + 8 + 12 + 2 * 20 + 2;
    answered = 0;
    while (answered < Writes && cycle - start < bound) begin
      @(posedge clk_core);
      answered = 0;
      for (int i = 0; i < Writes; i++) begin
        answered += u_axi.is_done(t_write[i]) ? 1 : 0;
      end
    end
    $display("cycle %0d: PHY reset with %s reads admitted: %0d of %0d writes answered in %0d cycles (bound %0d)", cycle,
             kind, answered, Writes, cycle - start, bound);
    if (answered < Writes) begin
      miss($sformatf("PHY reset %0d cycles after the first AR: %0d of %0d writes answered within %0d cycles with %0d %s reads admitted before the reset",
                     lead, answered, Writes, bound, Reads, kind));
    end

    // restart the lane clocks, then release
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b0;
    end
    wait_cycles(4);
    #2.2 rst_phy_n = 1'b1;
    wait_idle();
    last_b = 0;
    for (int i = 0; i < Writes; i++) begin
      last_b = (u_axi.tx_done[t_write[i]] > last_b) ? u_axi.tx_done[t_write[i]] : last_b;
    end
    slverr_units = (u_axi.beats_slverr - slverr_before) / 4;
    cfg_read(RegStatus, status);
    $display("cycle %0d: %s reads after the release: every read returned, %0d units with SLVERR, last write answered %0d cycles after the writes came",
             cycle, kind, slverr_units, last_b - start);
    if (slverr_units > issued) begin
      miss($sformatf("PHY reset: %0d units returned SLVERR, only %0d were issued before the reset", slverr_units, issued));
    end
    if (status[StatusUnderflow] || !status[StatusTrainDone]) begin
      fail($sformatf("STATUS %08h after a PHY reset with %s reads admitted", status, kind));
    end
  endtask

  // The reads of the case above with the reset 91 cycles after the first AR, and best-effort
  // writes to the unit of a read that waits. The first of them passes the read and the others
  // follow it, so all are answered while the reset lasts. Critical writes to new rows of bank 6,
  // more than the device serves, then keep fewer than nine entries free, so the head of twelve
  // best-effort writes ages and stops the critical heads. A critical write that comes then is
  // answered within its bound, the aged write goes out while the critical writes still come, and
  // once they end the other best-effort writes enter through the nine entries that the waiting
  // reads leave and are answered in the reset. After the release every read and write completes
  // with its data.
  task automatic critical_write_past_aged_head(bit critical);
    localparam int Reads = 40;
    localparam int Writes = 12;
    localparam int Lead = 91;
    localparam int AgeLimit = 512;
    localparam int StreamBank = 6;
    int          t_write [Writes];
    int          t_linked [$];
    int          links;
    int          t_critical;
    int          waiting;
    int          issued;
    int          answered;
    int          reads_before;
    int          ahead;
    bit          sent;
    longint      start;
    longint      latency;
    longint      bound;
    longint      service;
    longint      stream_end;
    longint      aged_issued;
    longint      aged_wait;
    logic [31:0] linked_unit;
    logic [31:0] status;
    string       kind;
    string       state;
    // Keep the stream's state static, because under Verilator a forked process works on its own
    // copy of the task's automatic variables.
    static int   t_stream [$];
    static int   stream;
    static int   stream_count;
    static bit   stream_on;
    static bit   stream_held;
    kind = critical ? "critical" : "best-effort";
    wait_idle();
    reads_before = u_dev.count_rd;
    pin_commands.delete();

    // queue the reads
    for (int i = 0; i < Reads; i++) begin
      void'(u_axi.read(20 + i % 16, dram_address(i % 4, 300 + i, (i * 4) % 64), 15, (critical ? 8 : 0) + i % 8));
    end

    // assert the PHY reset Lead cycles after the first AR
    do begin
      @(posedge clk_core);
    end while (!(axi_arvalid && axi_arready));
    wait_cycles(Lead);
    #1.7 rst_phy_n = 1'b0;
    u_axi.allow_read_errors();
    for (int i = 0; i < 5; i++) begin
      wait_cycles(1);
      u_axi.allow_read_errors();
    end
    issued = u_dev.count_rd - reads_before;

    // stop the lane clocks once the bursts in flight have left the lane models
    wait_cycles(15);
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b1;
    end
    wait_cycles(80);

    // find the first read with no READ on the pins
    waiting = -1;
    for (int i = 0; i < Reads && waiting < 0; i++) begin
      if (pin_command_cycle(1'b0, i % 4, 300 + i) < 0) begin
        waiting = i;
      end
    end
    if (waiting < 0) begin
      fail("PHY reset: every read was issued before the reset, the case was not exercised");
    end

    // Write its first unit so often that the reads and these writes would hold 16 entries or
    // more if the writes waited for the read. Reads hold at most 15 entries, 7 if best-effort,
    // and one or two fewer when the reset falls before a freed entry is refilled.
    links = critical ? 16 - 15 + 2 : 16 - 7 + 1;
    linked_unit = dram_address(waiting % 4, 300 + waiting, (waiting * 4) % 64);
    t_linked.delete();
    for (int k = 0; k < links; k++) begin
      t_linked.push_back(u_axi.write(60, linked_unit, 3, 0));
    end
    start = cycle;

    // The waiting reads leave nine entries free, so a best-effort write enters at the latest when
    // the one before it has left. AW 1, the W beats of every write, 5 (N + 4) / 4 rounded up + B
    // with N beats and B bursts ahead of the last, chop and ring 4, PRE and ACT of the read's row
    // 12, for each write the head refill 2, stage and insertion 4 and the flags, pick and command
    // registers 3, two refreshes of the bank 40 and B 2.
    bound = 1 + (5 * 4 * links + 3) / 4 + links - 1 + 4 + 12 + links * (2 + 4 + 3) + 2 * 20 + 2;
    answered = 0;
    while (answered < links && cycle - start < bound) begin
      @(posedge clk_core);
      answered = 0;
      foreach (t_linked[k]) begin
        answered += u_axi.is_done(t_linked[k]) ? 1 : 0;
      end
    end
    $display("cycle %0d: PHY reset %0d cycles after the first of %0d %s reads, %0d of %0d units issued, %0d of %0d writes to the unit of the waiting read to bank %0d row %0d answered in %0d cycles (bound %0d)",
             cycle, Lead, Reads, kind, issued, Reads * 4, answered, links, waiting % 4, 300 + waiting, cycle - start, bound);
    if (answered < links) begin
      miss($sformatf("PHY reset: %0d of %0d writes to the unit of a read that waits for training answered within %0d cycles beside %s reads",
                     answered, links, bound, kind));
    end

    // Keep critical writes, each to a new row of one bank, outstanding: enough to leave at most
    // eight entries free when the tracker holds two reads fewer than their limit, and six more
    // for the writes between AW and the tracker. With the best-effort writes and the critical
    // write they take at most 30 of the 32 B table entries, so AW never waits for one.
    stream = critical ? 24 - 8 - (15 - 2) + 6 : 24 - 8 - (7 - 2) + 6;
    t_stream.delete();
    stream_on = 1'b1;
    stream_held = 1'b0;
    stream_count = 0;
    fork
      while (stream_on) begin
        int open;
        open = 0;
        foreach (t_stream[k]) begin
          open += u_axi.is_done(t_stream[k]) ? 0 : 1;
        end
        if (open < stream && !stream_held) begin
          t_stream.push_back(u_axi.write(stream_count % 4, dram_address(StreamBank, 2500 + stream_count, stream_count % 64), 3, 8 + 7));
          stream_count++;
        end
        @(posedge clk_core);
      end
    join_none
    wait_cycles(100);

    // queue the best-effort writes, then the critical write once their head has aged
    for (int i = 0; i < Writes; i++) begin
      t_write[i] = u_axi.write(40 + i % 8, dram_address(7, 1000, i), 3, 0);
    end
    while (u_axi.tx_wlast[t_write[0]] < 0) begin
      @(posedge clk_core);
    end
    while (cycle - u_axi.tx_wlast[t_write[0]] < 4 + AgeLimit + 8) begin
      @(posedge clk_core);
    end

    // present it with no W beat of the stream left ahead of it
    stream_held = 1'b1;
    do begin
      @(posedge clk_core);
      sent = 1'b1;
      foreach (t_stream[k]) begin
        sent &= u_axi.tx_wlast[t_stream[k]] >= 0;
      end
    end while (!sent);
    t_critical = u_axi.write(50, dram_address(5, 80, 0), 3, 8);
    stream_held = 1'b0;

    // Bound it as a one-unit critical write. AW 1, W 5 with no beat left ahead on W, chop 2, ring
    // and refill 2 + 2 K, stage and insertion 4, and once the time for the tracker to free nine
    // entries for the aged head, nine row-miss WRITEs of the stream's bank 19 each. The K stream
    // writes ahead of it cost 19 each, and two refreshes of that bank 20 each. Then
    // max(D, D - URGENT + 1 + S) with DEADLINE0 40 and URGENT 16, and B 2. S = 73 + 19 K counts
    // the 15 critical reads in the tracker in K, although they wait for training.
    ahead = critical ? 15 : 0;
    service = 73 + 19 * ahead;
    bound = 1 + 5 + 2 + 2 + 2 * stream + 4 + 9 * 19 + stream * 19 + 2 * 20
          + ((40 > 40 - 16 + 1 + service) ? 40 : 40 - 16 + 1 + service) + 2;
    while (!u_axi.is_done(t_critical) && cycle - u_axi.tx_create[t_critical] < bound) begin
      @(posedge clk_core);
    end
    latency = u_axi.is_done(t_critical) ? write_latency(t_critical) : cycle - u_axi.tx_create[t_critical];
    state = u_axi.is_done(t_critical) ? "answered" : "waiting";
    $display("cycle %0d: critical write past an aged best-effort write head, beside %s reads and %0d critical writes kept open, %s after %0d cycles (bound %0d)",
             cycle, kind, stream, state, latency, bound);
    if (!u_axi.is_done(t_critical)) begin
      miss($sformatf("PHY reset: critical write not answered within %0d cycles beside %s reads that wait for training and an aged best-effort write head",
                     bound, kind));
    end

    // The aged head's WRITE, from its last W beat: chop and ring 4, AGE_LIMIT, nine entries
    // freed by row-miss WRITEs of the stream's bank 19 each, the stage 4, the fifteen other
    // entries that entered before it 19 each, its own row miss 19, and two refreshes of the bank
    // 20 each.
    bound = 4 + AgeLimit + 9 * 19 + 4 + 15 * 19 + 19 + 2 * 20;
    while (pin_command_cycle(1'b1, 7, 1000) < 0 && cycle - u_axi.tx_wlast[t_write[0]] < bound) begin
      @(posedge clk_core);
    end
    aged_issued = pin_command_cycle(1'b1, 7, 1000);
    aged_wait = (aged_issued >= 0) ? aged_issued - u_axi.tx_wlast[t_write[0]] : cycle - u_axi.tx_wlast[t_write[0]];
    state = (aged_issued >= 0) ? "issued" : "not issued";
    $display("cycle %0d: aged best-effort write head %s %0d cycles after its last W beat (bound %0d), the critical write came after %0d",
             cycle, state, aged_wait, bound, u_axi.tx_present[t_critical] - u_axi.tx_wlast[t_write[0]]);

    // end the stream
    stream_on = 1'b0;
    stream_end = cycle;
    wait_cycles(1);
    if (aged_issued < 0 || aged_wait > bound) begin
      miss($sformatf("PHY reset: aged best-effort write head not issued within %0d cycles of its data under critical writes beside %s reads",
                     bound, kind));
    end
    if (aged_issued >= 0 && (aged_wait < AgeLimit || aged_issued < u_axi.tx_present[t_critical])) begin
      fail("PHY reset: the best-effort write head was issued before it aged or before the critical write came, so no head aged, the case was not exercised");
    end

    // The other best-effort writes, from the end of the stream: the stream writes still open,
    // row misses of their bank 19 each, then the writes one at a time as above, 2 + 4 + 3 each,
    // PRE and ACT of row 1000 12, two refreshes of bank 7 40 and B 2.
    bound = stream * 19 + (Writes - 1) * (2 + 4 + 3) + 12 + 2 * 20 + 2;
    answered = 0;
    while (answered < Writes && cycle - stream_end < bound) begin
      @(posedge clk_core);
      answered = 0;
      for (int i = 0; i < Writes; i++) begin
        answered += u_axi.is_done(t_write[i]) ? 1 : 0;
      end
    end
    $display("cycle %0d: %0d of %0d best-effort writes answered %0d cycles after the critical writes ended (bound %0d)",
             cycle, answered, Writes, cycle - stream_end, bound);
    if (answered < Writes) begin
      miss($sformatf("PHY reset: %0d of %0d best-effort writes answered within %0d cycles of the end of the critical writes beside %s reads that wait for training",
                     answered, Writes, bound, kind));
    end

    // restart the lane clocks, release, and read every written unit back
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b0;
    end
    wait_cycles(4);
    #2.2 rst_phy_n = 1'b1;
    wait_idle();
    void'(u_axi.read(61, linked_unit, 3, 0));
    void'(u_axi.read(61, dram_address(7, 1000, 0), Writes * 4 - 1, 0));
    void'(u_axi.read(61, dram_address(5, 80, 0), 3, 0));
    wait_idle();
    cfg_read(RegStatus, status);
    $display("cycle %0d: %s reads after the release: every read and write done, the written units read back",
             cycle, kind);
    if (status[StatusUnderflow] || !status[StatusTrainDone]) begin
      fail($sformatf("STATUS %08h after a PHY reset with writes to the units of waiting %s reads", status, kind));
    end
  endtask

  // Critical writes to new rows of one bank, faster than the device, keep the tracker full
  // during a PHY reset. A best-effort write to another row of that bank keeps its aging
  // meanwhile, so its WRITE comes within AGE_LIMIT cycles of reaching its ring head plus its
  // service.
  task automatic aging_in_phy_reset();
    localparam int AgeLimit = 512;
    localparam int Bank = 6;
    localparam int Row = 1500;
    int          t;
    longint      start;
    longint      issued;
    longint      waited;
    longint      bound;
    logic [31:0] deadline;
    string       state;
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);
    @(posedge clk_core);
    #1.3 rst_phy_n = 1'b0;
    wait_cycles(4);

    // stream critical writes, then present the best-effort one
    pin_commands.delete();
    flood_bank = Bank;
    flood_write = 1'b1;
    flood_new_rows = 1'b1;
    flood_on = 1'b1;
    wait_cycles(600);
    t = u_axi.write(44, dram_address(Bank, Row, 9), 3, 0);
    start = cycle;

    // Its data ends the W wait, so it reaches its ring head within chop and ring 4. Then
    // AGE_LIMIT, nine entries freed by row-miss WRITEs of the bank 19 each, the stage 4, the
    // fifteen entries that entered before it 19 each, its own row miss 19, and two refreshes of
    // the bank 20 each.
    bound = 4 + AgeLimit + 9 * 19 + 4 + 15 * 19 + 19 + 2 * 20;
    while (!u_axi.is_done(t) && cycle - start < 2 * bound) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;
    issued = pin_command_cycle(1'b1, Bank, Row);
    waited = (issued >= 0 && u_axi.tx_wlast[t] >= 0) ? issued - u_axi.tx_wlast[t] : cycle - start;
    state = (issued >= 0) ? "issued" : "not issued";
    $display("cycle %0d: aging in PHY reset: best-effort write under critical row misses %s %0d cycles after its last W beat (bound %0d)",
             cycle, state, waited, bound);
    if (issued < 0 || waited > bound) begin
      miss($sformatf("PHY reset: best-effort write under critical writes %s %0d cycles after its data, the bound is %0d",
                     state, waited, bound));
    end else if (waited < AgeLimit) begin
      fail("PHY reset: the best-effort write was not held back by the critical writes, the case was not exercised");
    end

    // release and restore
    #2.2 rst_phy_n = 1'b1;
    flood_write = 1'b0;
    flood_new_rows = 1'b0;
    wait_idle();
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);
  endtask

  // A read that waits for training holds nothing, whether it is presented during a PHY reset or
  // lead cycles before it, on its way into the tracker: a write to another row of its bank is
  // answered, the read's row is not opened again, and a timing update (same values) completes
  // within about 500 cycles.
  task automatic waiting_read(int lead);
    int          t_read;
    int          t_write;
    int          activates;
    longint      start;
    logic [31:0] value;
    bit          opened;
    opened = lead >= 0;
    if (opened) begin
      t_read = u_axi.read(57, dram_address(1, 70, 4), 3, 0);
      do begin
        @(posedge clk_core);
      end while (!(axi_arvalid && axi_arready && axi_arid == 6'd57));
      wait_cycles(lead);
    end
    #0.9 rst_phy_n = 1'b0;
    u_axi.allow_read_errors();
    wait_cycles(4);
    u_axi.allow_read_errors();
    if (!opened) begin
      t_read = u_axi.read(57, dram_address(1, 70, 8), 3, 0);
    end
    wait_cycles(20);
    activates = u_dev.count_act;
    start = cycle;
    t_write = u_axi.write(58, dram_address(1, 71, opened ? 4 : 8), 3, 0);
    while (!u_axi.is_done(t_write) && cycle - start < 300) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: PHY reset %0d cycles after a read, write to another row of bank 1 %s, %0d ACT", cycle,
             lead, u_axi.is_done(t_write) ? "answered" : "waiting", u_dev.count_act - activates);
    if (!u_axi.is_done(t_write)) begin
      miss($sformatf("PHY reset: write to another row of a waiting read's bank not answered in 300 cycles (read %0d cycles before)",
                     lead));
    end
    if (u_dev.count_act - activates > 1) begin
      miss($sformatf("PHY reset: %0d ACT for one write beside a read that waits for training", u_dev.count_act - activates));
    end
    if (opened) begin
      start = cycle;
      cfg_write(RegUpdate, 1);
      do begin
        cfg_read(RegUpdate, value);
      end while (value[0] && cycle - start < 600);
      $display("cycle %0d: timing update with a read waiting for training, UPDATE reads %0d after %0d cycles", cycle,
               value[0], cycle - start);
      if (value[0]) begin
        miss("PHY reset: timing update not done in 600 cycles with a read waiting for training");
      end
    end
    #2.2 rst_phy_n = 1'b1;
    wait_done(t_read, 3000, "read that waited for training");
    wait_done(t_write, 3000, "write beside a read that waited for training");
  endtask

  // A write to the unit of a read that waits for training does not wait for that read. It is
  // answered while the PHY reset holds, a timing update written meanwhile completes within about
  // 500 cycles, and a critical write to another bank is answered. After the release the read
  // returns and the unit holds the write's data.
  task automatic linked_write_update();
    int          t_read;
    int          t_linked;
    int          t_other;
    int          reads;
    longint      start;
    longint      bound;
    logic [31:0] value;

    // hold a read in the tracker and write to its unit
    do begin
      cfg_read(RegStatus, value);
    end while (!value[StatusTrainDone]);
    t_read = u_axi.read(57, dram_address(1, 74, 4), 3, 0);
    do begin
      @(posedge clk_core);
    end while (!(axi_arvalid && axi_arready && axi_arid == 6'd57));
    wait_cycles(8);
    reads = u_dev.count_rd;
    #0.9 rst_phy_n = 1'b0;
    u_axi.allow_read_errors();
    wait_cycles(4);
    u_axi.allow_read_errors();
    t_linked = u_axi.write(58, dram_address(1, 74, 4), 3, 0);

    // AW 1, W 4, chop 2, ring 2, stage 4, a row miss 19, a refresh of the bank 20 and B 2
    bound = 1 + 4 + 2 + 2 + 4 + 19 + 20 + 2;
    start = cycle;
    while (!u_axi.is_done(t_linked) && cycle - start < bound) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: write to the unit of a read that waits for training %s after %0d cycles in the PHY reset (bound %0d)",
             cycle, u_axi.is_done(t_linked) ? "answered" : "waiting", cycle - start, bound);
    if (!u_axi.is_done(t_linked)) begin
      miss($sformatf("PHY reset: write to the unit of a read that waits for training not answered within %0d cycles",
                     bound));
    end

    // update, then a critical write to another bank
    start = cycle;
    cfg_write(RegUpdate, 1);
    t_other = u_axi.write(59, dram_address(5, 80, 0), 3, 8);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0] && cycle - start < 600);
    while (!u_axi.is_done(t_other) && cycle - start < 600) begin
      @(posedge clk_core);
    end
    $display("cycle %0d: read waiting for training, UPDATE reads %0d, critical write to bank 5 %s, %0d cycles after the update",
             cycle, value[0], u_axi.is_done(t_other) ? "answered" : "waiting", cycle - start);
    if (u_dev.count_rd != reads) begin
      fail("PHY reset: the read went out before the reset, the case was not exercised");
    end

    // expect OKAY data, because the read was never issued
    u_axi.tx_may_err[t_read] = 1'b0;
    if (value[0]) begin
      miss("PHY reset: timing update not done in 600 cycles with a read waiting for training");
    end
    if (!u_axi.is_done(t_other)) begin
      miss("PHY reset: critical write not answered in 600 cycles beside a read that waits for training");
    end

    // release, then read the unit back
    #2.2 rst_phy_n = 1'b1;
    wait_done(t_read, 3000, "read that waited for training with a write to its unit");
    wait_done(t_linked, 3000, "write to the unit of a read that waited for training");
    wait_done(t_other, 3000, "critical write beside a read that waited for training");
    wait_done(u_axi.read(60, dram_address(1, 74, 4), 3, 0), 3000, "read back of the written unit");
  endtask

  // A read that waits for training keeps no other entry from aging. Critical write hits keep a
  // bank busy, so a best-effort read to another row of it waits in the tracker until a PHY reset
  // stops it. A best-effort write to a third row of the bank is then issued AGE_LIMIT cycles
  // after it becomes the oldest entry, plus its service, while the read waits. A best-effort
  // write to the read's unit, queued just before it, does not wait for the read. It is the older
  // of the two, so it is aged and answered first, in the reset, and the read returns after the
  // release with the unit holding the write's data.
  task automatic aging_beside_waiting_read(bit linked);
    int     t_read;
    int     t_linked;
    int     t_write;
    int     t_back;
    int     checked;
    longint start;
    longint own_bound;
    longint bound;
    longint linked_latency;
    longint linked_issued;
    longint write_issued;
    string  beside;
    string  state;
    localparam int AgeLimit = 512;
    pin_commands.delete();
    flood_bank = 2;
    flood_write = 1'b1;
    flood_on = 1'b1;
    wait_cycles(60);
    t_read = u_axi.read(57, dram_address(2, 72, 0), 3, 0);
    wait_cycles(40);
    #1.3 rst_phy_n = 1'b0;
    wait_cycles(4);
    if (linked) begin
      t_linked = u_axi.write(56, dram_address(2, 72, 0), 3, 0);
      wait_cycles(4);
    end
    t_write = u_axi.write(58, dram_address(2, 73, 0), 3, 0);
    start = cycle;

    // AW, W behind two writes 13, chop, ring and stage 8, the entries ahead 24 * 4, AGE_LIMIT,
    // the aged write's service 25 and B 2. Beside the write to the read's unit, which is older,
    // this write becomes the oldest only when that one leaves, aged within the same terms, and
    // then waits AGE_LIMIT and its own service once more.
    own_bound = 13 + 8 + 24 * 4 + AgeLimit + 25 + 2;
    bound = linked ? own_bound + AgeLimit + 25 : own_bound;
    while (!u_axi.is_done(t_write) && cycle - start < bound) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;
    beside = linked ? "a read that waits for training and a write to its unit" : "a read that waits for training";
    $display("cycle %0d: aging beside %s, best-effort write %s after %0d cycles (bound %0d)", cycle, beside,
             u_axi.is_done(t_write) ? "answered" : "waiting", cycle - start, bound);
    if (!u_axi.is_done(t_write)) begin
      miss($sformatf("PHY reset: best-effort write under critical hits not answered in %0d cycles beside %s", bound,
                     beside));
    end

    // the write to the read's unit, answered in the reset
    if (linked) begin
      linked_latency = u_axi.is_done(t_linked) ? u_axi.tx_done[t_linked] - u_axi.tx_create[t_linked] : cycle - u_axi.tx_create[t_linked];
      state = u_axi.is_done(t_linked) ? "answered" : "waiting";
      $display("cycle %0d: best-effort write to the unit of the waiting read %s after %0d cycles (bound %0d)", cycle,
               state, linked_latency, own_bound);
      if (!u_axi.is_done(t_linked) || linked_latency > own_bound) begin
        miss($sformatf("PHY reset: best-effort write to the unit of a read that waits for training not answered in the reset within %0d cycles",
                       own_bound));
      end
    end
    wait_cycles(40);
    #2.2 rst_phy_n = 1'b1;
    flood_write = 1'b0;
    wait_done(t_read, 3000, "read that waited for training beside aging");
    if (linked) begin
      wait_done(t_linked, 3000, "write to the unit of a read that waited for training beside aging");
    end
    wait_done(t_write, 3000, "best-effort write under critical hits");

    // WRITE order of the two best-effort writes, and the unit read back
    if (linked) begin
      linked_issued = pin_command_cycle(1'b1, 2, 72);
      write_issued = pin_command_cycle(1'b1, 2, 73);
      $display("cycle %0d: WRITE of the older best-effort write at %0d, of the younger at %0d", cycle, linked_issued,
               write_issued);
      if (linked_issued < 0 || write_issued < 0 || linked_issued > write_issued) begin
        miss("PHY reset: the best-effort write queued first was issued after the one queued after it");
      end
      checked = u_axi.beats_checked;
      t_back = u_axi.read(57, dram_address(2, 72, 0), 3, 0);
      wait_done(t_back, 3000, "read back of the unit of a read that waited for training");
      if (u_axi.beats_checked - checked < 4) begin
        fail("PHY reset: the read back of the waiting read's unit was not checked against the write's data");
      end
      $display("cycle %0d: the waiting read returned, its unit holds the write's data", cycle);
    end
  endtask

  // Sixty critical one-unit reads to new rows of bank 0 and a PHY reset once they are queued, so
  // that 15 of them wait for training in the tracker, and one or nine writes to the units of
  // waiting reads, which link behind them. Twenty best-effort partial writes to bank 7 and four
  // critical writes to bank 6 follow and are answered while the reset lasts. After the release
  // every read returns, a waiting read with the old data or that of the write to its unit, and
  // every written unit reads back.
  task automatic writes_past_linked_writes(int links, bit critical);
    localparam int Reads = 60;
    localparam int ReadLimit = 15;
    localparam int PartialWrites = 20;
    localparam int CriticalWrites = 4;
    localparam int Bound = 1000;
    int          t_read [Reads];
    int          t_write [PartialWrites + CriticalWrites];
    int          t_linked [$];
    int          target [$];
    logic [63:0] linked_data [$];
    int          waiting [$];
    int          reads_before;
    int          writes_before;
    int          slverr_before;
    int          slverr_units;
    int          issued;
    int          answered;
    int          with_data;
    int          linked_done;
    int          either;
    int          index;
    int          read_t;
    longint      reset_cycle;
    longint      last_create;
    longint      latency;
    longint      slowest;
    logic [31:0] status;
    string       kind;
    kind = critical ? "critical" : "best-effort";
    wait_idle();
    reads_before = u_dev.count_rd;
    slverr_before = u_axi.beats_slverr;
    pin_commands.delete();

    // queue the reads, then assert the PHY reset eight cycles after the last AR
    for (int i = 0; i < Reads; i++) begin
      t_read[i] = u_axi.read(i % 16, dram_address(0, 3000 + i, i), 3, 8 + i % 8);
    end
    do begin
      @(posedge clk_core);
    end while (!(axi_arvalid && axi_arready && axi_araddr == dram_address(0, 3000 + Reads - 1, Reads - 1)));
    wait_cycles(8);
    #1.7 rst_phy_n = 1'b0;
    reset_cycle = cycle;
    u_axi.allow_read_errors();
    for (int i = 0; i < 5; i++) begin
      wait_cycles(1);
      u_axi.allow_read_errors();
    end
    issued = u_dev.count_rd - reads_before;
    if (Reads - issued <= ReadLimit) begin
      fail("PHY reset: too few reads left waiting for training, the case was not exercised");
    end

    // stop the lane clocks once the bursts in flight have left the lane models
    wait_cycles(15);
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b1;
    end

    // Reads enter the tracker in AR order and leave it by deadline, so the reads that wait in it
    // are the first 15 with no READ on the pins.
    foreach (t_read[i]) begin
      if (pin_command_cycle(1'b0, 0, 3000 + i) < 0) begin
        waiting.push_back(i);
      end
    end

    // link writes to the units of waiting reads, 52 cycles into the reset, the ninth for one write
    wait_cycles(32);
    for (int k = 0; k < links; k++) begin
      target.push_back(waiting[(links == 1) ? 8 : 1 + k]);
      t_linked.push_back(u_axi.write(50 + k, dram_address(0, 3000 + target[k], target[k]), 3, critical ? 8 : 0));
      for (int b = 0; b < 4; b++) begin
        linked_data.push_back(u_axi.random_data());
        u_axi.set_beat(t_linked[k], b, linked_data[k * 4 + b], 8'hFF);
      end
    end
    $display("cycle %0d: PHY reset at cycle %0d with %0d of %0d critical reads issued, %0d %s writes to the units of waiting reads, the first to read %0d",
             cycle, reset_cycle, issued, Reads, links, kind, target[0]);

    // best-effort writes with a partial strobe on every beat, then critical writes
    wait_cycles(50);
    writes_before = u_dev.count_wr;
    for (int i = 0; i < PartialWrites; i++) begin
      t_write[i] = u_axi.write(20 + i % 8, dram_address(7, 1000, i), 3, 0);
      for (int b = 0; b < 4; b++) begin
        u_axi.set_beat(t_write[i], b, u_axi.random_data(), 8'hFF ^ (8'h01 << ((i + b) % 8)));
      end
    end
    wait_cycles(68);
    for (int i = 0; i < CriticalWrites; i++) begin
      t_write[PartialWrites + i] = u_axi.write(30 + i, dram_address(6, 1000, i), 3, 8);
    end
    last_create = cycle;

    // Writes and refresh continue in a PHY reset, so each write is answered within a few hundred
    // cycles of its AW: 24 units of W beats and 24 WRITEs tCCD apart are about 200 cycles, and
    // row misses, turnarounds, refreshes and a wait for a B-table entry add less than that again.
    // A bound of 1,000 keeps clear of those and still separates them from a stop.
    answered = 0;
    while (answered < PartialWrites + CriticalWrites && cycle - last_create <= Bound) begin
      @(posedge clk_core);
      answered = 0;
      foreach (t_write[i]) begin
        answered += u_axi.is_done(t_write[i]) ? 1 : 0;
      end
    end
    slowest = 0;
    with_data = 0;
    linked_done = 0;
    foreach (t_linked[k]) begin
      linked_done += u_axi.is_done(t_linked[k]) ? 1 : 0;
    end
    foreach (t_write[i]) begin
      with_data += (u_axi.tx_wlast[t_write[i]] >= 0) ? 1 : 0;
      latency = u_axi.is_done(t_write[i]) ? u_axi.tx_done[t_write[i]] - u_axi.tx_create[t_write[i]]
                                         : cycle - u_axi.tx_create[t_write[i]];
      slowest = (latency > slowest) ? latency : slowest;
    end
    $display("cycle %0d: PHY reset with %0d %s writes to waiting reads' units, %0d of them answered: %0d of %0d writes to banks 6 and 7 with their W data in, %0d answered, %0d WRITE commands, slowest %0d cycles from its AW (bound %0d)",
             cycle, links, kind, linked_done, with_data, PartialWrites + CriticalWrites, answered, u_dev.count_wr - writes_before, slowest,
             Bound);
    if (answered < PartialWrites + CriticalWrites || slowest > Bound) begin
      fail($sformatf("PHY reset: %0d of %0d writes to other banks answered within %0d cycles of their AW, slowest %0d, with %0d %s writes linked behind reads that wait for training",
                     answered, PartialWrites + CriticalWrites, Bound, slowest, links, kind));
    end

    // a waiting read may return the old data or that of the write to its unit
    either = 0;
    foreach (t_linked[k]) begin
      read_t = t_read[target[k]];
      if (u_axi.tx_wlast[t_linked[k]] >= 0 && u_axi.tx_beat[read_t] == 0) begin
        either++;
        for (int b = 0; b < 4; b++) begin
          index = u_axi.tx_base[read_t] + b;
          u_axi.beat_expect[index] = u_axi.ExpectEither;
          u_axi.beat_alt[index] = linked_data[k * 4 + b];
        end
      end
    end

    // restart the lane clocks, release, and read every written unit back
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b0;
    end
    wait_cycles(4);
    #2.2 rst_phy_n = 1'b1;
    wait_idle();
    slverr_units = (u_axi.beats_slverr - slverr_before) / 4;
    cfg_read(RegStatus, status);
    $display("cycle %0d: every read returned after the release, %0d units with SLVERR, %0d READs before the reset, %0d reads checked for the old or the linked data",
             cycle, slverr_units, issued, either);
    if (slverr_units > issued) begin
      fail($sformatf("PHY reset: %0d units returned SLVERR, only %0d were issued before the reset", slverr_units, issued));
    end
    if (status[StatusUnderflow] || !status[StatusTrainDone]) begin
      fail($sformatf("STATUS %08h after a PHY reset with %s writes linked behind waiting reads", status, kind));
    end
    foreach (t_linked[k]) begin
      void'(u_axi.read(61, dram_address(0, 3000 + target[k], target[k]), 3, 0));
    end
    void'(u_axi.read(61, dram_address(7, 1000, 0), PartialWrites * 4 - 1, 0));
    void'(u_axi.read(61, dram_address(6, 1000, 0), CriticalWrites * 4 - 1, 0));
    wait_idle();
    $display("cycle %0d: %s writes behind waiting reads: the written units read back", cycle, kind);
  endtask

  // Forty critical four-unit reads and a PHY reset 91 cycles after the first AR, so that reads
  // wait for training in the tracker. Pairs of one-unit writes of ID 40 then go to one unit of
  // bank 7, the first critical at DEADLINE7 and the second urgent at once, from 3 to 8 cycles
  // apart. Two writes to another row of bank 7 and to bank 6 go just before each pair, so the
  // pair finds the bank open on another row and takes the entries that they used. Both writes
  // of a pair are issued in AW order, so the unit holds the second write's data.
  task automatic one_id_writes_beside_waiting_reads();
    localparam int Reads = 40;
    localparam int Lead = 91;
    localparam int Trials = 24;
    localparam int Row = 4000;
    int          t_first;
    int          t_second;
    int          t_before [2];
    int          reads_before;
    int          issued;
    int          gap;
    int          wrong;
    logic [63:0] first_data [4];
    logic [63:0] second_data [4];
    logic [63:0] held [4];
    logic [31:0] deadline_short;
    logic [31:0] deadline_long;
    bit          second;
    bit          first;
    string       kind;
    wait_idle();
    cfg_read(RegDeadline0, deadline_short);
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline_long);
    cfg_write(RegDeadline0, 4);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);
    reads_before = u_dev.count_rd;

    // queue the reads, then assert the PHY reset Lead cycles after the first AR
    for (int i = 0; i < Reads; i++) begin
      void'(u_axi.read(20 + i % 16, dram_address(i % 4, 300 + i, (i * 4) % 64), 15, 8 + i % 8));
    end
    do begin
      @(posedge clk_core);
    end while (!(axi_arvalid && axi_arready));
    wait_cycles(Lead);
    #1.7 rst_phy_n = 1'b0;
    u_axi.allow_read_errors();
    for (int i = 0; i < 5; i++) begin
      wait_cycles(1);
      u_axi.allow_read_errors();
    end
    issued = u_dev.count_rd - reads_before;
    if (issued * 2 > Reads * 4) begin
      fail("PHY reset: most reads were issued before the reset, the case was not exercised");
    end

    // stop the lane clocks once the bursts in flight have left the lane models
    wait_cycles(15);
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b1;
    end
    wait_cycles(20);

    // run the pairs, each checked in the device once both are answered
    wrong = 0;
    for (int k = 0; k < Trials; k++) begin
      gap = 3 + k % 6;
      t_before[0] = u_axi.write(44, dram_address(6, Row + 200 + k, 5), 3, 8 + 7);
      t_before[1] = u_axi.write(45, dram_address(7, Row + 100 + k, 0), 3, 8 + 7);
      wait_done(t_before[0], 1000, "write before a pair of one ID");
      wait_done(t_before[1], 1000, "write before a pair of one ID");
      wait_cycles(20);
      t_first = u_axi.write(40, dram_address(7, Row + k, 0), 3, 8 + 7);
      for (int b = 0; b < 4; b++) begin
        first_data[b] = u_axi.random_data();
        u_axi.set_beat(t_first, b, first_data[b], 8'hFF);
      end
      wait_cycles(gap);
      t_second = u_axi.write(40, dram_address(7, Row + k, 0), 3, 8);
      for (int b = 0; b < 4; b++) begin
        second_data[b] = u_axi.random_data();
        u_axi.set_beat(t_second, b, second_data[b], 8'hFF);
      end
      wait_done(t_first, 1000, "first write of a pair of one ID");
      wait_done(t_second, 1000, "second write of a pair of one ID");

      // wait for the last WRITE's data to reach the device
      wait_cycles(30);
      second = 1'b1;
      first = 1'b1;
      for (int b = 0; b < 4; b++) begin
        held[b] = u_dev.read_beat(u_dev.beat_address(7, 14'(Row + k), 6'd0, b));
        second &= held[b] == second_data[b];
        first &= held[b] == first_data[b];
      end
      if (!second) begin
        wrong++;
        kind = first ? "the first write's data" : "neither write's data";
        miss($sformatf("PHY reset: two writes of ID 40 to bank 7 row %0d, AW %0d cycles apart and both answered in the reset, left %s (%016h)",
                       Row + k, u_axi.tx_present[t_second] - u_axi.tx_present[t_first], kind, held[0]));
      end
    end
    $display("cycle %0d: PHY reset with %0d of %0d read units issued before it, %0d pairs of writes of one ID, %0d left other data than the second write's",
             cycle, issued, Reads * 4, Trials, wrong);

    // restart the lane clocks, release, and restore the deadlines
    for (int lane = 0; lane < 4; lane++) begin
      rd_clk_stopped[lane] = 1'b0;
    end
    wait_cycles(4);
    #2.2 rst_phy_n = 1'b1;
    wait_idle();
    cfg_write(RegDeadline0, deadline_short);
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline_long);
  endtask

  // Forty critical four-unit reads as in the case above, all at DEADLINE0, with a one-unit
  // critical read R at DEADLINE7 after the first five, and a PHY reset 81 or 91 cycles after the
  // first AR. A best-effort write W1 to R's unit passes R while R waits for training, and is
  // answered in the reset. Once a READ on the pins shows that reads are allowed again, a critical
  // write W2 to the unit enters the tracker behind R, which no longer waits. W2 must then wait for
  // R, so R returns W1's data. The two leads give different tracker contents at the release.
  task automatic write_behind_read_after_training();
    localparam int Reads = 40;
    localparam int Row = 4300;
    localparam int Position = 5;
    int          leads [2] = '{81, 91};
    int          t_read;
    int          t_first;
    int          t_second;
    int          reads_before;
    int          wrong;
    int          exercised;
    longint      start;
    longint      bound;
    longint      first_read;
    longint      read_issued;
    longint      first_issued;
    longint      second_issued;
    logic [63:0] first_data [4];
    logic [31:0] unit;
    logic [31:0] deadline_short;
    logic [31:0] deadline_long;
    bit          entered;
    string       state;
    wait_idle();
    cfg_read(RegDeadline0, deadline_short);
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline_long);
    cfg_write(RegDeadline0, 30);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);
    unit = dram_address(0, Row, 0);
    exercised = 0;
    foreach (leads[n]) begin
      wait_idle();
      pin_commands.delete();

      // queue the reads with R among them, then assert the PHY reset
      for (int i = 0; i < Reads; i++) begin
        if (i == Position) begin
          t_read = u_axi.read(50, unit, 3, 8 + 7);
        end
        void'(u_axi.read(20 + i % 16, dram_address(i % 4, 300 + i, (i * 4) % 64), 15, 8));
      end
      do begin
        @(posedge clk_core);
      end while (!(axi_arvalid && axi_arready));
      wait_cycles(leads[n]);
      #1.7 rst_phy_n = 1'b0;
      u_axi.allow_read_errors();
      for (int i = 0; i < 5; i++) begin
        wait_cycles(1);
        u_axi.allow_read_errors();
      end

      // Reads enter the tracker in AR order, so R is in it once a read queued after it was
      // issued. R itself must still wait, so that it returns OKAY data.
      entered = 1'b0;
      for (int i = Position; i < Reads; i++) begin
        entered |= pin_command_cycle(1'b0, i % 4, 300 + i) >= 0;
      end
      entered &= pin_command_cycle(1'b0, 0, Row) < 0;
      if (entered) begin
        u_axi.tx_may_err[t_read] = 1'b0;
      end

      // stop the lane clocks once the bursts in flight have left the lane models
      wait_cycles(15);
      for (int lane = 0; lane < 4; lane++) begin
        rd_clk_stopped[lane] = 1'b1;
      end
      wait_cycles(20);

      // write W1 in the reset
      t_first = u_axi.write(51, unit, 3, 0);
      for (int b = 0; b < 4; b++) begin
        first_data[b] = u_axi.random_data();
        u_axi.set_beat(t_first, b, first_data[b], 8'hFF);
      end

      // AW 1, W 4, chop 2, ring 2, stage 4, a row miss 19, a refresh of the bank 20 and B 2
      bound = 1 + 4 + 2 + 2 + 4 + 19 + 20 + 2;
      start = cycle;
      while (!u_axi.is_done(t_first) && cycle - start < bound) begin
        @(posedge clk_core);
      end
      if (!u_axi.is_done(t_first)) begin
        miss($sformatf("PHY reset: write to the unit of a read that waits for training not answered within %0d cycles",
                       bound));
        wait_done(t_first, 3000, "write to the unit of a read that waits for training");
      end

      // restart the lane clocks, release, and wait for the first READ
      for (int lane = 0; lane < 4; lane++) begin
        rd_clk_stopped[lane] = 1'b0;
      end
      wait_cycles(4);
      #2.2 rst_phy_n = 1'b1;
      start = cycle;
      reads_before = u_dev.count_rd;
      while (u_dev.count_rd == reads_before && cycle - start < 3000) begin
        @(posedge clk_core);
      end
      if (u_dev.count_rd == reads_before) begin
        fail("PHY reset: no READ within 3000 cycles of the release");
      end
      first_read = cycle;

      // write W2 once reads are allowed
      t_second = u_axi.write(52, unit, 3, 8);
      do begin
        @(posedge clk_core);
      end while (!(axi_awvalid && axi_awready && axi_awid == 6'd52));
      wait_cycles(1);

      // W1 was written in the reset, so R must return W1's data
      if (entered && u_axi.tx_beat[t_read] == 0) begin
        u_axi.tx_judged[t_read] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          u_axi.beat_data[u_axi.tx_base[t_read] + b] = first_data[b];
          u_axi.beat_expect[u_axi.tx_base[t_read] + b] = u_axi.ExpectExact;
        end
      end
      wait_done(t_read, 3000, "read that waited for training");
      wait_done(t_second, 3000, "write after the training");
      read_issued = pin_command_cycle(1'b0, 0, Row);
      first_issued = pin_command_cycle(1'b1, 0, Row);
      second_issued = pin_command_cycle(1'b1, 0, Row, 2);
      wrong = 0;
      foreach (u_axi.judged_beats[i]) begin
        if (u_axi.judged_beats[i].t == t_read && (u_axi.judged_beats[i].wrong || u_axi.judged_beats[i].resp != RespOkay)) begin
          wrong++;
        end
      end
      state = entered ? "waiting in the tracker" : "not known to wait in the tracker";
      $display("cycle %0d: PHY reset %0d cycles after the first AR, R %s, W1's WRITE at cycle %0d, W1's B at %0d, the first READ after the release at %0d, W2's last W beat at %0d, R's READ at %0d, W2's WRITE at %0d, %0d of R's beats without W1's data",
               cycle, leads[n], state, first_issued, u_axi.tx_done[t_first], first_read, u_axi.tx_wlast[t_second],
               read_issued, second_issued, wrong);

      // W2 enters the tracker within chop 2, ring 2 and stage 4 of its last W beat
      if (entered && u_axi.tx_judged[t_read] && read_issued >= u_axi.tx_wlast[t_second] + 2 + 2 + 4) begin
        exercised++;
      end
      if (entered && (wrong > 0 || second_issued < read_issued)) begin
        miss($sformatf("PHY reset %0d cycles after the first AR: write W2, presented after the first READ that followed the release, passed read R to its unit (W2's WRITE at cycle %0d, R's READ at %0d, %0d of R's beats without W1's data)",
                       leads[n], second_issued, read_issued, wrong));
      end
      wait_idle();
    end
    if (exercised == 0) begin
      fail("PHY reset: R was never in the tracker when W2 entered it, the case was not exercised");
    end
    cfg_write(RegDeadline0, deadline_short);
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline_long);
  endtask

  // A lane clock that stops before a PHY reset and starts again 300 cycles after its release keeps
  // that lane's write side in reset, so no READ or MRR may issue until it runs. A read waits meanwhile.
  task automatic late_lane_clock(int lane);
    int          t;
    int          commands;
    longint      resume;
    logic [31:0] status;
    localparam int Stopped = 300;
    wait_idle();
    @(posedge rd_clk[lane]);
    rd_shift_ns[lane] = real'(Stopped + 30) * real'(period_ps) / 1000.0;
    wait_cycles(8);
    #1.3 rst_phy_n = 1'b0;
    wait_cycles(20);
    #2.7 rst_phy_n = 1'b1;
    resume = cycle + Stopped;
    commands = u_dev.count_rd + u_dev.count_mrr;
    t = u_axi.read(56, dram_address(lane, 62, 3), 3, 8);
    $display("cycle %0d: PHY reset released with the clock of lane %0d stopped until about cycle %0d", cycle, lane, resume);
    while (cycle < resume) begin
      @(posedge clk_core);
      if (u_dev.count_rd + u_dev.count_mrr != commands) begin
        miss($sformatf("PHY reset: READ or MRR at cycle %0d while lane %0d had no clock since before the reset", cycle, lane));
        commands = u_dev.count_rd + u_dev.count_mrr;
      end
    end
    wait_done(t, 2000, "read presented while a lane clock was stopped");
    cfg_read(RegStatus, status);
    $display("cycle %0d: lane %0d running again, read done %0d cycles after the release, STATUS %08h", cycle, lane,
             u_axi.tx_done[t] - (resume - Stopped), status);
    if (status[StatusUnderflow] || !status[StatusTrainDone]) begin
      fail($sformatf("STATUS %08h after a PHY reset with the clock of lane %0d stopped", status, lane));
    end
  endtask

  // critical deadlines under best-effort load
  task automatic test_deadline();
    int bursts;
    int t_be;
    int t_same;
    int t_other;
    int t_crit;
    int t_ids [$];
    int open;
    int t_mixed;
    int t_first_be;
    int t_c5 [4];
    int busy [4];
    int count;
    int issued;
    longint next_time;
    int t_held [3];
    int t_btab [32];
    longint latency;
    longint start;
    longint bound;
    logic [31:0] status;
    logic [31:0] stat_miss;
    logic [31:0] stat_miss_before;
    localparam int Deadline1 = 60;
    localparam int Margin = 60;
    localparam int ChopLimit = 2 * 65;
    localparam int BStream = 1500;
    localparam int RowUrgent = 112;
    watchdog_cycles = 80000;
    power_up();
    wait_ready();

    // critical row hits at the longest deadline fill every tracker entry and keep the peak rate
    fork
      stream_critical(6, 2600, 8, 8, 8 + 7);
    join_none
    wait_cycles(400);
    bursts = u_dev.count_rd;
    wait_cycles(2000);
    bursts = u_dev.count_rd - bursts;
    $display("deadline: critical row-hit stream %0.2f cycles a burst", 2000.0 / real'(bursts));
    if (bursts * 5 < 2000) begin
      fail($sformatf("critical row-hit stream: %0d bursts in 2000 cycles, the requirement is one every 5 cycles", bursts));
    end
    wait_idle();

    // R3: another ID's critical read behind a class switch
    t_be = u_axi.read(5, dram_address(0, 10, 0), 255, 0);
    wait_cycles(2);
    t_same = u_axi.read(5, dram_address(1, 11, 0), 3, 8 + 1);
    t_other = u_axi.read(7, dram_address(2, 12, 0), 3, 8 + 1);
    wait_idle();
    latency = read_latency_queued(t_other);
    $display("deadline R3: id 7 critical read %0d cycles, its AR waited %0d cycles", latency,
             u_axi.tx_accept[t_other] - u_axi.tx_create[t_other]);

    // the chopper may still be cutting the 64-unit read ahead of it
    if (latency > ChopLimit + Deadline1 + Margin) begin
      fail($sformatf("R3: critical read of id 7 took %0d cycles behind id 5's best-effort read", latency));
    end

    // R4: critical read under a best-effort row-hit write stream
    for (int i = 0; i < 8; i++) begin
      void'(u_axi.write(3, dram_address(2, 20, (i % 4) * 16), 63, 0));
    end
    wait_cycles(120);
    t_crit = u_axi.read(4, dram_address(5, 30, 2), 3, 8 + 1);
    wait_idle();
    latency = read_latency(t_crit);
    $display("deadline R4: critical read under a write stream %0d cycles", latency);
    if (latency > Deadline1 + Margin) begin
      fail($sformatf("R4: critical read took %0d cycles under a write stream", latency));
    end

    // R4 reversed: critical write under a best-effort read stream
    void'(u_axi.read(6, dram_address(3, 40, 0), 255, 0));
    void'(u_axi.read(6, dram_address(3, 40, 0), 255, 0));
    wait_cycles(120);
    t_crit = u_axi.write(8, dram_address(6, 50, 1), 3, 8 + 1);
    wait_idle();
    latency = write_latency(t_crit);
    $display("deadline R4: critical write under a read stream %0d cycles to B", latency);
    if (latency > Deadline1 + Margin) begin
      fail($sformatf("R4: critical write took %0d cycles under a read stream", latency));
    end

    // M3: a best-effort read to another row of a bank that urgent critical row hits keep busy,
    // with URGENT above DEADLINE0 so that every critical unit is urgent from its insertion
    cfg_write(RegRefresh, ResetRefi | (63 << 16));
    cfg_write(RegUrgent, 60);
    fork
      stream_critical(3, 1500, 6, 4, 8);
    join_none
    wait_cycles(100);
    t_be = u_axi.read(14, dram_address(3, 101, 0), 3, 0);
    wait_done(t_be, 3000, "M3 best-effort read");
    latency = read_latency(t_be);
    cfg_read(RegStatus, status);

    // aged after 512 cycles as the oldest, which it is once the eight older stream units are out
    bound = 512 + 63 + 8 * 19 + 1 + 2 + 2 + 1 + 1 + longint'(status[13:8]) + 5 + FillHold + 5 + 8;
    $display("deadline M3: best-effort read behind urgent row hits %0d cycles (bound %0d)", latency, bound);
    if (latency > bound) begin
      miss($sformatf("M3: best-effort read took %0d cycles behind urgent critical row hits, the bound is %0d", latency,
                     bound));
    end
    if (latency < 512) begin
      fail("M3: the best-effort read was not held back by the urgent row hits, the case was not exercised");
    end
    wait_idle();

    // Aged entry against the other direction: a best-effort read waits behind urgent critical
    // write hits to another bank, which keep the bus turned to writes until the read has aged.
    // Its hold then stops the urgent writes' column commands for its turnaround, and the bound
    // of M3 holds with the writes in place of the row hits.
    t_be = -1;
    start = cycle;
    open = 0;
    while ((t_be < 0 || !u_axi.is_done(t_be)) && cycle - start < 2500) begin
      @(posedge clk_core);
      if (t_be < 0 && cycle - start == 100) begin
        t_be = u_axi.read(14, dram_address(6, 102, 0), 3, 0);
      end
      if (t_ids.size() < 6) begin
        t_ids.push_back(u_axi.write(15 + open % 2, dram_address(4, 103, (open * 2) % 64), 7, 8 + 1));
        open++;
      end
      while (t_ids.size() > 0 && u_axi.is_done(t_ids[0])) begin
        void'(t_ids.pop_front());
      end
    end
    wait_idle();
    t_ids.delete();
    latency = read_latency(t_be);
    $display("deadline aged: best-effort read behind urgent critical write hits %0d cycles (bound %0d), %0d writes",
             latency, bound, open);
    if (latency < 512) begin
      fail("aged: the best-effort read was not held back by the urgent writes, the case was not exercised");
    end
    if (latency > bound) begin
      fail($sformatf("aged: best-effort read took %0d cycles behind urgent critical writes, the bound is %0d", latency,
                     bound));
    end
    cfg_write(RegUrgent, 16);
    cfg_write(RegRefresh, ResetRefi | (25 << 16));

    // C5: four-unit best-effort writes of ID 1, each opening another row, stream behind its own
    // critical write while a critical-only ID 2 writes now and then. With 96 units open they
    // would fill the critical ring if they followed their ID into it.
    wait_idle();
    cfg_read(RegStatMiss, stat_miss_before);
    t_mixed = u_axi.write(1, dram_address(4, 60, 0), 3, 8 + 3);
    t_first_be = -1;
    count = 0;
    issued = 0;
    next_time = cycle + 60;
    while (count < 4 || !u_axi.is_done(t_c5[3])) begin
      @(posedge clk_core);
      while (t_ids.size() > 0 && u_axi.is_done(t_ids[0])) begin
        void'(t_ids.pop_front());
      end
      if (t_ids.size() < 24) begin
        t_ids.push_back(u_axi.write(1, dram_address(4, 61 + issued % 7, (issued * 4) % 64), 15, 0));
        if (t_first_be < 0) begin
          t_first_be = t_ids[0];
        end
        issued++;
      end
      if (count < 4 && cycle >= next_time) begin
        busy[count] = t_ids.size();
        t_c5[count] = u_axi.write(2, dram_address(7, 70, count), 3, 8 + 1);
        count++;
        next_time = cycle + 150 + 7 * count;
      end
    end
    while (t_ids.size() > 0) begin
      wait_done(t_ids.pop_front(), 4000, "best-effort write of ID 1");
    end
    cfg_read(RegStatMiss, stat_miss);

    // bound of the specification for a one-unit critical write: AW, W behind the bursts ahead, chop,
    // ring and refill, stage, tracker, B
    for (int k = 0; k < 4; k++) begin
      bound = 1 + w_data_wait(t_c5[k]) + 2 + 2 + 4 + (Deadline1 - 16 + 1 + 73) + 2;
      latency = write_latency(t_c5[k]);
      $display("deadline C5: critical-only write %0d with %0d best-effort writes of ID 1 open, %0d cycles to B (bound %0d)",
               k, busy[k], latency, bound);
      if (latency > bound) begin
        fail($sformatf("C5: critical-only write took %0d cycles, the bound is %0d", latency, bound));
      end
    end
    $display("deadline C5: %0d best-effort writes of ID 1, %0d late column commands", issued,
             stat_miss[15:0] - stat_miss_before[15:0]);
    if (u_axi.tx_accept[t_first_be] >= u_axi.tx_done[t_mixed]) begin
      fail("C5: ID 1's critical write was answered before its best-effort writes arrived, the case was not exercised");
    end
    if (stat_miss[15:0] != stat_miss_before[15:0]) begin
      fail($sformatf("C5: %0d critical column commands issued after their deadline",
                     stat_miss[15:0] - stat_miss_before[15:0]));
    end
    wait_idle();
    write_data_wait();

    // C6: one-unit best-effort reads alternating between two rows of a bank hold every
    // read-buffer slot, so each drained unit is a row miss, while critical writes to another
    // bank would turn the bus around inside every row change.
    for (int i = 0; i < 128; i++) begin
      void'(u_axi.read(9, dram_address(1, 80 + i % 2, i / 2), 3, 0));
    end
    t_held[1] = u_axi.read(11, dram_address(1, 82, 0), 255, 0);
    t_held[2] = u_axi.read(11, dram_address(1, 83, 0), 3, 0);
    t_crit = u_axi.read(12, dram_address(6, 90, 0), 3, 8 + 1);
    start = cycle;
    open = 0;
    while (cycle - start < 2400) begin
      @(posedge clk_core);
      if (cycle - start >= 20 && t_ids.size() < 8) begin
        t_ids.push_back(u_axi.write(13, dram_address(5, 91, open % 64), 3, 8 + 7));
        open++;
      end
      while (t_ids.size() > 0 && u_axi.is_done(t_ids[0])) begin
        void'(t_ids.pop_front());
      end
    end
    wait_idle();
    latency = read_latency_queued(t_crit);
    cfg_read(RegStatus, status);

    // Bound of the specification from AR to the last beat: slot drain for the 64 units ahead
    // and its own, eight older urgent critical writes in conflict, three other IDs on R. The
    // fill hold counts twice, in the slot drain and in the read's own return.
    bound = 1 + (longint'(status[13:8]) + 16 + FillHold + 10 * 65) + 2 + 2 + 1 + (Deadline1 - 16 + 1 + 63 + 19 * 8) +
            (1 + longint'(status[13:8]) + 5 + FillHold) + 5 * 3 + 8;
    $display("deadline C6: critical read behind a full read buffer %0d cycles from its creation, %0d from AR (bound %0d), its AR waited %0d cycles, %0d critical writes",
             latency, u_axi.tx_done[t_crit] - u_axi.tx_present[t_crit], bound,
             u_axi.tx_accept[t_crit] - u_axi.tx_present[t_crit], open);

    // the third read sits in the AR skid buffer waiting for slots, so the critical AR waits on the port
    if (u_axi.tx_accept[t_crit] - u_axi.tx_present[t_crit] < 20) begin
      fail("C6: the critical AR did not wait for read-buffer slots, the case was not exercised");
    end
    if (u_axi.tx_done[t_crit] - u_axi.tx_present[t_crit] > bound) begin
      fail($sformatf("C6: critical read took %0d cycles from AR, the bound is %0d",
                     u_axi.tx_done[t_crit] - u_axi.tx_present[t_crit], bound));
    end
    if (latency > 900) begin
      fail($sformatf("C6: critical read took %0d cycles behind best-effort reads", latency));
    end

    // B table: best-effort writes of eight IDs to 32 rows of one bank take every entry while
    // critical row-hit reads keep the bus in the read direction, then a critical-only ID writes.
    // Its AW waits for an entry, and the drained writes are row misses of one bank.
    wait_idle();
    fork
      stream_critical(0, BStream, 4, 4, 8 + 7);
    join_none
    wait_cycles(150);
    for (int i = 0; i < 32; i++) begin
      t_btab[i] = u_axi.write(30 + i % 8, dram_address(2, 40 + i, i % 64), 3, 0);
    end
    t_crit = u_axi.write(29, dram_address(6, 44, 0), 3, 8 + 1);
    wait_done(t_crit, 3000, "critical write behind a full B table");
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += (u_axi.tx_done[t_btab[i]] >= 0 && u_axi.tx_done[t_btab[i]] <= u_axi.tx_present[t_crit]) ? 1 : 0;
    end

    // drain flag 1, snapshot 1, one marked unit S0, B 2 and a new entry 1, then the write itself
    bound = 1 + 1 + 73 + 2 + 1 + (1 + 4 + 2 + 2 + 4 + (Deadline1 - 16 + 1 + 73) + 2);
    latency = write_latency(t_crit);
    $display("deadline B table: critical write behind 32 best-effort writes, %0d cycles to B (bound %0d), %0d entries answered before its AW",
             latency, bound, count);
    if (count > 0) begin
      fail("B table: an entry was free when the critical AW arrived, the case was not exercised");
    end
    if (latency > bound) begin
      fail($sformatf("B table: critical write took %0d cycles behind a full B table, the bound is %0d", latency, bound));
    end
    wait_idle();

    // Three critical-only IDs write three rows of one bank under critical row-hit reads to
    // another bank, with URGENT, the window and the deadline set for two other urgent units.
    // Each write waits for the turnaround with its row open, which no other write may close.
    cfg_write(RegUrgent, RowUrgent);
    cfg_write(RegRefresh, ResetRefi | (RowUrgent << 16));
    cfg_read(RegStatMiss, stat_miss_before);
    fork
      stream_critical(0, 1000, 4, 4, 8 + 7);
    join_none
    wait_cycles(150);
    for (int i = 0; i < 3; i++) begin
      t_btab[i] = u_axi.write(24 + i, dram_address(2, 40 + i, i), 3, 8 + 3);
    end

    // AW 1, W 4, chop 2, ring 2, stage 4, the deadline of 120, B 2
    bound = 1 + 4 + 2 + 2 + 4 + 120 + 2;
    for (int i = 0; i < 3; i++) begin
      wait_done(t_btab[i], 3000, "urgent write to a shared bank");
      $display("deadline rows: urgent critical write %0d to row %0d of bank 2, %0d cycles to B (bound %0d)", i, 40 + i,
               write_latency(t_btab[i]), bound);
      if (write_latency(t_btab[i]) > bound) begin
        fail($sformatf("rows: urgent critical write %0d took %0d cycles, the bound is %0d", i, write_latency(t_btab[i]),
                       bound));
      end
    end
    wait_idle();
    cfg_read(RegStatMiss, stat_miss);
    if (stat_miss[15:0] != stat_miss_before[15:0]) begin
      fail($sformatf("rows: %0d critical column commands issued after their deadline",
                     stat_miss[15:0] - stat_miss_before[15:0]));
    end
    cfg_write(RegUrgent, 16);
    cfg_write(RegRefresh, ResetRefi | (25 << 16));
    best_effort_aging();
    aged_read_before_write(1);
    aged_read_before_write(4);
    aged_heads_in_acceptance_order();

    // W in entry 6, then in an entry above R's
    read_placed_before_write(51);
    read_placed_before_write(50);

    aging_gap_after_early_issue();
    oldest_read_past_early_aged_write();
    drain_against_miss();
    drain_against_link();
    finish_test();
  endtask

  // critical one-unit reads or writes to one row, or each to a new row, two kept queued on AR or AW
  bit flood_on = 1'b0;
  bit flood_write = 1'b0;
  bit flood_new_rows = 1'b0;
  int flood_bank = 0;
  int flood_col = 0;

  always @(posedge clk_core) begin
    int row;
    row = flood_new_rows ? 2000 + flood_col % 1000 : 90;
    if (flood_on && rst_core_n && !flood_write && u_axi.ar_queue.size() < 2) begin
      void'(u_axi.read(flood_col % 4, dram_address(flood_bank, row, flood_col % 64), 3, 8 + 7));
      flood_col++;
    end
    if (flood_on && rst_core_n && flood_write && u_axi.aw_queue.size() < 2) begin
      void'(u_axi.write(flood_col % 4, dram_address(flood_bank, row, flood_col % 64), 3, 8 + 7));
      flood_col++;
    end
  end

  // column commands on the PHY pins with the row that the bank's last ACT opened, in the cycle
  // in which they leave the command register
  typedef struct packed {
    longint      when;
    logic        write;
    logic [2:0]  bank;
    logic [13:0] row;
  } pin_command_t;

  logic [13:0]  pin_open_row [8];
  pin_command_t pin_commands [$];

  always @(negedge clk_core) begin
    logic [9:0] rise;
    logic [9:0] fall;
    rise = phy_ca[9:0];
    fall = phy_ca[19:10];
    if (rst_core_n && !phy_cs_n && !rise[0] && rise[1]) begin
      pin_open_row[rise[9:7]] = {fall[8], rise[6:2], fall[7:0]};
    end
    if (rst_core_n && !phy_cs_n && rise[0] && !rise[1]) begin
      pin_commands.push_back('{cycle, !rise[2], rise[9:7], pin_open_row[rise[9:7]]});
    end
  end

  // cycle of the n-th READ or WRITE to one row of a bank since the log was cleared, -1 if none
  function automatic longint pin_command_cycle(bit write, int bank, int row, int n = 1);
    int seen;
    seen = 0;
    foreach (pin_commands[i]) begin
      if (pin_commands[i].write == write && pin_commands[i].bank == 3'(bank) && pin_commands[i].row == 14'(row)) begin
        seen++;
        if (seen == n) begin
          return pin_commands[i].when;
        end
      end
    end
    return -1;
  endfunction

  // A best-effort read to another row of the bank of a critical stream faster than the device.
  // It waits AGE_LIMIT cycles at its ring head, which then stops the critical heads until more
  // than eight entries are free, and is aged as soon as it is the oldest entry, so it waits
  // AGE_LIMIT cycles once, plus its service.
  task automatic best_effort_aging();
    int          t;
    int          t_tracker;
    int          t_head;
    longint      start;
    longint      gap;
    longint      bound;
    logic [31:0] status;
    logic [31:0] deadline;
    localparam int AgeLimit = 512;
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);
    cfg_read(RegStatus, status);
    flood_bank = 5;
    flood_on = 1'b1;
    wait_cycles(100);
    t = u_axi.read(12, dram_address(5, 91, 3), 3, 0);
    start = cycle;

    // AR, chop and ring 5, head AGE_LIMIT, nine entries freed by READs tCCD apart and the stage 4,
    // fifteen older critical entries 4 each, the aged entry's service 22, four IDs in turn on
    // R 20, and the return from the READ with a capture write at its grant
    bound = 5 + AgeLimit + 9 * 4 + 4 + 15 * 4 + 22 + 20 + read_return(status[13:8]) + 1;
    while (!u_axi.is_done(t) && cycle - start < 2 * bound) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;
    $display("aging: best-effort read under a critical stream %s after %0d cycles (bound %0d)",
             u_axi.is_done(t) ? "returned" : "still waiting", u_axi.is_done(t) ? read_latency(t) : cycle - start, bound);
    if (!u_axi.is_done(t) || read_latency(t) > bound) begin
      miss($sformatf("aging: best-effort read under a critical stream not returned within %0d cycles", bound));
    end
    wait_idle();

    // Pause the stream so that one best-effort read enters the tracker and ages there, then
    // resume it and present a second one, which reaches its ring head late enough that its head
    // wait ends after the first one has left. Both go ahead of the stream, but not within
    // AGE_LIMIT cycles of each other, less the R turns of four IDs.
    flood_on = 1'b1;
    wait_cycles(100);
    flood_on = 1'b0;
    t_tracker = u_axi.read(12, dram_address(5, 92, 4), 3, 0);

    // wait until the tracker has room for a best-effort unit and few stream units are left
    start = cycle;
    while (u_axi.outstanding() > 11 && cycle - start < 1000) begin
      @(posedge clk_core);
    end

    // resume the stream, then present the read that waits at the ring head
    flood_on = 1'b1;
    wait_cycles(80);
    t_head = u_axi.read(13, dram_address(5, 93, 5), 3, 0);

    // wait for both
    start = cycle;
    while (!(u_axi.is_done(t_tracker) && u_axi.is_done(t_head)) && cycle - start < 3000) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;
    if (!u_axi.is_done(t_tracker) || !u_axi.is_done(t_head)) begin
      miss("aging: two best-effort reads under a critical stream not both returned in 3000 cycles");
    end else begin
      gap = u_axi.tx_done[t_head] - u_axi.tx_done[t_tracker];
      $display("aging: best-effort reads aged in the tracker and at the ring head returned after %0d and %0d cycles, %0d apart",
               read_latency(t_tracker), read_latency(t_head), gap);
      if (read_latency(t_tracker) < AgeLimit || read_latency(t_head) < AgeLimit) begin
        fail("aging: a best-effort read was not held back by the critical stream, the case was not exercised");
      end
      if (gap < AgeLimit - 16) begin
        miss($sformatf("aging: two aged best-effort reads returned %0d cycles apart, AGE_LIMIT is %0d", gap, AgeLimit));
      end
    end
    wait_idle();
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);
  endtask

  // A best-effort read R to another row of the bank of a critical read stream, then a best-effort
  // write W to write_bank, an idle bank or the stream's own. A best-effort read was taken last, so
  // the write ring has the next best-effort turn, but R is older. R becomes the oldest unit of the
  // block when the last critical read accepted before it is issued, and its READ comes within
  // AGE_LIMIT cycles of that plus its service. In the stream's bank W waits too. The read limit
  // holds R at its ring head while W enters the tracker, so W is older there, and R's head
  // still ages first. W becomes the oldest unit when R leaves, and its WRITE comes within
  // AGE_LIMIT cycles of R's READ plus its service.
  task automatic aged_read_before_write(int write_bank);
    localparam int AgeLimit = 512;
    localparam int Bank = 4;
    int          t_first;
    int          t_start;
    int          t_read;
    int          t_write;
    int          older;
    longint      start;
    longint      oldest;
    longint      issued;
    longint      write_issued;
    longint      bound;
    longint      write_bound;
    logic [31:0] deadline;
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);

    // hand the best-effort turn to the write ring
    t_first = u_axi.read(40, dram_address(Bank, 94, 0), 3, 0);
    wait_done(t_first, 2000, "best-effort read before the stream");

    // start the critical stream, R 300 cycles later and W 40 cycles after R
    pin_commands.delete();
    t_start = u_axi.tx_count;
    flood_bank = Bank;
    flood_write = 1'b0;
    flood_on = 1'b1;
    wait_cycles(300);
    t_read = u_axi.read(40, dram_address(Bank, 95, 7), 3, 0);
    wait_cycles(40);
    t_write = u_axi.write(41, dram_address(write_bank, 96, 7), 3, 0);
    start = cycle;
    while (!(u_axi.is_done(t_read) && u_axi.is_done(t_write)) && cycle - start < 3000) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;

    // AR is in order, so every read queued before R was accepted before it
    older = 0;
    for (int t = t_start; t < t_read; t++) begin
      if (u_axi.tx_request[t].write || u_axi.tx_request[t].id >= 4) begin
        fail("aging: a transaction other than the critical stream came before R, the case was not exercised");
      end
      older++;
    end
    oldest = pin_command_cycle(1'b0, Bank, 90, older);
    issued = pin_command_cycle(1'b0, Bank, 95);
    write_issued = pin_command_cycle(1'b1, write_bank, 96);

    // Nine entries freed by READs tCCD apart and the stage 4, the fifteen entries that entered
    // before it 4 each, its own row miss 22, and one refresh of the bank 20, so 142 cycles of
    // service. The critical reads are row hits and never urgent with DEADLINE7 at 4095.
    bound = AgeLimit + 9 * 4 + 4 + 15 * 4 + 22 + 20;
    $display("aging: %0d critical reads before R, the last READ at cycle %0d, R's READ at %0d (%0d cycles, bound %0d), W to bank %0d, its WRITE at %0d",
             older, oldest, issued, issued - oldest, bound, write_bank, write_issued);
    if (oldest < 0) begin
      fail($sformatf("aging: only part of the %0d critical reads before R seen on the pins", older));
    end else if (issued < 0) begin
      miss($sformatf("aging: best-effort read R not issued within %0d cycles of its AR", cycle - start + 40));
    end else if (issued - oldest > bound) begin
      miss($sformatf("aging: best-effort read R issued %0d cycles after it became the oldest unit, the bound is %0d (the younger write W at cycle %0d, R at %0d)",
                     issued - oldest, bound, write_issued, issued));
    end
    if (issued >= 0 && issued - u_axi.tx_accept[t_read] < AgeLimit) begin
      fail("aging: R was not held back by the critical stream, the case was not exercised");
    end

    // Bound W from R's READ. W is already in the tracker when R leaves, so no entry is freed or
    // served ahead of it, and the scheduler's count starts with R's pick, before R's READ reaches
    // the pins. Then W's own row miss 22 and one refresh of the bank 20, as for R. A WRITE before
    // R's READ did not wait.
    write_bound = AgeLimit + 22 + 20;
    if (write_bank == Bank && issued >= 0 && write_issued >= issued) begin
      $display("aging: W in the stream's bank issued %0d cycles after R's READ (bound %0d)", write_issued - issued,
               write_bound);
    end
    if (write_issued < 0) begin
      miss($sformatf("aging: best-effort write W to bank %0d not issued within %0d cycles of its AW", write_bank,
                     cycle - start));
    end else if (issued >= 0 && write_issued - issued > write_bound) begin
      miss($sformatf("aging: best-effort write W issued %0d cycles after R's READ, when it became the oldest unit, the bound is %0d",
                     write_issued - issued, write_bound));
    end
    wait_idle();
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);
  endtask

  // Two best-effort reads R0 and R, two cycles apart, and a best-effort write W 96 cycles after
  // R0, all to new rows of the bank of a critical write stream faster than the device. R reaches
  // its ring head only when R0 enters the tracker, while W reaches its head at once, yet R was
  // accepted first. R's READ must come before W's WRITE, and within AGE_LIMIT cycles of
  // becoming the oldest unit of the block plus its service.
  task automatic aged_heads_in_acceptance_order();
    localparam int AgeLimit = 512;
    localparam int Bank = 4;
    localparam int Bound = 1000;
    int          t_start;
    int          t_first;
    int          t_read;
    int          t_write;
    longint      start;
    longint      first_issued;
    longint      issued;
    longint      write_issued;
    longint      oldest;
    longint      command;
    logic [31:0] deadline;
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);

    // start the critical stream, then R0, R and W
    pin_commands.delete();
    t_start = u_axi.tx_count;
    flood_bank = Bank;
    flood_write = 1'b1;
    flood_new_rows = 1'b1;
    flood_on = 1'b1;
    wait_cycles(587);
    t_first = u_axi.read(42, dram_address(Bank, 9000, 0), 3, 0);
    wait_cycles(2);
    t_read = u_axi.read(40, dram_address(Bank, 9100, 0), 3, 0);
    wait_cycles(94);
    t_write = u_axi.write(41, dram_address(Bank, 9200, 0), 3, 0);
    start = cycle;
    while (!(u_axi.is_done(t_read) && u_axi.is_done(t_write)) && cycle - start < 4000) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;
    first_issued = pin_command_cycle(1'b0, Bank, 9000);
    issued = pin_command_cycle(1'b0, Bank, 9100);
    write_issued = pin_command_cycle(1'b1, Bank, 9200);

    // find when R became the oldest unit, at the last command of the units accepted before it
    oldest = first_issued;
    for (int t = t_start; t < u_axi.tx_count; t++) begin
      if (u_axi.tx_request[t].write && u_axi.tx_request[t].id < 4 && u_axi.tx_wlast[t] >= 0 &&
          u_axi.tx_accept[t] < u_axi.tx_accept[t_read]) begin
        command = pin_command_cycle(1'b1, Bank, int'(u_axi.tx_request[t].addr[27:14]));
        oldest = (command > oldest) ? command : oldest;
      end
    end

    // Bound R from R0's READ, because R's head count starts when R0 enters the tracker, before
    // that READ. AGE_LIMIT, nine entries freed, the critical entries that entered before R (at
    // most 15) and R itself, each a row miss of about 15 cycles here, and a refresh of the bank
    // come to about 930 cycles, so 1,000.
    $display("aging: R0's READ at cycle %0d (%0d cycles after its AR), the last older unit issued at %0d, R's READ at %0d (%0d cycles after R0's, bound %0d), W's WRITE at %0d",
             first_issued, first_issued - u_axi.tx_accept[t_first], oldest, issued, issued - first_issued, Bound,
             write_issued);
    if (first_issued < 0 || first_issued - u_axi.tx_accept[t_first] < AgeLimit) begin
      fail("aging: R0 was not held back by the critical stream, the case was not exercised");
    end
    if (issued < 0 || issued - first_issued > Bound) begin
      fail($sformatf("aging: best-effort read R issued %0d cycles after R0's READ, the bound is %0d",
                     (issued < 0) ? cycle - first_issued : issued - first_issued, Bound));
    end
    if (write_issued >= 0 && write_issued < issued) begin
      fail($sformatf("aging: best-effort write W issued at cycle %0d, %0d cycles before R's READ, although R was accepted first",
                     write_issued, issued - write_issued));
    end
    wait_idle();
    flood_write = 1'b0;
    flood_new_rows = 1'b0;
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);
  endtask

  // A best-effort read R, then a best-effort write W, to new rows of the bank of a critical
  // read stream faster than the device. A critical write X to a third row of the bank takes a
  // sixteenth entry, which leaves eight free, so neither head enters while the stream runs. The
  // stream then pauses after a given number of units, and the tracker frees the entries of the
  // last fifteen in the order they entered. The best-effort turn belongs to the write ring, so
  // W takes the first entry freed and R the next one, and R is placed ahead of W. R's READ must
  // come before W's WRITE, and within AGE_LIMIT cycles of becoming the oldest unit plus its
  // service. Entries are taken lowest index first, so the number of units decides which entry
  // W takes.
  task automatic read_placed_before_write(int units);
    localparam int AgeLimit = 512;
    localparam int Bank = 4;
    localparam int MaxOpen = 32;
    int          t_first;
    int          t_read;
    int          sent;
    int          open [$];
    bit          paused;
    longint      start;
    longint      cross_issued;
    longint      last_older;
    longint      issued;
    longint      write_issued;
    longint      oldest;
    longint      bound;
    logic [31:0] deadline [2];
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 6), deadline[0]);
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline[1]);

    // let X go urgent well after W and R enter, which is about 100 cycles after X
    cfg_write(RegDeadline0 + 32'(4 * 6), 300);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);

    // hand the best-effort turn to the write ring
    t_first = u_axi.read(40, dram_address(Bank, 94, 0), 3, 0);
    wait_done(t_first, 2000, "best-effort read before the stream");

    // stream one-unit critical row hits, with X at 60 cycles, R at 70 and W at 80
    pin_commands.delete();
    t_read = -1;
    sent = 0;
    paused = 1'b0;
    issued = -1;
    write_issued = -1;
    start = cycle;
    while (issued < 0 && write_issued < 0 && cycle - start < 3000) begin
      @(posedge clk_core);
      while (open.size() > 0 && u_axi.is_done(open[0])) begin
        void'(open.pop_front());
      end
      if (!paused && open.size() < MaxOpen) begin
        open.push_back(u_axi.read(20 + sent % 4, dram_address(Bank, 90, sent % 64), 3, 8 + 7));
        sent++;
        paused = sent == units;
      end
      if (cycle - start == 60) begin
        void'(u_axi.write(42, dram_address(Bank, 97, 0), 3, 8 + 6));
      end
      if (cycle - start == 70) begin
        t_read = u_axi.read(40, dram_address(Bank, 95, 0), 3, 0);
      end
      if (cycle - start == 80) begin
        void'(u_axi.write(41, dram_address(Bank, 96, 0), 3, 0));
      end

      // resume once W and R have taken the first two entries freed
      if (paused && sent == units && pin_command_cycle(1'b0, Bank, 90, units - 12) >= 0) begin
        paused = 1'b0;
      end
      if (t_read >= 0) begin
        issued = pin_command_cycle(1'b0, Bank, 95);
        write_issued = pin_command_cycle(1'b1, Bank, 96);
      end
    end
    wait_idle();
    issued = pin_command_cycle(1'b0, Bank, 95);
    write_issued = pin_command_cycle(1'b1, Bank, 96);
    cross_issued = pin_command_cycle(1'b1, Bank, 97);
    last_older = pin_command_cycle(1'b0, Bank, 90, units);
    oldest = (cross_issued > last_older) ? cross_issued : last_older;

    // R is the oldest unit once X and the units before the pause have left. It is already in
    // the tracker, so AGE_LIMIT, its own row miss 22 and one refresh of the bank 20 follow.
    bound = AgeLimit + 22 + 20;
    $display("aging: %0d critical reads before the pause, X's WRITE at cycle %0d, the last of them at %0d, R's READ at %0d (%0d cycles, bound %0d), W's WRITE at %0d",
             units, cross_issued, last_older, issued, issued - oldest, bound, write_issued);
    if (last_older < 0 || cross_issued < 0) begin
      fail("aging: the units older than R were not all seen on the pins");
    end
    if (issued < 0 || issued - u_axi.tx_accept[t_read] < AgeLimit) begin
      fail("aging: R was not held back by the critical stream, the case was not exercised");
    end
    if (write_issued < issued) begin
      miss($sformatf("aging: best-effort write W issued at cycle %0d, %0d cycles before R's READ, although R was queued first",
                     write_issued, issued - write_issued));
    end
    if (issued - oldest > bound) begin
      miss($sformatf("aging: best-effort read R issued %0d cycles after it became the oldest unit, the bound is %0d",
                     issued - oldest, bound));
    end
    cfg_write(RegDeadline0 + 32'(4 * 6), deadline[0]);
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline[1]);
  endtask

  // A critical write stream to new rows of bank 0, faster than the device, keeps more critical
  // units with their data waiting than the tracker holds, so a best-effort head enters only once
  // aged. R0, a best-effort read to idle bank 1, is issued as soon as it enters, and W, a
  // best-effort write to idle bank 3 presented 81 cycles after R0, may then not be aged until
  // AGE_LIMIT cycles after R0 left.
  task automatic aging_gap_after_early_issue();
    localparam int AgeLimit = 512;
    localparam int TrackerDepth = 24;
    int          t_start;
    int          t_first;
    int          t_write;
    int          waiting;
    int          fewest;
    longint      start;
    longint      first_issued;
    longint      write_issued;
    longint      last_cycle;
    longint      write_at [int];
    logic [31:0] deadline;
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);

    // start the critical stream, then R0 and W
    pin_commands.delete();
    t_start = u_axi.tx_count;
    flood_bank = 0;
    flood_write = 1'b1;
    flood_new_rows = 1'b1;
    flood_on = 1'b1;
    wait_cycles(587);
    t_first = u_axi.read(42, dram_address(1, 1900, 0), 3, 0);
    wait_cycles(81);
    t_write = u_axi.write(41, dram_address(3, 2100, 0), 3, 0);
    start = cycle;
    while (!u_axi.is_done(t_write) && cycle - start < 3000) begin
      @(posedge clk_core);
    end
    flood_on = 1'b0;
    first_issued = pin_command_cycle(1'b0, 1, 1900);
    write_issued = pin_command_cycle(1'b1, 3, 2100);

    // count the stream units with their data in and no WRITE yet, from R0's AR to W's WRITE
    foreach (pin_commands[i]) begin
      if (pin_commands[i].write && pin_commands[i].bank == 3'd0 && !write_at.exists(int'(pin_commands[i].row))) begin
        write_at[int'(pin_commands[i].row)] = pin_commands[i].when;
      end
    end
    last_cycle = (write_issued >= 0) ? write_issued : cycle;
    fewest = 1 << 30;
    for (longint c = u_axi.tx_accept[t_first]; c <= last_cycle; c++) begin
      waiting = 0;
      for (int t = t_start; t < u_axi.tx_count; t++) begin
        if (u_axi.tx_request[t].write && u_axi.tx_request[t].id < 4 && u_axi.tx_wlast[t] >= 0 &&
            u_axi.tx_wlast[t] <= c) begin
          if (!write_at.exists(int'(u_axi.tx_request[t].addr[27:14])) ||
              write_at[int'(u_axi.tx_request[t].addr[27:14])] > c) begin
            waiting++;
          end
        end
      end
      fewest = (waiting < fewest) ? waiting : fewest;
    end
    $display("aging: R0's READ at cycle %0d (%0d cycles after its AR), W's WRITE at %0d (%0d cycles after R0's READ, at least %0d), at least %0d critical units with data waiting",
             first_issued, first_issued - u_axi.tx_accept[t_first], write_issued, write_issued - first_issued, AgeLimit,
             fewest);
    if (first_issued < 0 || first_issued - u_axi.tx_accept[t_first] < AgeLimit) begin
      fail("aging: R0 was not held back by the critical stream, the case was not exercised");
    end
    if (fewest <= TrackerDepth) begin
      fail($sformatf("aging: only %0d critical units with data waited, the tracker holds %0d, the case was not exercised",
                     fewest, TrackerDepth));
    end
    if (write_issued < 0) begin
      fail($sformatf("aging: best-effort write W not issued within %0d cycles of its AW", cycle - start));
    end else if (write_issued - first_issued < AgeLimit) begin
      fail($sformatf("aging: best-effort write W issued %0d cycles after the aged read R0, AGE_LIMIT is %0d",
                     write_issued - first_issued, AgeLimit));
    end
    wait_idle();
    flood_write = 1'b0;
    flood_new_rows = 1'b0;
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);
  endtask

  // A critical write stream to new rows of bank 4, faster than the device, pauses after
  // 60 cycles, so that a best-effort read O to another row of bank 4 enters the tracker at
  // once and becomes its oldest entry when the stream units ahead of it are issued. The stream
  // then fills the tracker again, and W, a best-effort write to idle bank 3, 13 to 22 cycles
  // after O, ages at its ring head, enters and is issued at once, before O and without the aged
  // mark. O must still be issued within AGE_LIMIT cycles of becoming the oldest entry plus its
  // service. Four timings place W's WRITE at different points of O's count.
  task automatic oldest_read_past_early_aged_write();
    localparam int AgeLimit = 512;
    localparam int TrackerDepth = 24;
    localparam int Bank = 4;
    localparam int Row = 9500;
    localparam int Settle = 40;
    localparam int ReadDelay = 60;
    int          write_delays [4] = '{13, 16, 19, 22};
    int          t_start;
    int          t_read;
    int          t_write;
    int          waiting;
    int          most;
    int          row;
    int          exercised;
    bit          at_once;
    longint      entry;
    longint      start;
    longint      last_data;
    longint      oldest;
    longint      command;
    longint      issued;
    longint      write_issued;
    longint      bound;
    longint      write_at [int];
    logic [31:0] deadline;
    string       state;
    wait_idle();
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);
    flood_bank = Bank;
    flood_write = 1'b1;
    flood_new_rows = 1'b1;
    exercised = 0;
    foreach (write_delays[n]) begin

      // let the aging gap of earlier units run out
      wait_idle();
      wait_cycles(AgeLimit + 88);

      // start the critical stream and pause it, so that no critical head comes with O
      pin_commands.delete();
      write_at.delete();
      t_start = u_axi.tx_count;
      flood_on = 1'b1;
      wait_cycles(ReadDelay);
      flood_on = 1'b0;
      wait_cycles(Settle);
      t_read = u_axi.read(42, dram_address(Bank, Row + n, 0), 3, 0);
      do begin
        @(posedge clk_core);
      end while (!(axi_arvalid && axi_arready && axi_arid == 6'd42));

      // With more than eight entries free and no critical head, O enters within AR 1, chop and
      // ring 4 and the stage 4. The stream resumes after that, so no later unit enters before it.
      entry = cycle + 1 + 4 + 4;
      wait_cycles(1 + 4 + 4);
      flood_on = 1'b1;
      wait_cycles(write_delays[n] - 9);
      t_write = u_axi.write(41, dram_address(3, Row + n, 0), 3, 0);
      start = cycle;
      while (!(u_axi.is_done(t_read) && u_axi.is_done(t_write)) && cycle - start < 4000) begin
        @(posedge clk_core);
      end
      flood_on = 1'b0;
      issued = pin_command_cycle(1'b0, Bank, Row + n);
      write_issued = pin_command_cycle(1'b1, 3, Row + n);

      // find the first WRITE of each stream row
      foreach (pin_commands[i]) begin
        if (pin_commands[i].write && pin_commands[i].bank == 3'(Bank) && !write_at.exists(int'(pin_commands[i].row))) begin
          write_at[int'(pin_commands[i].row)] = pin_commands[i].when;
        end
      end

      // Count the stream units with their data in and no WRITE yet while O enters, which the
      // tracker's entries cannot exceed. Every unit ahead of O had its data in before the pause,
      // and O is the oldest entry once the last of them is issued.
      most = 0;
      for (longint c = u_axi.tx_accept[t_read]; c <= entry; c++) begin
        waiting = 0;
        for (int t = t_start; t < u_axi.tx_count; t++) begin
          row = int'(u_axi.tx_request[t].addr[27:14]);
          if (u_axi.tx_request[t].write && u_axi.tx_request[t].id < 4 && u_axi.tx_wlast[t] >= 0 &&
              u_axi.tx_wlast[t] <= c && (!write_at.exists(row) || write_at[row] > c)) begin
            waiting++;
          end
        end
        most = (waiting > most) ? waiting : most;
      end
      last_data = -1;
      oldest = -1;
      for (int t = t_start; t < u_axi.tx_count; t++) begin
        row = int'(u_axi.tx_request[t].addr[27:14]);
        if (u_axi.tx_request[t].write && u_axi.tx_request[t].id < 4 && u_axi.tx_wlast[t] >= 0 &&
            u_axi.tx_wlast[t] <= entry) begin
          command = write_at.exists(row) ? write_at[row] : cycle;
          oldest = (command > oldest) ? command : oldest;
          last_data = (u_axi.tx_wlast[t] > last_data) ? u_axi.tx_wlast[t] : last_data;
        end
      end

      // The last stream unit ahead must be inserted, after chop 2, ring 2 and the stage 4, before
      // O's AR.
      at_once = most <= TrackerDepth - 9 && last_data + 2 + 2 + 4 <= u_axi.tx_accept[t_read];

      // AGE_LIMIT, a column command already picked 4, O's own row miss after a WRITE 22, and two
      // refreshes of the bank 20 each. The stream units are never urgent with DEADLINE7 at 4095.
      bound = AgeLimit + 4 + 22 + 2 * 20;
      state = at_once ? "entered at once" : "may have waited at its ring head";
      $display("aging: O %s with %0d stream units waiting, the last unit ahead of it issued at cycle %0d, O's READ at %0d (%0d cycles, bound %0d), W's WRITE at %0d (%0d cycles after its last W beat)",
               state, most, oldest, issued, issued - oldest, bound, write_issued, write_issued - u_axi.tx_wlast[t_write]);
      if (at_once && write_issued > oldest && write_issued < oldest + AgeLimit && write_issued < issued &&
          write_issued - u_axi.tx_wlast[t_write] >= AgeLimit) begin
        exercised++;
      end
      if (at_once && (issued < 0 || issued - oldest > bound)) begin
        miss($sformatf("aging: best-effort read O issued %0d cycles after it became the oldest entry, the bound is %0d (best-effort write W aged and issued at cycle %0d)",
                       (issued < 0) ? cycle - oldest : issued - oldest, bound, write_issued));
      end
    end
    if (exercised == 0) begin
      fail("aging: W was never aged and issued while O was the oldest entry, the case was not exercised");
    end
    wait_idle();
    flood_write = 1'b0;
    flood_new_rows = 1'b0;
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);
  endtask

  // Drain against an urgent row miss: best-effort one-unit writes to row 100 of bank 7, a new AW
  // as soon as the last is taken, fill the B table, so drain_wr marks them. Critical one-unit
  // reads to row 2004 of bank 7, one at a time, must still issue within DEADLINE0 of insertion.
  task automatic drain_against_miss();
    localparam int Deadline = 100;
    localparam int Probes = 6;
    int          t_probe [Probes];
    int          t_last;
    int          count;
    int          probe;
    int          col;
    longint      start;
    longint      latency;
    longint      bound;
    logic [31:0] status;
    logic [31:0] stat_miss;
    logic [31:0] stat_miss_before;

    // set URGENT and the window to S0 + 7 and DEADLINE0 to 100
    wait_idle();
    cfg_write(RegUrgent, 80);
    cfg_write(RegRefresh, ResetRefi | (80 << 16));
    cfg_write(RegDeadline0, Deadline);
    cfg_read(RegStatMiss, stat_miss_before);
    cfg_read(RegStatus, status);

    // stream the writes and present each probe once the last is answered
    start = cycle;
    col = 0;
    count = 0;
    probe = 0;
    t_last = -1;
    while (probe < Probes || !u_axi.is_done(t_probe[Probes - 1])) begin
      @(posedge clk_core);
      if (u_axi.aw_queue.size() == 0) begin
        t_last = u_axi.write(col % 4, dram_address(7, 100, col % 64), 3, 0);
        col++;
      end
      if ((axi_awvalid && !axi_awready) || (axi_wvalid && !axi_wready)) begin
        count++;
      end
      if (probe < Probes && cycle - start >= 20 && (probe == 0 || u_axi.is_done(t_probe[probe - 1]))) begin
        t_probe[probe] = u_axi.read(63, dram_address(7, 2004, probe), 3, 8);
        probe++;
      end
      if (cycle - start > 4000) begin
        fail("drain against a row miss: the probes were not answered in 4000 cycles");
        break;
      end
    end
    wait_done(t_last, 4000, "best-effort write to bank 7");
    cfg_read(RegStatMiss, stat_miss);

    // AR 1, chop 2, ring 2, stage 4, the deadline, READ to buffer 1 + Lt + 5, fill hold, R engine 8
    bound = 1 + 2 + 2 + 4 + Deadline + 1 + longint'(status[13:8]) + 5 + FillHold + 8;
    for (int k = 0; k < Probes; k++) begin
      latency = read_latency(t_probe[k]);
      $display("deadline drain: critical row miss %0d under marked write hits, %0d cycles (bound %0d)", k, latency,
               bound);
      if (latency > bound) begin
        miss($sformatf("drain: critical row miss %0d took %0d cycles under marked write hits, the bound is %0d", k,
                       latency, bound));
      end
    end
    $display("deadline drain: %0d writes, AW or W stalled for %0d cycles, %0d late column commands", col, count,
             stat_miss[15:0] - stat_miss_before[15:0]);
    if (count < 100) begin
      fail("drain: the write stream did not stall AW or W, the case was not exercised");
    end
    if (stat_miss[15:0] != stat_miss_before[15:0]) begin
      miss($sformatf("drain: %0d critical column commands issued after their deadline",
                     stat_miss[15:0] - stat_miss_before[15:0]));
    end
    wait_idle();
    cfg_write(RegDeadline0, 40);
    cfg_write(RegUrgent, 16);
    cfg_write(RegRefresh, ResetRefi | (25 << 16));
  endtask

  // Drain against a link: long best-effort reads of 12 IDs to banks 0 to 3 fill the read buffer,
  // so drain_rd marks them. Each critical one-unit write to bank 4 to 7 follows a best-effort
  // write to its unit on AW and links behind it, with URGENT and the window set to S0 + 9 + 1.
  task automatic drain_against_link();
    localparam int Deadline = 100;
    localparam int Pairs = 64;
    int          t_crit [Pairs];
    int          t_reads [$];
    int          count;
    int          pair;
    int          length;
    int          col;
    int          worst;
    logic [31:0] state;
    logic [31:0] stat_miss;
    logic [31:0] stat_miss_before;
    longint      start;
    longint      latency;
    longint      bound;

    // set URGENT and the window to 83 and DEADLINE0 to 100
    wait_idle();
    cfg_write(RegUrgent, 83);
    cfg_write(RegRefresh, ResetRefi | (83 << 16));
    cfg_write(RegDeadline0, Deadline);
    cfg_read(RegStatMiss, stat_miss_before);

    // keep three reads queued on AR and present each pair once the last is answered
    state = 32'hCAFE_F00D;
    start = cycle;
    count = 0;
    pair = 0;
    while (pair < Pairs || !u_axi.is_done(t_crit[Pairs - 1])) begin
      @(posedge clk_core);
      if (u_axi.ar_queue.size() < 3) begin
        state = next_random(state);
        length = 32 * (1 + int'(state % 8));
        col = (length == 256) ? 0 : int'((state >> 8) % 32'(64 - length / 4 + 1));
        t_reads.push_back(u_axi.read(int'((state >> 16) % 12), dram_address(int'((state >> 20) % 4), 200 + int'((state >> 24) % 4), col),
                                     length - 1, 0));
      end
      if (axi_arvalid && !axi_arready) begin
        count++;
      end
      if (pair < Pairs && cycle - start >= 300 && (pair == 0 || u_axi.is_done(t_crit[pair - 1]))) begin
        state = next_random(state);
        void'(u_axi.write(62, dram_address(4 + int'(state % 4), 300 + int'((state >> 4) % 4), int'((state >> 8) % 64)), 3, 0));
        t_crit[pair] = u_axi.write(63, dram_address(4 + int'(state % 4), 300 + int'((state >> 4) % 4), int'((state >> 8) % 64)), 3, 8);
        pair++;
      end
      while (t_reads.size() > 0 && u_axi.is_done(t_reads[0])) begin
        void'(t_reads.pop_front());
      end
      if (cycle - start > 20000) begin
        fail("drain against a link: the critical writes were not answered in 20000 cycles");
        break;
      end
    end
    wait_idle();
    cfg_read(RegStatMiss, stat_miss);

    // AW 1, W behind the bursts ahead, chop 2, ring 2, stage 4, the deadline with one link, B 2
    worst = 0;
    for (int k = 0; k < Pairs; k++) begin
      bound = 1 + w_data_wait(t_crit[k]) + 2 + 2 + 4 + Deadline + 2;
      latency = write_latency(t_crit[k]);
      if (latency > worst) begin
        worst = int'(latency);
      end
      if (latency > bound) begin
        miss($sformatf("link: critical write %0d behind a best-effort write took %0d cycles to B, the bound is %0d", k,
                       latency, bound));
      end
    end
    $display("deadline link: %0d critical writes behind a best-effort write, slowest %0d cycles to B, AR stalled for %0d cycles, %0d late column commands",
             Pairs, worst, count, stat_miss[15:0] - stat_miss_before[15:0]);
    if (count < Pairs * 20) begin
      fail("link: the read stream did not stall AR, the case was not exercised");
    end
    if (stat_miss[15:0] != stat_miss_before[15:0]) begin
      miss($sformatf("link: %0d critical column commands issued after their deadline",
                     stat_miss[15:0] - stat_miss_before[15:0]));
    end
    cfg_write(RegDeadline0, 40);
    cfg_write(RegUrgent, 16);
    cfg_write(RegRefresh, ResetRefi | (25 << 16));
  endtask

  // W beats and bursts of earlier writes still sending when the AW of write t was presented
  function automatic longint w_ahead(int t, bit count_bursts);
    longint beats;
    longint bursts;
    beats = 0;
    bursts = 0;
    for (int k = 0; k < t; k++) begin
      if (u_axi.tx_request[k].write && u_axi.tx_wlast[k] >= u_axi.tx_present[t]) begin
        beats += longint'(u_axi.tx_request[k].len) + 1;
        bursts++;
      end
    end
    return count_bursts ? bursts : beats;
  endfunction

  // Cycles that the specification allows a one-unit write on W from its AW: five cycles for four
  // beats, its own and those ahead, because a WRITE's buffer reads can take the SRAM of the next
  // beat, and one cycle for each burst ahead.
  function automatic longint w_data_wait(int t);
    return (5 * (w_ahead(t, 1'b0) + 4) + 3) / 4 + w_ahead(t, 1'b1);
  endfunction

  // C5, W data: a one-unit critical write of a critical-only ID waits on the in-order W channel for
  // four whole-row best-effort bursts of another ID, whose AWs went just before its own.
  task automatic write_data_wait();
    int          t_be [4];
    int          t_crit;
    longint      w_wait;
    longint      latency;
    longint      bound;
    longint      old_bound;
    logic [31:0] stat_miss;
    logic [31:0] stat_miss_before;
    localparam int WriteDeadline = 60;
    wait_idle();
    cfg_read(RegStatMiss, stat_miss_before);
    for (int k = 0; k < 4; k++) begin
      t_be[k] = u_axi.write(1, dram_address(k, 62 + k, 0), 255, 0);
    end
    t_crit = u_axi.write(2, dram_address(7, 72, 0), 3, 8 + 1);
    wait_done(t_crit, 4000, "critical write behind best-effort W data");
    wait_idle();
    cfg_read(RegStatMiss, stat_miss);

    // the bound without the W data ahead, then with it
    old_bound = 1 + 4 + 2 + 2 + 4 + (WriteDeadline - 16 + 1 + 73) + 2;
    bound = 1 + w_data_wait(t_crit) + 2 + 2 + 4 + (WriteDeadline - 16 + 1 + 73) + 2;
    w_wait = u_axi.tx_wlast[t_crit] - u_axi.tx_present[t_crit];
    latency = write_latency(t_crit);
    $display("deadline C5 W: critical write behind %0d best-effort W beats, W took %0d cycles, %0d cycles to B (bound %0d, %0d without the W data ahead)",
             w_ahead(t_crit, 1'b0), w_wait, latency, bound, old_bound);
    if (u_axi.tx_wlast[t_be[0]] < u_axi.tx_present[t_crit] || u_axi.tx_wlast[t_be[3]] < u_axi.tx_present[t_crit]) begin
      fail("C5 W: the best-effort bursts had sent their data before the critical AW, the case was not exercised");
    end
    if (latency <= old_bound) begin
      fail($sformatf("C5 W: critical write took %0d cycles, within the bound that leaves out W (%0d), the case was not exercised",
                     latency, old_bound));
    end
    if (latency > bound) begin
      fail($sformatf("C5 W: critical write took %0d cycles behind best-effort W data, the bound is %0d", latency, bound));
    end
    if (stat_miss[15:0] != stat_miss_before[15:0]) begin
      fail($sformatf("C5 W: %0d critical column commands issued after their deadline",
                     stat_miss[15:0] - stat_miss_before[15:0]));
    end
  endtask

  // refresh pull-in, deferral to the limit, reset with debt, guard window, row misses
  task automatic test_refresh();
    int          previous;
    int          pointer;
    int          row;
    int          t;
    logic [31:0] value;
    logic [31:0] forced_before;
    logic [31:0] misses_before;
    longint      start;
    longint      bound;
    longint      slowest;
    int          highest;
    localparam int BoundUrgent = 74;
    localparam int BoundWindow = 80;
    watchdog_cycles = 75000;
    power_up();

    // short interval from the first tick on, so the device counts intervals in step
    cfg_write(RegRefresh, 200 | (25 << 16));
    cfg_write(RegDeadline0 + 7 * 4, 20);
    u_dev.set_refi(200, 0);
    wait_ready();

    // pull-in while idle
    previous = u_dev.count_refpb;
    // ten intervals, so a bank that gains credit it never spends reaches +8
    wait_cycles(2000);
    $display("refresh: %0d REFpb in 2000 idle cycles", u_dev.count_refpb - previous);
    if (u_dev.count_refpb - previous < 40) begin
      fail("refresh: no pull-in while idle");
    end
    for (int b = 0; b < 8; b++) begin
      if (u_dev.debt_of(b) > -4) begin
        fail($sformatf("refresh: bank %0d owes %0d after idle pull-in", b, u_dev.debt_of(b)));
      end
    end
    cfg_read(RegStatRefresh, value);
    previous = (u_dev.count_refpb + u_dev.count_refab) % 65536;
    if (previous - int'(value[15:0]) < 0 || previous - int'(value[15:0]) > 4) begin
      fail($sformatf("refresh: STAT_REFRESH %0d, the device counted %0d", value[15:0], previous));
    end

    // no bank reaches +8 while idle, so no refresh was forced
    cfg_read(RegStatForced, forced_before);
    if (forced_before[15:0] != 0) begin
      fail($sformatf("refresh: %0d forced refreshes while idle", forced_before[15:0]));
    end

    // deferral: a critical unit is always due on the bank at the device's counter
    pointer = u_dev.ref_counter;
    $display("cycle %0d: critical stream to bank %0d", cycle, pointer);
    u_dev.clear_debt_max();
    stream_critical(pointer, 4000);
    highest = u_dev.debt_max[pointer];
    cfg_read(RegStatForced, value);
    $display("refresh R1: bank %0d owed up to %0d, %0d forced refreshes", pointer, highest,
             value[15:0] - forced_before[15:0]);
    if (highest < 7) begin
      fail($sformatf("R1: bank %0d was refreshed ahead of a due critical unit", pointer));
    end
    if (value[15:0] == forced_before[15:0]) begin
      fail("refresh: STAT_FORCED did not count the forced refresh");
    end

    // R9: core reset while every bank owes refreshes
    fork
      stream_critical(pointer, 1000);
    join_none
    wait_cycles(400);
    $display("cycle %0d: R9: core reset with debts %0d %0d %0d %0d %0d %0d %0d %0d", cycle, u_dev.debt_of(0),
             u_dev.debt_of(1), u_dev.debt_of(2), u_dev.debt_of(3), u_dev.debt_of(4), u_dev.debt_of(5),
             u_dev.debt_of(6), u_dev.debt_of(7));
    core_reset_pulse(10, 2.6, 3.1, ResetWarm);
    wait_ready();
    wait_idle();
    pointer = u_dev.ref_counter;
    stream_critical(pointer, 3000);

    // R5: critical unit with slack just above the window on the next refresh bank
    start = cycle;
    while (!(u_dev.debt_of(0) <= 1 && u_dev.debt_of(7) <= 1)) begin
      wait_cycles(20);
      if (cycle - start > 3000) begin
        fail("refresh: debts not paid back after the critical stream stopped");
      end
    end
    cfg_write(RegDeadline0 + 4, 28);
    cfg_read(RegStatMiss, misses_before);
    for (int i = 0; i < 24; i++) begin
      previous = u_dev.count_refpb;
      start = cycle;
      while (u_dev.count_refpb == previous && cycle - start < 600) begin
        @(posedge clk_core);
      end
      pointer = u_dev.ref_counter;
      row = u_dev.bank_open[pointer] ? int'(u_dev.bank_row[pointer]) : 100;
      t = u_axi.read(30 + i % 4, dram_address(pointer, row, i % 64), 3, 8 + 1);
      wait_done(t, 1000, "R5 critical read");
      $display("refresh R5: critical read to bank %0d in %0d cycles", pointer, read_latency(t));
    end
    cfg_read(RegStatMiss, value);
    if (value[15:0] != misses_before[15:0]) begin
      fail($sformatf("refresh R5: %0d critical reads missed their deadline next to refresh",
                     value[15:0] - misses_before[15:0]));
    end

    // Guaranteed deadline for a unit alone: URGENT and DEADLINE1 at S0 + 1 = 74 and a window
    // longer than the six bits it once had. Single critical reads go to the bank at the refresh
    // pointer under best-effort row misses in every bank and both directions.
    cfg_write(RegUrgent, BoundUrgent);
    cfg_write(RegRefresh, 200 | (BoundWindow << 16));
    cfg_write(RegDeadline0 + 4, BoundUrgent);
    cfg_expect(RegRefresh, 200 | (BoundWindow << 16), "refresh window above 63");
    cfg_read(RegStatMiss, misses_before);
    cfg_read(RegStatus, value);
    traffic_row_base = 120;
    traffic_rows = 8;
    traffic_cols = 64;
    traffic_max_units = 2;
    traffic_rate_percent = 60;
    traffic_max_open = 12;
    traffic_crit_percent = 0;
    traffic_on = 1'b1;
    wait_cycles(200);

    // AR 1, chop 2, ring 2, stage 4, the deadline, READ to buffer 1 + Lt + 5, fill hold, R behind 8 IDs, R engine 8
    bound = 1 + 2 + 2 + 4 + BoundUrgent + 1 + longint'(value[13:8]) + 5 + FillHold + 5 * 8 + 8;
    slowest = 0;
    for (int i = 0; i < 24; i++) begin
      previous = u_dev.count_refpb;
      start = cycle;
      while (u_dev.count_refpb == previous && cycle - start < 600) begin
        @(posedge clk_core);
      end
      pointer = u_dev.ref_counter;
      t = u_axi.read(34 + i % 2, dram_address(pointer, 110 + i % 5, (i * 7) % 64), 3, 8 + 1);
      wait_done(t, 1000, "critical read with URGENT 74");
      if (read_latency(t) > slowest) begin
        slowest = read_latency(t);
      end
      if (u_axi.tx_done[t] - u_axi.tx_present[t] > bound) begin
        fail($sformatf("refresh bound: critical read to bank %0d took %0d cycles from AR, the bound is %0d", pointer,
                       u_axi.tx_done[t] - u_axi.tx_present[t], bound));
      end
    end
    traffic_on = 1'b0;
    wait_idle();
    cfg_read(RegStatMiss, value);
    $display("refresh bound: URGENT %0d, window %0d, 24 critical reads next to refresh, slowest %0d cycles to its first beat (bound %0d to the last), %0d late",
             BoundUrgent, BoundWindow, slowest, bound, value[15:0] - misses_before[15:0]);
    if (value[15:0] != misses_before[15:0]) begin
      fail($sformatf("refresh bound: %0d critical reads missed a deadline of %0d with URGENT %0d",
                     value[15:0] - misses_before[15:0], BoundUrgent, BoundUrgent));
    end
    cfg_write(RegUrgent, 16);
    cfg_write(RegRefresh, 200 | (25 << 16));
    traffic_crit_percent = 20;

    // R2: row misses in all banks under refresh
    traffic_row_base = 120;
    traffic_rows = 8;
    traffic_cols = 64;
    traffic_max_units = 2;
    traffic_rate_percent = 60;
    traffic_max_open = 12;
    traffic_on = 1'b1;
    wait_cycles(2000);
    traffic_on = 1'b0;
    wait_idle();
    aged_against_refresh();
    forced_against_aged();
    finish_test();
  endtask

  // critical writes of two units with a deadline of 320, three open at a time, to row 106 of one bank
  bit write_stream_on = 1'b0;

  task automatic write_stream(int bank, int id);
    int open [$];
    int count;
    count = 0;
    while (write_stream_on) begin
      @(posedge clk_core);
      if (open.size() < 3) begin
        open.push_back(u_axi.write(id, dram_address(bank, 106, (count * 2) % 64), 7, 8 + 6));
        count++;
      end
      while (open.size() > 0 && u_axi.is_done(open[0])) begin
        void'(open.pop_front());
      end
    end
  endtask

  // An aged read waits for its turnaround with the write streams held, so a quiet bus of 10
  // cycles or more, with no READ to bank 3 since the last stream WRITE, means that it waits. A
  // wait counts only after a stream WRITE and while a read to bank 3 is presented and not yet
  // returned, because a refresh at any other time waits for no read.
  bit     aged_watch = 1'b0;
  bit     aged_stream_seen = 1'b0;
  int     aged_read = -1;
  int     aged_exercised = 0;
  longint aged_last_write = 0;
  longint aged_wait_start = 0;
  longint aged_next_tick = 0;
  longint aged_ref2 [$];
  longint aged_tick [$];

  always @(posedge clk_core) begin
    bit pending;
    bit quiet;
    if (aged_watch) begin
      #0.1;
      pending = aged_stream_seen && aged_read >= 0 && u_axi.tx_state[aged_read] != u_axi.TxQueued
                && !u_axi.is_done(aged_read);
      quiet = pending && cycle - aged_last_write >= 10 && u_dev.rd_time[3] < aged_last_write;
      if (u_dev.refpb_time[2] == cycle) begin
        aged_ref2.push_back(cycle);
        if (pending && cycle - aged_last_write >= 7 && u_dev.rd_time[3] < aged_last_write) begin
          aged_exercised++;
          $display("cycle %0d: refresh pointer moves to bank 3, %0d cycles into the aged read's wait", cycle,
                   cycle - aged_last_write);
        end
      end
      if (quiet && u_dev.pre_time[3] == cycle) begin
        miss($sformatf("aged refresh: PRE to bank 3 %0d cycles into the wait of its aged read, the due refresh must wait for the READ",
                       cycle - aged_last_write));
      end
      if (quiet && u_dev.refpb_time[3] == cycle) begin
        miss($sformatf("aged refresh: REFpb to bank 3 %0d cycles into the wait of its aged read, the due refresh must wait for the READ",
                       cycle - aged_last_write));
      end
      if (u_dev.rd_time[3] == cycle) begin
        aged_wait_start = aged_last_write;
      end
      if (u_dev.wr_time[2] == cycle || u_dev.wr_time[5] == cycle) begin
        aged_last_write = cycle;
        aged_stream_seen = 1'b1;
      end
      if (u_dev.next_tick != aged_next_tick) begin
        aged_tick.push_back(aged_next_tick);
        aged_next_tick = u_dev.next_tick;
      end
    end
  end

  // Aged entry against a due refresh of its bank. Critical write hits to banks 2 and 5 hold
  // back best-effort reads to bank 3 until each ages, one at a time, because a read needs the
  // bus free of writes for a turnaround of 26 cycles (tWTR programmed to 20). Each read is
  // presented so that it ages shortly before the refresh pointer moves from bank 2 to bank 3,
  // whose refresh is then due. The aged read's wait must hold that refresh until its READ.
  task automatic aged_against_refresh();
    int          t;
    int          trials;
    longint      start;
    longint      age_offset;
    longint      pointer_offset;
    longint      target;
    longint      last_tick;
    logic [31:0] value;
    int          shifts [8] = '{0, -4, 4, -8, 8, 0, -4, 4};
    localparam int AgedWtr = 20;
    localparam int Refi = 200;
    cfg_write(RegTiming1, timing1(3, AgedWtr, 2, 3, 1));
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0]);
    u_dev.set_timing(3, 3, 6, 2, 7, 3, AgedWtr, 2, 9, 18);
    write_stream_on = 1'b1;
    fork
      write_stream(2, 38);
      write_stream(5, 39);
    join_none
    aged_stream_seen = 1'b0;
    aged_read = -1;
    aged_watch = 1'b1;
    wait_cycles(450);

    // measure the first read's time to age and the pointer's time from a tick to bank 3
    start = cycle;
    t = u_axi.read(37, dram_address(3, 105, 0), 3, 0);
    aged_read = t;
    wait_done(t, 2000, "aged read");
    age_offset = aged_wait_start - start;
    pointer_offset = 0;
    foreach (aged_ref2[i]) begin
      last_tick = 0;
      foreach (aged_tick[j]) begin
        if (aged_tick[j] <= aged_ref2[i]) begin
          last_tick = aged_tick[j];
        end
      end
      if (last_tick > 0) begin
        pointer_offset = aged_ref2[i] - last_tick;
      end
    end
    $display("aged refresh: a read ages about %0d cycles after it is presented, bank 2 is refreshed %0d cycles after a tick",
             age_offset, pointer_offset);

    // Present each read to age about 12 cycles before the pointer moves, shifted to cover the
    // spread. A read ages some 13 cycles later than the first one did.
    trials = 0;
    foreach (shifts[k]) begin
      target = u_dev.next_tick + pointer_offset - 25 + shifts[k] - age_offset;
      while (target < cycle + 2) begin
        target += Refi;
      end
      wait_cycles(int'(target - cycle));
      t = u_axi.read(37, dram_address(3, 105, 2 + 2 * k), 3, 0);
      aged_read = t;
      wait_done(t, 2000, "aged read");
      trials++;
    end
    $display("aged refresh: the pointer moved to bank 3 during %0d of %0d aged reads' waits", aged_exercised, trials + 1);
    if (aged_exercised < 2) begin
      fail("aged refresh: the refresh of bank 3 came due during fewer than two aged waits, the case was not exercised");
    end
    write_stream_on = 1'b0;
    aged_watch = 1'b0;
    wait_idle();
    cfg_write(RegTiming1, timing1(3, 2, 2, 3, 1));
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0]);
    u_dev.set_timing(3, 3, 6, 2, 7, 3, 2, 2, 9, 18);
  endtask

  // two-unit critical writes to columns 0 to 31 of row 106 of one bank, three open at a time
  bit forced_stream_on [2] = '{1'b0, 1'b0};

  task automatic forced_stream(int index, int bank, int id, int qos);
    int open [$];
    int count;
    count = 0;
    while (forced_stream_on[index]) begin
      @(posedge clk_core);
      if (open.size() < 3) begin
        open.push_back(u_axi.write(id, dram_address(bank, 106, (count * 2) % 32), 7, qos));
        count++;
      end
      while (open.size() > 0 && u_axi.is_done(open[0])) begin
        void'(open.pop_front());
      end
    end
  endtask

  // Watch each aged read's READ against the forced refresh of the stream bank. With tWR equal to
  // tWTR, the forced PRE and the READ both become ready at the end of the turnaround of the last
  // WRITE. The PRE must go first, because the forced refresh ranks above the aged entry and is
  // exempt from its hold.
  bit     forced_watch = 1'b0;
  int     forced_bank = 0;
  int     forced_read_bank = 0;
  longint forced_read_present = -1;
  longint forced_last_write = 0;
  longint forced_bank_write = 0;
  longint forced_dev_tick = 0;
  longint forced_next_tick = 0;
  longint forced_phase = -1;
  longint forced_since = -1;
  longint forced_last_pre = -1;
  int     forced_exercised [2] = '{0, 0};

  always @(posedge clk_core) begin
    longint quiet;
    bit     pending;
    bit     aged;
    int     kind;
    if (forced_watch) begin
      #0.1;
      if (u_dev.next_tick != forced_next_tick) begin
        forced_dev_tick = forced_next_tick;
        forced_next_tick = u_dev.next_tick;
      end
      if (forced_phase >= 0 && cycle == forced_dev_tick + forced_phase) begin
        forced_since = cycle;
      end
      if (u_dev.refpb_time[forced_bank] == cycle) begin
        forced_since = -1;
      end
      if (u_dev.pre_time[forced_bank] == cycle && forced_since >= 0) begin
        forced_last_pre = cycle;
        quiet = cycle - forced_last_write;
        kind = (forced_read_bank == forced_bank) ? 1 : 0;

        // A read to P waits for its turnaround only once aged, since the forced refresh holds it
        // before, and only its hold stops the writes to P - 1 after the tick.
        if (forced_read_present >= 0 && cycle - forced_read_present >= 512 && quiet <= 27 && kind == 1 &&
            forced_last_write > forced_since + 3 && quiet >= 6) begin
          forced_exercised[kind]++;
          $display("cycle %0d: forced refresh: PRE of bank %0d %0d cycles into the wait of an aged read to bank %0d",
                   cycle, forced_bank, quiet, forced_read_bank);
        end
      end
      if (forced_read_present >= 0 && u_dev.rd_time[forced_read_bank] == cycle) begin
        quiet = cycle - forced_last_write;
        pending = forced_since >= 0 && forced_since <= forced_last_write + 20;
        aged = cycle - forced_read_present >= 512;
        if (aged && pending && quiet <= 27 && forced_last_pre <= forced_last_write) begin
          miss($sformatf("forced refresh: aged READ to bank %0d at the end of its turnaround, %0d cycles after the last WRITE, ahead of the forced refresh of bank %0d pending since cycle %0d",
                         forced_read_bank, quiet, forced_bank, forced_since));
        end

        // A read to another bank that was presented 545 cycles before has aged, and a READ in the
        // cycle after the forced PRE, both at the end of one turnaround, met it in the same pick.
        if (forced_read_bank != forced_bank && forced_last_pre > forced_last_write && cycle - forced_last_pre <= 2 &&
            forced_last_pre - forced_last_write >= 24 && forced_last_pre - forced_read_present >= 545) begin
          forced_exercised[0]++;
          $display("cycle %0d: forced refresh: PRE of bank %0d and the aged READ to bank %0d at the end of one turnaround",
                   cycle, forced_bank, forced_read_bank);
        end
        forced_read_present = -1;
      end
      for (int b = 0; b < 8; b++) begin
        if (u_dev.wr_time[b] == cycle) begin
          forced_last_write = cycle;
        end
      end
      if (u_dev.wr_time[forced_bank] == cycle) begin
        forced_bank_write = cycle;
      end
    end
  end

  // Forced refresh during aging. Critical writes that are due at once keep the refresh of their bank
  // P back until its credit reaches +8, after which P is refreshed, forced, at every tick. Writes to
  // a second bank keep the bus busy while P is refreshed, so that a best-effort read starves until
  // it ages near a tick. The aged read goes in turn to:
  //   another bank, with the second stream stopped shortly before the tick, so that the last WRITE
  //   goes to P and the forced PRE and the aged READ become ready in the same cycle (rank),
  //   P itself, aging just after the tick, so that its hold stops the second stream after the
  //   forced refresh has stopped the writes to P and the PRE is ready first (exemption).
  task automatic forced_against_aged();
    int          t;
    int          trials;
    longint      start;
    longint      target;
    logic [31:0] value;
    longint      age_offset;
    int          same [14] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    int          shifts [14] = '{0, 0, -4, -4, 4, 4, -8, -8, 8, 8, -2, -2, 2, 2};
    localparam int ForcedSlow = 20;
    localparam int ForcedRefi = 240;
    localparam int ForcedWindow = 400;
    watchdog_cycles = cycle + 25000;

    // tWR and tWTR equal, the window past the stream's deadline of 320, the second stream never due
    cfg_write(RegTiming1, timing1(ForcedSlow, ForcedSlow, 2, 3, 1));
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0]);
    u_dev.set_timing(3, 3, 6, 2, 7, ForcedSlow, ForcedSlow, 2, 9, 18);
    cfg_write(RegRefresh, ForcedRefi | (ForcedWindow << 16));
    u_dev.set_refi(ForcedRefi, u_dev.next_tick);
    cfg_write(RegDeadline0 + 16, 2000);
    forced_bank = u_dev.ref_counter;
    forced_stream_on = '{1'b1, 1'b1};
    fork
      forced_stream(0, forced_bank, 41, 8 + 6);
      forced_stream(1, (forced_bank + 7) % 8, 42, 8 + 4);
    join_none
    forced_last_write = cycle;
    forced_next_tick = u_dev.next_tick;
    forced_dev_tick = u_dev.next_tick - 200;
    forced_phase = -1;
    forced_watch = 1'b1;

    // Wait for the first refresh of P, which can only be forced. The controller's tick is found from
    // the last WRITE to P before each of the next four forced PREs, because the core reset earlier in
    // the run moved it against the device model's.
    start = cycle;
    while (!(u_dev.refpb_time[forced_bank] > start + 300)) begin
      wait_cycles(10);
      if (cycle - start > 20 * ForcedRefi) begin
        fail($sformatf("forced refresh: bank %0d was never refreshed under due critical writes", forced_bank));
        break;
      end
    end
    forced_phase = 0;
    for (int i = 0; i < 4; i++) begin
      do begin
        @(posedge clk_core);
        #0.2;
      end while (u_dev.pre_time[forced_bank] != cycle);
      if ((forced_bank_write - 2 - forced_dev_tick + 2 * ForcedRefi) % ForcedRefi > forced_phase) begin
        forced_phase = (forced_bank_write - 2 - forced_dev_tick + 2 * ForcedRefi) % ForcedRefi;
      end
    end
    $display("cycle %0d: forced refresh: bank %0d forced after %0d cycles of due critical writes, the controller ticks %0d cycles after the device model",
             cycle, forced_bank, cycle - start, forced_phase);

    // Measure the time to age on a read presented 120 cycles after a tick, which ages between two
    // ticks. Its hold stops the writes, and its READ follows the turnaround of the last one.
    target = forced_dev_tick + forced_phase + 120;
    while (target < cycle + 2) begin
      target += ForcedRefi;
    end
    wait_cycles(int'(target - cycle));
    t = u_axi.read(43, dram_address((forced_bank + 4) % 8, 105, 60), 3, 0);
    wait_done(t, 2000, "aged read");
    age_offset = u_dev.rd_time[(forced_bank + 4) % 8] - 27 - target;
    $display("cycle %0d: forced refresh: a read ages about %0d cycles after it is presented", cycle, age_offset);

    // Present each read to age 12 cycles before a tick of the controller, or 12 cycles after it for
    // P. An older entry can be stuck behind the refresh of P or P - 1 for up to 106 cycles after a
    // tick, and the interval of 240 places both times of presentation after that.
    trials = 0;
    foreach (shifts[k]) begin
      forced_read_bank = same[k] ? forced_bank : (forced_bank + 4) % 8;
      target = forced_dev_tick + forced_phase + 3 * ForcedRefi;
      wait_cycles(int'(target + (same[k] ? 12 : -12) - age_offset + shifts[k] - cycle));
      forced_read_present = cycle;
      t = u_axi.read(43, dram_address(forced_read_bank, same[k] ? 106 : 105, 40 + k), 3, 0);
      if (!same[k]) begin
        wait_cycles(int'(target - 60 - cycle));
        forced_stream_on[1] = 1'b0;
      end
      wait_done(t, 2000, "aged read against a forced refresh");
      $display("cycle %0d: forced refresh: read to bank %0d took %0d cycles, tick at %0d, its READ %0d cycles after the tick",
               cycle, forced_read_bank, read_latency(t), target, u_dev.rd_time[forced_read_bank] - target);
      if (!same[k]) begin
        forced_stream_on[1] = 1'b1;
        fork
          forced_stream(1, (forced_bank + 7) % 8, 42, 8 + 4);
        join_none
      end
      trials++;
    end
    forced_stream_on = '{1'b0, 1'b0};
    forced_watch = 1'b0;
    $display("forced refresh: the forced PRE went ahead of an aged READ to another bank %0d times and to its own bank %0d times in %0d trials",
             forced_exercised[0], forced_exercised[1], trials);
    if (forced_exercised[0] < 2 || forced_exercised[1] < 2) begin
      fail("forced refresh: the forced PRE met fewer than two aged READs of one of the two kinds, the case was not exercised");
    end
    wait_idle();
    cfg_write(RegDeadline0 + 16, 160);
    cfg_write(RegRefresh, 200 | (25 << 16));
    u_dev.set_refi(200, u_dev.next_tick);
    cfg_write(RegTiming1, timing1(3, 2, 2, 3, 1));
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0]);
    u_dev.set_timing(3, 3, 6, 2, 7, 3, 2, 2, 9, 18);
  endtask

  // stream critical row-hit reads to row 100 of one bank, until the time is up or stream_stop
  bit stream_stop = 1'b0;

  task automatic stream_critical(int bank, int cycles, int max_open = 8, int units = 8, int qos = 8 + 7);
    longint start;
    int     open [$];
    int     col;
    start = cycle;
    col = 0;
    while (cycle - start < cycles) begin
      @(posedge clk_core);
      if (!rst_core_n || stream_stop) begin
        break;
      end
      if (open.size() < max_open) begin
        open.push_back(u_axi.read(20 + col % 4, dram_address(bank, 100, (col * units) % 64), units * 4 - 1, qos));
        col++;
      end
      while (open.size() > 0 && u_axi.is_done(open[0])) begin
        void'(open.pop_front());
      end
    end
  endtask

  // print when each lane launched the last burst, against its READ and its first R beat
  function automatic void report_launch(int t);
    longint launch [4];
    launch[0] = u_lane0.last_launch;
    launch[1] = u_lane1.last_launch;
    launch[2] = u_lane2.last_launch;
    launch[3] = u_lane3.last_launch;
    for (int lane = 0; lane < 4; lane++) begin
      $display("lanes R7: lane %0d launched %0d cycles after the READ, %0d cycles before the first R beat", lane,
               launch[lane] - u_dev.last_rd_cycle, u_axi.tx_first[t] - launch[lane]);
    end
  endfunction

  // READ on the pins to the first R beat of a read alone: the trained pop time, four pops to the
  // second row write, the fill notice after its hold, and seven cycles from the notice to R
  function automatic longint read_return(logic [5:0] trained);
    return longint'(trained) + 4 + 1 + FillHold + 7;
  endfunction

  bit return_missed = 1'b0;

  // Compare an isolated read with the return time, once a run, so that one wrong hold does not
  // crowd the late step misses out of the report.
  function automatic void check_return(string name, longint latency, logic [5:0] trained);
    if (latency != read_return(trained) && !return_missed) begin
      return_missed = 1'b1;
      miss($sformatf("%s: READ on the pins to first R beat %0d cycles with trained latency %0d, expected %0d", name,
                     latency, trained, read_return(trained)));
    end
  endfunction

  // lane phases and skew, moved after training
  task automatic test_lanes();
    logic [63:0] seen;
    int          window;
    int          reads_before;
    logic [31:0] status;
    longint      latency [3];
    longint      offset;
    int          t;
    int          slverr_before;
    watchdog_cycles = 60000;
    lane_skew = '{0, 2, 1, 0};
    power_up();
    wait_ready();
    for (int bank = 0; bank < 8; bank++) begin
      void'(u_axi.write(40, dram_address(bank, 200, 0), 63, 0));
    end
    wait_idle();

    for (int step = 0; step < 3; step++) begin
      cfg_read(RegStatus, status);
      latency[step] = 0;
      for (int i = 0; i < 8; i++) begin
        t = u_axi.read(41, dram_address(i, 200, i * 2), 3, 0);
        wait_done(t, 1000, "isolated read");
        if (i > 0 && u_axi.tx_first[t] - u_dev.last_rd_cycle != latency[step]) begin
          fail($sformatf("lanes: READ to R latency %0d, earlier %0d with the same training",
                         u_axi.tx_first[t] - u_dev.last_rd_cycle, latency[step]));
        end
        latency[step] = u_axi.tx_first[t] - u_dev.last_rd_cycle;
      end
      $display("lanes: skew %0d %0d %0d %0d cycles, READ on the pins to first R beat %0d cycles (expected %0d), trained %0d",
               lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], latency[step], read_return(status[13:8]),
               status[13:8]);
      report_launch(t);
      check_return("lanes", latency[step], status[13:8]);
      if (step == 1 && latency[1] != latency[0]) begin
        fail("R6: read latency moved with the lanes although training did not run");
      end

      // R7: every beat is written at the trained pop time, whatever the lane phases
      if (step == 0) begin
        offset = latency[0] - longint'(status[13:8]);
      end else if (latency[step] - longint'(status[13:8]) != offset) begin
        fail($sformatf("R7: READ to R latency %0d with trained latency %0d, earlier %0d more than the trained latency",
                       latency[step], status[13:8], offset));
      end
      for (int bank = 0; bank < 8; bank++) begin
        void'(u_axi.read(42 + bank % 2, dram_address(bank, 200, 0), 63, 0));
      end
      wait_idle();
      cfg_read(RegStatus, status);
      if (status[StatusUnderflow]) begin
        fail($sformatf("lanes: underflow with skew %0d %0d %0d %0d", lane_skew[0], lane_skew[1], lane_skew[2],
                       lane_skew[3]));
      end

      // move within the trained margin, then retrain with the lanes spread
      if (step == 0) begin
        lane_skew = '{1, 0, 2, 2};
        wait (rd_clk[1]);
        rd_shift_ns[1] = 0.5;
        wait_cycles(20);
      end else if (step == 1) begin
        lane_skew = '{2, 0, 2, 1};
        wait (rd_clk[0]);
        rd_shift_ns[0] = 2.0;
        wait_cycles(20);
        cfg_write(RegCtrl, 1);
        wait_cycles(200);
        wait_ready();
      end
    end

    // two cycles beyond the trained pop time a read ends in SLVERR, never in shifted data
    lane_skew[3] = 4;
    slverr_before = u_axi.beats_slverr;
    t = u_axi.read(41, dram_address(3, 200, 8), 3, 0);
    u_axi.tx_may_err[t] = 1'b1;
    wait_done(t, 1000, "read with a late lane");
    cfg_read(RegStatus, status);
    $display("lanes: lane 3 two cycles late, %0d SLVERR beats, STATUS %08h", u_axi.beats_slverr - slverr_before,
             status);
    if (u_axi.beats_slverr == slverr_before || !status[StatusUnderflow]) begin
      fail("lanes: a beat missing at the pop time was not reported");
    end

    // retraining takes the late lane in
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    cfg_read(RegStatus, status);
    if (status[StatusUnderflow]) begin
      fail($sformatf("lanes: STATUS %08h, underflow not cleared by retraining", status));
    end
    t = u_axi.read(41, dram_address(3, 200, 12), 3, 0);
    wait_done(t, 1000, "isolated read after retraining");
    report_launch(t);
    $display("lanes: lane 3 at a skew of 4 cycles, READ on the pins to first R beat %0d cycles (expected %0d), trained %0d",
             u_axi.tx_first[t] - u_dev.last_rd_cycle, read_return(status[13:8]), status[13:8]);
    check_return("lanes, lane 3 at a skew of 4", u_axi.tx_first[t] - u_dev.last_rd_cycle, status[13:8]);
    if (u_axi.tx_first[t] - u_dev.last_rd_cycle - longint'(status[13:8]) != offset) begin
      fail($sformatf("R7: READ to R latency %0d with trained latency %0d after retraining",
                     u_axi.tx_first[t] - u_dev.last_rd_cycle, status[13:8]));
    end
    for (int bank = 0; bank < 8; bank++) begin
      void'(u_axi.read(42 + bank % 2, dram_address(bank, 200, 0), 63, 0));
    end
    wait_idle();

    // seventeen IDs at once: every read context in use, the last ID waits for one
    for (int round = 0; round < 3; round++) begin
      for (int id = 0; id < 17; id++) begin
        void'(u_axi.read(id, dram_address(id % 8, 200, (id * 3 + round) % 64), 7, (id % 3 == 0) ? 8 + 2 : 0));
      end
    end
    wait_idle(4000);

    // R round robin: sixteen IDs with every unit waiting in the read buffer while R is held
    u_axi.rready_hold = 1'b1;
    reads_before = u_dev.count_rd;
    for (int id = 0; id < 16; id++) begin
      void'(u_axi.read(id + 1, dram_address(id % 8, 200, id * 4 % 56), 31, 0));
    end
    while (u_dev.count_rd - reads_before < 128) begin
      @(posedge clk_core);
    end
    wait_cycles(60);
    u_axi.unit_ids.delete();
    u_axi.log_units = 1'b1;
    u_axi.rready_hold = 1'b0;
    wait_idle(4000);
    u_axi.log_units = 1'b0;

    // units picked before the other IDs were filled may come first
    window = -1;
    for (int first = 0; first <= 8 && window < 0; first++) begin
      seen = '0;
      for (int i = first; i < first + 16; i++) begin
        seen[u_axi.unit_ids[i]] = 1'b1;
      end
      if (seen[16:1] == '1) begin
        window = first;
      end
    end
    $display("lanes: R order of the first 24 units with 16 IDs ready: %p", u_axi.unit_ids[0:23]);
    if (window < 0) begin
      fail("R order: no 16 consecutive units among the first 24 take every ready ID once (round robin)");
    end
    lane_skew_case();
    if ($test$plusargs("overrun")) begin
      overrun_case();
    end
    retrain_read_case();
    long_delay_case();
    finish_test();
  endtask

  // Move the rising edges of one lane to phase_ns after the clk_core edges.
  task automatic place_lane_phase(int lane, real phase_ns);
    real offset;
    real shift;
    real period;
    period = real'(period_ps) / 1000.0;
    @(posedge rd_clk[lane]);
    offset = $realtime - last_core_edge;
    shift = phase_ns - offset;
    if (shift < 0.0) begin
      shift += period;
    end
    rd_shift_ns[lane] = shift;
    wait_cycles(4);
  endtask

  // Retrain and poll STATUS until training ends, with a miss instead of a failure, so that a
  // training that never ends does not stop the run.
  task automatic retrain_until_done(string name, int limit, output logic [31:0] status);
    longint start;
    cfg_write(RegCtrl, 1);
    wait_cycles(16);
    start = cycle;
    cfg_read(RegStatus, status);
    while (!status[StatusTrainDone] && cycle - start < limit) begin
      wait_cycles(16);
      cfg_read(RegStatus, status);
    end
    if (!status[StatusTrainDone]) begin
      miss($sformatf("%s: training did not end in %0d cycles (STATUS %08h)", name, limit, status));
    end
  endtask

  // PHY read delays of 28 to 31 cycles from the READ on the pins to the first beat, each lane
  // at a phase under half a cycle. The READ is on the pins from the edge before the device
  // model takes it. Training ends at the latest lane's delay plus 4, and reads return exact
  // data at the trained latency.
  task automatic long_delay_case();
    int          delays [4][4];
    real         phases [4];
    logic [31:0] status;
    int          expected;
    int          t;
    longint      latency;
    delays = '{'{28, 28, 28, 28}, '{29, 29, 29, 29}, '{30, 30, 30, 30}, '{29, 31, 30, 31}};
    phases = '{0.8, 1.7, 2.6, 3.4};
    wait_idle();
    for (int lane = 0; lane < 4; lane++) begin
      place_lane_phase(lane, phases[lane]);
    end
    for (int step = 0; step < 4; step++) begin
      expected = 0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_skew[lane] = delays[step][lane] - 1 - ReadLatency - PhyReadDelay;
        expected = (delays[step][lane] + 4 > expected) ? delays[step][lane] + 4 : expected;
      end
      wait_cycles(20);
      retrain_until_done("long delay", 2000, status);
      $display("long delay: READ to first beat %0d %0d %0d %0d cycles, STATUS %08h, trained latency %0d (expected %0d)",
               delays[step][0], delays[step][1], delays[step][2], delays[step][3], status, status[13:8], expected);
      if (!status[StatusTrainDone]) begin
        break;
      end
      if (int'(status[13:8]) != expected) begin
        miss($sformatf("long delay: trained latency %0d with the latest lane %0d cycles after the READ, expected %0d",
                       status[13:8], expected - 4, expected));
        break;
      end

      // an isolated read, then sixteen back-to-back units of one row
      t = u_axi.read(53, dram_address(step, 200, 8), 3, 0);
      wait_done(t, 1000, "long delay: isolated read");
      latency = u_axi.tx_first[t] - u_dev.last_rd_cycle;
      $display("long delay: READ on the pins to first R beat %0d cycles (expected %0d)", latency,
               read_return(status[13:8]));
      check_return("long delay", latency, status[13:8]);
      t = u_axi.read(53, dram_address(step + 4, 200, 0), 63, 0);
      wait_done(t, 2000, "long delay: read of sixteen units");
    end

    // lanes back to their usual delay
    lane_skew = '{0, 2, 1, 0};
    wait_cycles(20);
    retrain_until_done("long delay, back to the usual delay", 2000, status);
    u_axi.ready_cycle = cycle;
  endtask

  // core cycles of the last W handshake and of the last rise of BVALID on the configuration port
  longint cfg_w_cycle = 0;
  longint cfg_b_cycle = 0;
  longint cfg_edge_cycle = 0;
  bit     cfg_bvalid_seen = 1'b0;

  always @(posedge clk_cfg) begin
    if (cfg_wvalid && cfg_wready) begin
      cfg_w_cycle = cycle;
    end
    if (cfg_bvalid && !cfg_bvalid_seen) begin
      cfg_b_cycle = cfg_edge_cycle;
    end
    cfg_bvalid_seen = cfg_bvalid;
    cfg_edge_cycle = cycle;
  end

  // latest READ on the pins after the edge at which BVALID of a CTRL.RETRAIN write rises, and
  // after its W handshake with AW in the same cycle and BREADY high, from the interface
  // specification's CTRL row
  localparam int RetrainReadLimit = 5;
  localparam int RetrainReadLimitW = 7;

  // CTRL.RETRAIN written 0 to 23 cycles after the AR of a lone 4-beat read, with the AR at
  // either phase of clk_cfg, to a closed row and then to the row that a read just before it
  // opened. The read returns its data with OKAY, or its READ waits for the training.
  task automatic retrain_read_case();
    logic [31:0] status;
    int          t;
    int          slverr_before;
    int          reads_before;
    int          mrr_before;
    int          acts_before;
    int          errors;
    int          gap;
    longint      ar_cycle;
    longint      read_cycle;
    longint      latest;
    longint      latest_b;
    string       outcome;
    latest = -100;
    latest_b = -100;
    errors = 0;
    for (int try = 0; try < 48; try++) begin
      gap = try % 24;
      wait_idle();
      if (try >= 24) begin
        t = u_axi.read(54, dram_address(gap % 8, 200, 48 + gap % 8), 3, 0);
        wait_done(t, 1000, "retrain read: read that opens the row");
      end
      @(posedge clk_core);
      if (cfg_phase != gap[1]) begin
        @(posedge clk_core);
      end
      slverr_before = u_axi.beats_slverr;
      reads_before = u_dev.count_rd;
      mrr_before = u_dev.count_mrr;
      acts_before = u_dev.count_act;
      t = u_axi.read(54, dram_address(gap % 8, 200, 16 + gap), 3, 0);
      u_axi.tx_may_err[t] = 1'b1;
      do begin
        @(posedge clk_core);
      end while (!(axi_arvalid && axi_arready));
      ar_cycle = cycle;
      wait_cycles(gap);
      cfg_write(RegCtrl, 1);
      wait_done(t, 3000, "retrain read");
      read_cycle = u_dev.last_rd_cycle;
      if (u_dev.count_rd == reads_before) begin
        outcome = "no READ";
      end else if (u_dev.count_mrr > mrr_before && u_dev.last_mrr_cycle < read_cycle) begin
        outcome = "READ after the training";
      end else begin
        outcome = $sformatf("READ %0d cycles after the W handshake and %0d after BVALID rose", read_cycle - cfg_w_cycle,
                            read_cycle - cfg_b_cycle);
        latest = (read_cycle - cfg_w_cycle > latest) ? read_cycle - cfg_w_cycle : latest;
        latest_b = (read_cycle - cfg_b_cycle > latest_b) ? read_cycle - cfg_b_cycle : latest_b;
      end
      if (u_axi.beats_slverr != slverr_before) begin
        errors++;
        outcome = {outcome, $sformatf(", %0d SLVERR beats", u_axi.beats_slverr - slverr_before)};
      end
      $display("retrain read: %s, CTRL written %0d cycles after the AR, W handshake %0d cycles after it, %s",
               (u_dev.count_act == acts_before) ? "row open" : "row closed", gap, cfg_w_cycle - ar_cycle, outcome);
      retrain_until_done("retrain read", 2000, status);
    end
    $display("retrain read: latest READ on the pins %0d cycles after BVALID rose (at most %0d) and %0d after the W handshake (at most %0d), %0d reads with SLVERR",
             latest_b, RetrainReadLimit, latest, RetrainReadLimitW, errors);
    if (errors > 0) begin
      miss($sformatf("retrain read: %0d of 48 lone reads ended in SLVERR around a CTRL.RETRAIN write", errors));
    end
    if (latest_b > RetrainReadLimit) begin
      miss($sformatf("retrain read: a READ on the pins %0d cycles after BVALID of CTRL.RETRAIN rose, expected at most %0d",
                     latest_b, RetrainReadLimit));
    end
    if (latest > RetrainReadLimitW) begin
      miss($sformatf("retrain read: a READ on the pins %0d cycles after the W handshake of CTRL.RETRAIN, expected at most %0d",
                     latest, RetrainReadLimitW));
    end
    u_axi.ready_cycle = cycle;
  endtask

  // beat counts of the skew case at the device, the lane pins and R

  bit          count_beats = 1'b0;
  logic [18:0] sent_beats [4][$];
  realtime     sent_time [4][$];
  logic [15:0] pin_beats [4][$];
  logic [16:0] r_beats [4][$];
  int          mrr_beats [4] = '{0, 0, 0, 0};
  real         lane_phase_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  real         lane_delay_ns [4] = '{0.0, 0.0, 0.0, 0.0};

  // The monitors wake only while the beats are counted, so the other runs do not pay for them.

  // take each device burst per lane, marked as READ or MRR, and split each R beat into its lanes
  always begin
    wait (count_beats);
    @(posedge clk_core);
    if (burst_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 4; k++) begin
          sent_beats[lane].push_back({burst_cycle != u_dev.last_mrr_cycle, 2'(k), burst_data[k*64 + (lane + 4)*8 +: 8],
                                      burst_data[k*64 + lane*8 +: 8]});
          sent_time[lane].push_back($realtime);
        end
      end
    end
    if (axi_rvalid && axi_rready && rst_core_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        r_beats[lane].push_back({axi_rresp == RespOkay, axi_rdata[(lane + 4)*8 +: 8], axi_rdata[lane*8 +: 8]});
      end
    end
  end

  // count the beats on each lane's pins at the capturing edge
  for (genvar lane = 0; lane < 4; lane++) begin : g_pin_beats
    always begin
      logic [18:0] sent;
      realtime     taken;
      wait (count_beats);
      @(posedge rd_clk[lane]);
      lane_phase_ns[lane] = $realtime - last_core_edge;
      if (lane_valid[lane]) begin
        if (sent_beats[lane].size() == 0) begin
          miss($sformatf("skew: lane %0d drove %04h with no beat sent to it", lane, lane_data[lane]));
          pin_beats[lane].push_back(lane_data[lane]);
        end else begin
          sent = sent_beats[lane].pop_front();
          taken = sent_time[lane].pop_front();
          if (lane_data[lane] !== sent[15:0]) begin
            miss($sformatf("skew: lane %0d drove %04h where the device sent %04h (beat %0d)", lane, lane_data[lane],
                           sent[15:0], sent[17:16]));
          end
          if (!sent[18]) begin
            mrr_beats[lane]++;
          end else begin
            pin_beats[lane].push_back(lane_data[lane]);
            if (sent[17:16] == 2'd0) begin
              lane_delay_ns[lane] = $realtime - taken;
            end
          end
        end
      end
    end
  end

  // skew step kinds
  localparam int SkewTrain = 0;
  localparam int SkewMove  = 1;
  localparam int SkewLate  = 2;
  localparam int SkewAfter = 3;

  longint skew_offset = 0;
  int     skew_trained = 0;
  longint skew_latency = 0;
  int     skew_total [4] = '{0, 0, 0, 0};

  // One step of the skew case. The lanes move while the bus is idle, then one isolated read
  // measures the latency and a 16-unit row-hit stream of one ID fills the lane buffers. The
  // single ID in one row keeps R in the order of the READs on the pins, so the beats of every
  // lane can be matched one by one.
  task automatic skew_step(string name, int kind, int skew [4], int shift_lane = -1, real shift_ns = 0.0);
    logic [31:0] status;
    int          t;
    int          reads_before;
    int          slverr_before;
    int          okay;
    int          errors;
    int          first_mismatch;
    longint      latency;
    real         earliest;
    real         latest;
    string       phases;
    string       counts;
    string       outcome;

    wait_idle();
    lane_skew = skew;
    if (shift_lane >= 0) begin
      wait (rd_clk[shift_lane]);
      rd_shift_ns[shift_lane] = shift_ns;
    end
    wait_cycles(20);
    if (kind == SkewTrain) begin
      cfg_write(RegCtrl, 1);
      wait_cycles(200);
      wait_ready();
    end
    reads_before = u_dev.count_rd;
    slverr_before = u_axi.beats_slverr;

    // isolated read, then the stream
    latency = -1;
    if (kind != SkewLate) begin
      t = u_axi.read(51, dram_address(6, 220, 0), 3, 0);
      wait_done(t, 1000, {"skew: isolated read, step ", name});
      latency = u_axi.tx_first[t] - u_dev.last_rd_cycle;
    end
    for (int col = 0; col < 16; col += 4) begin
      t = u_axi.read(51, dram_address(6, 220, col), 15, 0);
      u_axi.tx_may_err[t] = (kind == SkewLate);
    end
    wait_idle();
    wait_cycles(32);
    cfg_read(RegStatus, status);

    // beats sent, driven and returned, lane by lane and in order
    okay = 0;
    errors = 0;
    counts = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (sent_beats[lane].size() != 0) begin
        miss($sformatf("skew %s: lane %0d left %0d sent beats undriven", name, lane, sent_beats[lane].size()));
      end
      if (pin_beats[lane].size() != 4 * (u_dev.count_rd - reads_before)) begin
        miss($sformatf("skew %s: lane %0d drove %0d read beats for %0d READs", name, lane, pin_beats[lane].size(),
                       u_dev.count_rd - reads_before));
      end
      if (r_beats[lane].size() != pin_beats[lane].size()) begin
        miss($sformatf("skew %s: lane %0d has %0d beats on the pins and %0d on R, a beat was lost or repeated", name,
                       lane, pin_beats[lane].size(), r_beats[lane].size()));
      end
      first_mismatch = -1;
      for (int i = 0; i < r_beats[lane].size() && i < pin_beats[lane].size(); i++) begin
        if (r_beats[lane][i][16] && r_beats[lane][i][15:0] != pin_beats[lane][i] && first_mismatch < 0) begin
          first_mismatch = i;
        end
      end
      if (first_mismatch >= 0) begin
        miss($sformatf("skew %s: lane %0d beat %0d is %04h on R and %04h on the pins, a beat was lost or repeated",
                       name, lane, first_mismatch, r_beats[lane][first_mismatch][15:0],
                       pin_beats[lane][first_mismatch]));
      end
      counts = {counts, $sformatf(" %4d", int'(pin_beats[lane].size()))};
      skew_total[lane] += pin_beats[lane].size();
    end
    foreach (r_beats[0][i]) begin
      if (r_beats[0][i][16]) begin
        okay++;
      end else begin
        errors++;
      end
    end

    // what the specification gives for this move
    case (kind)
      SkewTrain: begin
        if (skew_latency == 0) begin
          skew_offset = latency - longint'(status[13:8]);
        end else if (latency - longint'(status[13:8]) != skew_offset) begin
          miss($sformatf("skew %s: READ to R %0d with trained latency %0d, expected %0d more", name, latency,
                         status[13:8], skew_offset));
        end
        outcome = "exact, retrained";
      end
      SkewMove: begin
        if (int'(status[13:8]) != skew_trained || latency != skew_latency) begin
          miss($sformatf("skew %s: trained latency %0d, READ to R %0d after a move within the window, expected %0d and %0d",
                         name, status[13:8], latency, skew_trained, skew_latency));
        end
        outcome = "exact, same latency";
      end
      SkewLate: begin
        if (errors == 0 || !status[StatusUnderflow] || !status[StatusTrainDone] ||
            int'(status[13:8]) != skew_trained + 2) begin
          miss($sformatf("skew %s: %0d SLVERR beats, STATUS %08h, expected SLVERR, lane_underflow and retraining to %0d",
                         name, errors, status, skew_trained + 2));
        end
        outcome = "SLVERR, retrained by itself";
      end
      default: begin
        if (!status[StatusUnderflow] || latency - longint'(status[13:8]) != skew_offset) begin
          miss($sformatf("skew %s: STATUS %08h, READ to R %0d, expected the sticky lane_underflow and %0d more",
                         name, status, latency, skew_offset));
        end
        outcome = "exact after retraining";
      end
    endcase
    if (kind != SkewLate && (errors != 0 || u_axi.beats_slverr != slverr_before)) begin
      miss($sformatf("skew %s: %0d SLVERR beats with the lanes inside the trained window", name, errors));
    end
    if (kind != SkewLate && kind != SkewAfter && status[StatusUnderflow]) begin
      miss($sformatf("skew %s: STATUS %08h shows a lane error inside the trained window", name, status));
    end
    skew_trained = int'(status[13:8]);
    if (latency >= 0) begin
      skew_latency = latency;
    end

    // print the row
    earliest = lane_delay_ns[0];
    latest = lane_delay_ns[0];
    phases = "";
    for (int lane = 0; lane < 4; lane++) begin
      earliest = (lane_delay_ns[lane] < earliest) ? lane_delay_ns[lane] : earliest;
      latest = (lane_delay_ns[lane] > latest) ? lane_delay_ns[lane] : latest;
      phases = {phases, $sformatf(" %3.0f", lane_phase_ns[lane] * 360.0 / period_ns)};
    end
    $display("skew: %-4s  %-13s  %-15s  %-19s  %7d  %9s  %-19s  %6d  %8d  %3d  %s", name,
             $sformatf("%0d %0d %0d %0d", skew[0], skew[1], skew[2], skew[3]), phases.substr(1, phases.len() - 1),
             $sformatf("%5.2f, %4.2f", latest - earliest, (latest - earliest) / period_ns), int'(status[13:8]),
             (latency < 0) ? "-" : $sformatf("%0d", latency), counts.substr(1, counts.len() - 1), okay, errors,
             mrr_beats[0], outcome);

    // start the next count
    for (int lane = 0; lane < 4; lane++) begin
      pin_beats[lane].delete();
      r_beats[lane].delete();
      mrr_beats[lane] = 0;
    end
  endtask

  // distinct lane phases at skews of 0, 1 and 2 cycles, moved after training
  task automatic lane_skew_case();
    for (int col = 0; col < 16; col += 4) begin
      void'(u_axi.write(50, dram_address(6, 220, col), 15, 0));
    end
    wait_idle();
    count_beats = 1'b1;
    $display("skew: step  skew (cycles)  phase (degrees)  spread (ns, cycles)  trained  READ to R  pin beats L0-L3      R OKAY  R SLVERR  MRR  outcome");

    // lanes level, then one lane a cycle later than training and another phase
    skew_step("A", SkewTrain, '{1, 1, 1, 1});
    skew_step("B", SkewMove, '{1, 2, 0, 1}, 3, 0.5);

    // one cycle of skew
    skew_step("C", SkewTrain, '{0, 1, 1, 0});
    skew_step("D", SkewMove, '{1, 2, 1, 0});

    // two cycles of skew, then the latest lane one and two cycles later than training
    skew_step("E", SkewTrain, '{0, 2, 1, 0});
    skew_step("F", SkewMove, '{1, 3, 1, 1});
    skew_step("G", SkewLate, '{2, 4, 2, 2});
    skew_step("H", SkewAfter, '{2, 4, 2, 2});

    // lanes almost two cycles apart, retrained, which clears the sticky error, then all one cycle later
    skew_step("I", SkewTrain, '{0, 1, 2, 0});
    skew_step("J", SkewMove, '{1, 2, 3, 1});
    count_beats = 1'b0;
    $display("skew: %0d %0d %0d %0d read beats on the pins of lanes 0 to 3 in all steps", skew_total[0],
             skew_total[1], skew_total[2], skew_total[3]);
  endtask

  // overrun of one lane buffer three ways, each followed by an exact trained read
  task automatic overrun_case();
    logic [31:0] status;
    longint      offset;
    longint      latency;
    int          t;
    int          slverr_before;
    int          trained;
    longint      start;

    // train with the lanes at distinct phases and two cycles of skew
    lane_skew = '{0, 2, 1, 0};
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    for (int bank = 0; bank < 8; bank++) begin
      void'(u_axi.write(44, dram_address(bank, 210, 0), 31, 0));
    end
    wait_idle();
    cfg_read(RegStatus, status);
    trained = int'(status[13:8]);
    if (status[StatusUnderflow]) begin
      fail($sformatf("overrun: STATUS %08h shows a lane error before the overrun", status));
    end
    t = u_axi.read(45, dram_address(2, 210, 4), 3, 0);
    wait_done(t, 1000, "overrun: read before the overrun");
    offset = u_axi.tx_first[t] - u_dev.last_rd_cycle - longint'(trained);
    $display("overrun: skew %0d %0d %0d %0d, trained latency %0d, READ to R %0d cycles", lane_skew[0], lane_skew[1],
             lane_skew[2], lane_skew[3], trained, u_axi.tx_first[t] - u_dev.last_rd_cycle);

    // send twelve stray beats into lane 2 with no read in flight
    u_lane2.stray_beats = 12;
    start = cycle;
    status = '0;
    while (!status[StatusUnderflow] && cycle - start < 400) begin
      cfg_read(RegStatus, status);
    end
    $display("overrun: 12 stray beats on lane 2, STATUS %08h after %0d cycles", status, cycle - start);
    if (!status[StatusUnderflow]) begin
      fail("overrun: twelve stray beats on one lane were not reported in STATUS.lane_underflow");
    end

    // the lanes retrain by themselves, and the next read is exact at the old latency
    start = cycle;
    status = '0;
    while (!status[StatusTrainDone] && cycle - start < 2000) begin
      cfg_read(RegStatus, status);
    end
    if (!status[StatusTrainDone] || !status[StatusUnderflow] || int'(status[13:8]) != trained) begin
      fail($sformatf("overrun: STATUS %08h after retraining, expected train_done, lane_underflow and latency %0d",
                     status, trained));
    end
    slverr_before = u_axi.beats_slverr;
    t = u_axi.read(45, dram_address(5, 210, 8), 3, 0);
    wait_done(t, 1000, "overrun: first read after the overrun");
    latency = u_axi.tx_first[t] - u_dev.last_rd_cycle;
    $display("overrun: first read after retraining, READ to R %0d cycles, trained %0d", latency, status[13:8]);
    report_launch(t);
    if (latency - longint'(status[13:8]) != offset) begin
      fail($sformatf("overrun: READ to R latency %0d after the overrun, expected %0d", latency,
                     offset + longint'(status[13:8])));
    end
    for (int bank = 0; bank < 8; bank++) begin
      void'(u_axi.read(46, dram_address(bank, 210, 0), 31, 0));
    end
    wait_idle();
    if (u_axi.beats_slverr != slverr_before) begin
      fail("overrun: SLVERR on reads issued after the retraining");
    end

    // stray beats that overrun lane 2 under a read end it in SLVERR, never in other data
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    slverr_before = u_axi.beats_slverr;
    t = u_axi.read(47, dram_address(6, 210, 0), 31, 0);
    u_axi.tx_may_err[t] = 1'b1;
    wait_pin_command(3'b101);
    u_lane2.stray_beats = 16;
    wait_done(t, 2000, "overrun: read under the overrun");
    cfg_read(RegStatus, status);
    $display("overrun: 16 stray beats on lane 2 from the first READ, %0d SLVERR beats, STATUS %08h",
             u_axi.beats_slverr - slverr_before, status);
    if (u_axi.beats_slverr == slverr_before || !status[StatusUnderflow]) begin
      fail("overrun: an overrun under a read was not reported as SLVERR and in STATUS");
    end

    // clear the error by retraining
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    cfg_read(RegStatus, status);
    if (status[StatusUnderflow]) begin
      fail($sformatf("overrun: STATUS %08h, lane_underflow not cleared by retraining", status));
    end
    t = u_axi.read(45, dram_address(1, 210, 12), 3, 0);
    wait_done(t, 1000, "overrun: read after clearing");
    wait_idle();

    // Lane 2 moves four cycles early under a read stream. Its beats then wait longer than the
    // buffer can hold while the pops advance, so the overrun shows only against the read pointer
    // that the synchronized write pointer saw.
    lane_skew = '{4, 6, 5, 4};
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    lane_skew[2] = 1;
    wait_cycles(20);
    slverr_before = u_axi.beats_slverr;
    for (int bank = 0; bank < 8; bank++) begin
      t = u_axi.read(48, dram_address(bank, 210, 0), 31, 0);
      u_axi.tx_may_err[t] = 1'b1;
    end
    wait_idle();
    cfg_read(RegStatus, status);
    $display("overrun: lane 2 four cycles early under a read stream, %0d SLVERR beats, STATUS %08h",
             u_axi.beats_slverr - slverr_before, status);
    if (u_axi.beats_slverr == slverr_before || !status[StatusUnderflow]) begin
      fail("overrun: a lane four cycles early under a read stream was not reported as SLVERR and in STATUS");
    end

    // the next trained read is exact again once the lane is back
    lane_skew[2] = 5;
    wait_cycles(20);
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    t = u_axi.read(45, dram_address(4, 210, 12), 3, 0);
    wait_done(t, 1000, "overrun: read after the early lane");
    cfg_read(RegStatus, status);
    if (status[StatusUnderflow] || u_axi.tx_first[t] - u_dev.last_rd_cycle - longint'(status[13:8]) != offset) begin
      fail($sformatf("overrun: STATUS %08h, READ to R latency %0d after retraining the early lane", status,
                     u_axi.tx_first[t] - u_dev.last_rd_cycle));
    end
    wait_idle();
    late_step_cases();
  endtask

  // late pointer steps of lane 2 under a read stream

  // lane 2 this many cycles ahead of training runs its writes one lap ahead of the pops
  localparam int LateLead = 4;

  int late_column = 0;

  // Move the rising edges of one lane to 0.25 ns before the clk_core edges, where a late edge
  // of the lane model lands 0.25 ns after them.
  task automatic place_lane_edges(int lane);
    real offset;
    real shift;
    real period;
    period = real'(period_ps) / 1000.0;
    @(posedge rd_clk[lane]);
    offset = $realtime - last_core_edge;
    shift = period - EdgeMoveNs / 2.0 - offset;
    if (shift < 0.0) begin
      shift += period;
    end
    rd_shift_ns[lane] = shift;
    wait_cycles(4);
  endtask

  // Judge every R beat of one unit of a read and of the unit after it. A wrong beat must carry
  // SLVERR, whose data is zero, and the lane fault must show in STATUS.
  task automatic judge_units(string name, int t, int unit);
    string       beats;
    int          okay_wrong;
    int          slverr;
    int          seen;
    logic [31:0] status;
    okay_wrong = 0;
    slverr = 0;
    seen = 0;
    beats = "";

    // the units before are exact, and the later ones exact where OKAY
    foreach (u_axi.judged_beats[i]) begin
      if (u_axi.judged_beats[i].t == t && u_axi.judged_beats[i].beat / 4 != unit &&
          u_axi.judged_beats[i].beat / 4 != unit + 1 &&
          (u_axi.judged_beats[i].resp == RespOkay ? u_axi.judged_beats[i].wrong : u_axi.judged_beats[i].beat / 4 < unit)) begin
        miss($sformatf("late step %s: beat %0d of the read, outside units %0d and %0d, RRESP %0d, data wrong %0b", name,
                       u_axi.judged_beats[i].beat, unit, unit + 1, u_axi.judged_beats[i].resp,
                       u_axi.judged_beats[i].wrong));
      end
    end
    foreach (u_axi.judged_beats[i]) begin
      if (u_axi.judged_beats[i].t == t && u_axi.judged_beats[i].beat / 4 >= unit &&
          u_axi.judged_beats[i].beat / 4 <= unit + 1) begin
        seen++;
        if (u_axi.judged_beats[i].resp != RespOkay) begin
          slverr++;
        end else if (u_axi.judged_beats[i].wrong) begin
          okay_wrong++;
        end
        beats = {beats, (u_axi.judged_beats[i].beat % 4 == 0) ? " " : "",
                 u_axi.judged_beats[i].resp != RespOkay ? "E" : (u_axi.judged_beats[i].wrong ? "W" : "o")};
      end
    end
    cfg_read(RegStatus, status);
    $display("late step %s: units %0d and %0d on R:%s (o exact, E SLVERR, W OKAY with wrong data), STATUS %08h",
             name, unit, unit + 1, beats, status);
    if (seen != 8) begin
      miss($sformatf("late step %s: %0d beats of units %0d and %0d were judged, expected 8", name, seen, unit, unit + 1));
    end
    if (okay_wrong > 0) begin
      miss($sformatf("late step %s: %0d beats of units %0d and %0d returned OKAY with wrong data", name, okay_wrong,
                     unit, unit + 1));
    end
    if (okay_wrong + slverr == 0) begin
      miss($sformatf("late step %s: units %0d and %0d returned exact data, the case was not exercised", name, unit,
                     unit + 1));
    end
    if (!status[StatusUnderflow]) begin
      miss($sformatf("late step %s: STATUS %08h, the overrun was not reported in lane_underflow", name, status));
    end
  endtask

  // Four READs in a row with lane 2 a lap ahead, so the third burst overwrites the first unit's
  // beats around their pops. The plan moves the edges of those four writes, 1 for after the pop.
  task automatic late_step(string name, bit plan [4]);
    int          t;
    int          base_skew;
    logic [31:0] status;
    wait_idle();
    base_skew = lane_skew[2];
    lane_skew[2] = base_skew - LateLead;
    wait_cycles(20);
    u_axi.judged_beats.delete();
    u_lane2.plan_burst = u_lane2.count_bursts + 3;
    u_lane2.edge_plan = '{plan[0], plan[1], plan[2], plan[3]};
    t = u_axi.read(49, dram_address(7, 214, late_column), 15, 0);
    late_column = (late_column + 4) % 64;
    u_axi.tx_may_err[t] = 1'b1;
    u_axi.tx_judged[t] = 1'b1;
    wait_done(t, 2000, {"late step ", name});
    judge_units(name, t, 0);

    // lane 2 back in place and trained again
    lane_skew[2] = base_skew;
    u_lane2.plan_burst = -1;
    wait_cycles(20);
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    cfg_read(RegStatus, status);
    if (status[StatusUnderflow]) begin
      fail($sformatf("late step %s: STATUS %08h, lane_underflow not cleared by retraining", name, status));
    end
  endtask

  // CTRL.RETRAIN during a read stream, with lane 2 a lap ahead and every edge just after a pop,
  // so nothing is overwritten until eight stray beats follow the last burst. The last of them
  // comes before the pop of that burst's last beat, whose overrun shows in the quiesce state.
  task automatic retrain_step();
    int          t;
    int          base_skew;
    int          reads_before;
    int          bursts_before;
    int          last_unit;
    wait_idle();
    base_skew = lane_skew[2];
    lane_skew[2] = base_skew - LateLead;
    u_lane2.plan_late = 1'b1;
    wait_cycles(20);
    u_axi.judged_beats.delete();
    reads_before = u_dev.count_rd;
    bursts_before = u_lane2.count_bursts;
    t = u_axi.read(49, dram_address(7, 215, 0), 127, 0);
    u_axi.tx_may_err[t] = 1'b1;
    u_axi.tx_judged[t] = 1'b1;
    while (u_dev.count_rd - reads_before < 4) begin
      @(posedge clk_core);
    end
    u_lane2.edge_plan = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
    u_lane2.plan_strays = 1'b1;
    u_lane2.strays_after_bursts = 1'b1;
    u_lane2.stray_beats = 8;
    cfg_write(RegCtrl, 1);
    wait_done(t, 4000, "late step retrain");
    last_unit = u_lane2.plan_start - bursts_before - 1;
    $display("late step retrain: unit %0d of 32 was the last READ before the quiesce", last_unit);
    judge_units("retrain", t, last_unit);
    u_lane2.plan_late = 1'b0;
    u_lane2.strays_after_bursts = 1'b0;
    lane_skew[2] = base_skew;
    wait_cycles(20);
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
  endtask

  // An overrun of lane 2 right behind the calibration burst only restarts the training.
  task automatic training_overrun_step(int trained);
    int          mrr_before;
    int          t;
    logic [31:0] status;
    wait_idle();
    mrr_before = u_dev.count_mrr;
    cfg_write(RegCtrl, 1);
    while (u_dev.count_mrr == mrr_before) begin
      @(posedge clk_core);
    end
    u_lane2.stray_beats = 12;
    wait_cycles(200);
    wait_ready();
    cfg_read(RegStatus, status);
    $display("late step training: %0d MRR for one retraining with 12 stray beats behind the calibration burst, STATUS %08h",
             u_dev.count_mrr - mrr_before, status);
    if (u_dev.count_mrr - mrr_before < 2) begin
      miss("late step training: an overrun behind the calibration burst did not restart the training");
    end
    if (status[StatusUnderflow] || !status[StatusTrainDone] || int'(status[13:8]) != trained) begin
      miss($sformatf("late step training: STATUS %08h, expected train_done, no lane_underflow and latency %0d",
                     status, trained));
    end
    t = u_axi.read(45, dram_address(3, 214, 60), 3, 0);
    wait_done(t, 1000, "late step training: read after the training");
  endtask

  // overrun cases with the lane 2 write edges placed around the pops
  task automatic late_step_cases();
    logic [31:0] status;
    int          trained;
    lane_skew = '{4, 6, 5, 4};
    place_lane_edges(2);
    cfg_write(RegCtrl, 1);
    wait_cycles(200);
    wait_ready();
    for (int col = 0; col < 64; col += 16) begin
      void'(u_axi.write(44, dram_address(7, 214, col), 63, 0));
      void'(u_axi.write(44, dram_address(7, 215, col), 63, 0));
    end
    wait_idle();
    cfg_read(RegStatus, status);
    trained = int'(status[13:8]);
    $display("late step: lane 2 edges 0.25 ns before clk_core, skew %0d %0d %0d %0d, trained latency %0d", lane_skew[0],
             lane_skew[1], lane_skew[2], lane_skew[3], trained);
    late_step("a", '{1'b1, 1'b0, 1'b0, 1'b0});
    late_step("b", '{1'b1, 1'b1, 1'b1, 1'b0});
    late_step("c", '{1'b1, 1'b1, 1'b1, 1'b1});
    retrain_step();
    training_overrun_step(trained);
  endtask

  task automatic test_overrun();
    watchdog_cycles = 40000;
    power_up();
    wait_ready();
    overrun_case();
    finish_test();
  endtask

  // A write of 1 to CTRL whose W handshake comes a few cycles after the calibration MRR of the
  // training that an earlier write started, while that training measures. The second write must
  // lead to a training whose MRR leaves after it. The bus is idle, so that no read is in flight.
  task automatic retrain_during_training();
    localparam int Limit = 2000;
    int          mrr_before;
    longint      mrr_cycle;
    longint      write_cycle;
    logic [31:0] value;
    for (int delay = 0; delay < 12; delay += 2) begin
      mrr_before = u_dev.count_mrr;
      cfg_write(RegCtrl, 1);
      while (u_dev.count_mrr == mrr_before) begin
        @(posedge clk_core);
      end
      mrr_cycle = cycle;
      wait_cycles(delay);
      cfg_write(RegCtrl, 1);
      write_cycle = cfg_w_cycle;
      mrr_before = u_dev.count_mrr;
      if (write_cycle - mrr_cycle < 0) begin
        fail("retrain during training: the second write came before the MRR, the case was not exercised");
      end
      while (u_dev.count_mrr == mrr_before && cycle - write_cycle < Limit) begin
        @(posedge clk_core);
      end
      if (u_dev.count_mrr == mrr_before) begin
        cfg_read(RegStatus, value);
        miss($sformatf("retrain during training: W of CTRL 1 %0d cycles after the MRR, no MRR in the %0d cycles after it (STATUS %08h)",
                       write_cycle - mrr_cycle, Limit, value));
        break;
      end
      $display("retrain during training: W of CTRL 1 %0d cycles after the MRR, next MRR %0d cycles after the W",
               write_cycle - mrr_cycle, cycle - write_cycle);
      wait_ready();
    end
    cfg_expect(RegCtrl, 0, "retrain during training, trained again");
  endtask

  // R10: tREFI under the sustained workload, timing values through UPDATE
  task automatic test_timing_update();
    int          counts [8];
    longint      start;
    logic [31:0] value;
    localparam int NewRefi = 134;
    localparam int Intervals = 24;
    watchdog_cycles = 50000;
    power_up();
    stream_on = 1'b1;
    wait_ready();
    wait_cycles(5000);

    // new refresh interval, taken at the next tick
    cfg_write(RegRefresh, NewRefi | (25 << 16));
    start = cycle + ResetRefi + 16;
    u_dev.set_refi(NewRefi, start);
    wait_cycles(ResetRefi + 16);
    for (int b = 0; b < 8; b++) begin
      counts[b] = u_dev.refpb_bank[b];
    end
    wait_cycles(Intervals * NewRefi);
    for (int b = 0; b < 8; b++) begin
      $display("timing update: bank %0d refreshed %0d times in %0d new intervals", b,
               u_dev.refpb_bank[b] - counts[b], Intervals);
      if (u_dev.refpb_bank[b] - counts[b] < Intervals - 9) begin
        fail($sformatf("timing update: bank %0d refreshed at the old rate", b));
      end
    end

    // slower device timing through the update handshake, under load
    cfg_write(RegTiming0, timing0(5, 5, 10, 3, 16));
    cfg_write(RegTiming1, timing1(5, 3, 3, 3, 1));
    cfg_write(RegTiming2, 32'(12) | (32'(24) << 5));
    start = cycle;
    cfg_write(RegUpdate, 1);
    do begin
      cfg_read(RegUpdate, value);
      if (cycle - start > 3000) begin
        fail("timing update: UPDATE still pending under load");
      end
    end while (value[0]);
    cfg_read(RegStatus, value);
    if (value[StatusUpdPending]) begin
      fail("timing update: STATUS shows the update pending after UPDATE cleared");
    end
    u_dev.set_timing(5, 5, 10, 3, 16, 5, 3, 3, 12, 24);
    $display("timing update: taken %0d cycles after the request", cycle - start);

    // Row misses in every bank under the new values, dense enough for tRRD of 3 and a tFAW of
    // 16 that binds, since four activates at tRRD span only 9 cycles.
    stream_on = 1'b0;
    wait_idle();
    retrain_during_training();
    u_dev.faw_tightest = 1000;
    u_dev.rrd_tightest = 1000;
    traffic_row_base = 120;
    traffic_rows = 6;
    traffic_cols = 64;
    traffic_max_units = 1;
    traffic_rate_percent = 90;
    traffic_write_percent = 30;
    traffic_max_open = 24;
    traffic_id_base = 40;
    traffic_on = 1'b1;
    wait_cycles(2000);
    traffic_on = 1'b0;
    $display("timing update: closest activates %0d cycles apart, five activates within %0d cycles (tRRD 3, tFAW 16)",
             u_dev.rrd_tightest, u_dev.faw_tightest);
    if (u_dev.rrd_tightest > 3 || u_dev.faw_tightest > 16) begin
      fail("timing update: the activates never came close to tRRD and tFAW, the case was not exercised");
    end
    finish_test();
  endtask

  // camera pass-through and the register map, with each reset alone
  task automatic test_camera();
    logic [31:0] value;
    logic [31:0] address;
    logic [31:0] width;
    logic [31:0] reset_value;
    logic [31:0] rw_address [5] = '{RegTiming0, RegTiming1, RegTiming2, RegRefresh, RegUrgent};
    logic [31:0] rw_width [5] = '{32'h01FF_FFFF, 32'h01FF_FFFF, 32'h0000_03FF, 32'h0FFF_FFFF, 32'h0000_0FFF};
    int          deadlines [8] = '{40, 60, 80, 120, 160, 240, 320, 480};
    watchdog_cycles = 8000;
    power_up();
    wait_cycles(20);

    // reset values
    cfg_expect(RegCtrl, 0, "reset value");
    cfg_expect(RegStatus, 0, "reset value");
    cfg_expect(RegTiming0, timing0(3, 3, 6, 2, 7), "reset value");
    cfg_expect(RegTiming1, timing1(3, 2, 2, 3, 1), "reset value");
    cfg_expect(RegTiming2, 32'(9) | (32'(18) << 5), "reset value");
    cfg_expect(RegUpdate, 0, "reset value");
    cfg_expect(RegRefresh, ResetRefi | (25 << 16), "reset value");
    cfg_expect(RegUrgent, 16, "reset value");
    for (int i = 0; i < 8; i++) begin
      cfg_expect(RegDeadline0 + 32'(i * 4), 32'(deadlines[i]), "reset value");
    end
    cfg_expect(RegStatRefresh, 0, "reset value");
    cfg_expect(RegStatForced, 0, "reset value");
    cfg_expect(RegStatMiss, 0, "reset value");
    cfg_expect(32'h08, 0, "unmapped");
    cfg_expect(32'h30, 0, "unmapped");
    cfg_expect(32'hFC, 0, "unmapped");

    // field widths, byte strobes, address aliasing and read-only registers
    cfg_write(RegDeadline0 + 12, 32'hFFFF_FFFF);
    cfg_expect(RegDeadline0 + 12, 32'h0000_0FFF, "field width");
    cfg_write(RegDeadline0 + 12, 32'h0000_0A55, 4'b0001);
    cfg_expect(RegDeadline0 + 12, 32'h0000_0F55, "byte strobe");
    cfg_write(32'h1234_5600 | RegUrgent, 32'h0000_0123);
    cfg_expect(RegUrgent, 32'h0000_0123, "upper address bits ignored");
    cfg_write(RegTiming0, 32'hFFFF_FFFF);
    cfg_expect(RegTiming0, 32'h01FF_FFFF, "field width");
    cfg_write(RegTiming0, timing0(3, 3, 6, 2, 7));
    cfg_write(RegRefresh, 32'hFFFF_FFFF);
    cfg_expect(RegRefresh, 32'h0FFF_FFFF, "field width");

    // ref_window holds twelve bits, each on its own and each cleared alone
    cfg_write(RegRefresh, 32'h0FFF_0000);
    cfg_expect(RegRefresh, 32'h0FFF_0000, "ref_window all ones");
    for (int k = 0; k < 12; k++) begin
      cfg_write(RegRefresh, ResetRefi | (32'd1 << (16 + k)));
      cfg_expect(RegRefresh, ResetRefi | (32'd1 << (16 + k)), $sformatf("ref_window walking one, bit %0d", k));
      cfg_write(RegRefresh, ResetRefi | (32'h0FFF_0000 & ~(32'd1 << (16 + k))));
      cfg_expect(RegRefresh, ResetRefi | (32'h0FFF_0000 & ~(32'd1 << (16 + k))),
                 $sformatf("ref_window walking zero, bit %0d", k));
    end
    cfg_write(RegRefresh, ResetRefi | (25 << 16));
    cfg_write(RegStatus, 32'hFFFF_FFFF);
    cfg_write(RegStatMiss, 32'hFFFF_FFFF);
    cfg_expect(RegStatus, 0, "read-only");
    cfg_expect(RegStatMiss, 0, "read-only");
    cfg_write(RegDeadline0 + 12, 120);
    cfg_write(RegUrgent, 16);

    // every bit of every read-write field takes both values, then the reset value comes back
    for (int r = 0; r < 13; r++) begin
      address = (r < 8) ? RegDeadline0 + 32'(r * 4) : rw_address[r - 8];
      width = (r < 8) ? 32'h0000_0FFF : rw_width[r - 8];
      cfg_read(address, reset_value);
      cfg_write(address, 32'hAAAA_AAAA);
      cfg_expect(address, 32'hAAAA_AAAA & width, "alternate bits");
      cfg_write(address, 32'h5555_5555);
      cfg_expect(address, 32'h5555_5555 & width, "alternate bits");
      cfg_write(address, 32'hFFFF_FFFF, 4'b1010);
      cfg_expect(address, 32'hFF55_FF55 & width, "byte strobes");
      cfg_write(address, 32'h0000_0000, 4'b0101);
      cfg_expect(address, 32'hFF00_FF00 & width, "byte strobes");
      cfg_write(address, reset_value);
    end

    // each reset alone, the stream keeps its latency
    wait_cycles(200);
    core_reset_pulse(10, 1.9, 4.4, ResetEither);
    wait_cycles(200);
    cfg_write(RegDeadline0, 99);
    @(posedge clk_cfg);
    #6.1 rst_cfg_n = 1'b0;
    wait_cycles(14);
    #3.0 rst_cfg_n = 1'b1;
    wait_cycles(20);
    cfg_expect(RegDeadline0, 40, "after configuration reset");
    @(posedge clk_core);
    #2.8 rst_phy_n = 1'b0;
    wait_cycles(10);
    #0.9 rst_phy_n = 1'b1;
    wait_cycles(300);
    if (u_cam.transfers < 500) begin
      fail($sformatf("camera: only %0d transfers", u_cam.transfers));
    end
    if (u_cam.held_cycles < 100) begin
      fail($sformatf("camera: data hold checked in only %0d cycles", u_cam.held_cycles));
    end
    finish_test();
  endtask

  // same-address order
  // A best-effort write follows its ID's critical write in AW order through the rings. Row
  // misses of one bank fill the tracker, and a timing update then stops the refill until they
  // have all been served, so the critical write units of ID 20 and a best-effort write of the
  // same ID over the last eight of them queue in their rings meanwhile. When the refill
  // resumes, the tracker is empty and takes the critical heads as fast as the ring's SRAM gives
  // them and best-effort heads in the cycles between, so only the best-effort write's barrier
  // keeps it behind the critical units still in the ring. The region is read back after both B
  // responses.
  task automatic ring_barrier();
    int          t_slow [24];
    int          t_crit;
    int          t_best;
    int          t_check;
    longint      start;
    longint      queued;
    logic [31:0] value;

    // fill the tracker with row misses of bank 4, sixteen best-effort and eight critical
    for (int i = 0; i < 24; i++) begin
      t_slow[i] = u_axi.write(i < 16 ? 23 : 24, dram_address(4, 80 + i, 0), 3, i < 16 ? 0 : 8 + 7);
    end
    while (u_axi.tx_wlast[t_slow[23]] < 0) begin
      @(posedge clk_core);
    end
    wait_cycles(10);

    // stop the refill, then queue the critical write and the best-effort write behind it
    start = cycle;
    cfg_write(RegUpdate, 1);
    t_crit = u_axi.write(20, dram_address(5, 50, 0), 95, 8 + 7);
    t_best = u_axi.write(20, dram_address(5, 50, 16), 31, 0);
    while (u_axi.tx_wlast[t_best] < 0) begin
      @(posedge clk_core);
    end
    wait_cycles(4);
    queued = cycle;
    cfg_read(RegUpdate, value);
    $display("cycle %0d: barrier: 24 critical units of ID 20 and 8 best-effort units over the last 8 queued %0d cycles after a timing update behind 24 row misses, UPDATE %0d",
             cycle, queued - start, value[0]);
    if (!value[0] || u_dev.wr_time[5] >= start) begin
      fail("barrier: the refill resumed or a WRITE to bank 5 went out before the best-effort write was queued, the case was not exercised");
    end

    // both answered, the best-effort data last
    do begin
      cfg_read(RegUpdate, value);
    end while (value[0] && cycle - start < 600);
    $display("cycle %0d: barrier: UPDATE reads %0d %0d cycles after it was written", cycle, value[0], cycle - start);
    wait_done(t_best, 3000, "best-effort write behind its ID's critical write");
    wait_idle();
    t_check = u_axi.read(22, dram_address(5, 50, 12), 47, 0);
    wait_done(t_check, 3000, "read back over both writes");
  endtask

  // Illegal reads among critical reads of one ID that keep the critical read ring full, so
  // that the last unit of a legal read often waits in the enqueue register when an illegal read
  // behind it is chopped. Every beat of an illegal read must be SLVERR with zero data, and every
  // legal read must return exactly, in its ID's order.
  task automatic illegal_read_case();
    localparam int Reads = 240;
    localparam int StallLimit = 2000;
    int     t;
    int     bank;
    int     row;
    int     kind;
    int     illegal;
    int     held;
    int     checked;
    longint last_accept;

    // write the region, so that every legal beat is checked
    for (int b = 0; b < 8; b++) begin
      for (int r = 230; r < 233; r++) begin
        void'(u_axi.write(53, dram_address(b, r, 0), 15, 0));
      end
    end
    wait_idle();
    checked = u_axi.beats_checked;

    // keep four reads queued on AR, one in ten illegal
    illegal = 0;
    held = 0;
    last_accept = cycle;
    for (int i = 0; i < Reads && cycle - last_accept < StallLimit; i++) begin
      while (u_axi.ar_queue.size() >= 4 && cycle - last_accept < StallLimit) begin
        @(posedge clk_core);
        if (axi_arvalid && axi_arready) begin
          last_accept = cycle;
        end else if (axi_arvalid) begin
          held++;
        end
      end
      bank = traffic_random(8);
      row = 230 + traffic_random(3);
      if (i % 10 == 9) begin
        kind = (i / 10) % 3;
        t = u_axi.read(52, dram_address(bank, row, traffic_random(3)), kind == 0 ? 0 : kind == 1 ? 3 : 7, 8);
        u_axi.tx_request[t].size = kind == 0 ? 3'd2 : 3'd3;
        u_axi.tx_request[t].burst = kind == 1 ? 2'd0 : kind == 2 ? 2'd2 : 2'd1;
        illegal++;
      end else begin
        void'(u_axi.read(52, dram_address(bank, row, traffic_random(3), traffic_random(4)), traffic_random(8), 8));
      end
    end

    // every read answered, none stalled behind a lost unit
    while (!u_axi.idle() && cycle - last_accept < StallLimit) begin
      @(posedge clk_core);
      if (axi_rvalid && axi_rready) begin
        last_accept = cycle;
      end
    end
    $display("hazard illegal reads: %0d of %0d reads illegal, AR held back for %0d cycles, %0d legal beats checked",
             illegal, Reads, held, u_axi.beats_checked - checked);
    if (!u_axi.idle()) begin
      miss($sformatf("illegal reads: %0d reads of ID 52 not answered %0d cycles after the last progress",
                     u_axi.outstanding(), StallLimit));
    end else if (held < 100) begin
      fail("illegal reads: AR was never held back, the critical read ring did not fill, the case was not exercised");
    end
  endtask

  // critical one-unit writes to new rows of bank 4, at most held_limit open
  int held_limit = 0;
  int held_col = 0;
  int held_open [$];

  always @(posedge clk_core) begin
    for (int i = held_open.size() - 1; i >= 0; i--) begin
      if (u_axi.is_done(held_open[i])) begin
        held_open.delete(i);
      end
    end
    if (held_limit > 0 && rst_core_n && held_open.size() < held_limit && u_axi.aw_queue.size() < 2) begin
      held_open.push_back(u_axi.write(held_col % 4, dram_address(4, 2000 + held_col % 1000, held_col % 64), 3, 8 + 7));
      held_col++;
    end
  end

  task automatic test_hazard();
    int          checked;
    int          t_other;
    int          t_stream;
    int          t_write;
    int          t_read;
    int          t_first;
    int          t_second;
    int          passed;
    longint      opened;
    longint      stream_end;
    longint      bound;
    logic [31:0] stat_miss;
    logic [31:0] stat_miss_before;
    logic [63:0] data;
    logic [31:0] deadline;
    localparam int AgeLimit = 512;
    localparam int M7Urgent = 83;
    localparam int M7Deadline = 120;
    localparam int M7Stream = 900;
    watchdog_cycles = 50000;
    power_up();
    wait_ready();
    ring_barrier();

    // C1: an urgent critical read waits on an older best-effort write that a row-hit stream holds back
    for (int variant = 0; variant < 3; variant++) begin
      t_stream = u_axi.read(10, dram_address(3 + variant, 9, 0), 255, 0);
      wait_cycles(6);
      u_dev.watch(3 + variant, 7, 5);
      checked = u_axi.beats_checked;
      t_write = u_axi.write(11, dram_address(3 + variant, 7, 5), 3, variant == 2 ? 8 : 0);
      if (variant == 1) begin
        for (int k = 0; k < 4; k++) begin
          u_axi.set_beat(t_write, k, u_axi.random_data(), 8'h5A ^ 8'(k));
        end
      end
      while (u_axi.tx_wlast[t_write] < 0) begin
        @(posedge clk_core);
      end
      wait_cycles(20);
      t_read = u_axi.read(12, dram_address(3 + variant, 7, 5), 3, variant == 2 ? 0 : 8);
      u_axi.expect_after(t_read, t_write);
      wait_done(t_read, 3000, "critical read behind a same-address write");
      wait_idle();

      // both were in the block at once, the WRITE went first and the read saw its data
      if (u_axi.tx_accept[t_read] >= u_axi.tx_done[t_write]) begin
        fail("C1: the read was accepted after the write's B, the case was not exercised");
      end
      if (u_dev.watch_write < 0 || u_dev.watch_read < 0 || u_dev.watch_read <= u_dev.watch_write) begin
        fail($sformatf("C1: READ at cycle %0d, the older WRITE to the same unit at cycle %0d", u_dev.watch_read,
                       u_dev.watch_write));
      end
      if (u_axi.beats_checked - checked < 4 + 256) begin
        fail("C1: the read's data was not checked against the write");
      end

      // the chopper may first cut the 64-unit read ahead of it
      if (variant < 2 && read_latency(t_read) > 2 * 65 + 40 + 60) begin
        fail($sformatf("C1: critical read took %0d cycles behind the older write", read_latency(t_read)));
      end
      $display("hazard C1: variant %0d, read %0d cycles, write B %0d cycles after its AW, WRITE %0d and READ %0d on the pins",
               variant, read_latency(t_read), write_latency(t_write), u_dev.watch_write, u_dev.watch_read);
    end

    // M5: two reads and then a critical write at one address, all in the tracker behind older
    // critical row misses. The write turns urgent and holds its bank once its link clears, so
    // only the link of the second read keeps the first read ahead of it.
    for (int i = 0; i < 10; i++) begin
      void'(u_axi.read(33, dram_address(2, 50 + i, 0), 3, 8 + 7));
    end
    u_dev.watch(2, 44, 3);
    t_first = u_axi.read(30, dram_address(2, 44, 3), 3, 0);
    t_second = u_axi.read(31, dram_address(2, 44, 3), 3, 8 + 7);
    u_axi.expect_before_writes(t_first);
    u_axi.expect_before_writes(t_second);
    while (u_axi.tx_state[t_second] != u_axi.TxAccepted && !u_axi.is_done(t_second)) begin
      @(posedge clk_core);
    end
    wait_cycles(30);
    if (u_axi.is_done(t_first) || u_axi.is_done(t_second)) begin
      fail("M5: a read finished before the write arrived, the case was not exercised");
    end
    t_write = u_axi.write(32, dram_address(2, 44, 3), 3, 8);
    while (u_axi.tx_wlast[t_write] < 0) begin
      @(posedge clk_core);
    end
    if (u_dev.watch_reads > 0) begin
      fail("M5: a READ of the address issued before the write arrived, the case was not exercised");
    end
    wait_idle();
    $display("hazard M5: %0d READs before the WRITE at cycle %0d", u_dev.watch_reads_at_write, u_dev.watch_write);
    if (u_dev.watch_reads_at_write != 2) begin
      fail($sformatf("M5: %0d of the two older reads issued before the write", u_dev.watch_reads_at_write));
    end

    // M7: an urgent critical write linked to an older best-effort read in an open row. Critical
    // row hits to another bank rank above the read, so only the urgency it inherits from the
    // write lets it go first. URGENT is raised to S + 1 for one link, so the deadline must hold.
    cfg_write(RegUrgent, M7Urgent);
    cfg_read(RegStatMiss, stat_miss_before);

    // Open the row with a critical write under the row hits, because an idle bus would pull in
    // a refresh that closes it again. The write waits for its urgency to turn the bus around.
    stream_end = cycle + M7Stream;
    fork
      stream_critical(7, M7Stream, 4, 4, 8 + 7);
    join_none
    wait_cycles(80);
    t_first = u_axi.write(40, dram_address(5, 45, 6), 3, 8 + 3);
    wait_done(t_first, 1000, "M7 write that opens the row");
    opened = u_dev.act_time[5];

    // put the best-effort read behind the row hits
    u_dev.watch(5, 45, 6);
    t_read = u_axi.read(41, dram_address(5, 45, 6), 3, 0);
    u_axi.expect_before_writes(t_read);
    while (u_axi.tx_state[t_read] != u_axi.TxAccepted && !u_axi.is_done(t_read)) begin
      @(posedge clk_core);
    end
    passed = u_dev.count_rd;
    wait_cycles(40);
    passed = u_dev.count_rd - passed;
    $display("hazard M7: best-effort read passed by %0d critical row hits in 40 cycles", passed);
    if (u_dev.watch_reads > 0 || passed < 6) begin
      fail("M7: the best-effort read was not held back by the critical row hits, the case was not exercised");
    end

    // add the urgent critical write at the read's address
    t_write = u_axi.write(42, dram_address(5, 45, 6), 3, 8 + 3);
    wait_done(t_write, 2000, "M7 critical write");
    wait_done(t_read, 2000, "M7 best-effort read");
    cfg_read(RegStatMiss, stat_miss);

    // last beat to the chopper 1, chop 2, ring 2, stage 4, the write's urgency, inheritance 1,
    // flags 1, tCCD 3, to the pins 2
    bound = 9 + (M7Deadline - M7Urgent) + 1 + 1 + 3 + 2;
    $display("hazard M7: READ %0d and WRITE %0d cycles after the write's last beat (READ bound %0d), write B %0d cycles, %0d late column commands",
             u_dev.watch_read - u_axi.tx_wlast[t_write], u_dev.watch_write - u_axi.tx_wlast[t_write], bound,
             write_latency(t_write), stat_miss[15:0] - stat_miss_before[15:0]);
    if (u_dev.act_time[5] != opened) begin
      fail("M7: bank 5 was activated again during the case, the row was not open, the case was not exercised");
    end
    if (u_axi.tx_wlast[t_write] + bound + 100 > stream_end) begin
      fail("M7: the critical row hits ended before the write turned urgent, the case was not exercised");
    end
    if (u_dev.watch_reads != 1 || u_dev.watch_reads_at_write != 1 || u_dev.watch_write <= u_dev.watch_read) begin
      fail($sformatf("M7: %0d READs of the address, %0d before the critical WRITE at cycle %0d", u_dev.watch_reads,
                     u_dev.watch_reads_at_write, u_dev.watch_write));
    end
    for (int k = 0; k < 4; k++) begin
      if (u_axi.beat_expect[u_axi.tx_base[t_read] + k] != u_axi.ExpectExact ||
          u_axi.beat_data[u_axi.tx_base[t_read] + k] == u_axi.beat_data[u_axi.tx_base[t_write] + k]) begin
        fail($sformatf("M7: beat %0d of the read was not checked against the old data", k));
      end
    end
    if (u_dev.watch_read - u_axi.tx_wlast[t_write] > bound) begin
      miss($sformatf("M7: the older read's READ came %0d cycles after the write's last beat, the bound is %0d",
                     u_dev.watch_read - u_axi.tx_wlast[t_write], bound));
    end

    // AW skid 1, W 4, chop 2, ring 2, stage 4, the deadline, B 2
    if (write_latency(t_write) > 1 + 4 + 2 + 2 + 4 + M7Deadline + 2) begin
      miss($sformatf("M7: critical write took %0d cycles to B, the bound is %0d", write_latency(t_write),
                     1 + 4 + 2 + 2 + 4 + M7Deadline + 2));
    end
    if (stat_miss[15:0] != stat_miss_before[15:0]) begin
      miss($sformatf("M7: %0d critical column commands issued after their deadline",
                     stat_miss[15:0] - stat_miss_before[15:0]));
    end
    wait_idle();
    cfg_write(RegUrgent, 16);

    // same ID, same address: the later write wins
    t_first = u_axi.write(20, dram_address(1, 33, 8), 3, 8 + 2);
    t_second = u_axi.write(20, dram_address(1, 33, 8), 3, 0);
    for (int k = 0; k < 4; k++) begin
      u_axi.set_beat(t_second, k, u_axi.random_data(), 8'hF0);
    end
    wait_idle();
    void'(u_axi.read(21, dram_address(1, 33, 8), 3, 0));
    t_first = u_axi.write(22, dram_address(2, 34, 9), 7, 0);
    t_second = u_axi.write(22, dram_address(2, 34, 9), 7, 8 + 1);
    wait_idle();
    void'(u_axi.read(23, dram_address(2, 34, 9), 7, 8));
    wait_idle();

    // R3: a critical write joins its ID's best-effort write still queued, while another ID's
    // critical write passes through the critical ring. Critical row misses to bank 4, faster
    // than the device, keep the tracker full, so the best-effort write of ID 61 can enter only
    // once aged, AGE_LIMIT cycles after its data. The second pass keeps 28 of them open, so the
    // B table is mostly in use.
    cfg_read(RegDeadline0 + 32'(4 * 7), deadline);
    cfg_write(RegDeadline0 + 32'(4 * 7), 4095);
    for (int pass = 0; pass < 2; pass++) begin
      held_limit = pass ? 28 : 22;
      wait_cycles(100);
      t_first = u_axi.write(61, dram_address(6, 41, 17 + pass), 3, 0);
      t_other = u_axi.write(62, dram_address(3, 42, 1), 3, 8 + 1);
      wait_done(t_other, 1000, "critical write of another ID");
      t_second = u_axi.write(61, dram_address(6, 41, 17 + pass), 3, 8 + 1);
      while (u_axi.tx_wlast[t_second] < 0) begin
        @(posedge clk_core);
      end
      wait_cycles(60);
      $display("cycle %0d: R3 pass %0d, %0d critical writes open, %0d of ID 61's two writes answered %0d cycles after the best-effort write's data",
               cycle, pass, held_open.size(), int'(u_axi.is_done(t_first)) + int'(u_axi.is_done(t_second)),
               cycle - u_axi.tx_wlast[t_first]);

      // The best-effort write goes to an idle bank, so only the full tracker keeps it out, and
      // only until it ages.
      if (u_axi.is_done(t_first) || u_axi.is_done(t_second) || cycle - u_axi.tx_wlast[t_first] >= AgeLimit) begin
        fail("R3: a write of ID 61 finished, or its best-effort write could have aged, while the critical stream should hold it, the case was not exercised");
      end
      held_limit = 0;
      wait_idle();
      if (u_axi.tx_done[t_first] >= u_axi.tx_done[t_second]) begin
        fail("R3: write B responses of one ID out of AW order");
      end
      void'(u_axi.read(63, dram_address(6, 41, 17 + pass), 3, 0));
      wait_idle();
    end
    cfg_write(RegDeadline0 + 32'(4 * 7), deadline);

    // a read racing a write to the same address gets one of the two
    void'(u_axi.read(24, dram_address(0, 35, 0), 255, 0));
    void'(u_axi.read(25, dram_address(0, 36, 4), 3, 0));
    t_write = u_axi.write(26, dram_address(0, 36, 4), 3, 8);
    wait_idle();
    void'(u_axi.read(27, dram_address(0, 36, 4), 3, 0));
    wait_idle();
    illegal_read_case();
    finish_test();
  endtask

  // read back a region with exact data and no lane fault after a short reset
  task automatic check_lanes_clean(string which, int trial);
    int          checked;
    logic [31:0] status;
    checked = u_axi.beats_checked;
    verify_region(300, 1, 16, 42);
    cfg_read(RegStatus, status);
    $display("C2: %s reset %0d, %0d beats read back exactly, STATUS %08h", which, trial,
             u_axi.beats_checked - checked, status);
    if (u_axi.beats_checked - checked < 8 * 4 * 16) begin
      fail($sformatf("C2: only %0d beats read back after the %s reset", u_axi.beats_checked - checked, which));
    end
    if (status[StatusUnderflow]) begin
      fail($sformatf("C2: lane fault after the %s reset (STATUS %08h)", which, status));
    end
  endtask

  // a three-cycle core reset right after a READ or during write data
  task automatic test_short_reset();
    int     cut_before;
    int     t;
    watchdog_cycles = 50000;
    power_up();
    wait_ready();
    for (int bank = 0; bank < 4; bank++) begin
      void'(u_axi.write(40, dram_address(bank, 300, 0), 63, 0));
    end
    wait_idle();

    // C2: core reset for cycles 1 to 3 after a READ, its burst still returns into the lanes
    for (int trial = 0; trial < 3; trial++) begin
      void'(u_axi.read(41, dram_address(trial, 300, 0), 63, 0));
      wait_pin_command(3'b101);
      #(0.5 + 2.8 * trial) rst_core_n = 1'b0;
      u_dev.next_reset = ResetWarm;
      wait_cycles(3);
      #0.4 rst_core_n = 1'b1;
      $display("cycle %0d: C2: three-cycle core reset after a READ", cycle);
      wait_ready();
      check_lanes_clean("core", trial);
    end

    // C2: PHY reset of 1 to 3 cycles right after a READ
    for (int trial = 0; trial < 3; trial++) begin
      void'(u_axi.read(45, dram_address(trial + 3, 300, 0), 63, 0));
      wait_pin_command(3'b101);
      #(0.9 + 2.1 * trial) rst_phy_n = 1'b0;
      u_axi.allow_read_errors();
      for (int k = 0; k <= trial; k++) begin
        wait_cycles(1);
        u_axi.allow_read_errors();
      end
      #1.3 rst_phy_n = 1'b1;
      for (int k = 0; k < 6; k++) begin
        wait_cycles(1);
        u_axi.allow_read_errors();
      end
      $display("cycle %0d: C2: %0d-cycle PHY reset after a READ", cycle, trial + 1);
      wait_idle();
      wait_ready();
      check_lanes_clean("PHY", trial);
    end

    // reset while write data is on the pins
    for (int trial = 0; trial < 2; trial++) begin
      cut_before = u_dev.count_cut_beats;
      t = u_axi.write(43, dram_address(4 + trial, 300, 10), 15, 0);
      wait_pin_command(3'b001);
      wait_cycles(3 + trial);
      #2.7 rst_core_n = 1'b0;
      u_dev.next_reset = ResetWarm;
      wait_cycles(3);
      #1.1 rst_core_n = 1'b1;
      $display("cycle %0d: three-cycle core reset during write data", cycle);
      wait_ready();
      if (u_dev.count_cut_beats == cut_before) begin
        fail("short reset: no write beat was cut, the reset missed the burst");
      end
      t = u_axi.write(44, dram_address(4 + trial, 300, 10), 15, 0);
      wait_idle();
      verify_region(300, 1, 16, 42);
    end
    finish_test();
  endtask

  // run, each test in a process of its own to keep the simulator's processes small
  bit started = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = longint'(period_ns * 1000.0 + 0.5);
      half_low_ps = period_ps / 2;
      half_high_ps = period_ps - half_low_ps;
    end

    // lane 0 rises with the falling edge of clk_core, which saves simulation time
    rd_phase_ns[0] = real'(half_high_ps) / 1000.0;
    fork
      core_clock();
      lane_clock(0);
      lane_clock(1);
      lane_clock(2);
      lane_clock(3);
    join_none
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk_core period %0d ps", test_name, period_ps);
    if (!(test_name inside {"workload", "random", "reset_core", "reset_cfg", "reset_phy", "deadline", "refresh",
                            "lanes", "timing_update", "camera", "hazard", "short_reset", "overrun"})) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") test_workload();
  end

  initial begin
    wait (started);
    if (test_name == "random") test_random();
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") test_reset_core();
  end

  initial begin
    wait (started);
    if (test_name == "reset_cfg") test_reset_cfg();
  end

  initial begin
    wait (started);
    if (test_name == "reset_phy") test_reset_phy();
  end

  initial begin
    wait (started);
    if (test_name == "deadline") test_deadline();
  end

  initial begin
    wait (started);
    if (test_name == "refresh") test_refresh();
  end

  initial begin
    wait (started);
    if (test_name == "lanes") test_lanes();
  end

  initial begin
    wait (started);
    if (test_name == "timing_update") test_timing_update();
  end

  initial begin
    wait (started);
    if (test_name == "camera") test_camera();
  end

  initial begin
    wait (started);
    if (test_name == "hazard") test_hazard();
  end

  initial begin
    wait (started);
    if (test_name == "short_reset") test_short_reset();
  end

  initial begin
    wait (started);
    if (test_name == "overrun") test_overrun();
  end

endmodule
