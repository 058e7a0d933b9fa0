// Configuration register file

module dmc_cfg
  import dmc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  // the protection bits and the address bits outside [7:2] are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              cfg_awaddr,
  input  logic [2:0]               cfg_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     cfg_awvalid,
  output logic                     cfg_awready,
  input  logic [31:0]              cfg_wdata,
  input  logic [3:0]               cfg_wstrb,
  input  logic                     cfg_wvalid,
  output logic                     cfg_wready,
  output logic [1:0]               cfg_bresp,
  output logic                     cfg_bvalid,
  input  logic                     cfg_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              cfg_araddr,
  input  logic [2:0]               cfg_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     cfg_arvalid,
  output logic                     cfg_arready,
  output logic [31:0]              cfg_rdata,
  output logic [1:0]               cfg_rresp,
  output logic                     cfg_rvalid,
  input  logic                     cfg_rready,
  output timing_t                  timing,
  output logic [15:0]              t_refi,
  output logic [DeadlineWidth-1:0] ref_window,
  output logic [DeadlineWidth-1:0] urgent,
  output logic [DeadlineWidth-1:0] deadline [Deadlines],
  output logic                     upd_pending,
  input  logic                     upd_ack,
  output logic                     retrain,
  output logic                     warm_start,
  input  logic                     init_done,
  input  logic                     train_done,
  input  logic [5:0]               trained_latency,
  input  logic                     lane_underflow,
  input  logic                     phy_in_reset,
  input  logic [15:0]              stat_refresh,
  input  logic [15:0]              stat_forced,
  input  logic [15:0]              stat_deadline_miss
);

  // register offsets, in words
  localparam logic [5:0] AddrCtrl     = 6'h00;
  localparam logic [5:0] AddrStatus   = 6'h01;
  localparam logic [5:0] AddrTiming0  = 6'h04;
  localparam logic [5:0] AddrTiming1  = 6'h05;
  localparam logic [5:0] AddrTiming2  = 6'h06;
  localparam logic [5:0] AddrUpdate   = 6'h07;
  localparam logic [5:0] AddrRefresh  = 6'h08;
  localparam logic [5:0] AddrUrgent   = 6'h09;
  localparam logic [5:0] AddrDeadline = 6'h10;
  localparam logic [5:0] AddrStatRef  = 6'h18;
  localparam logic [5:0] AddrStatFrc  = 6'h19;
  localparam logic [5:0] AddrStatMiss = 6'h1A;

  // responses are always OKAY
  assign cfg_bresp = 2'b00;
  assign cfg_rresp = 2'b00;

  // Resynchronize the reset so that its assertion also falls on a clock edge.
  // The values that the core reads, and every flop that decides when they load,
  // must change at edges only, or the core could copy a word that is part reset
  // or part written. The readies and response valids clear at once.
  logic reset_sync_n;

  dmc_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  // hold a write until both address and data have arrived
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        response_held;
  logic        do_write;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign do_write     = aw_held && w_held && !response_held;
  assign aw_held_next = (aw_held || (cfg_awvalid && cfg_awready)) && !do_write;
  assign w_held_next  = (w_held || (cfg_wvalid && cfg_wready)) && !do_write;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      response_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      if (do_write) begin
        response_held <= 1'b1;
      end else if (cfg_bready && cfg_bvalid) begin
        response_held <= 1'b0;
      end
    end
  end

  // clear the readies at the assertion, and hold them until the held flags leave reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
    end else begin
      cfg_awready <= !aw_held_next && reset_sync_n;
      cfg_wready  <= !w_held_next && reset_sync_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bvalid <= 1'b0;
    end else if (do_write) begin
      cfg_bvalid <= 1'b1;
    end else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_awvalid && cfg_awready) begin
      write_index <= cfg_awaddr[7:2];
    end
    if (cfg_wvalid && cfg_wready) begin
      write_data <= cfg_wdata;
      write_strb <= cfg_wstrb;
    end
  end

  // update request waiting for the previous acknowledge to fall
  logic upd_request;

  // retrain request waiting for the training under way to end
  logic retrain_held;

  // register image as read back
  logic [31:0] image [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      image[index] = '0;
    end
    image[AddrCtrl][0]       = retrain || retrain_held;
    image[AddrStatus][0]     = init_done;
    image[AddrStatus][1]     = train_done;
    image[AddrStatus][2]     = phy_in_reset;
    image[AddrStatus][3]     = upd_pending || upd_request;
    image[AddrStatus][4]     = lane_underflow;
    image[AddrStatus][13:8]  = trained_latency;
    image[AddrStatus][16]    = warm_start;
    image[AddrTiming0][24:0] = {timing.t_faw, timing.t_rrd, timing.t_ras, timing.t_rp, timing.t_rcd};
    image[AddrTiming1][24:0] = {timing.wl, timing.rl, timing.t_rtp, timing.t_wtr, timing.t_wr};
    image[AddrTiming2][9:0]  = {timing.t_rfcab, timing.t_rfcpb};
    image[AddrUpdate][0]     = upd_pending || upd_request;
    image[AddrRefresh][27:0] = {ref_window, t_refi};
    image[AddrUrgent][11:0]  = urgent;
    for (int index = 0; index < Deadlines; index++) begin
      image[AddrDeadline + 6'(index)][11:0] = deadline[index];
    end
    image[AddrStatRef][15:0]  = stat_refresh;
    image[AddrStatFrc][15:0]  = stat_forced;
    image[AddrStatMiss][15:0] = stat_deadline_miss;
  end

  // merge the written bytes into a register's current value
  function automatic logic [31:0] apply_strobes(logic [31:0] current, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    result = current;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) begin
        result[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] timing0_next;
  logic [31:0] timing1_next;
  logic [31:0] timing2_next;
  logic [31:0] refresh_next;
  logic [31:0] urgent_next;
  logic [31:0] deadline_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign timing0_next  = apply_strobes(image[AddrTiming0], write_data, write_strb);
  assign timing1_next  = apply_strobes(image[AddrTiming1], write_data, write_strb);
  assign timing2_next  = apply_strobes(image[AddrTiming2], write_data, write_strb);
  assign refresh_next  = apply_strobes(image[AddrRefresh], write_data, write_strb);
  assign urgent_next   = apply_strobes(image[AddrUrgent], write_data, write_strb);
  assign deadline_next = apply_strobes({20'd0, deadline[write_index[2:0]]}, write_data, write_strb);

  // Values read by the core are reset on a clock edge only, so a
  // configuration reset never changes them between clk_cfg edges.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      timing.t_rcd   <= 5'd3;
      timing.t_rp    <= 5'd3;
      timing.t_ras   <= 5'd6;
      timing.t_rrd   <= 5'd2;
      timing.t_faw   <= 5'd7;
      timing.t_wr    <= 5'd3;
      timing.t_wtr   <= 5'd2;
      timing.t_rtp   <= 5'd2;
      timing.rl      <= 5'd3;
      timing.wl      <= 5'd1;
      timing.t_rfcpb <= 5'd9;
      timing.t_rfcab <= 5'd18;
      t_refi         <= 16'd536;
      ref_window     <= 12'd25;
      urgent         <= 12'd16;
      deadline[0]    <= 12'd40;
      deadline[1]    <= 12'd60;
      deadline[2]    <= 12'd80;
      deadline[3]    <= 12'd120;
      deadline[4]    <= 12'd160;
      deadline[5]    <= 12'd240;
      deadline[6]    <= 12'd320;
      deadline[7]    <= 12'd480;
    end else if (do_write) begin
      unique case (write_index)
        AddrTiming0: begin
          {timing.t_faw, timing.t_rrd, timing.t_ras, timing.t_rp, timing.t_rcd} <= timing0_next[24:0];
        end
        AddrTiming1: begin
          {timing.wl, timing.rl, timing.t_rtp, timing.t_wtr, timing.t_wr} <= timing1_next[24:0];
        end
        AddrTiming2: begin
          {timing.t_rfcab, timing.t_rfcpb} <= timing2_next[9:0];
        end
        AddrRefresh: begin
          {ref_window, t_refi} <= refresh_next[27:0];
        end
        AddrUrgent: begin
          urgent <= urgent_next[11:0];
        end
        default: begin
          if (write_index[5:3] == AddrDeadline[5:3]) begin
            deadline[write_index[2:0]] <= deadline_next[11:0];
          end
        end
      endcase
    end
  end

  // control bits
  logic write_one;
  logic retrain_write;
  logic init_done_q;

  assign write_one     = do_write && write_strb[0] && write_data[0];
  assign retrain_write = write_one && write_index == AddrCtrl;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      retrain       <= 1'b0;
      retrain_held  <= 1'b0;
      warm_start    <= 1'b0;
      init_done_q   <= 1'b1;
      upd_request   <= 1'b0;
      upd_pending   <= 1'b0;
    end else begin
      // Hold a retrain written while training runs until train_done is seen, because the
      // merge unit takes it only once trained and would miss a request cleared before then.
      if (retrain_write && !train_done) begin
        retrain_held <= 1'b1;
      end else if (train_done) begin
        retrain_held <= 1'b0;
      end

      // retrain stays set until training has been seen to restart
      if ((retrain_write || retrain_held) && train_done) begin
        retrain <= 1'b1;
      end else if (!train_done) begin
        retrain <= 1'b0;
      end

      // Set warm start only when an initialization completes. The previous level resets to 1,
      // so a configuration reset alone, with the device still initialized, leaves it clear.
      init_done_q <= init_done;
      if (init_done && !init_done_q) begin
        warm_start <= 1'b1;
      end

      // raise a new update only after the previous acknowledge has fallen
      if (write_one && write_index == AddrUpdate) begin
        upd_request <= 1'b1;
      end else if (upd_request && !upd_pending && !upd_ack) begin
        upd_request <= 1'b0;
      end

      if (upd_pending && upd_ack) begin
        upd_pending <= 1'b0;
      end else if (upd_request && !upd_ack) begin
        upd_pending <= 1'b1;
      end
    end
  end

  // read port
  logic rvalid_next;

  assign rvalid_next = (cfg_arvalid && cfg_arready) || (cfg_rvalid && !cfg_rready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid  <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_rdata   <= '0;
    end else begin
      cfg_rvalid  <= rvalid_next;
      cfg_arready <= !rvalid_next && reset_sync_n;
      if (cfg_arvalid && cfg_arready) begin
        cfg_rdata <= image[cfg_araddr[7:2]];
      end
    end
  end

endmodule
