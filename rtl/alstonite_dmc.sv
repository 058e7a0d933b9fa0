// Alstonite-DMC top level

module alstonite_dmc
  import dmc_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rd_clk0,
  input  logic         rd_clk1,
  input  logic         rd_clk2,
  input  logic         rd_clk3,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_phy_n,

  // scan and test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [ScanChains-1:0] scan_in,
  output logic [ScanChains-1:0] scan_out,

  // AXI4 host port: write address
  input  logic [5:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  // AXI4 host port: write data
  input  logic [63:0]  axi_wdata,
  input  logic [7:0]   axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  // AXI4 host port: write response
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  // AXI4 host port: read address
  input  logic [5:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  // AXI4 host port: read data
  output logic [5:0]   axi_rid,
  output logic [63:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // AXI4-Lite configuration port
  input  logic [31:0]  cfg_awaddr,
  input  logic [2:0]   cfg_awprot,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [31:0]  cfg_araddr,
  input  logic [2:0]   cfg_arprot,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // PHY command and write side
  output logic         phy_cke,
  output logic         phy_cs_n,
  output logic [19:0]  phy_ca,
  output logic [63:0]  phy_wdata,
  output logic [7:0]   phy_wmask,
  output logic         phy_wvalid,

  // PHY read lanes
  input  logic [15:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic [15:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic [15:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic [15:0]  lane3_data,
  input  logic         lane3_valid,

  // camera stream
  input  logic [127:0] cam_in_data,
  input  logic         cam_in_valid,
  output logic [127:0] cam_out_data,
  output logic         cam_out_valid
);

  // scan ports are stitched after synthesis
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^{scan_en, scan_in};

  // reset synchronizers
  logic core_rst_n;
  logic cfg_rst_n;
  logic phy_rst_core_n;
  logic lane_rst_raw_n;

  dmc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dmc_reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // PHY reset as seen by the core
  dmc_reset_sync u_rst_phy_core (
    .clk       (clk_core),
    .rst_in_n  (rst_phy_n),
    .test_mode (test_mode),
    .rst_out_n (phy_rst_core_n)
  );

  // a lane's write side is also held while the core is in reset
  assign lane_rst_raw_n = rst_phy_n & rst_core_n;

  logic [3:0]  rd_clk;
  logic [3:0]  lane_rst_n;
  logic [15:0] lane_data [4];
  logic [3:0]  lane_valid;

  assign rd_clk = {rd_clk3, rd_clk2, rd_clk1, rd_clk0};
  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // configuration values, clk_cfg registers read by the core
  timing_t                 cfg_timing;
  logic [15:0]             cfg_t_refi;
  logic [DeadlineWidth-1:0] cfg_ref_window;
  logic [DeadlineWidth-1:0] cfg_urgent;
  logic [DeadlineWidth-1:0] cfg_deadline [Deadlines];
  logic                    cfg_upd_pending;
  logic                    cfg_retrain;
  logic                    cfg_warm_start;
  logic                    upd_ack;

  // core status for the register file
  logic                    init_done;
  logic                    train_done;
  logic [5:0]              trained_latency;
  logic                    lane_underflow;
  logic [15:0]             stat_refresh;
  logic [15:0]             stat_forced;
  logic [15:0]             stat_deadline_miss;

  // request queues
  logic  rq_enq_valid;
  logic  rq_enq_ready;
  logic  rq_enq_ring;
  unit_t rq_enq_unit;
  logic  rq_crit_valid;
  unit_t rq_crit_unit;
  logic  rq_crit_pop;
  logic  rq_be_valid;
  unit_t rq_be_unit;
  logic  rq_be_pop;

  logic  wq_enq_valid;
  logic  wq_enq_ready;
  logic  wq_enq_ring;
  logic  wq_enq_barrier;
  unit_t wq_enq_unit;
  logic  wq_crit_valid;
  unit_t wq_crit_unit;
  logic  wq_crit_pop;
  logic  wq_be_valid;
  unit_t wq_be_unit;
  logic  wq_be_pop;

  // slot pressure from the host side
  logic drain_rd;
  logic drain_wr;

  // registered command from the scheduler
  logic cmd_valid;
  logic cmd_act;
  cmd_t cmd;
  logic cmd_cke;

  // training handshake
  logic rd_allowed;
  logic train_req;

  // write buffer ports
  logic                 wb_w_valid;
  logic                 wb_w_ready;
  logic [SlotWidth-1:0] wb_w_slot;
  logic [1:0]           wb_w_beat;
  logic [63:0]          wb_w_data;
  logic [7:0]           wb_w_strb;
  logic                 wb_mask_we;
  logic [3:0]           wb_mask_idx;
  logic [31:0]          wb_mask_data;
  logic                 wb_beat_valid;
  logic [63:0]          wb_beat_data;
  logic [7:0]           wb_beat_mask;
  logic                 wb_rel_valid;
  logic [SlotWidth-1:0] wb_rel_slot;
  logic [MaskWidth-1:0] wb_rel_mask;

  // read buffer ports
  logic                 rb_wr_valid;
  logic [SlotWidth-1:0] rb_wr_slot;
  logic                 rb_wr_half;
  logic [127:0]         rb_wr_data;
  logic                 rb_wr_err;
  logic                 rb_fill_valid;
  logic [SlotWidth-1:0] rb_fill_slot;
  logic                 rb_fill_err;
  logic                 rb_fill_pending;
  logic                 lane_fault;
  logic                 rb_rd_req;
  logic [SlotWidth-1:0] rb_rd_slot;
  logic                 rb_rd_half;
  logic                 rb_rd_grant;
  logic [127:0]         rb_rd_data;
  logic                 rb_rd_data_valid;

  // lane receive ports, core side
  logic [3:0]  lane_pop;
  logic [3:0]  lane_drain;
  logic [15:0] lane_pop_data [4];
  logic [3:0]  lane_empty;
  logic [3:0]  lane_wr_active;
  logic [3:0]  lane_overflow;

  // host front end
  dmc_axi_front u_axi_front (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awqos        (axi_awqos),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arqos        (axi_arqos),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .rq_enq_valid     (rq_enq_valid),
    .rq_enq_ready     (rq_enq_ready),
    .rq_enq_ring      (rq_enq_ring),
    .rq_enq_unit      (rq_enq_unit),
    .wq_enq_valid     (wq_enq_valid),
    .wq_enq_ready     (wq_enq_ready),
    .wq_enq_ring      (wq_enq_ring),
    .wq_enq_barrier   (wq_enq_barrier),
    .wq_enq_unit      (wq_enq_unit),
    .wq_crit_pop      (wq_crit_pop),
    .wq_crit_btag     (wq_crit_unit.btag),
    .wq_be_pop        (wq_be_pop),
    .wq_be_btag       (wq_be_unit.btag),
    .cmd_valid        (cmd_valid),
    .cmd              (cmd),
    .wb_w_valid       (wb_w_valid),
    .wb_w_ready       (wb_w_ready),
    .wb_w_slot        (wb_w_slot),
    .wb_w_beat        (wb_w_beat),
    .wb_w_data        (wb_w_data),
    .wb_w_strb        (wb_w_strb),
    .wb_mask_we       (wb_mask_we),
    .wb_mask_idx      (wb_mask_idx),
    .wb_mask_data     (wb_mask_data),
    .wb_rel_valid     (wb_rel_valid),
    .wb_rel_slot      (wb_rel_slot),
    .wb_rel_mask      (wb_rel_mask),
    .rb_fill_valid    (rb_fill_valid),
    .rb_fill_slot     (rb_fill_slot),
    .rb_fill_err      (rb_fill_err),
    .rb_rd_req        (rb_rd_req),
    .rb_rd_slot       (rb_rd_slot),
    .rb_rd_half       (rb_rd_half),
    .rb_rd_grant      (rb_rd_grant),
    .rb_rd_data       (rb_rd_data),
    .rb_rd_data_valid (rb_rd_data_valid),
    .drain_rd         (drain_rd),
    .drain_wr         (drain_wr)
  );

  // request queues
  dmc_req_queue #(.WRITE(0)) u_rd_queue (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .enq_valid   (rq_enq_valid),
    .enq_ready   (rq_enq_ready),
    .enq_ring    (rq_enq_ring),
    .enq_barrier (1'b0),
    .enq_unit    (rq_enq_unit),
    .crit_valid  (rq_crit_valid),
    .crit_unit   (rq_crit_unit),
    .crit_pop    (rq_crit_pop),
    .be_valid    (rq_be_valid),
    .be_unit     (rq_be_unit),
    .be_pop      (rq_be_pop)
  );

  dmc_req_queue #(.WRITE(1)) u_wr_queue (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .enq_valid   (wq_enq_valid),
    .enq_ready   (wq_enq_ready),
    .enq_ring    (wq_enq_ring),
    .enq_barrier (wq_enq_barrier),
    .enq_unit    (wq_enq_unit),
    .crit_valid  (wq_crit_valid),
    .crit_unit   (wq_crit_unit),
    .crit_pop    (wq_crit_pop),
    .be_valid    (wq_be_valid),
    .be_unit     (wq_be_unit),
    .be_pop      (wq_be_pop)
  );

  // command engine begin
  // tracker entries as seen by the pick
  logic [TRACKER_DEPTH-1:0]     ent_cand_urgent;
  logic [TRACKER_DEPTH-1:0]     ent_cand_hit;
  logic [TRACKER_DEPTH-1:0]     ent_cand_other;
  logic [TRACKER_DEPTH-1:0]     ent_aged;
  logic [TRACKER_DEPTH-1:0]     ent_column;
  logic [TRACKER_DEPTH-1:0]     ent_activate;
  logic [TRACKER_DEPTH-1:0]     ent_write;
  logic [TRACKER_DEPTH-1:0]     ent_crit;
  logic [TRACKER_DEPTH-1:0]     ent_rank_crit;
  logic [BankWidth-1:0]         ent_bank [TRACKER_DEPTH];
  logic [RowWidth-1:0]          ent_row [TRACKER_DEPTH];
  logic [ColWidth-1:0]          ent_col [TRACKER_DEPTH];
  logic [SlotWidth-1:0]         ent_slot [TRACKER_DEPTH];
  logic [BtagWidth-1:0]         ent_btag [TRACKER_DEPTH];
  logic [MaskWidth-1:0]         ent_mask [TRACKER_DEPTH];
  logic [DeadlineWidth:0]       ent_deadline [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0]     ent_older [TRACKER_DEPTH];
  logic [DeadlineWidth:0]       now;
  logic [7:0]                   hold_bank;
  logic [7:0]                   crit_due;
  logic                         tracker_empty;
  logic                         oldest_valid;
  logic                         age_expired;

  // bank and device state for the tracker flags
  logic                         pick_enable;
  logic [7:0]                   bank_open;
  logic [7:0]                   row_known;
  logic [RowWidth-1:0]          open_row [8];
  logic [7:0]                   col_ok;
  logic [7:0]                   pre_ok;
  logic [7:0]                   act_ok;
  logic                         act_dev_ok;
  logic                         rd_ok;
  logic                         wr_ok;
  logic [7:0]                   ref_block;
  logic [7:0]                   ref_hold;
  logic [7:0]                   act_banks;
  logic                         issue_column;
  logic [TRACKER_DEPTH-1:0]     issue_onehot;

  // refresh pointer and credit of its bank
  logic [BankWidth-1:0]         ref_bank;
  logic                         ref_positive;
  logic                         ref_forced;
  logic                         ref_room;
  logic                         ref_clear;
  logic                         ref_issued;

  dmc_tracker #(.DEPTH(TRACKER_DEPTH)) u_tracker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rq_crit_valid   (rq_crit_valid),
    .rq_crit_unit    (rq_crit_unit),
    .rq_crit_pop     (rq_crit_pop),
    .rq_be_valid     (rq_be_valid),
    .rq_be_unit      (rq_be_unit),
    .rq_be_pop       (rq_be_pop),
    .wq_crit_valid   (wq_crit_valid),
    .wq_crit_unit    (wq_crit_unit),
    .wq_crit_pop     (wq_crit_pop),
    .wq_be_valid     (wq_be_valid),
    .wq_be_unit      (wq_be_unit),
    .wq_be_pop       (wq_be_pop),
    .deadline        (cfg_deadline),
    .urgent          (cfg_urgent),
    .ref_window      (cfg_ref_window),
    .upd_pending     (cfg_upd_pending),
    .drain_rd        (drain_rd),
    .drain_wr        (drain_wr),
    .rd_allowed      (rd_allowed),
    .age_expired     (age_expired),
    .init_done       (init_done),
    .pick_enable     (pick_enable),
    .bank_open       (bank_open),
    .col_ok          (col_ok),
    .pre_ok          (pre_ok),
    .act_ok          (act_ok),
    .act_dev_ok      (act_dev_ok),
    .rd_ok           (rd_ok),
    .wr_ok           (wr_ok),
    .ref_block       (ref_block),
    .ref_hold        (ref_hold),
    .act_banks       (act_banks),
    .row_known       (row_known),
    .open_row        (open_row),
    .issue_column    (issue_column),
    .issue_onehot    (issue_onehot),
    .cmd_valid       (cmd_valid),
    .cmd_act         (cmd_act),
    .cmd             (cmd),
    .ent_cand_urgent (ent_cand_urgent),
    .ent_cand_hit    (ent_cand_hit),
    .ent_cand_other  (ent_cand_other),
    .ent_aged        (ent_aged),
    .ent_column      (ent_column),
    .ent_activate    (ent_activate),
    .ent_write       (ent_write),
    .ent_crit        (ent_crit),
    .ent_rank_crit   (ent_rank_crit),
    .ent_bank        (ent_bank),
    .ent_row         (ent_row),
    .ent_col         (ent_col),
    .ent_slot        (ent_slot),
    .ent_btag        (ent_btag),
    .ent_mask        (ent_mask),
    .ent_deadline    (ent_deadline),
    .ent_older       (ent_older),
    .now             (now),
    .hold_bank       (hold_bank),
    .crit_due        (crit_due),
    .oldest_valid    (oldest_valid),
    .empty           (tracker_empty)
  );

  dmc_sched #(.DEPTH(TRACKER_DEPTH)) u_sched (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cfg_timing         (cfg_timing),
    .cfg_upd_pending    (cfg_upd_pending),
    .upd_ack            (upd_ack),
    .cfg_warm_start     (cfg_warm_start),
    .train_req          (train_req),
    .ent_cand_urgent    (ent_cand_urgent),
    .ent_cand_hit       (ent_cand_hit),
    .ent_cand_other     (ent_cand_other),
    .ent_aged           (ent_aged),
    .ent_column         (ent_column),
    .ent_activate       (ent_activate),
    .ent_write          (ent_write),
    .ent_crit           (ent_crit),
    .ent_rank_crit      (ent_rank_crit),
    .ent_bank           (ent_bank),
    .ent_row            (ent_row),
    .ent_col            (ent_col),
    .ent_slot           (ent_slot),
    .ent_btag           (ent_btag),
    .ent_mask           (ent_mask),
    .ent_deadline       (ent_deadline),
    .ent_older          (ent_older),
    .now                (now),
    .hold_bank          (hold_bank),
    .crit_due           (crit_due),
    .tracker_empty      (tracker_empty),
    .oldest_valid       (oldest_valid),
    .age_expired        (age_expired),
    .pick_enable        (pick_enable),
    .bank_open          (bank_open),
    .row_known          (row_known),
    .open_row           (open_row),
    .col_ok             (col_ok),
    .pre_ok             (pre_ok),
    .act_ok             (act_ok),
    .act_dev_ok         (act_dev_ok),
    .rd_ok              (rd_ok),
    .wr_ok              (wr_ok),
    .ref_block          (ref_block),
    .ref_hold           (ref_hold),
    .act_banks          (act_banks),
    .issue_column       (issue_column),
    .issue_onehot       (issue_onehot),
    .ref_bank           (ref_bank),
    .ref_positive       (ref_positive),
    .ref_forced         (ref_forced),
    .ref_room           (ref_room),
    .ref_clear          (ref_clear),
    .ref_issued         (ref_issued),
    .cmd_valid          (cmd_valid),
    .cmd_act            (cmd_act),
    .cmd                (cmd),
    .cmd_cke            (cmd_cke),
    .init_done          (init_done),
    .stat_refresh       (stat_refresh),
    .stat_forced        (stat_forced),
    .stat_deadline_miss (stat_deadline_miss)
  );

  dmc_refresh u_refresh (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .t_refi       (cfg_t_refi),
    .clear        (ref_clear),
    .issued       (ref_issued),
    .ref_bank     (ref_bank),
    .ref_positive (ref_positive),
    .ref_forced   (ref_forced),
    .ref_room     (ref_room)
  );
  // command engine end

  // PHY transmit registers
  dmc_phy_tx u_phy_tx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd           (cmd),
    .cmd_cke       (cmd_cke),
    .wb_beat_valid (wb_beat_valid),
    .wb_beat_data  (wb_beat_data),
    .wb_beat_mask  (wb_beat_mask),
    .phy_cke       (phy_cke),
    .phy_cs_n      (phy_cs_n),
    .phy_ca        (phy_ca),
    .phy_wdata     (phy_wdata),
    .phy_wmask     (phy_wmask),
    .phy_wvalid    (phy_wvalid)
  );

  // write buffer
  dmc_wbuf u_wbuf (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .w_valid    (wb_w_valid),
    .w_ready    (wb_w_ready),
    .w_slot     (wb_w_slot),
    .w_beat     (wb_w_beat),
    .w_data     (wb_w_data),
    .w_strb     (wb_w_strb),
    .mask_we    (wb_mask_we),
    .mask_idx   (wb_mask_idx),
    .mask_data  (wb_mask_data),
    .cmd_valid  (cmd_valid),
    .cmd        (cmd),
    .beat_valid (wb_beat_valid),
    .beat_data  (wb_beat_data),
    .beat_mask  (wb_beat_mask),
    .rel_valid  (wb_rel_valid),
    .rel_slot   (wb_rel_slot),
    .rel_mask   (wb_rel_mask)
  );

  // read buffer
  dmc_rbuf u_rbuf (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .wr_valid      (rb_wr_valid),
    .wr_slot       (rb_wr_slot),
    .wr_half       (rb_wr_half),
    .wr_data       (rb_wr_data),
    .wr_err        (rb_wr_err),
    .fill_valid    (rb_fill_valid),
    .fill_slot     (rb_fill_slot),
    .fill_err      (rb_fill_err),
    .lane_fault    (lane_fault),
    .fill_pending  (rb_fill_pending),
    .rd_req        (rb_rd_req),
    .rd_slot       (rb_rd_slot),
    .rd_half       (rb_rd_half),
    .rd_grant      (rb_rd_grant),
    .rd_data       (rb_rd_data),
    .rd_data_valid (rb_rd_data_valid)
  );

  // lane receive buffers, one per byte lane at its pins
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dmc_reset_sync u_rst_lane (
      .clk       (rd_clk[lane]),
      .rst_in_n  (lane_rst_raw_n),
      .test_mode (test_mode),
      .rst_out_n (lane_rst_n[lane])
    );

    dmc_lane_rx u_lane_rx (
      .rd_clk     (rd_clk[lane]),
      .wr_rst_n   (lane_rst_n[lane]),
      .lane_data  (lane_data[lane]),
      .lane_valid (lane_valid[lane]),
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .pop        (lane_pop[lane]),
      .drain      (lane_drain[lane]),
      .pop_data   (lane_pop_data[lane]),
      .empty      (lane_empty[lane]),
      .wr_active  (lane_wr_active[lane]),
      .overflow   (lane_overflow[lane])
    );
  end

  // lane merge and training
  dmc_lane_merge u_lane_merge (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .phy_rst_n       (phy_rst_core_n),
    .init_done       (init_done),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .lane_pop        (lane_pop),
    .lane_drain      (lane_drain),
    .lane_pop_data   (lane_pop_data),
    .lane_empty      (lane_empty),
    .lane_wr_active  (lane_wr_active),
    .lane_overflow   (lane_overflow),
    .retrain         (cfg_retrain),
    .rd_allowed      (rd_allowed),
    .train_req       (train_req),
    .train_done      (train_done),
    .trained_latency (trained_latency),
    .lane_underflow  (lane_underflow),
    .rb_wr_valid     (rb_wr_valid),
    .rb_wr_slot      (rb_wr_slot),
    .rb_wr_half      (rb_wr_half),
    .rb_wr_data      (rb_wr_data),
    .rb_wr_err       (rb_wr_err),
    .lane_fault      (lane_fault),
    .fill_pending    (rb_fill_pending)
  );

  // register file on clk_cfg
  dmc_cfg u_cfg (
    .clk                (clk_cfg),
    .rst_n              (cfg_rst_n),
    .cfg_awaddr         (cfg_awaddr),
    .cfg_awprot         (cfg_awprot),
    .cfg_awvalid        (cfg_awvalid),
    .cfg_awready        (cfg_awready),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_wvalid         (cfg_wvalid),
    .cfg_wready         (cfg_wready),
    .cfg_bresp          (cfg_bresp),
    .cfg_bvalid         (cfg_bvalid),
    .cfg_bready         (cfg_bready),
    .cfg_araddr         (cfg_araddr),
    .cfg_arprot         (cfg_arprot),
    .cfg_arvalid        (cfg_arvalid),
    .cfg_arready        (cfg_arready),
    .cfg_rdata          (cfg_rdata),
    .cfg_rresp          (cfg_rresp),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rready         (cfg_rready),
    .timing             (cfg_timing),
    .t_refi             (cfg_t_refi),
    .ref_window         (cfg_ref_window),
    .urgent             (cfg_urgent),
    .deadline           (cfg_deadline),
    .upd_pending        (cfg_upd_pending),
    .upd_ack            (upd_ack),
    .retrain            (cfg_retrain),
    .warm_start         (cfg_warm_start),
    .init_done          (init_done),
    .train_done         (train_done),
    .trained_latency    (trained_latency),
    .lane_underflow     (lane_underflow),
    .phy_in_reset       (~phy_rst_core_n),
    .stat_refresh       (stat_refresh),
    .stat_forced        (stat_forced),
    .stat_deadline_miss (stat_deadline_miss)
  );

  // camera pass-through
  dmc_cam_pipe u_cam_pipe (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cam_in_data   (cam_in_data),
    .cam_in_valid  (cam_in_valid),
    .cam_out_data  (cam_out_data),
    .cam_out_valid (cam_out_valid)
  );

endmodule
