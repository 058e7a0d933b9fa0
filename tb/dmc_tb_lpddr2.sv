// LPDDR2 device model with command and timing checks

module dmc_tb_lpddr2
  import dmc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_phy_n,
  input  logic         phy_cke,
  input  logic         phy_cs_n,
  input  logic [19:0]  phy_ca,
  input  logic [63:0]  phy_wdata,
  input  logic [7:0]   phy_wmask,
  input  logic         phy_wvalid,
  output logic         burst_valid,
  output logic [255:0] burst_data,
  output longint       burst_cycle
);

  typedef enum int {
    SeqPower,
    SeqInit3,
    SeqInit5,
    SeqZq,
    SeqMode,
    SeqWarm,
    SeqEither,
    SeqRefab,
    SeqRun
  } seq_e;

  localparam longint Never = -1000000;

  // timing rules in force, set by the test
  int t_rcd   = 3;
  int t_rp    = 3;
  int t_ras   = 6;
  int t_rrd   = 2;
  int t_faw   = 7;
  int t_wr    = 3;
  int t_wtr   = 2;
  int t_rtp   = 2;
  int rl      = 3;
  int wl      = 1;
  int t_rfcpb = 9;
  int t_rfcab = 18;

  // refresh interval of the debt check and a pending change
  int     refi        = ResetRefi;
  int     refi_next   = 0;
  longint refi_switch = -1;
  localparam int DebtGrace = 250;

  // what the next core reset must be followed by
  int next_reset = ResetCold;

  // sequence state
  seq_e   seq = SeqPower;
  longint seq_mark = 0;
  int     cke_low_cycles = 0;
  int     refab_seen = 0;
  bit     init_complete = 1'b0;
  bit     mr1_bl8 = 1'b0;
  bit     need_training = 1'b1;
  longint cke_rise = 0;
  bit     cke_last = 1'b0;

  // cycles of the last initialization, for the report
  longint init_cke = Never;
  longint init_reset = Never;
  longint init_zq = Never;
  longint init_mode [4];
  longint init_preab = Never;
  longint reset_preab = Never;
  longint init_refab_first = Never;
  int     count_device_reset = 0;
  bit     init_cold = 1'b0;
  int     count_cold = 0;
  int     count_warm = 0;

  // PHY reset window as the device sees it
  longint phy_reset_fall = Never;
  longint phy_reset_rise = Never;
  bit     phy_reset_active = 1'b0;
  localparam int PhyResetSlack = 5;
  localparam int LaneDrain = 48;

  // edges in core reset, of which the first three still sample whole commands
  int     reset_edges = 0;
  bit     powered = 1'b0;
  bit     reset_pending = 1'b0;

  // core reset history for cut write bursts
  longint core_reset_fall = Never;
  longint core_reset_rise = Never;
  bit     core_reset_active = 1'b1;

  // bank state
  bit          bank_open [8];
  logic [13:0] bank_row  [8];
  longint      act_time  [8];
  longint      pre_time  [8];
  longint      rd_time   [8];
  longint      wr_time   [8];
  longint      refpb_time[8];

  // device-wide history
  longint act_any;
  longint faw_history [4];
  longint rd_any;
  longint wr_any;
  longint mrr_any;
  longint mrw_any;
  longint refab_any;
  longint preab_any;
  longint refpb_any;
  int     ref_counter = 0;

  // refresh debt per bank, against the device's own interval clock; a cold start ends it, and
  // after a core reset that may be either it is not judged until the first command decides
  bit     debt_on = 1'b0;
  bit     debt_hold = 1'b0;
  longint next_tick = 0;
  int     debt      [8];
  int     debt_max  [8];
  longint debt_high [8];

  // write bursts in flight, indexed by cycle modulo 16
  bit          wbeat_due   [16];
  logic [24:0] wbeat_addr  [16];

  // last WRITE and READ to one watched unit
  logic [22:0] watch_unit = '1;
  longint      watch_write = Never;
  longint      watch_read = Never;
  int          watch_reads = 0;
  int          watch_reads_at_write = 0;

  // memory by 8-byte beat address
  logic [63:0] memory [int unsigned];

  // statistics
  longint cycle = 0;
  int     count_act = 0;
  int     count_pre = 0;
  int     count_rd = 0;
  int     count_wr = 0;
  int     count_refpb = 0;
  int     count_refab = 0;
  int     count_mrr = 0;
  int     count_mrw = 0;
  int     count_cut_beats = 0;
  int     refpb_bank [8];
  longint last_rd_cycle = Never;
  longint last_wr_cycle = Never;
  longint last_mrr_cycle = Never;
  bit     trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      debt[b] = 0;
      debt_max[b] = 0;
      refpb_bank[b] = 0;
      act_time[b] = Never;
      pre_time[b] = Never;
      rd_time[b] = Never;
      wr_time[b] = Never;
      refpb_time[b] = Never;
      debt_high[b] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      faw_history[i] = Never;
      init_mode[i] = Never;
    end
    for (int i = 0; i < 16; i++) begin
      wbeat_due[i] = 1'b0;
      wbeat_addr[i] = '0;
    end
    act_any = Never;
    rd_any = Never;
    wr_any = Never;
    mrr_any = Never;
    mrw_any = Never;
    refab_any = Never;
    preab_any = Never;
    refpb_any = Never;
    burst_valid = 1'b0;
    burst_data = '0;
    burst_cycle = 0;
  end

  // set the timing rules the controller has been told to use
  function automatic void set_timing(int rcd, int rp, int ras, int rrd, int faw, int wr, int wtr,
                                     int rtp, int rfcpb, int rfcab);
    t_rcd = rcd;
    t_rp = rp;
    t_ras = ras;
    t_rrd = rrd;
    t_faw = faw;
    t_wr = wr;
    t_wtr = wtr;
    t_rtp = rtp;
    t_rfcpb = rfcpb;
    t_rfcab = rfcab;
  endfunction

  // take a new refresh interval at a later cycle
  function automatic void set_refi(int value, longint at_cycle);
    refi_next = value;
    refi_switch = at_cycle;
  endfunction

  // forget the largest debts seen so far
  function automatic void clear_debt_max();
    for (int b = 0; b < 8; b++) begin
      debt_max[b] = debt[b];
    end
  endfunction

  function automatic void watch(int bank, int row, int col);
    watch_unit = {14'(row), 3'(bank), 6'(col)};
    watch_write = Never;
    watch_read = Never;
    watch_reads = 0;
    watch_reads_at_write = 0;
  endfunction

  function automatic int debt_of(int bank);
    return debt[bank];
  endfunction

  function automatic logic [63:0] read_beat(logic [24:0] beat_addr);
    if (memory.exists(beat_addr)) begin
      return memory[beat_addr];
    end
    return fill_pattern(beat_addr);
  endfunction

  function automatic logic [24:0] beat_address(int bank, logic [13:0] row, logic [5:0] col, int beat);
    return {row, 3'(bank), col, 2'(beat)};
  endfunction

  function automatic void check(bit ok, string what);
    if (!ok) begin
      fail($sformatf("device cycle %0d: %s", cycle, what));
    end
  endfunction

  function automatic void check_gap(longint since, int need, string what);
    if (cycle - since < need) begin
      fail($sformatf("device cycle %0d: %s needs %0d cycles, got %0d", cycle, what, need,
                     cycle - since));
    end
  endfunction

  function automatic bit refreshing(int bank);
    return cycle - refpb_time[bank] < t_rfcpb;
  endfunction

  // closest activates seen, for tests that need tRRD and tFAW to bind
  longint rrd_tightest = 1000;
  longint faw_tightest = 1000;

  // count an activate or a per-bank refresh for tRRD and tFAW
  function automatic void note_activate(string what);
    if (cycle - act_any < rrd_tightest) begin
      rrd_tightest = cycle - act_any;
    end
    if (cycle - faw_history[3] < faw_tightest) begin
      faw_tightest = cycle - faw_history[3];
    end
    check_gap(act_any, t_rrd, {what, " after ACT or REFpb (tRRD)"});
    check_gap(faw_history[3], t_faw, {what, " as fifth activate in tFAW"});
    for (int i = 3; i > 0; i--) begin
      faw_history[i] = faw_history[i-1];
    end
    faw_history[0] = cycle;
    act_any = cycle;
  endfunction

  // refreshed more than eight intervals ahead, one interval of phase to the controller's ticks allowed
  function automatic void refresh_ahead(int bank);
    check(!debt_on || debt[bank] > -9, $sformatf("REFpb to bank %0d, already %0d intervals ahead", bank, -debt[bank]));
  endfunction

  function automatic void refresh_bank(int bank);
    debt[bank] = (debt[bank] > -8) ? debt[bank] - 1 : -8;
    refpb_bank[bank]++;
  endfunction

  // rules that hold after every command
  function automatic void check_common(string what);
    check_gap(mrw_any, TMrw, {what, " after MRW (tMRW)"});
    check_gap(mrr_any, TMrr, {what, " after MRR (tMRR)"});
    check_gap(refab_any, t_rfcab, {what, " after REFab (tRFCab)"});
    check_gap(preab_any, t_rp + 1, {what, " after PREab (tRPab)"});
  endfunction

  // A RESET on a running device finds the rows the controller left open. It is reported and
  // the test goes on, so that the rest of the cold start is still checked.
  int    misses = 0;
  string first_miss = "";

  function automatic void reset_idle(string what);
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b] || refreshing(b)) begin
        if (misses == 0) begin
          first_miss = $sformatf("device cycle %0d: C3: %s with bank %0d open or refreshing", cycle, what, b);
          $display("BENCH FAIL: %s (at %0.3f ns), the test goes on", first_miss, $realtime);
        end
        misses++;
        return;
      end
    end
  endfunction

  function automatic void check_all_idle(string what);
    for (int b = 0; b < 8; b++) begin
      check(!bank_open[b], $sformatf("%s with bank %0d open", what, b));
      check(!refreshing(b), $sformatf("%s with bank %0d in tRFCpb", what, b));
      check_gap(pre_time[b], t_rp, $sformatf("%s after PRE of bank %0d (tRP)", what, b));
    end
  endfunction

  // a read picked before the PHY reset reached the scheduler may still come out
  function automatic bit read_in_flight();
    return cycle <= phy_reset_fall + PhyResetSlack;
  endfunction

  function automatic void check_read_allowed(string what);
    check(!phy_reset_active || read_in_flight(), {what, " while the PHY is in reset"});
    check(cycle >= phy_reset_rise + LaneDrain || read_in_flight(),
          {what, " before the lane buffers drained after PHY reset"});
  endfunction

  // precharge one bank
  function automatic void precharge(int bank, string what);
    check(!refreshing(bank), $sformatf("%s to bank %0d in tRFCpb", what, bank));
    if (bank_open[bank]) begin
      check_gap(act_time[bank], t_ras, $sformatf("%s of bank %0d after ACT (tRAS)", what, bank));
      check_gap(rd_time[bank], TCcd + t_rtp - 2, $sformatf("%s of bank %0d after READ", what, bank));
      check_gap(wr_time[bank], wl + 1 + TCcd + t_wr, $sformatf("%s of bank %0d after WRITE", what, bank));
      pre_time[bank] = cycle;
    end
    bank_open[bank] = 1'b0;
  endfunction

  // send a burst to the lane models
  function automatic void return_burst(logic [255:0] data);
    burst_valid <= 1'b1;
    burst_data <= data;
    burst_cycle <= cycle;
  endfunction

  // command kinds as the initialization check sees them
  localparam int KindMrw   = 0;
  localparam int KindMrr   = 1;
  localparam int KindRefpb = 2;
  localparam int KindRefab = 3;
  localparam int KindAct   = 4;
  localparam int KindWrite = 5;
  localparam int KindRead  = 6;
  localparam int KindPre   = 7;
  localparam int KindPreab = 8;

  function automatic string kind_name(int kind, logic [7:0] ma, logic [7:0] op);
    case (kind)
      KindMrw:   return $sformatf("MRW MA%0d OP%02h", ma, op);
      KindMrr:   return $sformatf("MRR MA%0d", ma);
      KindRefpb: return "REFpb";
      KindRefab: return "REFab";
      KindAct:   return "ACT";
      KindWrite: return "WRITE";
      KindRead:  return "READ";
      KindPre:   return "PRE";
      default:   return "PREab";
    endcase
  endfunction

  function automatic void seq_fail(int kind, logic [7:0] ma, logic [7:0] op, string rule);
    fail($sformatf("device cycle %0d: C3: %s %s", cycle, kind_name(kind, ma, op), rule));
  endfunction

  // cold start: RESET after tINIT3, ZQ after tINIT5, mode registers after tZQINIT
  function automatic void seq_cold(int kind, logic [7:0] ma, logic [7:0] op);
    // accept one PREab ahead of RESET, since a running device may have rows open
    if (seq == SeqInit3 && kind == KindPreab && reset_preab == Never) begin
      reset_preab = cycle;
      return;
    end
    if (seq == SeqInit3) begin
      if (cycle - cke_rise < TInit3) begin
        seq_fail(kind, ma, op, $sformatf("%0d cycles after CKE rose, tINIT3 needs %0d", cycle - cke_rise, TInit3));
      end
      if (!(kind == KindMrw && ma == 8'd63)) begin
        seq_fail(kind, ma, op, "as first command after power-up, MRW RESET expected");
      end
      seq = SeqInit5;
      seq_mark = cycle;
      init_cold = 1'b1;
      init_reset = cycle;
    end else if (seq == SeqInit5) begin
      if (cycle - seq_mark < TInit5) begin
        seq_fail(kind, ma, op, $sformatf("%0d cycles after RESET, tINIT5 needs %0d", cycle - seq_mark, TInit5));
      end
      if (!(kind == KindMrw && ma == 8'd10 && op == 8'hFF)) begin
        seq_fail(kind, ma, op, "after RESET, MRW ZQ initialization expected");
      end
      seq = SeqZq;
      seq_mark = cycle;
      init_zq = cycle;
    end else begin
      if (cycle - seq_mark < TZqInit) begin
        seq_fail(kind, ma, op, $sformatf("%0d cycles after ZQ initialization, tZQINIT needs %0d", cycle - seq_mark,
                                         TZqInit));
      end
      seq = SeqMode;
    end
  endfunction

  // mode registers, then PREab and eight REFab on every start
  function automatic void seq_refresh(int kind, logic [7:0] ma, logic [7:0] op);
    if (seq == SeqMode) begin
      if (kind == KindMrw) begin
        if (ma == 8'd1 || ma == 8'd2 || ma == 8'd3) begin
          init_mode[ma] = cycle;
        end
        return;
      end
      if (kind != KindPreab) begin
        seq_fail(kind, ma, op, "after the mode registers, PREab expected");
      end
      seq = SeqRefab;
      refab_seen = 0;
      init_preab = cycle;
    end else if (seq == SeqWarm) begin
      if (kind != KindPreab) begin
        seq_fail(kind, ma, op, "as first command after a warm core reset, PREab expected");
      end
      seq = SeqRefab;
      refab_seen = 0;
      init_preab = cycle;
    end else begin
      if (kind != KindRefab) begin
        seq_fail(kind, ma, op, "during the eight REFab of initialization");
      end
      if (refab_seen == 0) begin
        init_refab_first = cycle;
      end
      refab_seen++;
      if (refab_seen == 8) begin
        finish_init();
      end
    end
  endfunction

  function automatic void finish_init();
    seq = SeqRun;
    init_complete = 1'b1;

    // the controller restarts its credits at 0, so a lead the warm start gave is forgotten
    for (int b = 0; b < 8; b++) begin
      if (debt[b] < 0) begin
        debt[b] = 0;
      end
    end
    if (!debt_on) begin
      debt_on = 1'b1;
      next_tick = cycle + refi;
      for (int b = 0; b < 8; b++) begin
        debt[b] = 0;
        debt_max[b] = 0;
      end
    end
    if (init_cold) begin
      count_cold++;
      $display("device cycle %0d: C3: cold start seen, CKE high %0d, %s, RESET %0d, ZQ %0d, MR1 %0d, MR2 %0d, MR3 %0d, PREab %0d, eight REFab from %0d",
               cycle, init_cke, (reset_preab == Never) ? "no PREab" : $sformatf("PREab %0d", reset_preab), init_reset,
               init_zq, init_mode[1], init_mode[2], init_mode[3], init_preab, init_refab_first);
    end else begin
      count_warm++;
      $display("device cycle %0d: C3: warm start seen, no RESET, PREab %0d, eight REFab from %0d", cycle, init_preab,
               init_refab_first);
    end
    init_cold = 1'b0;
  endfunction

  // one command against the power-up and initialization sequence
  function automatic void sequence_step(int kind, logic [7:0] ma, logic [7:0] op);
    if (kind == KindMrw && ma == 8'd63) begin
      count_device_reset++;
    end
    // A PREab opens a cold start as well as a warm one, so the command after it decides.
    if (seq == SeqEither && kind == KindPreab && reset_preab == Never) begin
      reset_preab = cycle;
      init_preab = cycle;
      return;
    end
    if (seq == SeqEither) begin
      debt_hold = 1'b0;
      if (kind == KindMrw && ma == 8'd63) begin
        if (cke_rise <= core_reset_fall) begin
          seq_fail(kind, ma, op, "as RESET without CKE sequence");
        end
        seq = SeqInit3;
        debt_on = 1'b0;
      end else if (reset_preab != Never) begin
        seq = SeqRefab;
        refab_seen = 0;
      end else begin
        seq = SeqWarm;
      end
    end
    case (seq)
      SeqPower: seq_fail(kind, ma, op, "before CKE rose after power-up");
      SeqInit3, SeqInit5: seq_cold(kind, ma, op);
      SeqZq: begin
        seq_cold(kind, ma, op);
        seq_refresh(kind, ma, op);
      end
      SeqMode, SeqWarm, SeqRefab: seq_refresh(kind, ma, op);
      SeqRun: begin
        if (kind == KindMrw && ma == 8'd63) begin
          seq_fail(kind, ma, op, "outside a cold start");
        end
      end
      default: ;
    endcase
  endfunction

  // reset edges seen by the device
  always @(negedge rst_core_n) begin
    core_reset_fall = cycle;
    core_reset_active = 1'b1;
    reset_pending = 1'b1;
  end

  // Commands launched up to the second edge of a reset are still whole, so the sequence
  // restarts once the device has taken them.
  function automatic void enter_reset();
    reset_pending = 1'b0;
    need_training = 1'b1;
    reset_preab = Never;
    case (next_reset)
      ResetCold: begin
        seq = SeqPower;
        cke_low_cycles = 0;
        mr1_bl8 = 1'b0;
        debt_on = 1'b0;
      end
      ResetWarm: seq = SeqWarm;
      default: begin
        seq = SeqEither;
        cke_low_cycles = 0;
        debt_hold = 1'b1;
      end
    endcase
  endfunction

  always @(posedge rst_core_n) begin
    core_reset_rise = cycle;
    core_reset_active = 1'b0;
  end

  always @(negedge rst_phy_n) begin
    phy_reset_fall = cycle;
    phy_reset_active = 1'b1;
  end

  always @(posedge rst_phy_n) begin
    phy_reset_rise = cycle;
    phy_reset_active = 1'b0;
    need_training = 1'b1;
  end

  // one command per clock edge
  always @(posedge clk) begin
    int slot;

    cycle++;
    burst_valid <= 1'b0;

    // pins mean nothing until the reset has acted, and stay at deselect in reset
    if (rst_core_n) begin
      powered = 1'b1;
      reset_edges = 0;
    end else begin
      reset_edges++;
    end

    // take a new refresh interval
    if (refi_switch >= 0 && cycle >= refi_switch) begin
      refi = refi_next;
      refi_switch = -1;
      next_tick = cycle + refi;
    end

    // count refresh debt per bank
    if (debt_on && cycle >= next_tick) begin
      next_tick += refi;
      for (int b = 0; b < 8; b++) begin
        debt[b]++;
      end
    end
    if (debt_on) begin
      for (int b = 0; b < 8; b++) begin
        if (debt[b] > debt_max[b]) begin
          debt_max[b] = debt[b];
        end
        check(debt_hold || debt[b] <= 9, $sformatf("bank %0d owes %0d refreshes, more than eight", b, debt[b]));
        if (debt[b] == 9 && !debt_hold) begin
          if (debt_high[b] == 0) begin
            debt_high[b] = cycle;
          end
          check(cycle - debt_high[b] <= refi + DebtGrace,
                $sformatf("bank %0d owed nine refreshes for %0d cycles", b, cycle - debt_high[b]));
        end else begin
          debt_high[b] = 0;
        end
      end
    end

    if (!powered || reset_edges >= 4) begin
      cke_last = phy_cke;
      if (!phy_cke) begin
        cke_low_cycles++;
      end
      slot = int'(cycle % 16);
      if (wbeat_due[slot]) begin
        wbeat_due[slot] = 1'b0;
        count_cut_beats++;
      end
    end else begin
      pins();
    end
    if (reset_pending && (reset_edges >= 3 || rst_core_n)) begin
      enter_reset();
    end
  end

  // CKE, write data and one command on the pins
  function automatic void pins();
    logic [9:0]  ca_rise;
    logic [9:0]  ca_fall;
    logic [2:0]  bank;
    logic [13:0] row;
    logic [5:0]  col;
    logic [7:0]  ma;
    logic [7:0]  op;
    logic [255:0] data;
    int          slot;
    string       name;

    ca_rise = phy_ca[9:0];
    ca_fall = phy_ca[19:10];

    // CKE during the power-up sequence
    if (!phy_cke) begin
      cke_low_cycles++;
      check(phy_cs_n, "command while CKE is low");
      check(!(seq == SeqRun && !core_reset_active && cycle > core_reset_rise + 8),
            "CKE low outside reset and initialization");
    end
    if (phy_cke && !cke_last) begin
      cke_rise = cycle;
      init_cke = cycle;
      if (seq == SeqPower || seq == SeqEither) begin
        check(cke_low_cycles >= TInit1,
              $sformatf("CKE low for %0d cycles before rising (tINIT1)", cke_low_cycles));
        if (seq == SeqPower) begin
          seq = SeqInit3;
        end
      end
      cke_low_cycles = 0;
    end
    cke_last = phy_cke;

    // write data beats, a WRITE up to the second edge of a core reset may be cut
    check(phy_wvalid || phy_wmask == 8'hFF, "mask not all ones without a write beat");
    slot = int'(cycle % 16);
    if (wbeat_due[slot]) begin
      wbeat_due[slot] = 1'b0;
      if (phy_wvalid) begin
        memory[wbeat_addr[slot]] = merge_bytes(read_beat(wbeat_addr[slot]), phy_wdata, ~phy_wmask);
      end else begin
        check(cycle - core_reset_fall <= 9, "write burst cut short outside a core reset");
        count_cut_beats++;
      end
    end else begin
      check(!phy_wvalid, "write data without a WRITE command");
    end

    // deselect carries no command bits
    if (phy_cs_n) begin
      check(phy_ca == 20'd0, "CA not zero while deselected");
    end else begin
      name = "";
      bank = ca_rise[9:7];
      check_gap(cke_rise, 2, "command after CKE rose (tXP)");

      if (!ca_rise[0] && !ca_rise[1] && !ca_rise[2]) begin
        ma = {ca_fall[1:0], ca_rise[9:4]};
        op = ca_fall[9:2];
        if (!ca_rise[3]) begin
          name = $sformatf("MRW MA%0d OP%02h", ma, op);
          check_common(name);
          if (ma == 8'd63) begin
            reset_idle(name);
          end else begin
            check_all_idle(name);
          end
          sequence_step(KindMrw, ma, op);
          // RESET returns every bank to idle and the mode registers to their defaults
          if (ma == 8'd63) begin
            mr1_bl8 = 1'b0;
            ref_counter = 0;
            for (int b = 0; b < 8; b++) begin
              bank_open[b] = 1'b0;
            end
          end
          if (ma == 8'd1) begin
            mr1_bl8 = (op[2:0] == 3'b011);
            check(mr1_bl8, $sformatf("MR1 written with burst length code %0d, BL8 expected", op[2:0]));
          end
          if (ma == 8'd2) begin
            check(op[3:0] == 4'd1, "MR2 not RL3/WL1");
          end
          mrw_any = cycle;
          count_mrw++;
        end else begin
          name = $sformatf("MRR MA%0d", ma);
          check(op == 8'd0, {name, " with nonzero falling-edge bits"});
          check_common(name);
          check(seq == SeqRun, {name, " during initialization"});
          check_read_allowed(name);
          check_gap(rd_any, TCcd, {name, " after READ"});
          check_gap(mrr_any, TCcd, {name, " after MRR"});
          check_gap(wr_any, wl + 1 + TCcd + t_wtr, {name, " after WRITE"});
          if (ma == 8'd32) begin
            need_training = 1'b0;
            data = {{64{1'b0}}, {64{1'b1}}, {64{1'b0}}, {64{1'b1}}};
          end else begin
            data = '0;
          end
          return_burst(data);
          mrr_any = cycle;
          last_mrr_cycle = cycle;
          count_mrr++;
        end
      end else if (!ca_rise[0] && !ca_rise[1] && ca_rise[2]) begin
        check(ca_rise[9:4] == 6'd0 && ca_fall == 10'd0, "refresh with nonzero address bits");
        if (!ca_rise[3]) begin
          name = $sformatf("REFpb (counter at bank %0d)", ref_counter);
          check_common(name);
          sequence_step(KindRefpb, 8'd0, 8'd0);
          check(!bank_open[ref_counter], $sformatf("REFpb to open bank %0d", ref_counter));
          check(!refreshing(ref_counter), $sformatf("REFpb to bank %0d in tRFCpb", ref_counter));
          check_gap(refpb_any, t_rfcpb, "REFpb after REFpb (tRFCpb)");
          check_gap(pre_time[ref_counter], t_rp, "REFpb after PRE (tRP)");
          note_activate(name);
          refresh_ahead(ref_counter);
          refpb_time[ref_counter] = cycle;
          refpb_any = cycle;
          refresh_bank(ref_counter);
          ref_counter = (ref_counter + 1) % 8;
          count_refpb++;
        end else begin
          name = "REFab";
          check_common(name);
          check_all_idle(name);
          sequence_step(KindRefab, 8'd0, 8'd0);
          refab_any = cycle;
          ref_counter = 0;
          for (int b = 0; b < 8; b++) begin
            refresh_bank(b);
          end
          count_refab++;
        end
      end else if (!ca_rise[0] && ca_rise[1]) begin
        row = {ca_fall[8], ca_rise[6:2], ca_fall[7:0]};
        name = $sformatf("ACT bank %0d row %0h", bank, row);
        check(!ca_fall[9], {name, " with R14 set"});
        check_common(name);
        sequence_step(KindAct, 8'd0, 8'd0);
        check(!bank_open[bank], {name, " to an open bank"});
        check(!refreshing(bank), {name, " to a bank in tRFCpb"});
        check_gap(pre_time[bank], t_rp, {name, " after PRE (tRP)"});
        check_gap(act_time[bank], t_ras + t_rp, {name, " after ACT of the same bank (tRC)"});
        note_activate(name);
        bank_open[bank] = 1'b1;
        bank_row[bank] = row;
        act_time[bank] = cycle;
        count_act++;
      end else if (ca_rise[0] && !ca_rise[1]) begin
        col = ca_fall[6:1];
        check(ca_rise[6:3] == 4'd0 && ca_fall[9:7] == 3'd0 && !ca_fall[0],
              "column command with nonzero C1, C2, C9 to C11 or auto precharge");
        if (!ca_rise[2]) begin
          name = $sformatf("WRITE bank %0d row %0h col %0d", bank, bank_row[bank], col);
          check_common(name);
          sequence_step(KindWrite, 8'd0, 8'd0);
          check(mr1_bl8, {name, " before MR1 set BL8"});
          check(bank_open[bank], {name, " to a closed bank"});
          check_gap(act_time[bank], t_rcd, {name, " after ACT (tRCD)"});
          check_gap(wr_any, TCcd, {name, " after WRITE (tCCD)"});
          check_gap(rd_any, rl + TCcd + 2 - wl, {name, " after READ"});
          check_gap(mrr_any, rl + TCcd + 2 - wl, {name, " after MRR"});
          for (int k = 0; k < 4; k++) begin
            slot = int'((cycle + 3 + k) % 16);
            check(!wbeat_due[slot], {name, " overlaps the previous write burst"});
            wbeat_due[slot] = 1'b1;
            wbeat_addr[slot] = beat_address(bank, bank_row[bank], col, k);
          end
          if ({bank_row[bank], bank, col} == watch_unit) begin
            watch_write = cycle;
            watch_reads_at_write = watch_reads;
          end
          wr_time[bank] = cycle;
          wr_any = cycle;
          last_wr_cycle = cycle;
          count_wr++;
        end else begin
          name = $sformatf("READ bank %0d row %0h col %0d", bank, bank_row[bank], col);
          check_common(name);
          sequence_step(KindRead, 8'd0, 8'd0);
          check(mr1_bl8, {name, " before MR1 set BL8"});
          check(bank_open[bank], {name, " to a closed bank"});
          check(!need_training || read_in_flight(), {name, " before the MR32 training read"});
          check_read_allowed(name);
          check_gap(act_time[bank], t_rcd, {name, " after ACT (tRCD)"});
          check_gap(rd_any, TCcd, {name, " after READ (tCCD)"});
          check_gap(mrr_any, TCcd, {name, " after MRR"});
          check_gap(wr_any, wl + 1 + TCcd + t_wtr, {name, " after WRITE (tWTR)"});
          for (int k = 0; k < 4; k++) begin
            data[k*64 +: 64] = read_beat(beat_address(bank, bank_row[bank], col, k));
          end
          return_burst(data);
          if ({bank_row[bank], bank, col} == watch_unit) begin
            watch_read = cycle;
            watch_reads++;
          end
          rd_time[bank] = cycle;
          rd_any = cycle;
          last_rd_cycle = cycle;
          count_rd++;
        end
      end else if (ca_rise[0] && ca_rise[1] && !ca_rise[2]) begin
        check(ca_rise[3], "burst terminate is not used");
        check(ca_rise[6:5] == 2'd0 && ca_fall == 10'd0, "PRE with nonzero reserved bits");
        if (ca_rise[4]) begin
          name = "PREab";
          check_common(name);
          sequence_step(KindPreab, 8'd0, 8'd0);
          for (int b = 0; b < 8; b++) begin
            precharge(b, name);
          end
          preab_any = cycle;
        end else begin
          name = $sformatf("PRE bank %0d", bank);
          check_common(name);
          sequence_step(KindPre, 8'd0, 8'd0);
          precharge(bank, name);
        end
        count_pre++;
      end else begin
        name = "NOP";
        check(ca_rise[9:3] == 7'd0 && ca_fall == 10'd0, "NOP with nonzero bits");
      end

      if (trace && name != "NOP") begin
        $display("device cycle %0d: %s", cycle, name);
      end
    end
  endfunction

endmodule
