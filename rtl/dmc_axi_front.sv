// AXI4 host front end

module dmc_axi_front
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // AXI4 write address
  input  logic [IdWidth-1:0]   axi_awid,
  input  logic [31:0]          axi_awaddr,
  input  logic [7:0]           axi_awlen,
  input  logic [2:0]           axi_awsize,
  input  logic [1:0]           axi_awburst,
  input  logic [3:0]           axi_awqos,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,

  // AXI4 write data
  input  logic [63:0]          axi_wdata,
  input  logic [7:0]           axi_wstrb,
  input  logic                 axi_wlast,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,

  // AXI4 write response
  output logic [IdWidth-1:0]   axi_bid,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,

  // AXI4 read address
  input  logic [IdWidth-1:0]   axi_arid,
  input  logic [31:0]          axi_araddr,
  input  logic [7:0]           axi_arlen,
  input  logic [2:0]           axi_arsize,
  input  logic [1:0]           axi_arburst,
  input  logic [3:0]           axi_arqos,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,

  // AXI4 read data
  output logic [IdWidth-1:0]   axi_rid,
  output logic [63:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rlast,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // request queues
  output logic                 rq_enq_valid,
  input  logic                 rq_enq_ready,
  output logic                 rq_enq_ring,
  output unit_t                rq_enq_unit,
  output logic                 wq_enq_valid,
  input  logic                 wq_enq_ready,
  output logic                 wq_enq_ring,
  output logic                 wq_enq_barrier,
  output unit_t                wq_enq_unit,
  input  logic                 wq_crit_pop,
  input  logic [BtagWidth-1:0] wq_crit_btag,
  input  logic                 wq_be_pop,
  input  logic [BtagWidth-1:0] wq_be_btag,

  // issued commands
  input  logic                 cmd_valid,
  input  cmd_t                 cmd,

  // write buffer
  output logic                 wb_w_valid,
  input  logic                 wb_w_ready,
  output logic [SlotWidth-1:0] wb_w_slot,
  output logic [1:0]           wb_w_beat,
  output logic [63:0]          wb_w_data,
  output logic [7:0]           wb_w_strb,
  output logic                 wb_mask_we,
  output logic [3:0]           wb_mask_idx,
  output logic [31:0]          wb_mask_data,
  input  logic                 wb_rel_valid,
  input  logic [SlotWidth-1:0] wb_rel_slot,
  input  logic [MaskWidth-1:0] wb_rel_mask,

  // read buffer
  input  logic                 rb_fill_valid,
  input  logic [SlotWidth-1:0] rb_fill_slot,
  input  logic                 rb_fill_err,
  output logic                 rb_rd_req,
  output logic [SlotWidth-1:0] rb_rd_slot,
  output logic                 rb_rd_half,
  input  logic                 rb_rd_grant,
  input  logic [127:0]         rb_rd_data,
  input  logic                 rb_rd_data_valid,

  // slot pressure
  output logic                 drain_rd,
  output logic                 drain_wr
);

  localparam int Slots     = 128;
  localparam int Btags     = 32;
  localparam int MaskSlots = 16;
  localparam int Contexts  = 16;
  localparam int CtxWidth  = 4;
  localparam int TaskDepth = 2;
  localparam int BeatDepth = 5;

  localparam logic [1:0] RespOkay   = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  // address request as held in the AW and AR skid buffers (addr is addr[27:3])
  typedef struct packed {
    logic [IdWidth-1:0] id;
    logic [24:0]        addr;
    logic [7:0]         len;
    logic               err;
    logic               crit;
    logic [2:0]         deadline;
  } addr_req_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  strb;
    logic        full;
  } write_beat_t;

  // accepted write burst waiting for its data
  typedef struct packed {
    logic [BtagWidth-1:0] btag;
    logic [IdWidth-1:0]   id;
    logic [24:0]          addr;
    logic [7:0]           len;
    logic                 err;
    logic                 crit;
    logic [2:0]           deadline;
  } write_burst_t;

  // read-buffer slot handed to the R engine
  typedef struct packed {
    logic [SlotWidth-1:0] slot;
    logic [IdWidth-1:0]   id;
    logic [1:0]           first;
    logic [1:0]           last;
    logic                 ends;
    logic                 err;
  } read_task_t;

  // read-buffer row on its way back (low and high are the beats used)
  typedef struct packed {
    logic [IdWidth-1:0] id;
    logic               low;
    logic               high;
    logic               ends;
    logic               err;
  } read_return_t;

  typedef struct packed {
    logic [63:0]        data;
    logic [IdWidth-1:0] id;
    logic               err;
    logic               last;
  } read_beat_t;

  // Return the index of the lowest set bit, by a tree of pairs
  function automatic logic [6:0] lowest_set(input logic [127:0] vector);
    logic [127:0] any;
    logic [6:0]   index [128];
    any = vector;
    for (int i = 0; i < 128; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int j = 0; j < (64 >> level); j++) begin
        index[j] = any[2*j] ? index[2*j] : (index[2*j+1] | (7'd1 << level));
        any[j]   = any[2*j] | any[2*j+1];
      end
    end
    return index[0];
  endfunction

  //--------------------------------------------------------------------------
  // Skid buffers
  //--------------------------------------------------------------------------

  addr_req_t   aw_in;
  addr_req_t   aw_main;
  addr_req_t   aw_spare;
  logic        aw_main_valid;
  logic        aw_spare_valid;
  logic        aw_fire;
  logic        aw_take;

  addr_req_t   ar_in;
  addr_req_t   ar_main;
  addr_req_t   ar_spare;
  logic        ar_main_valid;
  logic        ar_spare_valid;
  logic        ar_fire;
  logic        ar_take;

  write_beat_t w_in;
  write_beat_t w_main;
  write_beat_t w_spare;
  logic        w_main_valid;
  logic        w_spare_valid;
  logic        w_fire;
  logic        w_take;

  assign aw_in.id       = axi_awid;
  assign aw_in.addr     = axi_awaddr[27:3];
  assign aw_in.len      = axi_awlen;
  assign aw_in.err      = (axi_awsize != 3'd3) || (axi_awburst != 2'b01);
  assign aw_in.crit     = axi_awqos[3];
  assign aw_in.deadline = axi_awqos[2:0];
  assign aw_fire        = axi_awvalid && axi_awready;

  assign ar_in.id       = axi_arid;
  assign ar_in.addr     = axi_araddr[27:3];
  assign ar_in.len      = axi_arlen;
  assign ar_in.err      = (axi_arsize != 3'd3) || (axi_arburst != 2'b01);
  assign ar_in.crit     = axi_arqos[3];
  assign ar_in.deadline = axi_arqos[2:0];
  assign ar_fire        = axi_arvalid && axi_arready;

  assign w_in.data = axi_wdata;
  assign w_in.strb = axi_wstrb;
  assign w_in.full = &axi_wstrb;
  assign w_fire    = axi_wvalid && axi_wready;

  // Hold AW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_main_valid  <= 1'b0;
      aw_spare_valid <= 1'b0;
      axi_awready    <= 1'b0;
    end else if (aw_take || !aw_main_valid) begin
      aw_main_valid  <= aw_spare_valid || aw_fire;
      aw_spare_valid <= 1'b0;
      axi_awready    <= 1'b1;
    end else begin
      aw_spare_valid <= aw_spare_valid || aw_fire;
      axi_awready    <= !(aw_spare_valid || aw_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take || !aw_main_valid) begin
      aw_main <= aw_spare_valid ? aw_spare : aw_in;
    end else if (aw_fire) begin
      aw_spare <= aw_in;
    end
  end

  // Hold AR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_main_valid  <= 1'b0;
      ar_spare_valid <= 1'b0;
      axi_arready    <= 1'b0;
    end else if (ar_take || !ar_main_valid) begin
      ar_main_valid  <= ar_spare_valid || ar_fire;
      ar_spare_valid <= 1'b0;
      axi_arready    <= 1'b1;
    end else begin
      ar_spare_valid <= ar_spare_valid || ar_fire;
      axi_arready    <= !(ar_spare_valid || ar_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take || !ar_main_valid) begin
      ar_main <= ar_spare_valid ? ar_spare : ar_in;
    end else if (ar_fire) begin
      ar_spare <= ar_in;
    end
  end

  // Hold W
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_main_valid  <= 1'b0;
      w_spare_valid <= 1'b0;
      axi_wready    <= 1'b0;
    end else if (w_take || !w_main_valid) begin
      w_main_valid  <= w_spare_valid || w_fire;
      w_spare_valid <= 1'b0;
      axi_wready    <= 1'b1;
    end else begin
      w_spare_valid <= w_spare_valid || w_fire;
      axi_wready    <= !(w_spare_valid || w_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (w_take || !w_main_valid) begin
      w_main <= w_spare_valid ? w_spare : w_in;
    end else if (w_fire) begin
      w_spare <= w_in;
    end
  end

  //--------------------------------------------------------------------------
  // Read acceptance and chopping
  //--------------------------------------------------------------------------

  logic [8:0]           ar_span;
  logic [7:0]           ar_units;
  logic                 ar_fits;
  logic [7:0]           read_avail;
  logic [7:0]           read_avail_kept;
  logic [7:0]           read_avail_taken;

  logic [IdWidth-1:0]   ctx_id   [Contexts];
  logic [SlotWidth-1:0] ctx_head [Contexts];
  logic [SlotWidth-1:0] ctx_tail [Contexts];
  logic [Contexts-1:0]  ctx_busy;
  logic [Contexts-1:0]  ctx_ready;
  logic [Contexts-1:0]  ctx_hit;
  logic [6:0]           ctx_hit_index;
  logic [6:0]           ctx_free_index;
  logic                 ctx_ok;

  logic                 chop_valid;
  logic [CtxWidth-1:0]  chop_ctx;
  logic [22:0]          chop_unit_addr;
  logic [1:0]           chop_first;
  logic [1:0]           chop_last;
  logic [6:0]           chop_left;
  logic                 chop_crit;
  logic [2:0]           chop_deadline;
  logic                 chop_err;
  logic                 chop_step;
  logic                 chop_final;
  logic [1:0]           step_last;

  logic [Slots-1:0]     read_free;
  logic                 read_slot_valid;
  logic [SlotWidth-1:0] read_slot;
  logic                 read_release;
  logic [SlotWidth-1:0] read_release_slot;

  // Size the burst in units
  assign ar_span  = {7'd0, ar_main.addr[1:0]} + {1'b0, ar_main.len};
  assign ar_units = {1'b0, ar_span[8:2]} + 8'd1;
  assign ar_fits  = (ar_units <= read_avail);

  // Find the ID's context, or a free one
  // A context is free once its list is empty. No burst is being chopped
  // while an AR is taken, so no context can be claimed twice.
  always_comb begin
    for (int c = 0; c < Contexts; c++) begin
      ctx_hit[c] = ctx_busy[c] && (ctx_id[c] == ar_main.id);
    end
  end

  assign ctx_hit_index  = lowest_set(128'(ctx_hit));
  assign ctx_free_index = lowest_set(128'(~ctx_busy));
  assign ctx_ok         = (|ctx_hit) || !(&ctx_busy);
  assign ar_take        = ar_main_valid && !chop_valid && ar_fits && ctx_ok;

  // Cut the burst into units, one slot each
  assign chop_final = (chop_left == 7'd1);
  assign chop_step  = chop_valid && read_slot_valid && (chop_err || !rq_enq_valid);
  assign step_last  = chop_final ? chop_last : 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chop_valid   <= 1'b0;
      rq_enq_valid <= 1'b0;
    end else begin
      if (ar_take) begin
        chop_valid <= 1'b1;
      end else if (chop_step && chop_final) begin
        chop_valid <= 1'b0;
      end
      if (chop_step && !chop_err) begin
        rq_enq_valid <= 1'b1;
      end else if (rq_enq_ready) begin
        rq_enq_valid <= 1'b0;
      end
    end
  end

  // count best-effort write units queued, to stamp best-effort read units
  logic [OrderWidth-1:0] be_write_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_write_order <= '0;
    end else if (wq_enq_valid && wq_enq_ready && !wq_enq_ring) begin
      be_write_order <= be_write_order + OrderWidth'(1);
    end
  end

  // A burst never crosses 4 KB, so only addr[11:5] counts up.
  always_ff @(posedge clk) begin
    if (ar_take) begin
      chop_ctx       <= (|ctx_hit) ? ctx_hit_index[CtxWidth-1:0] : ctx_free_index[CtxWidth-1:0];
      chop_unit_addr <= ar_main.addr[24:2];
      chop_first     <= ar_main.addr[1:0];
      chop_last      <= ar_span[1:0];
      chop_left      <= ar_units[6:0];
      chop_crit      <= ar_main.crit;
      chop_deadline  <= ar_main.deadline;
      chop_err       <= ar_main.err;
    end else if (chop_step) begin
      chop_unit_addr[6:0] <= chop_unit_addr[6:0] + 7'd1;
      chop_first          <= 2'd0;
      chop_left           <= chop_left - 7'd1;
    end
    // Load only a legal unit. An error unit steps past a held one, which must stay.
    if (chop_step && !chop_err) begin
      rq_enq_ring      <= chop_crit;
      rq_enq_unit.row  <= chop_unit_addr[22:9];
      rq_enq_unit.bank <= chop_unit_addr[8:6];
      rq_enq_unit.col  <= chop_unit_addr[5:0];
      rq_enq_unit.slot <= read_slot;
      rq_enq_unit.crit <= chop_crit;
      if (chop_crit) begin
        rq_enq_unit.aux  <= {4'd0, chop_deadline};
        rq_enq_unit.btag <= '0;
        rq_enq_unit.mask <= '0;
      end else begin
        {rq_enq_unit.aux, rq_enq_unit.btag, rq_enq_unit.mask} <= be_write_order;
      end
    end
  end

  // Count free slots both ways, so that the acceptance only selects
  assign read_avail_kept  = read_avail + {7'd0, read_release};
  assign read_avail_taken = read_avail_kept - ar_units;

  // Allocate read-buffer slots
  // A taken candidate is replaced two cycles later, which matches the one
  // unit per two cycles that the queue accepts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_free       <= '1;
      read_slot_valid <= 1'b0;
      read_slot       <= '0;
      read_avail      <= 8'(Slots);
    end else begin
      if (chop_step) begin
        read_free[read_slot] <= 1'b0;
      end
      if (read_release) begin
        read_free[read_release_slot] <= 1'b1;
      end
      read_slot_valid <= (|read_free) && !chop_step;
      read_slot       <= lowest_set(read_free);
      read_avail      <= ar_take ? read_avail_taken : read_avail_kept;
    end
  end

  //--------------------------------------------------------------------------
  // Per-ID read order
  //--------------------------------------------------------------------------

  logic [SlotWidth-1:0] slot_next  [Slots];
  logic [1:0]           slot_first [Slots];
  logic [1:0]           slot_last  [Slots];
  logic [Slots-1:0]     slot_ends;
  logic [Slots-1:0]     slot_filled;
  logic [Slots-1:0]     slot_err;

  logic                 alloc_empty;

  logic [Contexts-1:0]  rr_mask;
  logic [6:0]           pick_index;
  logic                 pick_valid;
  logic [CtxWidth-1:0]  pick_ctx;
  logic                 advance_valid;
  logic [CtxWidth-1:0]  advance_ctx;
  logic [IdWidth-1:0]   advance_id;
  logic [SlotWidth-1:0] advance_slot;
  logic [SlotWidth-1:0] advance_next;
  logic                 advance_is_tail;
  logic                 advance_next_filled;
  logic [1:0]           task_count;

  // Link a new slot behind the context's youngest
  assign alloc_empty = !ctx_busy[chop_ctx]
                     || (advance_valid && advance_is_tail && (advance_ctx == chop_ctx));

  // Decide at the pick whether the picked slot is its list's last. Only a unit chopped
  // into the same context in the pick cycle moves that tail, and its slot is never the head.
  logic [SlotWidth-1:0] pick_head;
  logic                 pick_is_tail;

  assign pick_head    = ctx_head[pick_ctx];
  assign pick_is_tail = (ctx_tail[pick_ctx] == pick_head) && !(chop_step && (chop_ctx == pick_ctx));

  // Pick a context whose oldest slot is filled, round robin
  assign pick_index = lowest_set(128'({ctx_ready, ctx_ready & rr_mask}));
  assign pick_ctx   = pick_index[CtxWidth-1:0];
  assign pick_valid = (|ctx_ready) && ({1'b0, task_count} + {2'b0, advance_valid} < 3'(TaskDepth));

  // Advance the list past the picked slot
  // The slot arrives one-hot as well, so that the lookups of its fields are AND-OR trees
  // and no select line fans out over all 128 slots.
  logic [Slots-1:0]     advance_onehot;
  logic [1:0]           advance_first;
  logic [1:0]           advance_last;
  logic                 advance_ends;
  logic                 advance_err;

  always_comb begin
    advance_next  = '0;
    advance_first = '0;
    advance_last  = '0;
    advance_ends  = 1'b0;
    advance_err   = 1'b0;
    for (int s = 0; s < Slots; s++) begin
      advance_next  = advance_next | (advance_onehot[s] ? slot_next[s] : '0);
      advance_first = advance_first | (advance_onehot[s] ? slot_first[s] : '0);
      advance_last  = advance_last | (advance_onehot[s] ? slot_last[s] : '0);
      advance_ends  = advance_ends | (advance_onehot[s] & slot_ends[s]);
      advance_err   = advance_err | (advance_onehot[s] & slot_err[s]);
    end
  end

  assign advance_next_filled = slot_filled[advance_next]
                             || (rb_fill_valid && (rb_fill_slot == advance_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_valid <= 1'b0;
      rr_mask       <= '1;
    end else begin
      advance_valid <= pick_valid;
      if (pick_valid) begin
        rr_mask <= {Contexts{1'b1}} << ({1'b0, pick_ctx} + 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    advance_ctx     <= pick_ctx;
    advance_id      <= ctx_id[pick_ctx];
    advance_slot    <= pick_head;
    advance_onehot  <= Slots'(1) << pick_head;
    advance_is_tail <= pick_is_tail;
  end

  // Track which contexts have a list and a filled head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_busy  <= '0;
      ctx_ready <= '0;
    end else begin
      if (rb_fill_valid) begin
        for (int c = 0; c < Contexts; c++) begin
          if (ctx_busy[c] && (ctx_head[c] == rb_fill_slot)) begin
            ctx_ready[c] <= 1'b1;
          end
        end
      end
      if (pick_valid) begin
        ctx_ready[pick_ctx] <= 1'b0;
      end
      if (advance_valid) begin
        if (advance_is_tail) begin
          ctx_busy[advance_ctx]  <= 1'b0;
          ctx_ready[advance_ctx] <= 1'b0;
        end else begin
          ctx_ready[advance_ctx] <= advance_next_filled;
        end
      end
      if (chop_step && alloc_empty) begin
        ctx_busy[chop_ctx]  <= 1'b1;
        ctx_ready[chop_ctx] <= chop_err;
      end
    end
  end

  // Units of a rejected burst take slots that count as filled with an error,
  // so their SLVERR beats keep their place in the ID's order.
  always_ff @(posedge clk) begin
    if (ar_take) begin
      ctx_id[(|ctx_hit) ? ctx_hit_index[CtxWidth-1:0] : ctx_free_index[CtxWidth-1:0]] <= ar_main.id;
    end
    if (advance_valid && !advance_is_tail) begin
      ctx_head[advance_ctx] <= advance_next;
    end
    if (chop_step) begin
      if (alloc_empty) begin
        ctx_head[chop_ctx] <= read_slot;
      end else begin
        slot_next[ctx_tail[chop_ctx]] <= read_slot;
      end
      ctx_tail[chop_ctx]     <= read_slot;
      slot_first[read_slot]  <= chop_first;
      slot_last[read_slot]   <= step_last;
      slot_ends[read_slot]   <= chop_final;
      slot_filled[read_slot] <= chop_err;
      slot_err[read_slot]    <= chop_err;
    end
    if (rb_fill_valid) begin
      slot_filled[rb_fill_slot] <= 1'b1;
      slot_err[rb_fill_slot]    <= rb_fill_err;
    end
  end

  //--------------------------------------------------------------------------
  // R engine
  //--------------------------------------------------------------------------

  read_task_t           task_q [TaskDepth];
  logic                 task_wr;
  logic                 task_rd;
  read_task_t           task_head;
  logic                 task_second;
  logic                 task_half;
  logic                 task_final;
  logic                 task_low;
  logic                 task_high;
  logic [2:0]           beats_pending;
  logic                 beat_admit;

  read_return_t         return1;
  read_return_t         return2;
  logic                 return1_valid;
  read_return_t         second;
  logic                 second_valid;

  read_beat_t           beat_q [BeatDepth];
  read_beat_t           beat_in;
  logic [2:0]           beat_wr;
  logic [2:0]           beat_rd;
  logic [2:0]           beat_count;
  logic                 beat_push;
  logic                 r_load;

  // Queue the picked slots
  always_ff @(posedge clk) begin
    if (advance_valid) begin
      task_q[task_wr].slot  <= advance_slot;
      task_q[task_wr].id    <= advance_id;
      task_q[task_wr].first <= advance_first;
      task_q[task_wr].last  <= advance_last;
      task_q[task_wr].ends  <= advance_ends;
      task_q[task_wr].err   <= advance_err;
    end
  end

  // Read the rows that hold requested beats
  // Reads are spaced two cycles apart, so a row stays in the read-buffer
  // output register for the two cycles that its beats take to queue. The
  // beat queue has one entry more than a stream needs, so that admission
  // does not wait for RREADY.
  assign task_head  = task_q[task_rd];
  assign task_half  = task_second || task_head.first[1];
  assign task_final = (task_half == task_head.last[1]);
  assign task_low   = (task_half == task_head.first[1]) && task_head.first[0];
  assign task_high  = !task_final || task_head.last[0];
  assign r_load     = (beat_count != 3'd0) && (!axi_rvalid || axi_rready);
  assign beat_admit = ({1'b0, beat_count} + {1'b0, beats_pending} + 4'd2) <= 4'(BeatDepth);

  assign rb_rd_req         = (task_count != 2'd0) && !return1_valid && beat_admit;
  assign rb_rd_slot        = task_head.slot;
  assign rb_rd_half        = task_half;
  assign read_release      = rb_rd_grant && task_final;
  assign read_release_slot = task_head.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_wr       <= 1'b0;
      task_rd       <= 1'b0;
      task_count    <= '0;
      task_second   <= 1'b0;
      return1_valid <= 1'b0;
      second_valid  <= 1'b0;
      beats_pending <= '0;
    end else begin
      if (advance_valid) begin
        task_wr <= !task_wr;
      end
      if (read_release) begin
        task_rd <= !task_rd;
      end
      task_count <= task_count + {1'b0, advance_valid} - {1'b0, read_release};
      if (rb_rd_grant) begin
        task_second <= !task_final;
      end
      return1_valid <= rb_rd_grant;
      second_valid  <= rb_rd_data_valid && !return2.low && return2.high;
      beats_pending <= beats_pending
                     + (rb_rd_grant ? {1'b0, !task_low && task_high, task_low || !task_high} : 3'd0)
                     - {2'd0, beat_push};
    end
  end

  always_ff @(posedge clk) begin
    if (rb_rd_grant) begin
      return1.id   <= task_head.id;
      return1.low  <= task_low;
      return1.high <= task_high;
      return1.ends <= task_head.ends && task_final;
      return1.err  <= task_head.err;
    end
    return2 <= return1;
    second  <= return2;
  end

  // Queue one beat a cycle, zero data on error
  assign beat_push = rb_rd_data_valid || second_valid;

  always_comb begin
    if (second_valid) begin
      beat_in.data = rb_rd_data[127:64];
      beat_in.id   = second.id;
      beat_in.err  = second.err;
      beat_in.last = second.ends;
    end else begin
      beat_in.data = return2.low ? rb_rd_data[127:64] : rb_rd_data[63:0];
      beat_in.id   = return2.id;
      beat_in.err  = return2.err;
      beat_in.last = return2.ends && (return2.low || !return2.high);
    end
    if (beat_in.err) begin
      beat_in.data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_q[beat_wr] <= beat_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_wr    <= '0;
      beat_rd    <= '0;
      beat_count <= '0;
    end else begin
      if (beat_push) begin
        beat_wr <= (beat_wr == 3'(BeatDepth - 1)) ? 3'd0 : beat_wr + 3'd1;
      end
      if (r_load) begin
        beat_rd <= (beat_rd == 3'(BeatDepth - 1)) ? 3'd0 : beat_rd + 3'd1;
      end
      beat_count <= beat_count + {2'd0, beat_push} - {2'd0, r_load};
    end
  end

  // Drive R
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rid    <= '0;
      axi_rresp  <= RespOkay;
      axi_rlast  <= 1'b0;
    end else if (r_load) begin
      axi_rvalid <= 1'b1;
      axi_rid    <= beat_q[beat_rd].id;
      axi_rresp  <= beat_q[beat_rd].err ? RespSlverr : RespOkay;
      axi_rlast  <= beat_q[beat_rd].last;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      axi_rdata <= beat_q[beat_rd].data;
    end
  end

  //--------------------------------------------------------------------------
  // Write acceptance and B table
  //--------------------------------------------------------------------------

  logic [8:0]           aw_span;
  logic [7:0]           aw_units;

  logic [Btags-1:0]     b_valid;
  logic [Btags-1:0]     b_err;
  logic [Btags-1:0]     b_data_done;
  logic [Btags-1:0]     b_tail;
  logic [Btags-1:0]     b_pred_valid;
  logic [IdWidth-1:0]   b_id          [Btags];
  logic [6:0]           b_left        [Btags];
  logic [BtagWidth-1:0] b_pred        [Btags];
  logic [Btags-1:0]     b_queued;
  logic [Btags-1:0]     b_ring;
  logic [7:0]           b_seq         [Btags];
  logic [7:0]           crit_enq_seq;
  logic [7:0]           crit_pop_seq;
  logic [7:0]           be_enq_seq;
  logic [7:0]           be_pop_seq;
  logic                 crit_pop_last;
  logic                 be_pop_last;
  logic [6:0]           cmd_left;
  logic [Btags-1:0]     b_ready;
  logic [Btags-1:0]     aw_tail_match;
  logic                 b_load;
  logic [6:0]           b_pick_index;
  logic [BtagWidth-1:0] b_pick;
  logic [6:0]           aw_pred_index;
  logic                 aw_pred_live;
  logic [6:0]           btag_index;
  logic                 btag_valid;
  logic [BtagWidth-1:0] btag;
  logic                 cmd_write;

  write_burst_t         awq [2];
  logic                 awq_wr;
  logic                 awq_rd;
  logic [1:0]           awq_count;

  logic                 cb_valid;
  write_burst_t         cb;
  logic [22:0]          cb_unit_addr;
  logic [1:0]           cb_beat;
  logic [8:0]           cb_left;
  logic                 cb_open;
  logic [SlotWidth-1:0] cb_slot;
  logic [31:0]          cb_mask;
  logic                 cb_load;
  logic                 cb_finish;

  logic                 wq_fire;

  assign aw_span   = {7'd0, aw_main.addr[1:0]} + {1'b0, aw_main.len};
  assign aw_units  = {1'b0, aw_span[8:2]} + 8'd1;
  assign aw_take   = aw_main_valid && btag_valid && (awq_count != 2'd2);
  assign cmd_write = cmd_valid && (cmd.kind == CMD_WR);
  assign wq_fire   = wq_enq_valid && wq_enq_ready;

  // Find the ID's youngest entry
  always_comb begin
    for (int e = 0; e < Btags; e++) begin
      aw_tail_match[e] = b_valid[e] && b_tail[e] && (b_id[e] == aw_main.id);
      b_ready[e]       = b_valid[e] && b_data_done[e] && (b_left[e] == 7'd0) && !b_pred_valid[e];
    end
  end

  assign aw_pred_index = lowest_set(128'(aw_tail_match));

  // Drop a predecessor that answers this cycle. Each ID has one youngest entry, so the
  // check comes after the search and keeps axi_bready off the search.
  assign aw_pred_live = (|aw_tail_match) && !(b_load && (aw_pred_index[BtagWidth-1:0] == b_pick));
  assign btag_index    = lowest_set(128'(~b_valid));

  // Notice when a burst's youngest queued unit leaves its ring
  // Every unit of a burst goes to the same ring, and each ring pops in
  // enqueue order, so a sequence number per burst is enough.
  assign crit_pop_last = wq_crit_pop && (b_seq[wq_crit_btag] == crit_pop_seq);
  assign be_pop_last   = wq_be_pop && (b_seq[wq_be_btag] == be_pop_seq);
  assign cmd_left      = b_left[cmd.btag] - 7'd1;

  // Respond in AW order per ID
  assign b_load = (|b_ready) && (!axi_bvalid || axi_bready);
  assign b_pick_index = lowest_set(128'(b_ready));
  assign b_pick       = b_pick_index[BtagWidth-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid      <= '0;
      b_err        <= '0;
      b_data_done  <= '0;
      b_tail       <= '0;
      b_pred_valid <= '0;
      b_queued     <= '0;
      b_ring       <= '0;
      crit_enq_seq <= '0;
      crit_pop_seq <= '0;
      be_enq_seq   <= '0;
      be_pop_seq   <= '0;
      for (int e = 0; e < Btags; e++) begin
        b_id[e]   <= '0;
        b_left[e] <= '0;
        b_pred[e] <= '0;
        b_seq[e]  <= '0;
      end
    end else begin
      if (wq_fire && wq_enq_ring) begin
        crit_enq_seq <= crit_enq_seq + 8'd1;
      end
      if (wq_fire && !wq_enq_ring) begin
        be_enq_seq <= be_enq_seq + 8'd1;
      end
      if (wq_crit_pop) begin
        crit_pop_seq <= crit_pop_seq + 8'd1;
      end
      if (wq_be_pop) begin
        be_pop_seq <= be_pop_seq + 8'd1;
      end
      for (int e = 0; e < Btags; e++) begin
        if (aw_take && (btag == BtagWidth'(e))) begin
          b_valid[e]      <= 1'b1;
          b_err[e]        <= aw_main.err;
          b_data_done[e]  <= 1'b0;
          b_tail[e]       <= 1'b1;
          b_pred_valid[e] <= aw_pred_live;
          b_pred[e]       <= aw_pred_index[BtagWidth-1:0];
          b_id[e]         <= aw_main.id;
          b_left[e]       <= aw_main.err ? 7'd0 : aw_units[6:0];
          b_queued[e]     <= 1'b0;
        end else begin
          if (aw_take && aw_tail_match[e]) begin
            b_tail[e] <= 1'b0;
          end
          if (b_load && (b_pick == BtagWidth'(e))) begin
            b_valid[e] <= 1'b0;
          end
          if (b_load && (b_pred[e] == b_pick)) begin
            b_pred_valid[e] <= 1'b0;
          end
          if (cb_finish && (cb.btag == BtagWidth'(e))) begin
            b_data_done[e] <= 1'b1;
          end
          if (cmd_write && (cmd.btag == BtagWidth'(e))) begin
            b_left[e] <= cmd_left;
          end
          if (crit_pop_last && (wq_crit_btag == BtagWidth'(e))) begin
            b_queued[e] <= 1'b0;
          end
          if (be_pop_last && (wq_be_btag == BtagWidth'(e))) begin
            b_queued[e] <= 1'b0;
          end
          if (wq_fire && (wq_enq_unit.btag == BtagWidth'(e))) begin
            b_queued[e] <= 1'b1;
            b_ring[e]   <= wq_enq_ring;
            b_seq[e]    <= wq_enq_ring ? crit_enq_seq : be_enq_seq;
          end
        end
      end
    end
  end

  // Allocate B entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      btag_valid <= 1'b0;
      btag       <= '0;
    end else begin
      btag_valid <= (|(~b_valid)) && !aw_take;
      btag       <= btag_index[BtagWidth-1:0];
    end
  end

  // Drive B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bid    <= '0;
      axi_bresp  <= RespOkay;
    end else if (b_load) begin
      axi_bvalid <= 1'b1;
      axi_bid    <= b_id[b_pick];
      axi_bresp  <= b_err[b_pick] ? RespSlverr : RespOkay;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Queue accepted bursts for their data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awq_wr    <= 1'b0;
      awq_rd    <= 1'b0;
      awq_count <= '0;
    end else begin
      if (aw_take) begin
        awq_wr <= !awq_wr;
      end
      if (cb_load) begin
        awq_rd <= !awq_rd;
      end
      awq_count <= awq_count + {1'b0, aw_take} - {1'b0, cb_load};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      awq[awq_wr].btag     <= btag;
      awq[awq_wr].id       <= aw_main.id;
      awq[awq_wr].addr     <= aw_main.addr;
      awq[awq_wr].len      <= aw_main.len;
      awq[awq_wr].err      <= aw_main.err;
      awq[awq_wr].crit     <= aw_main.crit;
      awq[awq_wr].deadline <= aw_main.deadline;
    end
  end

  //--------------------------------------------------------------------------
  // Write data and units
  //--------------------------------------------------------------------------

  logic                 unit_end;
  logic [31:0]          strobe_lanes;
  logic [31:0]          mask_next;
  logic                 partial;
  logic                 slot_ok;
  logic                 end_ok;
  logic                 unit_load;
  logic                 write_slot_take;
  logic                 mask_slot_take;

  logic [Slots-1:0]     write_free;
  logic                 write_slot_valid;
  logic [SlotWidth-1:0] write_slot;
  logic [MaskSlots-1:0] mask_free;
  logic                 mask_slot_valid;
  logic [3:0]           mask_slot;
  logic [6:0]           mask_index;

  logic [IdWidth-1:0]   wq_unit_id;
  logic                 wq_unit_first;
  logic                 cb_first_unit;
  logic                 last_fire_ring;
  logic [IdWidth-1:0]   ring_id;
  logic                 ring_crit;
  logic                 ring_first;
  logic [Btags-1:0]     ring_match;
  logic                 id_has_crit;
  logic                 id_has_be;

  assign cb_finish = w_take && (cb_left == 9'd1);
  assign cb_load   = (awq_count != 2'd0) && (!cb_valid || cb_finish);

  // Check what the beat needs: a slot at the first beat of a unit, and an
  // empty unit register and a mask entry at its last
  assign unit_end     = (cb_beat == 2'd3) || (cb_left == 9'd1);
  assign strobe_lanes = {24'd0, w_main.strb} << {cb_beat, 3'b000};
  assign mask_next    = cb_mask | strobe_lanes;

  // Decide a partial unit from whole lanes. The lane of the current beat is still empty
  // in cb_mask, so the beat's own strobes decide it, without the shift. The skid buffers
  // carry the AND of the strobes, because the strobe register also drives the write buffer.
  logic [3:0] lane_full;
  logic [3:0] beat_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_full
    assign lane_full[lane] = &cb_mask[8*lane +: 8];
  end

  assign beat_lane = 4'b0001 << cb_beat;
  assign partial   = !(w_main.full && (&(lane_full | beat_lane)));
  assign slot_ok      = cb_open || write_slot_valid;
  assign end_ok       = !unit_end || (!wq_enq_valid && (!partial || mask_slot_valid));

  assign wb_w_valid = w_main_valid && cb_valid && !cb.err && slot_ok && end_ok;
  assign wb_w_slot  = cb_open ? cb_slot : write_slot;
  assign wb_w_beat  = cb_beat;
  assign wb_w_data  = w_main.data;
  assign wb_w_strb  = w_main.strb;

  // Beats of a rejected burst are taken and dropped
  assign w_take          = w_main_valid && cb_valid && (cb.err || (wb_w_valid && wb_w_ready));
  assign unit_load       = w_take && !cb.err && unit_end;
  assign write_slot_take = w_take && !cb.err && !cb_open;
  assign mask_slot_take  = unit_load && partial;

  // Follow the current burst beat by beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_valid      <= 1'b0;
      cb_open       <= 1'b0;
      cb_first_unit <= 1'b0;
    end else begin
      if (cb_load) begin
        cb_first_unit <= 1'b1;
      end else if (unit_load) begin
        cb_first_unit <= 1'b0;
      end
      if (cb_load) begin
        cb_valid <= 1'b1;
      end else if (cb_finish) begin
        cb_valid <= 1'b0;
      end
      if (cb_load || (w_take && unit_end)) begin
        cb_open <= 1'b0;
      end else if (w_take) begin
        cb_open <= !cb.err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cb_load) begin
      cb           <= awq[awq_rd];
      cb_unit_addr <= awq[awq_rd].addr[24:2];
      cb_beat      <= awq[awq_rd].addr[1:0];
      cb_left      <= {1'b0, awq[awq_rd].len} + 9'd1;
      cb_mask      <= '0;
    end else if (w_take) begin
      cb_left <= cb_left - 9'd1;
      if (unit_end) begin
        cb_unit_addr[6:0] <= cb_unit_addr[6:0] + 7'd1;
        cb_beat           <= 2'd0;
        cb_mask           <= '0;
      end else begin
        cb_beat <= cb_beat + 2'd1;
        cb_slot <= wb_w_slot;
        cb_mask <= mask_next;
      end
    end
  end

  // Allocate write-buffer slots and mask entries
  assign mask_index = lowest_set(128'(mask_free));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_free       <= '1;
      write_slot_valid <= 1'b0;
      write_slot       <= '0;
      mask_free        <= '1;
      mask_slot_valid  <= 1'b0;
      mask_slot        <= '0;
    end else begin
      if (write_slot_take) begin
        write_free[write_slot] <= 1'b0;
      end
      if (wb_rel_valid) begin
        write_free[wb_rel_slot] <= 1'b1;
      end
      if (mask_slot_take) begin
        mask_free[mask_slot] <= 1'b0;
      end
      if (wb_rel_valid && wb_rel_mask[4]) begin
        mask_free[wb_rel_mask[3:0]] <= 1'b1;
      end
      write_slot_valid <= (|write_free) && !write_slot_take;
      write_slot       <= lowest_set(128'(write_free));
      mask_slot_valid  <= (|mask_free) && !mask_slot_take;
      mask_slot        <= mask_index[3:0];
    end
  end

  // Write the byte mask of a partial unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_mask_we <= 1'b0;
    end else begin
      wb_mask_we <= mask_slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_slot_take) begin
      wb_mask_idx  <= mask_slot;
      wb_mask_data <= mask_next;
    end
  end

  // Hold the finished unit for the write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_enq_valid <= 1'b0;
    end else if (unit_load) begin
      wq_enq_valid <= 1'b1;
    end else if (wq_enq_ready) begin
      wq_enq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_load) begin
      wq_enq_unit.row  <= cb_unit_addr[22:9];
      wq_enq_unit.bank <= cb_unit_addr[8:6];
      wq_enq_unit.col  <= cb_unit_addr[5:0];
      wq_enq_unit.slot <= wb_w_slot;
      wq_enq_unit.crit <= cb.crit;
      wq_enq_unit.aux  <= cb.crit ? {4'd0, cb.deadline} : 7'd0;
      wq_enq_unit.btag <= cb.btag;
      wq_enq_unit.mask <= partial ? {1'b1, mask_slot} : 5'd0;
      wq_unit_id       <= cb.id;
      wq_unit_first    <= cb_first_unit;
    end
  end

  // Choose the ring from the ID's units still queued
  // A best-effort unit always goes to the best-effort ring, behind a barrier
  // while its ID has critical units queued. A critical burst follows its ID
  // into the best-effort ring. The first unit fixes the ring of its whole
  // burst. The choice is made again every cycle from flags that are at most
  // one cycle old, which only errs towards a barrier.
  assign ring_id    = wq_enq_valid ? wq_unit_id : cb.id;
  assign ring_crit  = wq_enq_valid ? wq_enq_unit.crit : cb.crit;
  assign ring_first = wq_enq_valid ? wq_unit_first : cb_first_unit;

  always_comb begin
    for (int e = 0; e < Btags; e++) begin
      ring_match[e] = b_valid[e] && (b_id[e] == ring_id);
    end
  end

  assign id_has_crit = |(ring_match & b_queued & b_ring);
  assign id_has_be   = |(ring_match & b_queued & ~b_ring);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_enq_ring    <= 1'b0;
      wq_enq_barrier <= 1'b0;
      last_fire_ring <= 1'b0;
    end else begin
      wq_enq_ring    <= ring_first ? (ring_crit && !id_has_be) : last_fire_ring;
      wq_enq_barrier <= !ring_crit && id_has_crit;
      if (wq_fire) begin
        last_fire_ring <= wq_enq_ring;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Slot pressure
  //--------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_rd <= 1'b0;
      drain_wr <= 1'b0;
    end else begin
      drain_rd <= ar_main_valid && !(ar_fits && ctx_ok);
      drain_wr <= (aw_main_valid && (&b_valid))
                || (w_main_valid && cb_valid && !cb.err
                    && ((!cb_open && !(|write_free)) || (unit_end && partial && !(|mask_free))));
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{axi_awaddr[31:28], axi_awaddr[2:0], axi_araddr[31:28], axi_araddr[2:0],
                           axi_wlast, cmd.bank, cmd.row, cmd.col, cmd.ma, cmd.op, cmd.slot, cmd.mask,
                           cb.addr, cb.len, b_pick_index[6:5], aw_pred_index[6:5], btag_index[6:5],
                           mask_index[6:4], pick_index[6:4], aw_span[1:0], aw_units[7],
                           ctx_hit_index[6:4], ctx_free_index[6:4], second.low, second.high};

endmodule
