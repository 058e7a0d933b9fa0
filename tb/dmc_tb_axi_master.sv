// AXI4 host master and scoreboard

module dmc_tb_axi_master
  import dmc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core_n,

  output logic [5:0]  awid,
  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic [3:0]  awqos,
  output logic        awvalid,
  input  logic        awready,

  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  output logic        wvalid,
  input  logic        wready,

  input  logic [5:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [5:0]  arid,
  output logic [31:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  output logic [3:0]  arqos,
  output logic        arvalid,
  input  logic        arready,

  input  logic [5:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        rvalid,
  output logic        rready
);

  localparam int MaxTxns  = 16384;
  localparam int MaxBeats = 262144;
  localparam int Timeout  = 20000;

  typedef enum int {
    TxQueued,
    TxPresented,
    TxAccepted,
    TxDone,
    TxLost
  } tx_state_e;

  typedef enum int {
    ExpectExact,
    ExpectEither,
    ExpectNone
  } expect_e;

  // one request as a test makes it
  typedef struct packed {
    logic        write;
    logic [5:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  qos;
    logic [15:0] dep;
    logic [7:0]  delay;
  } request_t;

  // transactions
  request_t    tx_request [MaxTxns];
  int          tx_base    [MaxTxns];
  bit          tx_vector  [MaxTxns];
  bit          tx_may_err [MaxTxns];
  bit          tx_judged  [MaxTxns];
  bit          tx_custom  [MaxTxns];
  bit          tx_fixed   [MaxTxns];
  int          tx_after   [MaxTxns];
  tx_state_e   tx_state   [MaxTxns];
  longint      tx_create  [MaxTxns];
  longint      tx_present [MaxTxns];
  longint      tx_accept  [MaxTxns];
  longint      tx_first   [MaxTxns];
  longint      tx_done    [MaxTxns];
  longint      tx_wlast   [MaxTxns];
  int          tx_beat    [MaxTxns];
  int          tx_count = 0;

  // beats: write data or expected read data
  logic [63:0] beat_data   [MaxBeats];
  logic [63:0] beat_alt    [MaxBeats];
  logic [7:0]  beat_strobe [MaxBeats];
  expect_e     beat_expect [MaxBeats];
  int          beat_top = 0;

  // shadow of the memory as the host sees it
  logic [63:0] shadow_data    [int unsigned];
  bit          shadow_unknown [int unsigned];
  int          shadow_pending [int unsigned];

  // channel queues
  int ar_queue [$];
  int aw_queue [$];
  int w_queue  [$];
  int read_fifo  [64][$];
  int write_fifo [64][$];
  int reads_open [$];
  int recent_b   [$];

  // channel state
  int     ar_current = -1;
  int     aw_current = -1;
  int     w_current = -1;
  int     w_beat = 0;
  longint last_ar = -1000;
  longint last_aw = -1000;
  int     watermark = 0;
  longint cycle = 0;
  longint ready_cycle = 64'h7FFF_FFFF;
  bit     trace = 1'b0;
  int     ready_percent = 100;
  bit     rready_hold = 1'b0;
  bit     log_units = 1'b0;
  int     unit_ids [$];
  int     wgap_percent = 0;
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] data_state = 32'h9E37_79B9;

  // held response checks
  bit          r_held = 1'b0;
  logic [5:0]  r_held_id = '0;
  logic [63:0] r_held_data = '0;
  logic [1:0]  r_held_resp = '0;
  logic        r_held_last = 1'b0;
  bit          b_held = 1'b0;
  logic [5:0]  b_held_id = '0;
  logic [1:0]  b_held_resp = '0;

  // statistics
  int reads_done = 0;
  int writes_done = 0;
  int beats_checked = 0;
  int beats_unchecked = 0;
  int beats_slverr = 0;
  int lost = 0;

  // R beats of the reads that their test judges itself: transaction, beat, RRESP, data wrong
  typedef struct packed {
    int         t;
    int         beat;
    logic [1:0] resp;
    logic       wrong;
  } judged_beat_t;

  judged_beat_t judged_beats [$];

  // vector files
  logic [31:0] vector_txn  [MaxTxns*11+1];
  logic [63:0] vector_wbeat[MaxBeats*2];
  logic [63:0] vector_rbeat[MaxBeats*3];

  // values for the inputs, applied at the falling edge
  logic [5:0]  arid_next = '0;
  logic [31:0] araddr_next = '0;
  logic [7:0]  arlen_next = '0;
  logic [2:0]  arsize_next = '0;
  logic [1:0]  arburst_next = '0;
  logic [3:0]  arqos_next = '0;
  logic        arvalid_next = '0;
  logic [5:0]  awid_next = '0;
  logic [31:0] awaddr_next = '0;
  logic [7:0]  awlen_next = '0;
  logic [2:0]  awsize_next = '0;
  logic [1:0]  awburst_next = '0;
  logic [3:0]  awqos_next = '0;
  logic        awvalid_next = '0;
  logic [63:0] wdata_next = '0;
  logic [7:0]  wstrb_next = '0;
  logic        wlast_next = '0;
  logic        wvalid_next = '0;
  logic        rready_next = '0;
  logic        bready_next = '0;

  always @(negedge clk) begin
    arid = arid_next;
    araddr = araddr_next;
    arlen = arlen_next;
    arsize = arsize_next;
    arburst = arburst_next;
    arqos = arqos_next;
    arvalid = arvalid_next;
    awid = awid_next;
    awaddr = awaddr_next;
    awlen = awlen_next;
    awsize = awsize_next;
    awburst = awburst_next;
    awqos = awqos_next;
    awvalid = awvalid_next;
    wdata = wdata_next;
    wstrb = wstrb_next;
    wlast = wlast_next;
    wvalid = wvalid_next;
    rready = rready_next;
    bready = bready_next;
  end

  initial begin
    trace = $test$plusargs("trace");
    for (int t = 0; t < MaxTxns; t++) begin
      tx_state[t] = TxQueued;
      tx_vector[t] = 1'b0;
      tx_may_err[t] = 1'b0;
      tx_judged[t] = 1'b0;
      tx_custom[t] = 1'b0;
      tx_fixed[t] = 1'b0;
      tx_after[t] = -1;
      tx_beat[t] = 0;
      tx_first[t] = -1;
      tx_done[t] = -1;
      tx_wlast[t] = -1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awqos = '0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arqos = '0;
  end

  function automatic logic [24:0] beat_address(logic [31:0] addr, int beat);
    return 25'(addr[27:3] + 25'(beat));
  endfunction

  function automatic logic [63:0] shadow_value(logic [24:0] beat_addr);
    if (shadow_data.exists(beat_addr)) begin
      return shadow_data[beat_addr];
    end
    return fill_pattern(beat_addr);
  endfunction

  function automatic bit shadow_known(logic [24:0] beat_addr);
    if (shadow_unknown.exists(beat_addr) && shadow_unknown[beat_addr]) begin
      return 1'b0;
    end
    if (shadow_pending.exists(beat_addr) && shadow_pending[beat_addr] > 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic logic [63:0] random_data();
    logic [63:0] value;
    data_state = next_random(data_state);
    value[31:0] = data_state;
    data_state = next_random(data_state);
    value[63:32] = data_state;
    return value;
  endfunction

  // queue a transaction on its address channel, kept short since every call is expanded in place
  function automatic int add(request_t request);
    int t;
    t = tx_count;
    tx_count++;
    tx_request[t] = request;
    tx_base[t] = beat_top;
    tx_create[t] = cycle;
    beat_top += int'(request.len) + 1;
    if (request.write) begin
      aw_queue.push_back(t);
    end else begin
      ar_queue.push_back(t);
    end
    return t;
  endfunction

  function automatic int read(int id, logic [31:0] addr, int len, int qos = 0);
    return add('{1'b0, 6'(id), addr, 8'(len), 3'd3, 2'd1, 4'(qos), 16'd0, 8'd0});
  endfunction

  function automatic int write(int id, logic [31:0] addr, int len, int qos = 0);
    return add('{1'b1, 6'(id), addr, 8'(len), 3'd3, 2'd1, 4'(qos), 16'd0, 8'd0});
  endfunction

  // write data not given by the test is made up when AW is presented
  function automatic void fill_write(int t);
    if (!tx_custom[t]) begin
      for (int k = 0; k <= int'(tx_request[t].len); k++) begin
        beat_data[tx_base[t] + k] = random_data();
        beat_strobe[tx_base[t] + k] = 8'hFF;
      end
    end
  endfunction

  // a test that sets one beat of a write sets them all
  function automatic void set_beat(int t, int beat, logic [63:0] data, logic [7:0] strobe);
    tx_custom[t] = 1'b1;
    beat_data[tx_base[t] + beat] = data;
    beat_strobe[tx_base[t] + beat] = strobe;
  endfunction

  // a read that must see the data of an earlier write still in flight
  function automatic void expect_after(int read_t, int write_t);
    tx_after[read_t] = write_t;
  endfunction

  // a read whose data is fixed when AR is accepted, because the test knows it enters the
  // tracker ahead of every later write to its address
  function automatic void expect_before_writes(int read_t);
    tx_fixed[read_t] = 1'b1;
  endfunction

  // only 8-byte INCR bursts reach the device
  function automatic bit bad(int t);
    return tx_request[t].size != 3'd3 || tx_request[t].burst != 2'd1;
  endfunction

  function automatic bit is_done(int t);
    return tx_state[t] == TxDone || tx_state[t] == TxLost;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = watermark; t < tx_count; t++) begin
      if (!is_done(t)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit idle();
    return watermark >= tx_count;
  endfunction

  // reads in flight when the PHY reset fell may end in SLVERR
  function automatic void allow_read_errors();
    for (int t = watermark; t < tx_count; t++) begin
      if (!tx_request[t].write && tx_state[t] == TxAccepted) begin
        tx_may_err[t] = 1'b1;
      end
    end
  endfunction

  // load generated stimulus and expected results
  task automatic load_vectors(string prefix);
    int count;
    int w;
    int r;
    int t;
    int base;
    $readmemh({prefix, "_txn.hex"}, vector_txn);
    $readmemh({prefix, "_wbeat.hex"}, vector_wbeat);
    $readmemh({prefix, "_rbeat.hex"}, vector_rbeat);
    count = int'(vector_txn[0]);
    if (count <= 0 || count > MaxTxns) begin
      fail($sformatf("vector file %s_txn.hex holds no transactions", prefix));
    end
    for (int i = 0; i < count; i++) begin
      base = 1 + i * 11;
      t = add('{vector_txn[base][0], vector_txn[base+1][5:0], vector_txn[base+2], vector_txn[base+3][7:0],
                vector_txn[base+4][2:0], vector_txn[base+5][1:0], vector_txn[base+6][3:0], vector_txn[base+7][15:0],
                vector_txn[base+8][7:0]});
      tx_vector[t] = 1'b1;
      tx_custom[t] = 1'b1;
      if (vector_txn[base+10] != (bad(t) ? 32'd2 : 32'd0)) begin
        fail($sformatf("vector %0d: expected response disagrees with the AXI rules", i));
      end
      for (int k = 0; k <= int'(tx_request[t].len); k++) begin
        if (tx_request[t].write) begin
          w = int'(vector_txn[base+9]) + k;
          beat_data[tx_base[t] + k] = vector_wbeat[w*2];
          beat_strobe[tx_base[t] + k] = vector_wbeat[w*2+1][7:0];
        end else begin
          r = int'(vector_txn[base+9]) + k;
          beat_expect[tx_base[t] + k] = expect_e'(vector_rbeat[r*3]);
          beat_data[tx_base[t] + k] = vector_rbeat[r*3+1];
          beat_alt[tx_base[t] + k] = vector_rbeat[r*3+2];
        end
      end
    end
    $display("host: %0d transactions loaded from %s", count, prefix);
  endtask

  function automatic bit overlaps(int a, int b);
    longint a_lo;
    longint a_hi;
    longint b_lo;
    longint b_hi;
    a_lo = longint'(tx_request[a].addr[27:3]);
    a_hi = a_lo + longint'(tx_request[a].len);
    b_lo = longint'(tx_request[b].addr[27:3]);
    b_hi = b_lo + longint'(tx_request[b].len);
    return a_lo <= b_hi && b_lo <= a_hi;
  endfunction

  // expected data of a read, fixed when AR is accepted
  function automatic void accept_read(int t);
    logic [24:0] addr;
    logic [63:0] value;
    bit          known;
    int          w;
    int          wbeat;
    if (trace) begin
      $display("host cycle %0d: AR %0d id %0d addr %08h len %0d qos %0d", cycle, t, tx_request[t].id, tx_request[t].addr, tx_request[t].len,
               tx_request[t].qos);
    end
    tx_state[t] = TxAccepted;
    tx_accept[t] = cycle;
    read_fifo[tx_request[t].id].push_back(t);
    reads_open.push_back(t);
    w = tx_after[t];
    if (w >= 0 && is_done(w)) begin
      $display("host: read %0d was issued after the B of write %0d, the order check is trivial", t, w);
    end
    for (int k = 0; k <= int'(tx_request[t].len); k++) begin
      addr = beat_address(tx_request[t].addr, k);
      value = shadow_value(addr);
      known = shadow_known(addr);
      if (w >= 0 && !is_done(w)) begin
        wbeat = int'(addr) - int'(tx_request[w].addr[27:3]);
        if (wbeat >= 0 && wbeat <= int'(tx_request[w].len)) begin
          known = !(shadow_unknown.exists(addr) && shadow_unknown[addr]) && shadow_pending[addr] == 1;
          value = merge_bytes(value, beat_data[tx_base[w] + wbeat], beat_strobe[tx_base[w] + wbeat]);
        end
      end
      if (bad(t)) begin
        value = '0;
        known = 1'b1;
      end
      if (tx_vector[t]) begin
        if (known && beat_expect[tx_base[t] + k] == ExpectExact && beat_data[tx_base[t] + k] != value) begin
          fail($sformatf("read %0d beat %0d: reference model expects %016h, bench shadow %016h", t, k,
                         beat_data[tx_base[t] + k], value));
        end
      end else begin
        beat_data[tx_base[t] + k] = value;
        beat_expect[tx_base[t] + k] = known ? ExpectExact : ExpectNone;
      end
    end
  endfunction

  // a write in flight makes overlapping reads in flight undetermined
  function automatic void accept_write(int t);
    if (trace) begin
      $display("host cycle %0d: AW %0d id %0d addr %08h len %0d qos %0d", cycle, t, tx_request[t].id, tx_request[t].addr, tx_request[t].len,
               tx_request[t].qos);
    end
    tx_state[t] = TxAccepted;
    tx_accept[t] = cycle;
    write_fifo[tx_request[t].id].push_back(t);
    w_queue.push_back(t);
    if (!bad(t)) begin
      for (int k = 0; k <= int'(tx_request[t].len); k++) begin
        logic [24:0] addr;
        addr = beat_address(tx_request[t].addr, k);
        if (!shadow_pending.exists(addr)) begin
          shadow_pending[addr] = 0;
        end
        shadow_pending[addr]++;
      end
      foreach (reads_open[i]) begin
        int r;
        r = reads_open[i];
        if (!tx_vector[r] && !tx_fixed[r] && overlaps(r, t)) begin
          for (int k = tx_beat[r]; k <= int'(tx_request[r].len); k++) begin
            beat_expect[tx_base[r] + k] = ExpectNone;
          end
        end
      end
    end
  endfunction

  function automatic void complete_write(int t, logic [1:0] resp);
    logic [24:0] addr;
    tx_state[t] = TxDone;
    tx_done[t] = cycle;
    tx_first[t] = cycle;
    writes_done++;
    if (trace) begin
      $display("host cycle %0d: B %0d id %0d", cycle, t, tx_request[t].id);
    end
    if (resp != (bad(t) ? RespSlverr : RespOkay)) begin
      fail($sformatf("write %0d id %0d addr %08h: BRESP %0d", t, tx_request[t].id, tx_request[t].addr, resp));
    end
    if (!bad(t)) begin
      for (int k = 0; k <= int'(tx_request[t].len); k++) begin
        addr = beat_address(tx_request[t].addr, k);
        shadow_data[addr] = merge_bytes(shadow_value(addr), beat_data[tx_base[t] + k],
                                        beat_strobe[tx_base[t] + k]);
        if (beat_strobe[tx_base[t] + k] == 8'hFF) begin
          shadow_unknown[addr] = 1'b0;
        end
        shadow_pending[addr]--;
      end
      recent_b.push_back(t);
    end
  endfunction

  // units whose content a reset left unknown, by byte address
  function automatic void unknown_units(ref logic [31:0] units [$]);
    logic [31:0] unit;
    units.delete();
    foreach (shadow_unknown[addr]) begin
      if (shadow_unknown[addr]) begin
        unit = {addr[24:2], 5'd0};
        if (units.size() == 0 || units[units.size() - 1] != unit) begin
          units.push_back(unit);
        end
      end
    end
  endfunction

  function automatic void mark_unknown(int t);
    for (int k = 0; k <= int'(tx_request[t].len); k++) begin
      shadow_unknown[beat_address(tx_request[t].addr, k)] = 1'b1;
    end
  endfunction

  // a core reset drops every accepted transaction
  function automatic void drop_accepted();
    for (int t = watermark; t < tx_count; t++) begin
      if (tx_state[t] == TxAccepted) begin
        tx_state[t] = TxLost;
        lost++;
        if (tx_request[t].write && !bad(t)) begin
          mark_unknown(t);
          for (int k = 0; k <= int'(tx_request[t].len); k++) begin
            shadow_pending[beat_address(tx_request[t].addr, k)]--;
          end
        end
      end
    end
    // writes answered just before may still have data on the pins
    foreach (recent_b[i]) begin
      if (tx_done[recent_b[i]] >= cycle - 32) begin
        mark_unknown(recent_b[i]);
      end
    end
    for (int id = 0; id < 64; id++) begin
      read_fifo[id].delete();
      write_fifo[id].delete();
    end
    reads_open.delete();
    w_queue.delete();
    w_current = -1;
    r_held = 1'b0;
    b_held = 1'b0;
  endfunction

  always @(negedge rst_core_n) begin
    drop_accepted();
    ready_cycle = 64'h7FFF_FFFF;
  end

  // time-outs count from the end of initialization
  function automatic longint max_cycle(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit may_issue(int t, longint last);
    return watermark >= tx_request[t].dep && cycle - last >= tx_request[t].delay;
  endfunction

  function automatic void check_read_beat(int t, logic [63:0] data, logic [1:0] resp, logic last);
    int      k;
    int      index;
    expect_e mode;
    k = tx_beat[t];
    index = tx_base[t] + k;
    mode = beat_expect[index];
    if (last != (k == int'(tx_request[t].len))) begin
      fail($sformatf("read %0d id %0d: RLAST %0b on beat %0d of %0d", t, tx_request[t].id, last, k,
                     int'(tx_request[t].len) + 1));
    end
    if (tx_judged[t] && mode == ExpectExact) begin
      judged_beats.push_back('{t, k, resp, data != beat_data[index]});
    end
    if (bad(t)) begin
      if (resp != RespSlverr || data != 64'd0) begin
        fail($sformatf("read %0d id %0d with AxSIZE %0d AxBURST %0d: beat %0d RRESP %0d data %016h", t,
                       tx_request[t].id, tx_request[t].size, tx_request[t].burst, k, resp, data));
      end
    end else if (resp == RespSlverr && tx_may_err[t]) begin
      beats_slverr++;
    end else if (resp != RespOkay) begin
      fail($sformatf("read %0d id %0d addr %08h beat %0d: RRESP %0d", t, tx_request[t].id, tx_request[t].addr, k, resp));
    end else if (mode == ExpectExact) begin
      if (data != beat_data[index] && !tx_judged[t]) begin
        fail($sformatf("read %0d id %0d addr %08h beat %0d: data %016h, expected %016h", t, tx_request[t].id,
                       tx_request[t].addr, k, data, beat_data[index]));
      end
      beats_checked++;
    end else if (mode == ExpectEither) begin
      if (data != beat_data[index] && data != beat_alt[index]) begin
        fail($sformatf("read %0d id %0d addr %08h beat %0d: data %016h, expected %016h or %016h", t,
                       tx_request[t].id, tx_request[t].addr, k, data, beat_data[index], beat_alt[index]));
      end
      beats_checked++;
    end else begin
      beats_unchecked++;
    end
    if (tx_first[t] < 0) begin
      tx_first[t] = cycle;
      if (trace) begin
        $display("host cycle %0d: first R of %0d id %0d", cycle, t, tx_request[t].id);
      end
    end
    tx_beat[t]++;
  endfunction

  always @(posedge clk) begin
    int t;
    cycle++;
    if (tx_count > MaxTxns || beat_top > MaxBeats) begin
      fail("host master out of transaction space");
    end

    // R channel, outputs mean nothing in reset
    if (r_held && rst_core_n) begin
      if (!rvalid || rid != r_held_id || rdata != r_held_data || rresp != r_held_resp || rlast != r_held_last) begin
        fail("R payload changed or RVALID fell before RREADY");
      end
    end
    r_held = rvalid && !rready && rst_core_n;
    r_held_id = rid;
    r_held_data = rdata;
    r_held_resp = rresp;
    r_held_last = rlast;
    if (rvalid && rready && rst_core_n) begin
      if (read_fifo[rid].size() == 0) begin
        fail($sformatf("R beat for id %0d with no read outstanding", rid));
      end else begin
        t = read_fifo[rid][0];
        if (log_units && tx_beat[t] % 4 == 0) begin
          unit_ids.push_back(int'(rid));
        end
        check_read_beat(t, rdata, rresp, rlast);
        if (rlast) begin
          void'(read_fifo[rid].pop_front());
          tx_state[t] = TxDone;
          tx_done[t] = cycle;
          reads_done++;
          foreach (reads_open[i]) begin
            if (reads_open[i] == t) begin
              reads_open.delete(i);
              break;
            end
          end
        end
      end
    end

    // B channel
    if (b_held && rst_core_n) begin
      if (!bvalid || bid != b_held_id || bresp != b_held_resp) begin
        fail("B payload changed or BVALID fell before BREADY");
      end
    end
    b_held = bvalid && !bready && rst_core_n;
    b_held_id = bid;
    b_held_resp = bresp;
    if (bvalid && bready && rst_core_n) begin
      if (write_fifo[bid].size() == 0) begin
        fail($sformatf("B for id %0d with no write outstanding", bid));
      end else begin
        t = write_fifo[bid].pop_front();
        if (tx_wlast[t] < 0) begin
          fail($sformatf("B for write %0d id %0d before its last W beat", t, bid));
        end
        complete_write(t, bresp);
      end
    end
    while (recent_b.size() > 0 && tx_done[recent_b[0]] < cycle - 64) begin
      void'(recent_b.pop_front());
    end

    // AR channel
    if (arvalid && arready && rst_core_n) begin
      accept_read(ar_current);
      ar_current = -1;
      last_ar = cycle;
    end
    if (ar_current < 0 && ar_queue.size() > 0 && may_issue(ar_queue[0], last_ar)) begin
      ar_current = ar_queue.pop_front();
      tx_state[ar_current] = TxPresented;
      tx_present[ar_current] = cycle;
      arid_next = tx_request[ar_current].id;
      araddr_next = tx_request[ar_current].addr;
      arlen_next = tx_request[ar_current].len;
      arsize_next = tx_request[ar_current].size;
      arburst_next = tx_request[ar_current].burst;
      arqos_next = tx_request[ar_current].qos;
      arvalid_next = 1'b1;
    end else if (ar_current < 0) begin
      arvalid_next = 1'b0;
    end

    // AW channel
    if (awvalid && awready && rst_core_n) begin
      accept_write(aw_current);
      aw_current = -1;
      last_aw = cycle;
    end
    if (aw_current < 0 && aw_queue.size() > 0 && may_issue(aw_queue[0], last_aw)) begin
      aw_current = aw_queue.pop_front();
      fill_write(aw_current);
      tx_state[aw_current] = TxPresented;
      tx_present[aw_current] = cycle;
      awid_next = tx_request[aw_current].id;
      awaddr_next = tx_request[aw_current].addr;
      awlen_next = tx_request[aw_current].len;
      awsize_next = tx_request[aw_current].size;
      awburst_next = tx_request[aw_current].burst;
      awqos_next = tx_request[aw_current].qos;
      awvalid_next = 1'b1;
    end else if (aw_current < 0) begin
      awvalid_next = 1'b0;
    end

    // W channel, valid held until accepted
    if (wvalid && wready && w_current >= 0 && rst_core_n) begin
      if (w_beat == int'(tx_request[w_current].len)) begin
        tx_wlast[w_current] = cycle;
        w_current = -1;
      end else begin
        w_beat++;
      end
    end
    if (w_current < 0 && w_queue.size() > 0 && rst_core_n) begin
      w_current = w_queue.pop_front();
      w_beat = 0;
    end
    if (w_current < 0 || !rst_core_n) begin
      wvalid_next = 1'b0;
    end else if (!(wvalid && !wready)) begin
      if (wgap_percent == 0 || random_word() % 100 >= wgap_percent) begin
        wdata_next = beat_data[tx_base[w_current] + w_beat];
        wstrb_next = beat_strobe[tx_base[w_current] + w_beat];
        wlast_next = (w_beat == int'(tx_request[w_current].len));
        wvalid_next = 1'b1;
      end else begin
        wvalid_next = 1'b0;
      end
    end

    // response backpressure
    if (rready_hold) begin
      rready_next = 1'b0;
      bready_next = 1'b1;
    end else if (ready_percent >= 100) begin
      rready_next = 1'b1;
      bready_next = 1'b1;
    end else begin
      rready_next = (random_word() % 100) < ready_percent;
      bready_next = (random_word() % 100) < ready_percent;
    end

    // retire in creation order
    while (watermark < tx_count && is_done(watermark)) begin
      watermark++;
    end

    // every transaction finishes in bounded time
    if (cycle % 256 == 0) begin
      for (int i = watermark; i < tx_count; i++) begin
        if ((tx_state[i] == TxAccepted && cycle - max_cycle(tx_accept[i], ready_cycle) > Timeout) ||
            (tx_state[i] == TxPresented && cycle - max_cycle(tx_present[i], ready_cycle) > Timeout)) begin
          fail($sformatf("%s %0d id %0d addr %08h not finished after %0d cycles", tx_request[i].write ? "write" : "read",
                         i, tx_request[i].id, tx_request[i].addr, Timeout));
        end
      end
    end
  end

endmodule
