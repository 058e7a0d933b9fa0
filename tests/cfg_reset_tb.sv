// Configuration reset at a clock edge

`timescale 1ns/1ps

// register file behind its reset synchronizer, wired as in alstonite_dmc
module cfg_reset_unit
  import dmc_pkg::*;
(
  input  logic                     clk_cfg,
  input  logic                     rst_cfg_n,
  input  logic [31:0]              awaddr,
  input  logic                     awvalid,
  output logic                     awready,
  input  logic [31:0]              wdata,
  input  logic                     wvalid,
  output logic                     wready,
  output logic                     bvalid,
  input  logic [31:0]              araddr,
  input  logic                     arvalid,
  output logic                     arready,
  output logic [31:0]              rdata,
  output logic                     rvalid,
  output timing_t                  timing,
  output logic [15:0]              t_refi,
  output logic [DeadlineWidth-1:0] ref_window,
  output logic [DeadlineWidth-1:0] urgent,
  output logic [DeadlineWidth-1:0] deadline [Deadlines],
  output logic                     upd_pending,
  output logic                     retrain,
  output logic                     warm_start
);

  logic       cfg_rst_n;
  logic [1:0] bresp;
  logic [1:0] rresp;

  dmc_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (1'b0),
    .rst_out_n (cfg_rst_n)
  );

  dmc_cfg u_cfg (
    .clk                (clk_cfg),
    .rst_n              (cfg_rst_n),
    .cfg_awaddr         (awaddr),
    .cfg_awprot         (3'd0),
    .cfg_awvalid        (awvalid),
    .cfg_awready        (awready),
    .cfg_wdata          (wdata),
    .cfg_wstrb          (4'hF),
    .cfg_wvalid         (wvalid),
    .cfg_wready         (wready),
    .cfg_bresp          (bresp),
    .cfg_bvalid         (bvalid),
    .cfg_bready         (1'b1),
    .cfg_araddr         (araddr),
    .cfg_arprot         (3'd0),
    .cfg_arvalid        (arvalid),
    .cfg_arready        (arready),
    .cfg_rdata          (rdata),
    .cfg_rresp          (rresp),
    .cfg_rvalid         (rvalid),
    .cfg_rready         (1'b1),
    .timing             (timing),
    .t_refi             (t_refi),
    .ref_window         (ref_window),
    .urgent             (urgent),
    .deadline           (deadline),
    .upd_pending        (upd_pending),
    .upd_ack            (1'b0),
    .retrain            (retrain),
    .warm_start         (warm_start),
    .init_done          (1'b1),
    .train_done         (1'b1),
    .trained_latency    (5'd12),
    .lane_underflow     (1'b0),
    .phy_in_reset       (1'b0),
    .stat_refresh       (16'd0),
    .stat_forced        (16'd0),
    .stat_deadline_miss (16'd0)
  );

endmodule

// Two copies see the same inputs, except that rst_cfg_n falls just before a clk_cfg edge in the
// early copy and just after it in the late copy. A real register file whose reset net spreads
// over that edge can have each flop take the reset at either edge, so after that edge every bit
// in which the copies differ may come from either copy. A word that differs can therefore be
// read by the core as any mix of the two, which is a fault. Each copy must also change every
// word the core reads from its programmed value to its reset value at one edge.
module cfg_reset_tb;
  import dmc_pkg::*;

  localparam real Period = 14.5454;
  localparam real Skew = 0.05;
  localparam int  Words = 13;

  logic clk_cfg = 1'b0;
  logic rst_early_n = 1'b0;
  logic rst_late_n = 1'b0;

  always #(Period / 2) clk_cfg = ~clk_cfg;

  // shared AXI4-Lite inputs, driven on the falling edge
  logic [31:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic [31:0] araddr = '0;
  logic        arvalid = 1'b0;

  // outputs of the two copies
  logic        awready [2];
  logic        wready [2];
  logic        bvalid [2];
  logic        arready [2];
  logic [31:0] rdata [2];
  logic        rvalid [2];
  timing_t     timing [2];
  logic [15:0] t_refi [2];
  logic [11:0] ref_window [2];
  logic [11:0] urgent [2];
  logic [11:0] deadline [2][Deadlines];
  logic        upd_pending [2];
  logic        retrain [2];
  logic        warm_start [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    cfg_reset_unit u_unit (
      .clk_cfg     (clk_cfg),
      .rst_cfg_n   (copy == 0 ? rst_early_n : rst_late_n),
      .awaddr      (awaddr),
      .awvalid     (awvalid),
      .awready     (awready[copy]),
      .wdata       (wdata),
      .wvalid      (wvalid),
      .wready      (wready[copy]),
      .bvalid      (bvalid[copy]),
      .araddr      (araddr),
      .arvalid     (arvalid),
      .arready     (arready[copy]),
      .rdata       (rdata[copy]),
      .rvalid      (rvalid[copy]),
      .timing      (timing[copy]),
      .t_refi      (t_refi[copy]),
      .ref_window  (ref_window[copy]),
      .urgent      (urgent[copy]),
      .deadline    (deadline[copy]),
      .upd_pending (upd_pending[copy]),
      .retrain     (retrain[copy]),
      .warm_start  (warm_start[copy])
    );
  end

  // register words that the core reads, as the interface lays them out
  function automatic logic [31:0] word(int copy, int index);
    case (index)
      0: return 32'({timing[copy].t_faw, timing[copy].t_rrd, timing[copy].t_ras, timing[copy].t_rp, timing[copy].t_rcd});
      1: return 32'({timing[copy].wl, timing[copy].rl, timing[copy].t_rtp, timing[copy].t_wtr, timing[copy].t_wr});
      2: return 32'({timing[copy].t_rfcab, timing[copy].t_rfcpb});
      3: return 32'({ref_window[copy], t_refi[copy]});
      4: return 32'(urgent[copy]);
      default: return 32'(deadline[copy][index - 5]);
    endcase
  endfunction

  string names [Words] = '{"TIMING0", "TIMING1", "TIMING2", "REFRESH", "URGENT", "DEADLINE0", "DEADLINE1",
                           "DEADLINE2", "DEADLINE3", "DEADLINE4", "DEADLINE5", "DEADLINE6", "DEADLINE7"};
  logic [31:0] offsets [Words] = '{32'h10, 32'h14, 32'h18, 32'h20, 32'h24, 32'h40, 32'h44, 32'h48, 32'h4C,
                                   32'h50, 32'h54, 32'h58, 32'h5C};

  // programmed values, each far from its reset value, and the reset values
  logic [31:0] programmed [Words] = '{
    32'h0090_A084, 32'h0011_8C64, 32'h0000_02EC, 32'h0030_0086, 32'h0000_0050, 32'h0000_0064,
    32'h0000_0096, 32'h0000_00C8, 32'h0000_0100, 32'h0000_0200, 32'h0000_0300, 32'h0000_0400, 32'h0000_0800};
  logic [31:0] reset_value [Words] = '{
    32'h0071_1863, 32'h0011_8843, 32'h0000_0249, 32'h0019_0218, 32'h0000_0010, 32'h0000_0028,
    32'h0000_003C, 32'h0000_0050, 32'h0000_0078, 32'h0000_00A0, 32'h0000_00F0, 32'h0000_0140, 32'h0000_01E0};

  int failures = 0;

  function automatic void fault(string message);
    $display("FAIL: %s", message);
    failures++;
  endfunction

  // write one register through both copies, which must answer alike
  task automatic write_register(logic [31:0] address, logic [31:0] data);
    @(negedge clk_cfg);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      if (awready[0] != awready[1] || wready[0] != wready[1]) begin
        fault($sformatf("the copies answer the write to %02h differently", address));
      end
    end while (!(awready[0] && wready[0]));
    @(negedge clk_cfg);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid[0]) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic read_register(logic [31:0] address, output logic [31:0] data);
    @(negedge clk_cfg);
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
    end while (!arready[0]);
    @(negedge clk_cfg);
    arvalid = 1'b0;
    while (!rvalid[0]) begin
      @(posedge clk_cfg);
    end
    data = rdata[0];
  endtask

  // Each copy changes every word from its programmed value to its reset value at one edge.
  // phase: 0 programmed, 1 reset
  bit judging = 1'b0;
  bit phase [2][Words];
  int reset_edge [2][Words];
  int edge_count = 0;

  always @(posedge clk_cfg) begin
    edge_count++;
    #1;
    if (judging) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int index = 0; index < Words; index++) begin
          if (!phase[copy][index] && word(copy, index) == reset_value[index]) begin
            phase[copy][index] = 1'b1;
            reset_edge[copy][index] = edge_count;
          end else if (word(copy, index) != (phase[copy][index] ? reset_value[index] : programmed[index])) begin
            fault($sformatf("%s copy: %s reads %08h after edge %0d, neither %08h nor %08h in order",
                            copy == 0 ? "early" : "late", names[index], word(copy, index), edge_count,
                            programmed[index], reset_value[index]));
          end
        end
      end
    end
  end

  logic [31:0] value;
  logic [31:0] mixed;
  int          assert_edge;
  int          ready_edge;
  int          release_edge;
  int          cut_index;
  logic [31:0] cut_value;
  int          cut_phase [2];
  int          phase_now;

  initial begin
    // power-up reset, then program every register the core reads
    $display("cfg_reset: power-up reset for 6 clk_cfg edges");
    repeat (6) @(posedge clk_cfg);
    #3.1;
    rst_early_n = 1'b1;
    rst_late_n = 1'b1;
    for (int index = 0; index < Words; index++) begin
      write_register(offsets[index], programmed[index]);
    end
    repeat (2) @(posedge clk_cfg);
    for (int index = 0; index < Words; index++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (word(copy, index) != programmed[index]) begin
          fault($sformatf("%s reads %08h after programming, expected %08h", names[index], word(copy, index),
                          programmed[index]));
        end
      end
    end
    $display("cfg_reset: %0d registers programmed", Words);

    // assert the reset across one edge: early just before it, late just after it
    judging = 1'b1;
    @(posedge clk_cfg);
    #(Period - Skew);
    rst_early_n = 1'b0;
    #(2 * Skew);
    rst_late_n = 1'b0;
    assert_edge = edge_count;
    #1;
    $display("cfg_reset: reset asserted %0.2f ns before edge %0d in the early copy and %0.2f ns after it in the late copy",
             Skew, assert_edge, Skew);

    // bits that differ after the uncertain edge may come from either copy
    for (int index = 0; index < Words; index++) begin
      if (word(0, index) != word(1, index)) begin
        mixed = word(0, index) & word(1, index);
        fault($sformatf("%s after edge %0d can read as any mix of %08h and %08h, for example %08h",
                        names[index], assert_edge, word(0, index), word(1, index), mixed));
      end
    end
    if (retrain[0] != retrain[1] || warm_start[0] != warm_start[1] || upd_pending[0] != upd_pending[1]) begin
      fault($sformatf("control bits after edge %0d differ between the copies", assert_edge));
    end

    // every word at its reset value within a few edges, in both copies
    repeat (6) @(posedge clk_cfg);
    #2;
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < Words; index++) begin
        if (!phase[copy][index]) begin
          fault($sformatf("%s copy: %s not reset 6 edges after the assertion", copy == 0 ? "early" : "late",
                          names[index]));
        end
      end
    end
    $display("cfg_reset: values reset at edge %0d in the early copy and %0d in the late copy",
             reset_edge[0][0], reset_edge[1][0]);
    judging = 1'b0;

    // release both and write as soon as the port is ready
    @(posedge clk_cfg);
    #4.0;
    rst_early_n = 1'b1;
    rst_late_n = 1'b1;
    release_edge = edge_count;
    while (!awready[0]) begin
      @(posedge clk_cfg);
    end
    ready_edge = edge_count;
    write_register(offsets[0], programmed[0]);
    read_register(offsets[0], value);
    $display("cfg_reset: port ready at edge %0d after the release, TIMING0 written at once reads %08h", ready_edge - release_edge,
             value);
    if (value != programmed[0] || word(0, 0) != programmed[0] || word(1, 0) != programmed[0]) begin
      fault($sformatf("a write taken as soon as the port was ready was lost (TIMING0 %08h)", value));
    end

    // A write whose value loads at the edge at which the reset is asserted is whole or absent in
    // each copy, and both copies must agree, because the spread of the reset net over that edge
    // could otherwise load part of the word.
    for (int cut = 0; cut < 2; cut++) begin
      cut_index = cut == 0 ? 0 : 3;
      cut_value = cut == 0 ? 32'h0090_A083 : 32'h0030_0430;
      if (cut_index != 0) begin
        write_register(offsets[cut_index], programmed[cut_index]);
      end
      repeat (2) @(posedge clk_cfg);

      // take AW and W at one edge, so the value loads at the next
      @(negedge clk_cfg);
      awaddr = offsets[cut_index];
      awvalid = 1'b1;
      wdata = cut_value;
      wvalid = 1'b1;
      do begin
        @(posedge clk_cfg);
      end while (!(awready[0] && wready[0]));
      #1;
      awvalid = 1'b0;
      wvalid = 1'b0;

      // assert the reset across the loading edge
      #(Period - Skew - 1.0);
      rst_early_n = 1'b0;
      #(2 * Skew);
      rst_late_n = 1'b0;
      assert_edge = edge_count;
      $display("cfg_reset: write of %08h to %s loads at edge %0d, at which the reset is asserted", cut_value,
               names[cut_index], assert_edge);

      // the copies agree after the uncertain edge, and each takes the written word whole, then
      // its reset value
      #1;
      for (int index = 0; index < Words; index++) begin
        if (word(0, index) != word(1, index)) begin
          fault($sformatf("cut write: %s after edge %0d can read as any mix of %08h and %08h, for example %08h",
                          names[index], assert_edge, word(0, index), word(1, index), word(0, index) & word(1, index)));
        end
      end
      cut_phase = '{0, 0};
      for (int step = 0; step < 6; step++) begin
        for (int copy = 0; copy < 2; copy++) begin
          value = word(copy, cut_index);
          phase_now = value == programmed[cut_index] ? 0 : value == cut_value ? 1 : value == reset_value[cut_index] ? 2 : 3;
          if (phase_now == 3 || phase_now < cut_phase[copy]) begin
            fault($sformatf("cut write: %s copy: %s reads %08h after edge %0d, not the old, the written or the reset value in order",
                            copy == 0 ? "early" : "late", names[cut_index], value, edge_count));
          end else begin
            cut_phase[copy] = phase_now;
          end
        end
        $display("cfg_reset: after edge %0d %s reads %08h in the early copy and %08h in the late copy", edge_count,
                 names[cut_index], word(0, cut_index), word(1, cut_index));
        @(posedge clk_cfg);
        #1;
      end
      for (int copy = 0; copy < 2; copy++) begin
        for (int index = 0; index < Words; index++) begin
          if (word(copy, index) != reset_value[index]) begin
            fault($sformatf("cut write: %s copy: %s reads %08h 6 edges after the assertion, not its reset value",
                            copy == 0 ? "early" : "late", names[index], word(copy, index)));
          end
        end
      end

      // release both
      #4.0;
      rst_early_n = 1'b1;
      rst_late_n = 1'b1;
      while (!awready[0]) begin
        @(posedge clk_cfg);
      end
    end

    if (failures == 0) begin
      $display("CFG RESET CHECK PASS");
    end else begin
      $display("CFG RESET CHECK FAIL: %0d faults", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("CFG RESET CHECK FAIL: watchdog");
    $finish;
  end

endmodule
