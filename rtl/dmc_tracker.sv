// Command tracker

module dmc_tracker
  import dmc_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int AGE_LIMIT = 512,
  localparam int IndexWidth = $clog2(DEPTH),
  localparam int TimeWidth = DeadlineWidth + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // queue heads
  input  logic                     rq_crit_valid,
  input  unit_t                    rq_crit_unit,
  output logic                     rq_crit_pop,
  input  logic                     rq_be_valid,
  input  unit_t                    rq_be_unit,
  output logic                     rq_be_pop,
  input  logic                     wq_crit_valid,
  input  unit_t                    wq_crit_unit,
  output logic                     wq_crit_pop,
  input  logic                     wq_be_valid,
  input  unit_t                    wq_be_unit,
  output logic                     wq_be_pop,

  // configuration and host pressure
  input  logic [DeadlineWidth-1:0] deadline [Deadlines],
  input  logic [DeadlineWidth-1:0] urgent,
  input  logic [DeadlineWidth-1:0] ref_window,
  input  logic                     upd_pending,
  input  logic                     drain_rd,
  input  logic                     drain_wr,
  input  logic                     rd_allowed,
  input  logic                     age_expired,

  // scheduler state after the last pick
  input  logic                     init_done,
  input  logic                     pick_enable,
  input  logic [7:0]               bank_open,
  input  logic [7:0]               col_ok,
  input  logic [7:0]               pre_ok,
  input  logic [7:0]               act_ok,
  input  logic                     act_dev_ok,
  input  logic                     rd_ok,
  input  logic                     wr_ok,
  input  logic [7:0]               ref_block,
  input  logic [7:0]               ref_hold,
  input  logic [7:0]               act_banks,

  // open rows after the command register
  input  logic [7:0]               row_known,
  input  logic [RowWidth-1:0]      open_row [8],

  // registered pick and command
  input  logic                     issue_column,
  input  logic [DEPTH-1:0]         issue_onehot,
  input  logic                     cmd_valid,
  input  logic                     cmd_act,
  input  cmd_t                     cmd,

  // entries for the pick
  output logic [DEPTH-1:0]         ent_cand_urgent,
  output logic [DEPTH-1:0]         ent_cand_hit,
  output logic [DEPTH-1:0]         ent_cand_other,
  output logic [DEPTH-1:0]         ent_aged,
  output logic [DEPTH-1:0]         ent_column,
  output logic [DEPTH-1:0]         ent_activate,
  output logic [DEPTH-1:0]         ent_write,
  output logic [DEPTH-1:0]         ent_crit,
  output logic [DEPTH-1:0]         ent_rank_crit,
  output logic [BankWidth-1:0]     ent_bank [DEPTH],
  output logic [RowWidth-1:0]      ent_row [DEPTH],
  output logic [ColWidth-1:0]      ent_col [DEPTH],
  output logic [SlotWidth-1:0]     ent_slot [DEPTH],
  output logic [BtagWidth-1:0]     ent_btag [DEPTH],
  output logic [MaskWidth-1:0]     ent_mask [DEPTH],
  output logic [TimeWidth-1:0]     ent_deadline [DEPTH],
  output logic [DEPTH-1:0]         ent_older [DEPTH],
  output logic [TimeWidth-1:0]     now,

  // summaries
  output logic [7:0]               hold_bank,
  output logic [7:0]               crit_due,
  output logic                     oldest_valid,
  output logic                     empty
);

  localparam int PairCount = DEPTH * (DEPTH - 1) / 2;

  // order counts kept in an entry; a count that lags by a quarter of the range is stale
  localparam int RankWidth = 10;

  // lowest set bit as one-hot, through a prefix OR
  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] prefix;
    prefix = request;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return request & ~(prefix << 1);
  endfunction

  function automatic logic [IndexWidth-1:0] encode(input logic [DEPTH-1:0] onehot);
    logic [IndexWidth-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | (onehot[i] ? IndexWidth'(i) : '0);
    end
    return index;
  endfunction

  function automatic int pair(input int low, input int high);
    return low * DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // entry storage
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0]       write_q;
  logic [DEPTH-1:0]       crit_q;
  logic [RowWidth-1:0]    row_q [DEPTH];
  logic [BankWidth-1:0]   bank_q [DEPTH];
  logic [ColWidth-1:0]    col_q [DEPTH];
  logic [SlotWidth-1:0]   slot_q [DEPTH];
  logic [BtagWidth-1:0]   btag_q [DEPTH];
  logic [MaskWidth-1:0]   mask_q [DEPTH];
  logic [TimeWidth-1:0]   deadline_q [DEPTH];
  logic [DEPTH-1:0]       dep_q;
  logic [DEPTH-1:0]       dep_hold;
  logic [IndexWidth-1:0]  dep_entry_q [DEPTH];
  logic [DEPTH-1:0]       tail_q;
  logic [DEPTH-1:0]       row_open_q;
  logic [DEPTH-1:0]       inherit_q;
  logic [DEPTH-1:0]       inherit_crit_q;
  logic [DEPTH-1:0]       sent_q;
  logic [DEPTH-1:0]       sent_crit_q;
  logic [DEPTH-1:0]       drain_mark_q;
  logic [DEPTH-1:0]       urgent_q;
  logic [DEPTH-1:0]       due_q;
  logic [DEPTH-1:0]       wait_q;
  logic [PairCount-1:0]   older_q;
  logic [DEPTH-1:0]       stale_q;
  logic [DEPTH-1:0]       placed_after;
  logic [DEPTH-1:0]       oldest_q;

  logic [IndexWidth:0]    free_count_q;
  logic                   crit_turn_q;
  logic                   best_turn_q;

  // decode the command register
  logic                  cmd_pre;
  logic                  cmd_preab;
  logic [IndexWidth-1:0] issue_entry;

  assign cmd_pre = cmd_valid & (cmd.kind == CMD_PRE);
  assign cmd_preab = cmd_valid & (cmd.kind == CMD_PREAB);
  assign issue_entry = encode(issue_onehot);

  // A linked entry that issues has passed a read that waits for training. The entries linked
  // to it then link to that read instead, and the read takes back the tail of its address.
  logic                  issue_linked;
  logic                  issue_tail;
  logic [IndexWidth-1:0] issue_dep_entry;

  always_comb begin
    issue_dep_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_dep_entry = issue_dep_entry | (issue_onehot[i] ? dep_entry_q[i] : '0);
    end
  end

  assign issue_linked = issue_column & |(issue_onehot & dep_q);
  assign issue_tail = |(issue_onehot & tail_q);

  // refill the stage from the queue heads

  logic                  stage_valid_q;
  logic                  stage_write_q;
  unit_t                 stage_unit_q;
  logic                  insert;
  logic                  stage_free;
  logic [IndexWidth:0]   unclaimed;
  logic                  crit_room;
  logic                  best_room;
  logic                  crit_waiting;
  logic                  rq_crit_ready;
  logic                  rq_be_ready;
  logic                  best_aged;
  logic                  read_aged;
  logic                  write_aged;
  logic                  head_aged;
  logic                  stage_aged_q;
  logic [RankWidth-1:0]  stage_order_q;
  logic                  stage_stale_q;
  logic [DEPTH-1:0]      head_mark;
  logic                  head_held_q;
  logic [IndexWidth-1:0] head_entry_q;
  logic                  aged_left;
  logic                  head_stopped;
  logic                  pop;
  unit_t                 head_unit;

  // the stage waits while an activate in the command register uses the row comparators, and
  // while an entry is being freed, so that the address match needs no view of the freeing
  assign insert = stage_valid_q & ~cmd_act & ~issue_column & (free_count_q != '0);
  assign stage_free = ~stage_valid_q | insert;
  assign unclaimed = free_count_q - (IndexWidth + 1)'(stage_valid_q);

  // Take critical heads first, best effort only with more than eight entries free. An aged
  // best-effort head stops the critical heads until it is taken.
  assign best_aged = read_aged | write_aged;
  assign crit_room = init_done & ~upd_pending & stage_free & (unclaimed != '0) & ~best_aged;
  assign best_room = init_done & ~upd_pending & stage_free & (unclaimed > (IndexWidth + 1)'(8));
  assign crit_waiting = (rq_crit_ready | wq_crit_valid) & ~best_aged;

  // Limit the reads in the tracker to DEPTH - 9 entries, and best-effort reads to DEPTH - 17.
  // Reads that wait for training then always leave nine entries to writes, so best-effort
  // writes still enter, and the read limit stops a critical read only while eight critical
  // reads are in the tracker.
  localparam int ReadLimit = DEPTH - 9;
  localparam int BestReadLimit = DEPTH - 17;

  logic [IndexWidth:0] reads_q;
  logic [IndexWidth:0] best_reads_q;
  logic [IndexWidth:0] reads_next;
  logic [IndexWidth:0] best_reads_next;
  logic                read_room_q;
  logic                best_read_room_q;
  logic                read_freed;
  logic                best_read_freed;

  assign read_freed = issue_column & |(issue_onehot & ~write_q);
  assign best_read_freed = issue_column & |(issue_onehot & ~write_q & ~crit_q);
  assign reads_next = reads_q + (IndexWidth + 1)'(rq_crit_pop | rq_be_pop) - (IndexWidth + 1)'(read_freed);
  assign best_reads_next = best_reads_q + (IndexWidth + 1)'(rq_be_pop) - (IndexWidth + 1)'(best_read_freed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_q <= '0;
      best_reads_q <= '0;
      read_room_q <= 1'b1;
      best_read_room_q <= 1'b1;
    end else begin
      reads_q <= reads_next;
      best_reads_q <= best_reads_next;
      read_room_q <= reads_next < (IndexWidth + 1)'(ReadLimit);
      best_read_room_q <= best_reads_next < (IndexWidth + 1)'(BestReadLimit);
    end
  end

  // leave reads in their rings while they may not be issued or the tracker holds its share
  assign rq_crit_ready = rq_crit_valid & rd_allowed & read_room_q;
  assign rq_be_ready = rq_be_valid & rd_allowed & read_room_q & best_read_room_q;

  assign rq_crit_pop = crit_room & rq_crit_ready & ~(wq_crit_valid & crit_turn_q);
  assign wq_crit_pop = crit_room & wq_crit_valid & ~(rq_crit_ready & ~crit_turn_q);
  assign rq_be_pop = best_room & ((read_aged & rq_be_ready)
                                  | (~best_aged & ~crit_waiting & rq_be_ready & ~(wq_be_valid & best_turn_q)));
  assign wq_be_pop = best_room & (write_aged
                                  | (~best_aged & ~crit_waiting & wq_be_valid & ~(rq_be_ready & ~best_turn_q)));
  assign pop = rq_crit_pop | wq_crit_pop | rq_be_pop | wq_be_pop;

  always_comb begin
    head_unit = wq_be_unit;
    if (rq_crit_pop) begin
      head_unit = rq_crit_unit;
    end else if (wq_crit_pop) begin
      head_unit = wq_crit_unit;
    end else if (rq_be_pop) begin
      head_unit = rq_be_unit;
    end
  end

  // alternate reads and writes within a class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crit_turn_q <= 1'b0;
      best_turn_q <= 1'b0;
      stage_valid_q <= 1'b0;
      stage_aged_q <= 1'b0;
    end else begin
      if (rq_crit_pop | wq_crit_pop) begin
        crit_turn_q <= rq_crit_pop;
      end
      if (rq_be_pop | wq_be_pop) begin
        best_turn_q <= rq_be_pop;
      end
      stage_valid_q <= pop | (stage_valid_q & ~insert);
      stage_aged_q <= pop ? best_aged : stage_aged_q & ~insert & ~aged_left;
    end
  end

  // Age each best-effort head from the cycle it reached its head. A read head counts only
  // while reads are allowed, and a write head counts through a PHY reset.
  localparam int HeadAgeWidth = $clog2(AGE_LIMIT);

  logic [HeadAgeWidth-1:0] read_age_q;
  logic [HeadAgeWidth-1:0] write_age_q;
  logic                    read_expired_q;
  logic                    write_expired_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age_q <= '0;
      read_expired_q <= 1'b0;
    end else if (!rq_be_valid || rq_be_pop) begin
      read_age_q <= '0;
      read_expired_q <= 1'b0;
    end else if (rd_allowed && !read_expired_q) begin
      read_age_q <= read_age_q + HeadAgeWidth'(1);
      read_expired_q <= read_age_q == HeadAgeWidth'(AGE_LIMIT - 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_age_q <= '0;
      write_expired_q <= 1'b0;
    end else if (!wq_be_valid || wq_be_pop) begin
      write_age_q <= '0;
      write_expired_q <= 1'b0;
    end else if (!write_expired_q) begin
      write_age_q <= write_age_q + HeadAgeWidth'(1);
      write_expired_q <= write_age_q == HeadAgeWidth'(AGE_LIMIT - 2);
    end
  end

  // Order the best-effort heads by the cycle each unit was queued. A read unit carries the
  // count of best-effort write units queued before it, and write_order_q counts those taken,
  // so the read head is the older one when the write head's count is not below its own. The
  // comparison is registered, and it holds only while neither head has changed since.
  logic [OrderWidth-1:0] write_order_q;
  logic [OrderWidth-1:0] read_head_order;
  logic [OrderWidth-1:0] read_head_lead;
  logic                  read_head_stale;
  logic                  read_older_q;
  logic                  order_known_q;

  assign read_head_order = {rq_be_unit.aux, rq_be_unit.btag, rq_be_unit.mask};
  assign read_head_lead = write_order_q - read_head_order;
  assign read_head_stale = ~read_head_lead[OrderWidth-1] & (read_head_lead[OrderWidth-2:RankWidth-2] != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_order_q <= '0;
      read_older_q <= 1'b0;
      order_known_q <= 1'b0;
    end else begin
      if (wq_be_pop) begin
        write_order_q <= write_order_q + OrderWidth'(1);
      end
      read_older_q <= ~read_head_lead[OrderWidth-1];
      order_known_q <= rq_be_valid & ~rq_be_pop & ~wq_be_pop;
    end
  end

  // Space aged entries AGE_LIMIT cycles apart. A head's count runs on meanwhile, and the head
  // is aged once the gap has passed and no aged head waits in the tracker.
  logic [HeadAgeWidth-1:0] gap_count_q;
  logic                    gap_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count_q <= '0;
      gap_done_q <= 1'b1;
    end else if (aged_left | head_stopped) begin
      gap_count_q <= '0;
      gap_done_q <= 1'b0;
    end else if (!gap_done_q) begin
      gap_count_q <= gap_count_q + HeadAgeWidth'(1);
      gap_done_q <= gap_count_q == HeadAgeWidth'(AGE_LIMIT - 2);
    end
  end

  // Only the older head ages, unless it is a read while reads are stopped. A younger head
  // that is past its count waits for the older one.
  assign read_aged = read_expired_q & rq_be_valid & rd_allowed & gap_done_q & ~head_aged
                   & (~wq_be_valid | (order_known_q & read_older_q));
  assign write_aged = write_expired_q & wq_be_valid & gap_done_q & ~head_aged
                    & (~rq_be_valid | ~rd_allowed | (order_known_q & ~read_older_q));

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_unit_q <= head_unit;
      stage_write_q <= wq_crit_pop | wq_be_pop;
      stage_order_q <= rq_be_pop ? read_head_order[RankWidth-1:0] : write_order_q[RankWidth-1:0];
      stage_stale_q <= rq_be_pop & read_head_stale;
    end
  end

  // insert the staged unit

  logic [DEPTH-1:0] free_first_q;
  logic [DEPTH-1:0] insert_at;
  logic [DEPTH-1:0] load_at;
  logic [DEPTH-1:0] freeing;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] valid_next;

  assign insert_at = insert ? free_first_q : '0;

  // Write the unit fields and the age of the first free entry whenever the stage holds a
  // unit, because a free entry's fields are never read. Only the control state waits for
  // the insertion itself, which keeps the insertion enable off the wide field loads.
  assign load_at = stage_valid_q ? free_first_q : '0;

  // free entries at their column command
  assign freeing = issue_column ? issue_onehot : '0;
  assign live = valid_q & ~freeing;

  // find the next free entry one cycle ahead
  assign valid_next = live | insert_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_first_q <= DEPTH'(1);
    end else begin
      free_first_q <= lowest_one(~valid_next);
    end
  end

  // share one row comparator per entry between the activate and the stage
  logic [BankWidth-1:0]  compare_bank;
  logic [RowWidth-1:0]   compare_row;
  logic [DEPTH-1:0]      same_row;

  assign compare_bank = cmd_act ? cmd.bank : stage_unit_q.bank;
  assign compare_row = cmd_act ? cmd.row : stage_unit_q.row;

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign same_row[i] = (bank_q[i] == compare_bank) & (row_q[i] == compare_row);
  end

  // wait for the youngest entry of the same address
  logic [DEPTH-1:0]      address_match;
  logic                  new_dep;
  logic [IndexWidth-1:0] new_dep_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign address_match[i] = valid_q[i] & tail_q[i] & same_row[i] & (col_q[i] == stage_unit_q.col);
  end

  assign new_dep = |address_match;
  assign new_dep_entry = encode(address_match);

  // compare with the open row of the bank
  logic new_row_open;

  assign new_row_open = row_known[stage_unit_q.bank] & (open_row[stage_unit_q.bank] == stage_unit_q.row);

  // count time; an entry keeps the cycle its deadline falls on
  logic [TimeWidth-1:0] now_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + TimeWidth'(1);
    end
  end

  assign now = now_q;

  // set slack thresholds as seen at the pick, plus one cycle for the halved compare
  localparam int UrgentLead = 3;
  localparam int DueLead = 4;

  logic [TimeWidth-1:0] urgent_limit;
  logic [TimeWidth-1:0] due_limit;
  logic [TimeWidth-1:0] check_sum;
  logic [TimeWidth-1:1] check_time;
  logic                 check_due;
  logic [TimeWidth-1:0] new_slack;
  logic [TimeWidth-1:0] new_deadline;
  logic [TimeWidth-1:0] new_field;
  logic                 new_urgent;
  logic                 new_due;

  assign urgent_limit = {1'b0, urgent} + TimeWidth'(UrgentLead);
  assign due_limit = TimeWidth'(ref_window) + TimeWidth'(DueLead);

  // even cycles check the urgent threshold and odd cycles the due threshold; without bit 0
  // every threshold is still met in one of two cycles, at most one cycle early
  assign check_due = now_q[0];

  // add the threshold one cycle ahead, to keep the configuration adder off the compare;
  // a threshold that changes in between marks every critical entry anyway
  logic [TimeWidth-1:1] check_time_q;

  assign check_sum = (now_q + TimeWidth'(1)) + (check_due ? urgent_limit : due_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_time_q <= '0;
    end else begin
      check_time_q <= check_sum[TimeWidth-1:1];
    end
  end

  assign check_time = check_time_q;
  assign new_slack = {1'b0, deadline[stage_unit_q.aux[2:0]]};
  assign new_deadline = now_q + new_slack;
  assign new_field = stage_unit_q.crit ? new_deadline : TimeWidth'(stage_order_q);
  assign new_urgent = stage_unit_q.crit & (new_slack <= urgent_limit);
  assign new_due = stage_unit_q.crit & (new_slack <= due_limit);

  // a new threshold marks every critical entry, because the equality below may already have passed
  logic [DeadlineWidth-1:0] urgent_seen_q;
  logic [DeadlineWidth-1:0] window_seen_q;
  logic                     urgent_changed;
  logic                     window_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent_seen_q <= '0;
      window_seen_q <= '0;
    end else begin
      urgent_seen_q <= urgent;
      window_seen_q <= ref_window;
    end
  end

  assign urgent_changed = urgent != urgent_seen_q;
  assign window_changed = ref_window != window_seen_q;

  // Count a drain mark, and urgency inherited from one, only after a cycle in which no entry
  // with critical urgency could issue. Otherwise marked hits hold the bank and the direction
  // of an urgent critical entry as critical ones do, and restart its counters for as long as
  // the drain lasts. The flag is registered to keep its search off the candidate flags.
  logic [DEPTH-1:0] urgent_crit;
  logic [DEPTH-1:0] urgent_any;
  logic             crit_present_q;

  assign urgent_crit = urgent_q | inherit_crit_q;
  assign urgent_any = urgent_crit | ((inherit_q | drain_mark_q) & {DEPTH{~crit_present_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crit_present_q <= 1'b0;
    end else begin
      crit_present_q <= |(live & urgent_crit & ~dep_hold & (write_q | {DEPTH{rd_allowed}}));
    end
  end

  // pass urgency to the entry a waiter depends on, one waiter per cycle, and critical urgency
  // again from a waiter that passed only a drain's
  logic [DEPTH-1:0]      pass_request;
  logic [DEPTH-1:0]      pass_from;
  logic [IndexWidth-1:0] pass_entry;
  logic                  pass_valid;
  logic                  pass_crit;

  assign pass_request = valid_q & urgent_any & dep_q & ~(sent_q & (sent_crit_q | ~urgent_crit));
  assign pass_from = lowest_one(pass_request);
  assign pass_crit = |(pass_from & urgent_crit);

  // find the entry that the first waiter depends on through a tree of two-way choices
  localparam int Leaves = 1 << IndexWidth;

  always_comb begin
    logic [Leaves-1:0]     any;
    logic [IndexWidth-1:0] link [Leaves];
    any = Leaves'(pass_request);
    for (int i = 0; i < Leaves; i++) begin
      link[i] = (i < DEPTH) ? dep_entry_q[i % DEPTH] : '0;
    end
    for (int level = 0; level < IndexWidth; level++) begin
      for (int j = 0; j < (Leaves >> (level + 1)); j++) begin
        link[j] = any[2*j] ? link[2*j] : link[2*j+1];
        any[j] = any[2*j] | any[2*j+1];
      end
    end
    pass_valid = any[0];
    pass_entry = link[0];
  end

  // promote a snapshot of one direction under slot pressure
  logic marked_reads;
  logic marked_writes;
  logic snap_reads;
  logic snap_writes;

  assign marked_reads = |(drain_mark_q & ~write_q);
  assign marked_writes = |(drain_mark_q & write_q);
  assign snap_reads = drain_rd & ~marked_reads;
  assign snap_writes = drain_wr & ~marked_writes;

  // decode each entry bank once for every per-bank lookup
  logic [7:0]       bank_onehot [DEPTH];
  logic [DEPTH-1:0] in_bank [8];

  for (genvar i = 0; i < DEPTH; i++) begin : g_decode
    assign bank_onehot[i] = 8'b1 << bank_q[i];
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign in_bank[b][i] = bank_onehot[i][b];
    end
  end

  // stop reads while they may not be issued
  logic [DEPTH-1:0] read_stopped;
  logic [DEPTH-1:0] chain_stopped;
  logic [DEPTH-1:0] ageable;

  assign read_stopped = ~write_q & {DEPTH{~rd_allowed}};

  // While reads are stopped, a write linked behind a read with no write ahead of it in its
  // chain does not wait for that read. The read then returns the write's data, which the
  // ordering of a read and a write before the write's B allows, and reads that wait for
  // training keep no write out of the tracker. Both flags start clear in a new entry, whose
  // fields load in the same cycle.
  logic [DEPTH-1:0] read_clear_q;
  logic [DEPTH-1:0] passing_q;
  logic [DEPTH-1:0] dep_read_clear;

  logic [Leaves-1:0] read_clear_all;

  assign read_clear_all = Leaves'(read_clear_q);

  for (genvar i = 0; i < DEPTH; i++) begin : g_pass
    assign dep_read_clear[i] = read_clear_all[dep_entry_q[i]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_clear_q <= '0;
      passing_q <= '0;
    end else begin
      read_clear_q <= live & ~insert_at & ~write_q & (~dep_q | dep_read_clear);
      passing_q <= live & ~insert_at & write_q & dep_read_clear;
    end
  end

  assign dep_hold = dep_q & ~(passing_q & {DEPTH{~rd_allowed}});

  // While reads are stopped, count a linked entry with them, unless it passes. Only a chain
  // whose head is a stopped read has no unlinked entry that can issue, and a linked entry is
  // never the oldest of its chain, so this leaves every other chain to the age search and the
  // empty test.
  assign chain_stopped = read_stopped | (dep_hold & {DEPTH{~rd_allowed}});

  // hold for urgent and aged entries that wait on counters
  logic             hold_reads;
  logic             hold_writes;
  logic [DEPTH-1:0] aged;
  logic [7:0]       age_hold_bank;

  // A head that entered through its count has served its age, so its entry takes the aged
  // mark as soon as no entry ahead of it is left: a critical entry that entered before it, or
  // a best-effort entry queued before it. An aged entry that leaves first, or a stop of reads,
  // uses the mark up.
  logic [DEPTH-1:0] ahead_q;
  logic             head_ready_q;
  logic             aged_freed;

  // keep the entry of an aged head until it leaves, the mark is used up or its read stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_held_q <= 1'b0;
      head_entry_q <= '0;
    end else if (insert & stage_aged_q & ~aged_left) begin
      head_held_q <= 1'b1;
      head_entry_q <= encode(free_first_q);
    end else begin
      head_held_q <= head_held_q & ~aged_left & |(head_mark & live & ~read_stopped);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_head
    assign head_mark[i] = head_held_q & (head_entry_q == IndexWidth'(i));
  end

  assign head_aged = (stage_valid_q & stage_aged_q) | head_held_q;

  // note the entries ahead of the aged head when it enters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_q <= '0;
      head_ready_q <= 1'b0;
    end else begin
      ahead_q <= (insert & stage_aged_q ? crit_q | ~placed_after : ahead_q) & live;
      head_ready_q <= |(head_mark & ageable) & ~|(ahead_q & ageable);
    end
  end

  // An aged entry left, which restarts the scheduler's count as well. The aged head's entry
  // that leaves before it took the mark, or whose read is stopped, restarts the gap only,
  // because the head has already kept the critical heads out.
  assign aged_freed = |(aged & freeing);
  assign aged_left = (age_expired & ~oldest_valid) | aged_freed;
  assign head_stopped = |(head_mark & (freeing | read_stopped));

  // Register the aged mark, and drop it with the column command that frees the entry. An entry
  // keeps its mark until it leaves or its read is stopped, also when a read that rejoins the
  // search becomes the oldest. The scheduler's count ends a cycle early to make up for this
  // register.
  logic [DEPTH-1:0] aged_keep;

  assign aged_keep = aged & live & ~chain_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aged <= '0;
    end else if (|aged_keep) begin
      aged <= aged_keep;
    end else begin
      aged <= age_expired ? oldest_q & live : head_mark & live & {DEPTH{head_ready_q}};
    end
  end

  // A waiting entry whose row is open keeps that row open against every other entry, urgent
  // ones too. Otherwise an urgent unit to another row closes it within tRAS, before the
  // waiter's turnaround ends, and the two reopen their rows in turn.
  logic [7:0]       row_hold_bank;

  for (genvar b = 0; b < 8; b++) begin : g_hold
    assign hold_bank[b] = |(wait_q & in_bank[b]);
    assign age_hold_bank[b] = |(wait_q & aged & in_bank[b]);
    assign row_hold_bank[b] = |(wait_q & ent_column & in_bank[b]);
  end

  assign hold_reads = |(wait_q & ent_column & write_q);
  assign hold_writes = |(wait_q & ent_column & ~write_q);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic bank_hit;
    logic row_open_next;
    logic dep_clear;
    logic dep_live;
    logic dep_relink;
    logic dep_wait;
    logic pass_to;
    logic column;
    logic activate;
    logic timing_ready;
    logic read_blocked;
    logic eligible;
    logic reached;

    assign bank_hit = bank_q[i] == cmd.bank;
    assign dep_clear = issue_column & (issue_entry == dep_entry_q[i]);
    assign dep_relink = dep_q[i] & dep_clear & issue_linked;
    assign dep_live = dep_q[i] & (~dep_clear | issue_linked);
    assign dep_wait = dep_hold[i] & ~dep_clear;
    assign pass_to = pass_valid & (pass_entry == IndexWidth'(i));
    assign reached = deadline_q[i][TimeWidth-1:1] == check_time;

    // follow the row through the command register
    always_comb begin
      row_open_next = row_open_q[i];
      if (cmd_preab) begin
        row_open_next = 1'b0;
      end else if (cmd_act & bank_hit) begin
        row_open_next = same_row[i];
      end else if (cmd_pre & bank_hit) begin
        row_open_next = 1'b0;
      end
    end

    // look up the entry bank
    logic bank_is_open;
    logic bank_col_ok;
    logic bank_pre_ok;
    logic bank_act_ok;
    logic bank_held;
    logic bank_blocked;
    logic bank_aged;
    logic bank_activated;
    logic bank_row_held;

    assign bank_is_open = |(bank_open & bank_onehot[i]);
    assign bank_col_ok = |(col_ok & bank_onehot[i]);
    assign bank_pre_ok = |(pre_ok & bank_onehot[i]);
    assign bank_act_ok = |(act_ok & bank_onehot[i]);
    assign bank_held = |(ref_hold & bank_onehot[i]);
    assign bank_blocked = |((hold_bank | ref_block) & bank_onehot[i]);
    assign bank_aged = |(age_hold_bank & bank_onehot[i]);
    assign bank_activated = |(act_banks & bank_onehot[i]);
    assign bank_row_held = |(row_hold_bank & bank_onehot[i]);

    // choose the next command
    assign activate = ~bank_is_open;
    assign column = ~activate & row_open_next;

    always_comb begin
      if (column) begin
        timing_ready = bank_col_ok & (write_q[i] ? wr_ok : rd_ok);
      end else if (activate) begin
        timing_ready = bank_act_ok & act_dev_ok;
      end else begin
        timing_ready = bank_pre_ok;
      end
    end

    // The aged entry is held only by a forced refresh, and holds urgent entries off its bank.
    // Every term but the timing and the column choice comes from registers, so both of those
    // late inputs meet the early terms only at the last gates.
    logic ranked;
    logic bank_stop;
    logic column_stop;

    assign ranked = urgent_any[i] | aged[i];
    assign read_blocked = read_stopped[i];
    assign column_stop = ~aged[i] & (write_q[i] ? hold_writes : hold_reads);
    // skip the bank of an activate or refresh in the pick register, whose row these flags
    // cannot see yet; the pick masks its own last command
    assign bank_stop = bank_held | bank_activated | (~ranked & bank_blocked) | (~aged[i] & bank_aged);
    assign eligible = pick_enable & live[i] & ~read_blocked & ~dep_wait & ~dep_relink & ~bank_stop & timing_ready & ~(column & column_stop)
                    & ~(~column & ~aged[i] & bank_row_held);

    // register the flags; the pick ranks the aged entry from its own mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ent_cand_urgent[i] <= 1'b0;
        ent_cand_hit[i] <= 1'b0;
        ent_cand_other[i] <= 1'b0;
        ent_column[i] <= 1'b0;
        ent_activate[i] <= 1'b0;
        wait_q[i] <= 1'b0;
      end else begin
        ent_cand_urgent[i] <= eligible & urgent_any[i];
        ent_cand_hit[i] <= eligible & ~urgent_any[i] & column;
        ent_cand_other[i] <= eligible & ~urgent_any[i] & ~column;
        ent_column[i] <= column;
        ent_activate[i] <= activate;
        wait_q[i] <= live[i] & ranked & ~dep_wait & ~dep_relink & ~timing_ready & ~read_blocked;
      end
    end

    // update control state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
        dep_q[i] <= 1'b0;
        tail_q[i] <= 1'b0;
        row_open_q[i] <= 1'b0;
        inherit_q[i] <= 1'b0;
        inherit_crit_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        sent_crit_q[i] <= 1'b0;
        drain_mark_q[i] <= 1'b0;
        urgent_q[i] <= 1'b0;
        due_q[i] <= 1'b0;
      end else if (insert_at[i]) begin
        valid_q[i] <= 1'b1;
        dep_q[i] <= new_dep;
        tail_q[i] <= 1'b1;
        row_open_q[i] <= new_row_open;
        inherit_q[i] <= 1'b0;
        inherit_crit_q[i] <= 1'b0;
        sent_q[i] <= 1'b0;
        sent_crit_q[i] <= 1'b0;
        drain_mark_q[i] <= 1'b0;
        urgent_q[i] <= new_urgent;
        due_q[i] <= new_due;
      end else begin
        valid_q[i] <= live[i];
        dep_q[i] <= dep_live;
        tail_q[i] <= (tail_q[i] & ~(insert & address_match[i]))
                   | (issue_linked & issue_tail & (issue_dep_entry == IndexWidth'(i)));
        row_open_q[i] <= row_open_next;
        inherit_q[i] <= live[i] & (inherit_q[i] | pass_to);
        inherit_crit_q[i] <= live[i] & (inherit_crit_q[i] | (pass_to & pass_crit));
        sent_q[i] <= sent_q[i] | pass_from[i];
        sent_crit_q[i] <= sent_crit_q[i] | (pass_from[i] & urgent_crit[i]);
        if (write_q[i]) begin
          drain_mark_q[i] <= live[i] & drain_wr & (snap_writes | drain_mark_q[i]);
        end else begin
          drain_mark_q[i] <= live[i] & drain_rd & (snap_reads | drain_mark_q[i]);
        end
        // the slack passes every value on its way down, so equality is enough
        urgent_q[i] <= crit_q[i] & (urgent_q[i] | urgent_changed | (reached & ~check_due));
        due_q[i] <= crit_q[i] & (due_q[i] | window_changed | (reached & check_due));
      end
    end

    // write unit fields at insertion
    logic                  write_r;
    logic                  crit_r;
    logic [RowWidth-1:0]   row_r;
    logic [BankWidth-1:0]  bank_r;
    logic [ColWidth-1:0]   col_r;
    logic [SlotWidth-1:0]  slot_r;
    logic [BtagWidth-1:0]  btag_r;
    logic [MaskWidth-1:0]  mask_r;
    logic [IndexWidth-1:0] dep_entry_r;
    logic [TimeWidth-1:0]  deadline_r;

    always_ff @(posedge clk) begin
      if (load_at[i]) begin
        write_r <= stage_write_q;
        crit_r <= stage_unit_q.crit;
        row_r <= stage_unit_q.row;
        bank_r <= stage_unit_q.bank;
        col_r <= stage_unit_q.col;
        slot_r <= stage_unit_q.slot;
        btag_r <= stage_unit_q.btag;
        mask_r <= stage_unit_q.mask;
        deadline_r <= new_field;
      end
    end

    always_ff @(posedge clk) begin
      if (load_at[i]) begin
        dep_entry_r <= new_dep_entry;
      end else if (dep_relink) begin
        dep_entry_r <= issue_dep_entry;
      end
    end

    assign write_q[i] = write_r;
    assign crit_q[i] = crit_r;
    assign row_q[i] = row_r;
    assign bank_q[i] = bank_r;
    assign col_q[i] = col_r;
    assign slot_q[i] = slot_r;
    assign btag_q[i] = btag_r;
    assign mask_q[i] = mask_r;
    assign dep_entry_q[i] = dep_entry_r;
    assign deadline_q[i] = deadline_r;

  end

  // Place a best-effort unit ahead of the best-effort entries of the other ring that were
  // queued after it, and ahead of every entry younger than the oldest of those. Best-effort
  // entries then stand in the age matrix in the order they were queued. A best-effort entry
  // keeps its order count in its deadline field, which only critical entries use.
  logic [DEPTH-1:0]     other_ring;
  logic [DEPTH-1:0]     queued_after;
  logic [RankWidth-1:0] stage_rank;

  assign other_ring = valid_q & ~crit_q & (write_q ^ {DEPTH{stage_write_q}}) & {DEPTH{~stage_unit_q.crit}};

  // A write queued with a read's count or later is younger than the read, so a staged write
  // compares with its count plus one.
  assign stage_rank = stage_order_q + RankWidth'(stage_write_q);

  for (genvar i = 0; i < DEPTH; i++) begin : g_order
    logic [RankWidth-1:0] lead;

    assign lead = deadline_q[i][RankWidth-1:0] - stage_rank;
    assign queued_after[i] = other_ring[i] & ((stage_stale_q & ~stale_q[i]) | (~(stage_stale_q ^ stale_q[i]) & ~lead[RankWidth-1]));
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_placed
    logic [DEPTH-1:0] from;

    for (genvar j = 0; j < DEPTH; j++) begin : g_from
      assign from[j] = queued_after[j] & ent_older[j][i];
    end
    assign placed_after[i] = |from;
  end

  // keep the age matrix; older_q set means the lower index is older
  for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_age_col
      always_ff @(posedge clk) begin
        if (load_at[j]) begin
          older_q[pair(i, j)] <= ~placed_after[i];
        end else if (load_at[i]) begin
          older_q[pair(i, j)] <= placed_after[j];
        end
      end
    end
  end

  // Mark an entry whose order count lags the write count by 256 or more, one entry a cycle,
  // so that counts of long-waiting entries are never compared across the wrap.
  logic [IndexWidth-1:0] sweep_q;
  logic [RankWidth-1:0]  sweep_order;
  logic [RankWidth-1:0]  sweep_lag;
  logic [RankWidth-1:0]  order_all [Leaves];

  for (genvar i = 0; i < Leaves; i++) begin : g_sweep
    assign order_all[i] = (i < DEPTH) ? deadline_q[i % DEPTH][RankWidth-1:0] : '0;
  end

  assign sweep_order = order_all[sweep_q];
  assign sweep_lag = write_order_q[RankWidth-1:0] - sweep_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_q <= '0;
      stale_q <= '0;
    end else begin
      sweep_q <= (sweep_q == IndexWidth'(DEPTH - 1)) ? '0 : sweep_q + IndexWidth'(1);
      for (int i = 0; i < DEPTH; i++) begin
        if (insert_at[i]) begin
          stale_q[i] <= stage_stale_q;
        end else if ((sweep_q == IndexWidth'(i)) && (sweep_lag[RankWidth-1:RankWidth-2] == 2'b01)) begin
          stale_q[i] <= 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_older_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_older_col
      if (i < j) begin : g_upper
        assign ent_older[i][j] = older_q[pair(i, j)];
      end else if (i > j) begin : g_lower
        assign ent_older[i][j] = ~older_q[pair(j, i)];
      end else begin : g_self
        assign ent_older[i][j] = 1'b1;
      end
    end
  end

  // Find the oldest entry from the registered valid bits, which keeps the pick off this
  // search. It lags one cycle, so the scheduler's age counter makes up for that cycle.
  // Stopped reads are left out, so they keep no other entry from aging.
  logic [DEPTH-1:0] oldest_next;

  assign ageable = valid_q & ~chain_stopped;

  for (genvar i = 0; i < DEPTH; i++) begin : g_oldest
    assign oldest_next[i] = ageable[i] & (&(~ageable | ent_older[i]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= oldest_next;
    end
  end

  // A read that rejoins the search older than the oldest entry takes over its count, because
  // it has been in the block at least as long.
  assign oldest_valid = |(oldest_q & ageable) & ~aged_freed;

  // collect critical units due per bank
  logic [7:0] due_bank;

  for (genvar b = 0; b < 8; b++) begin : g_due
    assign due_bank[b] = |(valid_q & due_q & ~read_stopped & in_bank[b]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crit_due <= '0;
    end else begin
      crit_due <= due_bank;
    end
  end

  // count free entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= (IndexWidth + 1)'(DEPTH);
    end else begin
      free_count_q <= free_count_q - (IndexWidth + 1)'(insert) + (IndexWidth + 1)'(issue_column);
    end
  end

  // report empty with an empty stage and no entry but stopped reads and the entries linked
  // behind them, which use no counter
  assign empty = ~|(valid_q & ~chain_stopped) & ~stage_valid_q;

  // show entry fields to the pick
  assign ent_write = write_q;
  assign ent_aged = aged;
  assign ent_crit = crit_q;
  assign ent_rank_crit = crit_q | inherit_crit_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_fields
    assign ent_bank[i] = bank_q[i];
    assign ent_row[i] = row_q[i];
    assign ent_col[i] = col_q[i];
    assign ent_slot[i] = slot_q[i];
    assign ent_btag[i] = btag_q[i];
    assign ent_mask[i] = mask_q[i];
    assign ent_deadline[i] = deadline_q[i];
  end

  // sink unused fields
  logic unused;

  assign unused = ^{stage_unit_q.aux[6:3], check_sum[0], cmd.col, cmd.ma, cmd.op, cmd.slot, cmd.mask, cmd.btag};

endmodule
