// Command scheduler

module dmc_sched
  import dmc_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int AGE_LIMIT = 512,
  localparam int TimeWidth = DeadlineWidth + 1
) (
  input  logic                  clk,
  // also the data input of the command reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // configuration
  input  timing_t               cfg_timing,
  input  logic                  cfg_upd_pending,
  output logic                  upd_ack,
  input  logic                  cfg_warm_start,
  input  logic                  train_req,

  // tracker entries
  input  logic [DEPTH-1:0]      ent_cand_urgent,
  input  logic [DEPTH-1:0]      ent_cand_hit,
  input  logic [DEPTH-1:0]      ent_cand_other,
  input  logic [DEPTH-1:0]      ent_aged,
  input  logic [DEPTH-1:0]      ent_column,
  input  logic [DEPTH-1:0]      ent_activate,
  input  logic [DEPTH-1:0]      ent_write,
  input  logic [DEPTH-1:0]      ent_crit,
  input  logic [DEPTH-1:0]      ent_rank_crit,
  input  logic [BankWidth-1:0]  ent_bank [DEPTH],
  input  logic [RowWidth-1:0]   ent_row [DEPTH],
  input  logic [ColWidth-1:0]   ent_col [DEPTH],
  input  logic [SlotWidth-1:0]  ent_slot [DEPTH],
  input  logic [BtagWidth-1:0]  ent_btag [DEPTH],
  input  logic [MaskWidth-1:0]  ent_mask [DEPTH],
  input  logic [TimeWidth-1:0]  ent_deadline [DEPTH],
  input  logic [DEPTH-1:0]      ent_older [DEPTH],
  input  logic [TimeWidth-1:0]  now,
  input  logic [7:0]            hold_bank,
  input  logic [7:0]            crit_due,
  input  logic                  tracker_empty,
  input  logic                  oldest_valid,
  output logic                  age_expired,

  // bank and device state for the tracker flags
  output logic                  pick_enable,
  output logic [7:0]            bank_open,
  output logic [7:0]            row_known,
  output logic [RowWidth-1:0]   open_row [8],
  output logic [7:0]            col_ok,
  output logic [7:0]            pre_ok,
  output logic [7:0]            act_ok,
  output logic                  act_dev_ok,
  output logic                  rd_ok,
  output logic                  wr_ok,
  output logic [7:0]            ref_block,
  output logic [7:0]            ref_hold,
  output logic [7:0]            act_banks,
  // registered copies of decodes of the pick and command registers, for the tracker
  output logic                  issue_column,
  output logic [DEPTH-1:0]      issue_onehot,

  // refresh
  input  logic [BankWidth-1:0]  ref_bank,
  input  logic                  ref_positive,
  input  logic                  ref_forced,
  input  logic                  ref_room,
  output logic                  ref_clear,
  output logic                  ref_issued,

  // command register
  output logic                  cmd_valid,
  output logic                  cmd_act,
  output cmd_t                  cmd,
  output logic                  cmd_cke,
  output logic                  init_done,

  // status
  output logic [15:0]           stat_refresh,
  output logic [15:0]           stat_forced,
  output logic [15:0]           stat_deadline_miss
);

  localparam int CountWidth = 7;

  // load each counter with its gap one cycle after the pick; it allows its command at 2 or less
  typedef struct packed {
    logic [CountWidth-1:0] load;
    logic                  blocks;
  } gap_t;

  typedef struct packed {
    gap_t       rp;
    gap_t       rfcpb;
    gap_t       ras;
    gap_t       rd_pre;
    gap_t       wr_pre;
    gap_t       rcd;
    gap_t       rd_wr;
    gap_t       wr_rd;
    gap_t       rrd;
    gap_t       faw;
    logic [4:0] rp_all;
    logic [4:0] rfcab;
  } gaps_t;

  localparam timing_t TimingReset = '{
    t_rcd: 5'd3, t_rp: 5'd3, t_ras: 5'd6, t_rrd: 5'd2, t_faw: 5'd7, t_wr: 5'd3,
    t_wtr: 5'd2, t_rtp: 5'd2, rl: 5'd3, wl: 5'd1, t_rfcpb: 5'd9, t_rfcab: 5'd18
  };

  localparam gap_t GapBurst = '{load: CountWidth'(4), blocks: 1'b1};

  function automatic gap_t gap(input logic [CountWidth-1:0] cycles);
    gap_t result;
    result.load = cycles;
    result.blocks = cycles > CountWidth'(2);
    return result;
  endfunction

  // derive the gaps; ACT to ACT of one bank needs none, because a precharge lies between them
  function automatic gaps_t derive(input timing_t t);
    gaps_t result;
    logic [CountWidth-1:0] rd_wr;
    rd_wr = (CountWidth'(t.rl) + CountWidth'(6) > CountWidth'(t.wl)) ? CountWidth'(t.rl) + CountWidth'(6) - CountWidth'(t.wl) : '0;
    result.rp = gap(CountWidth'(t.t_rp));
    result.rfcpb = gap(CountWidth'(t.t_rfcpb));
    result.ras = gap(CountWidth'(t.t_ras));
    result.rd_pre = gap(CountWidth'(t.t_rtp) + CountWidth'(2));
    result.wr_pre = gap(CountWidth'(t.wl) + CountWidth'(5) + CountWidth'(t.t_wr));
    result.rcd = gap(CountWidth'(t.t_rcd));
    result.rd_wr = gap(rd_wr);
    result.wr_rd = gap(CountWidth'(t.wl) + CountWidth'(5) + CountWidth'(t.t_wtr));
    result.rrd = gap(CountWidth'(t.t_rrd));
    result.faw = gap(CountWidth'(t.t_faw));
    result.rp_all = t.t_rp;
    result.rfcab = t.t_rfcab - 5'd1;
    return result;
  endfunction

  function automatic logic [CountWidth-1:0] count_down(input logic [CountWidth-1:0] value);
    return (value == '0) ? '0 : value - CountWidth'(1);
  endfunction

  function automatic logic [CountWidth-1:0] larger(input logic [CountWidth-1:0] a, input logic [CountWidth-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // check for 2 or less in the cycle after the next
  function automatic logic soon(input logic [CountWidth-1:0] value);
    return value <= CountWidth'(3);
  endfunction

  localparam gaps_t GapsReset = derive(TimingReset);

  // list init sequence steps
  typedef enum logic [3:0] {
    STEP_START,
    STEP_CKE,
    STEP_COLD_PREAB,
    STEP_MR_RESET,
    STEP_MR_ZQ,
    STEP_MR1,
    STEP_MR2,
    STEP_MR3,
    STEP_WARM,
    STEP_PREAB,
    STEP_REFAB,
    STEP_DONE,
    STEP_IDLE
  } step_e;

  // keep an own copy of the timing
  gaps_t gaps_q;
  logic  load_timing;

  // Reset the pick, command and CKE registers on clock edges only, from the core reset
  // through two flops, so that the PHY registers never see their inputs change between
  // edges. If the core reset falls just before edge 0, the pick registers can capture a
  // mixed pick at edge 0 that would reach the pins at edge 2, while this reset may first
  // act at edge 3. The command valid is therefore also qualified by a flop that the core
  // reset clears at once: it is stable low from edge 1, and at edge 0 it only decides
  // whether a whole command goes out.
  logic sync_rst_n;
  logic issue_allowed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_allowed_q <= 1'b0;
    end else begin
      issue_allowed_q <= 1'b1;
    end
  end

  dmc_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (sync_rst_n)
  );

  // register the pick one cycle ahead of the command
  logic                  picked_valid;
  cmd_kind_e             picked_kind;
  logic [BankWidth-1:0]  picked_bank;
  logic [7:0]            picked_banks;
  logic                  picked_forced;
  logic [7:0]            picked_ma;
  logic [7:0]            picked_op;

  // keep what the mask needs of previous picks
  logic                  last_bank_valid_q;
  logic [BankWidth-1:0]  last_bank_q;
  logic                  last_column_q;
  logic                  last_activate_q;
  logic                  last_all_q;
  logic                  prev_activate_q;
  logic [BankWidth-1:0]  prev_bank_q;

  // update bank state from the pick register

  logic                  c_act;
  logic                  c_pre;
  logic                  c_rd;
  logic                  c_wr;
  logic                  c_mrr;
  logic                  c_refpb;
  logic [7:0]            c_bank;

  assign c_act = picked_valid & (picked_kind == CMD_ACT);
  assign c_pre = picked_valid & (picked_kind == CMD_PRE);
  assign c_rd = picked_valid & (picked_kind == CMD_RD);
  assign c_wr = picked_valid & (picked_kind == CMD_WR);
  assign c_mrr = picked_valid & (picked_kind == CMD_MRR);
  assign c_refpb = picked_valid & (picked_kind == CMD_REFPB);
  assign ref_issued = c_refpb;

  assign c_bank = picked_banks;

  logic [7:0]            bank_open_q;
  logic [CountWidth-1:0] act_wait_q [8];
  logic [CountWidth-1:0] pre_wait_q [8];
  logic [CountWidth-1:0] col_wait_q [8];
  logic [CountWidth-1:0] act_wait_next [8];
  logic [CountWidth-1:0] pre_wait_next [8];
  logic [CountWidth-1:0] col_wait_next [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic act_b;
    logic pre_b;
    logic rd_b;
    logic wr_b;
    logic refpb_b;

    assign act_b = c_act & c_bank[b];
    assign pre_b = c_pre & c_bank[b];
    assign rd_b = c_rd & c_bank[b];
    assign wr_b = c_wr & c_bank[b];
    assign refpb_b = c_refpb & c_bank[b];

    // open the bank after the last pick; only the sequencer precharges all banks
    assign bank_open[b] = act_b | (bank_open_q[b] & ~pre_b);

    // count down bank gaps
    always_comb begin
      act_wait_next[b] = count_down(act_wait_q[b]);
      if (pre_b) begin
        act_wait_next[b] = gaps_q.rp.load;
      end else if (refpb_b) begin
        act_wait_next[b] = gaps_q.rfcpb.load;
      end

      pre_wait_next[b] = count_down(pre_wait_q[b]);
      if (act_b) begin
        pre_wait_next[b] = gaps_q.ras.load;
      end else if (rd_b) begin
        pre_wait_next[b] = larger(count_down(pre_wait_q[b]), gaps_q.rd_pre.load);
      end else if (wr_b) begin
        pre_wait_next[b] = larger(count_down(pre_wait_q[b]), gaps_q.wr_pre.load);
      end

      col_wait_next[b] = act_b ? gaps_q.rcd.load : count_down(col_wait_q[b]);
    end

    // allow commands in the cycle after the next
    assign act_ok[b] = (pre_b | refpb_b) ? ~((pre_b & gaps_q.rp.blocks) | (refpb_b & gaps_q.rfcpb.blocks)) : soon(act_wait_q[b]);
    assign pre_ok[b] = act_b ? ~gaps_q.ras.blocks : soon(pre_wait_q[b]) & ~(rd_b & gaps_q.rd_pre.blocks) & ~(wr_b & gaps_q.wr_pre.blocks);
    assign col_ok[b] = act_b ? ~gaps_q.rcd.blocks : soon(col_wait_q[b]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_open_q[b] <= 1'b0;
        act_wait_q[b] <= '0;
        pre_wait_q[b] <= '0;
        col_wait_q[b] <= '0;
      end else begin
        bank_open_q[b] <= bank_open[b];
        act_wait_q[b] <= act_wait_next[b];
        pre_wait_q[b] <= pre_wait_next[b];
        col_wait_q[b] <= col_wait_next[b];
      end
    end
  end

  // track open rows after the command register for new entries
  logic [7:0]          row_known_q;
  logic [RowWidth-1:0] open_row_q [8];
  logic                r_act;
  logic                r_pre;
  logic                r_preab;

  assign r_act = cmd_valid & (cmd.kind == CMD_ACT);
  assign r_pre = cmd_valid & (cmd.kind == CMD_PRE);
  assign r_preab = cmd_valid & (cmd.kind == CMD_PREAB);

  for (genvar b = 0; b < 8; b++) begin : g_row
    logic here;

    assign here = cmd.bank == BankWidth'(b);
    assign row_known[b] = ~r_preab & ((r_act & here) | (row_known_q[b] & ~(r_pre & here)));
    assign open_row[b] = (r_act & here) ? cmd.row : open_row_q[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_known_q[b] <= 1'b0;
      end else begin
        row_known_q[b] <= row_known[b];
      end
    end

    always_ff @(posedge clk) begin
      if (r_act & here) begin
        open_row_q[b] <= cmd.row;
      end
    end
  end

  // count device gaps
  logic [CountWidth-1:0] rd_wait_q;
  logic [CountWidth-1:0] wr_wait_q;
  logic [CountWidth-1:0] rrd_wait_q;
  logic [CountWidth-1:0] refpb_wait_q;
  logic [CountWidth-1:0] faw_wait_q [4];
  logic [1:0]            faw_slot_q;
  logic                  c_read_like;
  logic                  c_act_like;
  logic                  faw_ok;
  logic                  refpb_ok;

  assign c_read_like = c_rd | c_mrr;
  assign c_act_like = c_act | c_refpb;
  assign act_banks = c_act_like ? c_bank : '0;

  assign rd_ok = soon(rd_wait_q) & ~(c_read_like & GapBurst.blocks) & ~(c_wr & gaps_q.wr_rd.blocks);
  assign wr_ok = soon(wr_wait_q) & ~(c_wr & GapBurst.blocks) & ~(c_read_like & gaps_q.rd_wr.blocks);
  assign faw_ok = c_act_like ? soon(faw_wait_q[faw_slot_q + 2'd1]) : soon(faw_wait_q[faw_slot_q]);
  assign act_dev_ok = (c_act_like ? ~gaps_q.rrd.blocks : soon(rrd_wait_q)) & faw_ok;
  assign refpb_ok = c_refpb ? ~gaps_q.rfcpb.blocks : soon(refpb_wait_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_wait_q <= '0;
      wr_wait_q <= '0;
      rrd_wait_q <= '0;
      refpb_wait_q <= '0;
      faw_slot_q <= '0;
      for (int s = 0; s < 4; s++) begin
        faw_wait_q[s] <= '0;
      end
    end else begin
      if (c_read_like) begin
        rd_wait_q <= larger(count_down(rd_wait_q), GapBurst.load);
        wr_wait_q <= larger(count_down(wr_wait_q), gaps_q.rd_wr.load);
      end else if (c_wr) begin
        rd_wait_q <= larger(count_down(rd_wait_q), gaps_q.wr_rd.load);
        wr_wait_q <= larger(count_down(wr_wait_q), GapBurst.load);
      end else begin
        rd_wait_q <= count_down(rd_wait_q);
        wr_wait_q <= count_down(wr_wait_q);
      end

      rrd_wait_q <= c_act_like ? gaps_q.rrd.load : count_down(rrd_wait_q);
      refpb_wait_q <= c_refpb ? gaps_q.rfcpb.load : count_down(refpb_wait_q);

      for (int s = 0; s < 4; s++) begin
        if (c_act_like && (faw_slot_q == 2'(s))) begin
          faw_wait_q[s] <= gaps_q.faw.load;
        end else begin
          faw_wait_q[s] <= count_down(faw_wait_q[s]);
        end
      end
      if (c_act_like) begin
        faw_slot_q <= faw_slot_q + 2'd1;
      end
    end
  end

  // check all counters at rest
  logic counters_idle;

  always_comb begin
    counters_idle = (rd_wait_q == '0) & (wr_wait_q == '0) & (rrd_wait_q == '0) & (refpb_wait_q == '0);
    for (int b = 0; b < 8; b++) begin
      counters_idle = counters_idle & (act_wait_q[b] == '0) & (pre_wait_q[b] == '0) & (col_wait_q[b] == '0);
    end
    for (int s = 0; s < 4; s++) begin
      counters_idle = counters_idle & (faw_wait_q[s] == '0);
    end
  end

  // run the initialization sequence
  step_e                 step_q;
  logic [14:0]           step_wait_q;
  logic [2:0]            refab_count_q;
  logic                  step_fire;
  cmd_kind_e             seq_kind;
  logic [7:0]            seq_ma;
  logic [7:0]            seq_op;

  assign step_fire = step_wait_q == '0;

  always_comb begin
    seq_kind = CMD_NOP;
    seq_ma = '0;
    seq_op = '0;
    if (step_fire) begin
      case (step_q)
        STEP_COLD_PREAB: begin
          seq_kind = CMD_PREAB;
        end
        STEP_MR_RESET: begin
          seq_kind = CMD_MRW;
          seq_ma = 8'd63;
        end
        STEP_MR_ZQ: begin
          seq_kind = CMD_MRW;
          seq_ma = 8'd10;
          seq_op = 8'hff;
        end
        STEP_MR1: begin
          seq_kind = CMD_MRW;
          seq_ma = 8'd1;
          seq_op = 8'h23;
        end
        STEP_MR2: begin
          seq_kind = CMD_MRW;
          seq_ma = 8'd2;
          seq_op = 8'h01;
        end
        STEP_MR3: begin
          seq_kind = CMD_MRW;
          seq_ma = 8'd3;
          seq_op = 8'h02;
        end
        STEP_PREAB: begin
          seq_kind = CMD_PREAB;
        end
        STEP_REFAB: begin
          seq_kind = CMD_REFAB;
        end
        default: begin
          seq_kind = CMD_NOP;
        end
      endcase
    end
  end

  assign load_timing = step_q == STEP_START;
  assign ref_clear = step_fire & (step_q == STEP_DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= STEP_START;
      step_wait_q <= '0;
      refab_count_q <= '0;
      init_done <= 1'b0;
    end else if (!step_fire) begin
      step_wait_q <= step_wait_q - 15'd1;
    end else begin
      case (step_q)
        // hold CKE low for tINIT1 on a cold start
        STEP_START: begin
          if (cfg_warm_start) begin
            step_q <= STEP_WARM;
          end else begin
            step_q <= STEP_CKE;
            step_wait_q <= 15'd13;
          end
        end
        STEP_CKE: begin
          step_q <= STEP_COLD_PREAB;
          step_wait_q <= 15'd27499;
        end
        // close rows that a running device still has open, because RESET needs every bank idle
        STEP_COLD_PREAB: begin
          step_q <= STEP_MR_RESET;
          step_wait_q <= 15'(gaps_q.rp_all);
        end
        STEP_MR_RESET: begin
          step_q <= STEP_MR_ZQ;
          step_wait_q <= 15'd1374;
        end
        STEP_MR_ZQ: begin
          step_q <= STEP_MR1;
          step_wait_q <= 15'd137;
        end
        STEP_MR1: begin
          step_q <= STEP_MR2;
          step_wait_q <= 15'd4;
        end
        STEP_MR2: begin
          step_q <= STEP_MR3;
          step_wait_q <= 15'd4;
        end
        STEP_MR3: begin
          step_q <= STEP_WARM;
          step_wait_q <= 15'd4;
        end
        // wait tRFCab, so a refresh cut off by a core reset completes
        STEP_WARM: begin
          step_q <= STEP_PREAB;
          step_wait_q <= 15'(gaps_q.rfcab);
        end
        STEP_PREAB: begin
          step_q <= STEP_REFAB;
          step_wait_q <= 15'(gaps_q.rp_all);
        end
        STEP_REFAB: begin
          refab_count_q <= refab_count_q + 3'd1;
          step_wait_q <= 15'(gaps_q.rfcab);
          if (refab_count_q == 3'd7) begin
            step_q <= STEP_DONE;
          end
        end
        STEP_DONE: begin
          init_done <= 1'b1;
          step_q <= STEP_IDLE;
        end
        default: begin
          step_q <= STEP_IDLE;
        end
      endcase
    end
  end

  // Let the sequencer raise CKE over the reset, because a warm start raises it at the
  // last edge that the resynchronized reset still holds.
  logic cke_raise;

  assign cke_raise = step_fire & ((step_q == STEP_CKE) | (step_q == STEP_WARM));

  always_ff @(posedge clk) begin
    if (cke_raise) begin
      cmd_cke <= 1'b1;
    end else if (!sync_rst_n) begin
      cmd_cke <= 1'b0;
    end
  end

  // issue the training read once per request
  logic train_issued_q;
  logic train_pending;
  logic mrr_cand_q;
  logic take_mrr;

  assign train_pending = train_req & ~train_issued_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_issued_q <= 1'b0;
      mrr_cand_q <= 1'b0;
      pick_enable <= 1'b0;
    end else begin
      train_issued_q <= train_req & (train_issued_q | take_mrr);
      mrr_cand_q <= init_done & train_pending & rd_ok;
      pick_enable <= init_done & ~train_pending;
    end
  end

  // register the refresh candidate
  logic                 rc_forced_q;
  logic                 rc_due_q;
  logic                 rc_pull_q;
  logic                 rc_pre_q;
  logic [BankWidth-1:0] rc_bank_q;

  // copy the timing once nothing is picked, registered or counting
  logic update_idle;

  assign update_idle = tracker_empty & counters_idle & ~picked_valid & ~rc_forced_q & ~rc_due_q & ~rc_pull_q & ~mrr_cand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_ack <= 1'b0;
      gaps_q <= GapsReset;
    end else begin
      if (!cfg_upd_pending) begin
        upd_ack <= 1'b0;
      end else if (!upd_ack && update_idle) begin
        upd_ack <= 1'b1;
      end
      if (load_timing || (cfg_upd_pending && !upd_ack && update_idle)) begin
        gaps_q <= derive(cfg_timing);
      end
    end
  end

  // choose the refresh candidate for the next cycle
  logic [7:0] ref_bank_onehot;
  logic       ref_open;
  logic       ref_ready;
  logic       ref_allow;
  logic       ref_due_now;
  logic       ref_pull_now;
  logic       ref_want;
  logic       ref_forced_now;

  always_comb begin
    ref_bank_onehot = '0;
    ref_bank_onehot[ref_bank] = 1'b1;
  end

  assign ref_open = bank_open[ref_bank];
  assign ref_ready = ref_open ? pre_ok[ref_bank] : (act_ok[ref_bank] & act_dev_ok & refpb_ok);
  assign ref_allow = init_done & ~train_pending & ~cfg_upd_pending;
  assign ref_forced_now = init_done & ref_forced;
  assign ref_due_now = ref_allow & ref_positive & ~ref_forced & ~crit_due[ref_bank];
  assign ref_pull_now = ref_allow & ~ref_positive & ref_room & tracker_empty;
  assign ref_want = ref_forced_now | ref_due_now | ref_pull_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_forced_q <= 1'b0;
      rc_due_q <= 1'b0;
      rc_pull_q <= 1'b0;
      rc_pre_q <= 1'b0;
      rc_bank_q <= '0;
      ref_block <= '0;
      ref_hold <= '0;
    end else begin
      rc_forced_q <= ref_forced_now & ref_ready;
      rc_due_q <= ref_due_now & ref_ready & ~hold_bank[ref_bank];
      rc_pull_q <= ref_pull_now & ref_ready & ~hold_bank[ref_bank];
      rc_pre_q <= ref_open;
      rc_bank_q <= ref_bank;
      ref_block <= ref_want ? ref_bank_onehot : '0;
      ref_hold <= (ref_forced_now & ~ref_ready) ? ref_bank_onehot : '0;
    end
  end

  // Age the oldest entry. The tracker names it one cycle late and registers the mark, so the
  // count ends two cycles early. The departure of the oldest entry restarts it.
  localparam int AgeWidth = $clog2(AGE_LIMIT);

  logic [AgeWidth-1:0] age_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count_q <= '0;
      age_expired <= 1'b0;
    end else if (!oldest_valid) begin
      age_count_q <= '0;
      age_expired <= 1'b0;
    end else if (!age_expired) begin
      age_count_q <= age_count_q + AgeWidth'(1);
      age_expired <= age_count_q == AgeWidth'(AGE_LIMIT - 3);
    end
  end

  // mask what the flags have not seen: the last pick; the tracker masks an activate one pick earlier
  logic [DEPTH-1:0] masked;
  logic [DEPTH-1:0] cand;
  logic [DEPTH-1:0] cand_urgent;

  for (genvar i = 0; i < DEPTH; i++) begin : g_mask
    assign masked[i] = last_all_q | (last_bank_valid_q & (ent_bank[i] == last_bank_q)) | (ent_column[i] & last_column_q) | (ent_activate[i] & last_activate_q);
  end

  // rank an eligible aged entry above every urgent one; its mark comes from registers
  logic [DEPTH-1:0] flagged;

  assign flagged = ent_cand_urgent | ent_cand_hit | ent_cand_other;
  assign cand = flagged & ~masked;
  assign cand_urgent = (ent_cand_urgent | (ent_aged & flagged)) & ~masked;

  // order every pair by rank and class, then by age
  // The rank key comes straight from the flag registers, so this runs beside the mask and
  // the winner needs one AND over its row instead of a search for the leading rank first.
  // The aged entry takes the key of an urgent hit, which no other entry can show.
  logic [2:0]       rank_key [DEPTH];
  logic [DEPTH-1:0] ahead [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_key
    assign rank_key[i] = {ent_cand_urgent[i] | ent_aged[i], ent_cand_hit[i] | ent_aged[i], ent_rank_crit[i]};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_ahead_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_ahead_col
      if (i < j) begin : g_upper
        assign ahead[i][j] = (rank_key[i] > rank_key[j]) | ((rank_key[i] == rank_key[j]) & ent_older[i][j]);
      end else if (i > j) begin : g_lower
        assign ahead[i][j] = ~ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // order the ranks around the tracker
  logic rc_mask;
  logic go_ref_forced;
  logic go_ref_due;
  logic go_ref_pull;
  logic go_mrr;
  logic any_urgent;
  logic any_cand;
  logic tracker_open;
  logic take_ref_due;
  logic take_ref_pull;
  logic take_ref;
  logic take_tracker;
  logic seq_go;

  assign rc_mask = last_all_q | (last_bank_valid_q & (rc_bank_q == last_bank_q)) | (prev_activate_q & (rc_bank_q == prev_bank_q)) | (~rc_pre_q & last_activate_q);
  assign go_ref_forced = rc_forced_q & ~rc_mask;
  assign go_ref_due = rc_due_q & ~rc_mask;
  assign go_ref_pull = rc_pull_q & ~rc_mask;
  assign go_mrr = mrr_cand_q & ~last_all_q & ~last_column_q;

  assign any_urgent = |cand_urgent;
  assign any_cand = |cand;
  assign tracker_open = ~go_ref_forced & ~go_mrr;

  assign take_mrr = ~go_ref_forced & go_mrr;
  assign take_ref_due = tracker_open & ~any_urgent & go_ref_due;
  assign take_ref_pull = tracker_open & ~go_ref_due & ~any_cand & go_ref_pull;
  assign take_ref = go_ref_forced | take_ref_due | take_ref_pull;
  assign take_tracker = tracker_open & (any_urgent | (any_cand & ~go_ref_due));
  assign seq_go = seq_kind != CMD_NOP;

  // pick the entry ahead of every other candidate; a due refresh goes before non-urgent entries
  logic [DEPTH-1:0] win;

  for (genvar i = 0; i < DEPTH; i++) begin : g_win
    assign win[i] = cand[i] & tracker_open & (ent_cand_urgent[i] | ent_aged[i] | ~go_ref_due) & (&(~cand | ahead[i]));
  end

  // select kind and bank of the winner
  logic [3:0]           win_kind;
  logic [BankWidth-1:0] win_bank;

  always_comb begin
    win_kind = '0;
    win_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] kind;
      kind = {1'b0, ent_column[i], ~ent_column[i] & ~ent_activate[i], (ent_column[i] & ent_write[i]) | (~ent_column[i] & ent_activate[i])};
      win_kind = win_kind | (win[i] ? kind : '0);
      win_bank = win_bank | (win[i] ? ent_bank[i] : '0);
    end
  end

  // register the next pick
  // The bank goes into three registers of different content (binary, one-hot, and binary
  // cleared without a pick), so that synthesis keeps them apart and the bank-state update,
  // the command and the pick mask each get their own driver.
  logic [3:0]           ref_kind;
  cmd_kind_e            next_kind;
  logic [BankWidth-1:0] next_bank;
  logic                 next_valid;

  assign ref_kind = rc_pre_q ? CMD_PRE : CMD_REFPB;
  assign next_kind = cmd_kind_e'(win_kind | (take_ref ? ref_kind : 4'd0) | (take_mrr ? CMD_MRR : 4'd0) | seq_kind);
  assign next_bank = win_bank | (take_ref ? rc_bank_q : '0);
  assign next_valid = take_tracker | take_ref | take_mrr | seq_go;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      picked_valid <= 1'b0;
      picked_kind <= CMD_NOP;
      picked_bank <= '0;
      picked_banks <= 8'd1;
      picked_forced <= 1'b0;
      picked_ma <= '0;
      picked_op <= '0;
      issue_onehot <= '0;
      issue_column <= 1'b0;
      last_bank_valid_q <= 1'b0;
      last_bank_q <= '0;
      last_column_q <= 1'b0;
      last_activate_q <= 1'b0;
      last_all_q <= 1'b1;
      prev_activate_q <= 1'b0;
      prev_bank_q <= '0;
    end else begin
      picked_valid <= next_valid;
      picked_kind <= next_kind;
      picked_bank <= next_bank;
      picked_banks <= 8'd1 << next_bank;
      picked_forced <= go_ref_forced & ~rc_pre_q;
      picked_ma <= (take_mrr ? 8'd32 : 8'd0) | seq_ma;
      picked_op <= seq_op;
      issue_onehot <= win;
      issue_column <= next_valid & ((next_kind == CMD_RD) | (next_kind == CMD_WR));
      last_bank_valid_q <= take_tracker | take_ref;
      last_bank_q <= (take_tracker | take_ref) ? next_bank : '0;
      last_column_q <= (take_tracker & win_kind[2]) | take_mrr;
      last_activate_q <= (take_tracker & (win_kind == CMD_ACT)) | (take_ref & ~rc_pre_q);
      last_all_q <= take_mrr | seq_go | ~init_done;
      prev_activate_q <= last_activate_q & last_bank_valid_q;
      prev_bank_q <= last_bank_q;
    end
  end


  // fetch command fields of the entry picked one cycle earlier

  logic [RowWidth-1:0]  field_row;
  logic [ColWidth-1:0]  field_col;
  logic [SlotWidth-1:0] field_slot;
  logic [BtagWidth-1:0] field_btag;
  logic [MaskWidth-1:0] field_mask;
  logic [TimeWidth-1:0] field_deadline;
  logic                 field_crit;

  always_comb begin
    field_deadline = '0;
    field_crit = 1'b0;
    field_row = '0;
    field_col = '0;
    field_slot = '0;
    field_btag = '0;
    field_mask = '0;
    for (int i = 0; i < DEPTH; i++) begin
      field_row = field_row | (issue_onehot[i] ? ent_row[i] : '0);
      field_col = field_col | (issue_onehot[i] ? ent_col[i] : '0);
      field_slot = field_slot | (issue_onehot[i] ? ent_slot[i] : '0);
      field_btag = field_btag | (issue_onehot[i] ? ent_btag[i] : '0);
      field_mask = field_mask | (issue_onehot[i] ? ent_mask[i] : '0);
      field_deadline = field_deadline | (issue_onehot[i] ? ent_deadline[i] : '0);
      field_crit = field_crit | (issue_onehot[i] & ent_crit[i]);
    end
  end

  // take the slack at the pick, one cycle before now
  logic [TimeWidth-1:0] field_slack;
  logic                 field_late;

  assign field_slack = field_deadline - now + TimeWidth'(1);
  assign field_late = field_crit & field_slack[TimeWidth-1];

  logic late_q;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      cmd_valid <= 1'b0;
      cmd_act <= 1'b0;
      cmd <= '0;
      late_q <= 1'b0;
    end else begin
      late_q <= field_late;
      cmd_valid <= picked_valid & issue_allowed_q;
      cmd_act <= picked_valid & issue_allowed_q & (picked_kind == CMD_ACT);
      cmd.kind <= picked_kind;
      cmd.bank <= picked_bank;
      cmd.row <= field_row;
      cmd.col <= field_col;
      cmd.ma <= picked_ma;
      cmd.op <= picked_op;
      cmd.slot <= field_slot;
      cmd.mask <= field_mask;
      cmd.btag <= field_btag;
    end
  end

  // count status events

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_refresh <= '0;
      stat_forced <= '0;
      stat_deadline_miss <= '0;
    end else begin
      if (c_refpb | (picked_valid & (picked_kind == CMD_REFAB))) begin
        stat_refresh <= stat_refresh + 16'd1;
      end
      if (c_refpb & picked_forced) begin
        stat_forced <= stat_forced + 16'd1;
      end
      if (cmd_valid & ((cmd.kind == CMD_RD) | (cmd.kind == CMD_WR)) & late_q) begin
        stat_deadline_miss <= stat_deadline_miss + 16'd1;
      end
    end
  end

  // sink unused fields
  logic unused;

  assign unused = ^{cmd.col, cmd.ma, cmd.op, cmd.slot, cmd.mask, cmd.btag};

endmodule
