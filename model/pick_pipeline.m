-- Alstonite-DMC pick pipeline

const
  BANKS : 2;
  ROWS : 2;
  DEPTH : 2;
  RESERVED : 1;

  -- gaps from pick to pick, scaled down from the device's values in their order
  G_RCD : 3;
  G_RP : 3;
  G_RAS : 4;
  G_RRD : 2;
  G_BURST : 4;
  G_RD_WR : 4;
  G_WR_RD : 4;
  G_RD_PRE : 3;
  G_WR_PRE : 4;
  G_RFC : 4;
  G_MAX : 4;

  T_REFI : 24;
  CREDIT_MIN : -1;
  CREDIT_MAX : 2;

  -- Bound the cycles in which units wait and none issues, the column commands that serve no
  -- urgent unit while one waits, and the cycles from the oldest unit's aging to its column
  -- command. Each is one above the longest seen, so that a change that lengthens it is reported.
  STALL_MAX : 18;
  OVERTAKE_MAX : 4;
  AGED_MAX : 22;

  -- let the front end raise drain_rd and drain_wr, let the oldest entry age, and run refresh
  DRAIN : false;
  AGING : false;
  REFRESH : true;

  -- seeded fault for make model-faults, 0 in the checked model: 1 a link calls the hold,
  -- 2 no urgency inheritance, 3 no refresh mask after an activate, 4 no aged rank,
  -- 5 no hold of a waiting entry's open row, 6 drain marks count beside critical urgency
  FAULT : 0;

type
  bank_t : scalarset(BANKS);
  row_t : scalarset(ROWS);
  idx_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  timer_t : 0..G_MAX;
  credit_t : CREDIT_MIN..CREDIT_MAX;
  kind_t : enum { K_NONE, K_ACT, K_PRE, K_RD, K_WR, K_REF };
  cand_t : enum { C_NONE, C_AGED, C_URGENT, C_HIT, C_OTHER };

  -- tracker entry; an address is a bank and a row here
  entry_t : record
    bank : bank_t;
    row : row_t;
    wr : boolean;
    crit : boolean;
    urgent : boolean;
    inherit : boolean;
    inherit_crit : boolean;
    sent : boolean;
    sent_crit : boolean;
    mark : boolean;
    cand : cand_t;
    column : boolean;
    activate : boolean;
    waiting : boolean;
  end;

var
  -- tracker, oldest first
  ent : array[idx_t] of entry_t;
  count : count_t;

  -- pick register, and the command register as far as the tracker and the mask read it
  picked : kind_t;
  picked_bank : bank_t;
  picked_row : row_t;
  picked_entry : count_t;
  cmd : kind_t;
  cmd_bank : bank_t;
  cmd_row : row_t;

  -- bank state and counters
  bank_open_q : array[bank_t] of boolean;
  act_wait : array[bank_t] of timer_t;
  pre_wait : array[bank_t] of timer_t;
  col_wait : array[bank_t] of timer_t;
  rd_wait : timer_t;
  wr_wait : timer_t;
  refpb_wait : timer_t;
  row_known_q : array[bank_t] of boolean;
  open_row_q : array[bank_t] of row_t;

  -- refresh credits, pointer and the registered candidate
  credit : array[bank_t] of credit_t;
  pointer : bank_t;
  tick_count : 0..T_REFI-1;
  rc_forced : boolean;
  rc_due : boolean;
  rc_pull : boolean;
  rc_pre : boolean;
  rc_bank : bank_t;
  ref_block : array[bank_t] of boolean;
  ref_hold : array[bank_t] of boolean;
  crit_due : array[bank_t] of boolean;

  -- the device as commands leave the pick
  dev_open : array[bank_t] of boolean;
  dev_row : array[bank_t] of row_t;
  dev_ptr : bank_t;

  -- the oldest entry has been the oldest for AGE_LIMIT cycles
  age_expired : boolean;

  -- an unlinked entry with critical urgency was in the tracker at the last edge
  crit_present : boolean;

  stall : 0..STALL_MAX;
  overtaken : 0..OVERTAKE_MAX;
  crit_overtaken : 0..OVERTAKE_MAX;
  aged_wait : 0..AGED_MAX;

function is_column(k : kind_t) : boolean;
begin
  return k = K_RD | k = K_WR;
end;

-- the refresh order 0, 1, 0 is its own mirror with two banks
function other(b : bank_t) : bank_t;
var
  o : bank_t;
begin
  o := b;
  for x : bank_t do
    if x != b then o := x; endif;
  endfor;
  return o;
end;

-- Counter values 0 to 2 allow the command in this cycle and the next, and every load is at
-- least 2, so no signal tells them apart. They are all stored as 0 to keep the states down.
function next_count(value : timer_t; load : boolean; gap : timer_t; keep : boolean) : timer_t;
var
  down : timer_t;
begin
  down := 0;
  if value > 3 then down := value - 1; endif;
  if load & gap > 2 & (!keep | gap > down) then return gap; endif;
  if load & !keep then return 0; endif;
  return down;
end;

-- a counter allows its command in the cycle after the next
function soon(value : timer_t; loaded : boolean; gap : timer_t) : boolean;
begin
  if loaded then return gap <= 2; endif;
  return value <= 3;
end;

-- a counter allows its command in this cycle
function allows(value : timer_t; loaded : boolean; gap : timer_t) : boolean;
begin
  return value <= 2 & !(loaded & gap > 1);
end;

procedure clock();
var
  -- pick register decoded
  p_act : array[bank_t] of boolean;
  p_pre : array[bank_t] of boolean;
  p_rd : array[bank_t] of boolean;
  p_wr : array[bank_t] of boolean;
  p_ref : array[bank_t] of boolean;
  any_rd : boolean;
  any_wr : boolean;
  any_act : boolean;
  any_ref : boolean;

  -- bank state after the picked command
  bank_open : array[bank_t] of boolean;
  act_ok : array[bank_t] of boolean;
  pre_ok : array[bank_t] of boolean;
  col_ok : array[bank_t] of boolean;
  rd_ok : boolean;
  wr_ok : boolean;
  act_dev_ok : boolean;
  refpb_ok : boolean;
  row_known : array[bank_t] of boolean;
  open_row : array[bank_t] of row_t;

  -- tracker
  freeing : count_t;
  live : array[idx_t] of boolean;
  dep_q : array[idx_t] of boolean;
  dep_live : array[idx_t] of boolean;
  target : array[idx_t] of count_t;
  urgent_crit : array[idx_t] of boolean;
  urgent_any : array[idx_t] of boolean;
  aged : array[idx_t] of boolean;
  oldest_live : boolean;
  hold_bank : array[bank_t] of boolean;
  age_hold_bank : array[bank_t] of boolean;
  row_hold_bank : array[bank_t] of boolean;
  hold_reads : boolean;
  hold_writes : boolean;
  column : boolean;
  activate : boolean;
  ready : boolean;
  held : boolean;
  eligible : boolean;
  passed : boolean;
  urgent_present : boolean;
  crit_waiting : boolean;
  serves : boolean;
  n_cand : array[idx_t] of cand_t;
  n_column : array[idx_t] of boolean;
  n_activate : array[idx_t] of boolean;
  n_waiting : array[idx_t] of boolean;
  n_inherit : array[idx_t] of boolean;
  n_inherit_crit : array[idx_t] of boolean;
  n_sent : array[idx_t] of boolean;
  n_sent_crit : array[idx_t] of boolean;
  n_mark : array[idx_t] of boolean;

  -- refresh candidate
  credit_now : credit_t;
  ref_open : boolean;
  ref_ready : boolean;
  forced_now : boolean;
  due_now : boolean;
  pull_now : boolean;

  -- pick
  last_activate : boolean;
  prev_activate : boolean;
  rc_mask : boolean;
  masked : boolean;
  rank : 0..10;
  best : 0..10;
  pick : kind_t;
  pick_bank : bank_t;
  pick_row : row_t;
  pick_entry : count_t;
  tick : boolean;
  n : count_t;
begin
  -- decode the pick register
  any_rd := picked = K_RD;
  any_wr := picked = K_WR;
  any_act := picked = K_ACT;
  any_ref := picked = K_REF;
  for b : bank_t do
    p_act[b] := any_act & picked_bank = b;
    p_pre[b] := picked = K_PRE & picked_bank = b;
    p_rd[b] := any_rd & picked_bank = b;
    p_wr[b] := any_wr & picked_bank = b;
    p_ref[b] := any_ref & picked_bank = b;
  endfor;

  -- allow commands in the cycle after the next
  for b : bank_t do
    bank_open[b] := p_act[b] | (bank_open_q[b] & !p_pre[b]);
    if p_pre[b] then
      act_ok[b] := G_RP <= 2;
    elsif p_ref[b] then
      act_ok[b] := G_RFC <= 2;
    else
      act_ok[b] := act_wait[b] <= 3;
    endif;
    pre_ok[b] := soon(pre_wait[b], p_act[b], G_RAS) & !(p_rd[b] & G_RD_PRE > 2)
                 & !(p_wr[b] & G_WR_PRE > 2);
    col_ok[b] := soon(col_wait[b], p_act[b], G_RCD);
  endfor;
  rd_ok := rd_wait <= 3 & !(any_rd & G_BURST > 2) & !(any_wr & G_WR_RD > 2);
  wr_ok := wr_wait <= 3 & !(any_wr & G_BURST > 2) & !(any_rd & G_RD_WR > 2);
  act_dev_ok := !((any_act | any_ref) & G_RRD > 2);
  refpb_ok := soon(refpb_wait, any_ref, G_RFC);

  -- follow open rows through the command register
  for b : bank_t do
    if cmd = K_ACT & cmd_bank = b then
      row_known[b] := true;
      open_row[b] := cmd_row;
    elsif (cmd = K_PRE & cmd_bank = b) | !row_known_q[b] then
      row_known[b] := false;
      undefine open_row[b];
    else
      row_known[b] := true;
      open_row[b] := open_row_q[b];
    endif;
  endfor;

  -- free the entry of the last column command, which releases its waiter
  freeing := DEPTH;
  if is_column(picked) then freeing := picked_entry; endif;
  for i : idx_t do
    if i < count then
      live[i] := i != freeing;
      urgent_crit[i] := ent[i].urgent | ent[i].inherit_crit;
      urgent_any[i] := urgent_crit[i] | ((ent[i].inherit | ent[i].mark) & !crit_present);
      aged[i] := age_expired & i = 0 & FAULT != 4;
      dep_q[i] := false;
      dep_live[i] := false;
      target[i] := DEPTH;
      for j : idx_t do
        if j < i then
          if ent[j].bank = ent[i].bank & ent[j].row = ent[i].row then
            dep_q[i] := true;
            dep_live[i] := j != freeing;
            target[i] := j;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  oldest_live := count > 0 & freeing != 0;

  -- collect the holds of urgent and aged entries that wait on counters
  for b : bank_t do
    hold_bank[b] := false;
    age_hold_bank[b] := false;
    row_hold_bank[b] := false;
  endfor;
  hold_reads := false;
  hold_writes := false;
  for i : idx_t do
    if i < count then
      if ent[i].waiting then
        hold_bank[ent[i].bank] := true;
        if aged[i] then age_hold_bank[ent[i].bank] := true; endif;
        if ent[i].column & FAULT != 5 then row_hold_bank[ent[i].bank] := true; endif;
        if ent[i].column & ent[i].wr then hold_reads := true; endif;
        if ent[i].column & !ent[i].wr then hold_writes := true; endif;
      endif;
    endif;
  endfor;

  -- choose the refresh candidate
  credit_now := credit[pointer];
  ref_open := bank_open[pointer];
  if ref_open then
    ref_ready := pre_ok[pointer];
  else
    ref_ready := act_ok[pointer] & act_dev_ok & refpb_ok;
  endif;
  forced_now := REFRESH & credit_now = CREDIT_MAX;
  due_now := REFRESH & credit_now > 0 & !forced_now & !crit_due[pointer];
  pull_now := REFRESH & credit_now <= 0 & credit_now > CREDIT_MIN & count = 0;

  -- mask what the registered flags have not seen; the tracker itself skips the bank of an
  -- activate or refresh in the pick register, whose row the flags cannot see yet
  last_activate := any_act | any_ref;
  prev_activate := cmd = K_ACT | cmd = K_REF;
  rc_mask := (picked != K_NONE & rc_bank = picked_bank) | (prev_activate & rc_bank = cmd_bank)
             | (!rc_pre & last_activate & FAULT != 3);

  -- pick: forced refresh, aged, urgent, due refresh, row hits, others, pull-in
  pick := K_NONE;
  pick_entry := DEPTH;
  undefine pick_bank;
  undefine pick_row;
  best := 10;
  if rc_forced & !rc_mask then
    best := 0;
    if rc_pre then pick := K_PRE; else pick := K_REF; endif;
    pick_bank := rc_bank;
  endif;
  for i : idx_t do
    if i < count & best > 0 & ent[i].cand != C_NONE then
      masked := (picked != K_NONE & ent[i].bank = picked_bank)
                | (ent[i].column & (any_rd | any_wr))
                | (ent[i].activate & last_activate);
      switch ent[i].cand
      case C_AGED: rank := 1;
      case C_URGENT: rank := 3;
      case C_HIT: rank := 6;
      else rank := 8;
      endswitch;
      if !(ent[i].crit | ent[i].inherit_crit) then rank := rank + 1; endif;
      if !masked & rank < best then
        best := rank;
        pick_entry := i;
        pick_bank := ent[i].bank;
        pick_row := ent[i].row;
        if ent[i].column & ent[i].wr then
          pick := K_WR;
        elsif ent[i].column then
          pick := K_RD;
        elsif ent[i].activate then
          pick := K_ACT;
        else
          pick := K_PRE;
        endif;
      endif;
    endif;
  endfor;
  if !rc_mask & ((rc_due & best > 4) | (rc_pull & best = 10)) then
    pick_entry := DEPTH;
    pick_bank := rc_bank;
    undefine pick_row;
    if rc_pre then pick := K_PRE; else pick := K_REF; endif;
  endif;

  -- check the command against the counters and the device
  switch pick
  case K_ACT:
    assert allows(act_wait[pick_bank], p_pre[pick_bank] | p_ref[pick_bank], G_RP)
           & !(any_act | any_ref) "ACT inside tRP, tRFCpb or tRRD";
    assert !dev_open[pick_bank] "ACT to an open bank";
  case K_PRE:
    assert allows(pre_wait[pick_bank], p_act[pick_bank], G_RAS)
           & !p_rd[pick_bank] & !p_wr[pick_bank] "PRE inside tRAS or after a column command";
    assert dev_open[pick_bank] "PRE to a closed bank";
  case K_RD, K_WR:
    assert allows(col_wait[pick_bank], p_act[pick_bank], G_RCD) "column command inside tRCD";
    assert pick = K_WR | allows(rd_wait, any_rd | any_wr, G_BURST) "READ too early";
    assert pick = K_RD | allows(wr_wait, any_rd | any_wr, G_BURST) "WRITE too early";
    assert dev_open[pick_bank] & dev_row[pick_bank] = pick_row "column command to another row";
    for j : idx_t do
      if j < pick_entry & j != freeing then
        assert !(ent[j].bank = ent[pick_entry].bank & ent[j].row = ent[pick_entry].row)
          "same-address order broken";
      endif;
    endfor;
  case K_REF:
    assert allows(act_wait[pick_bank], p_pre[pick_bank] | p_ref[pick_bank], G_RP)
           & allows(refpb_wait, any_ref, G_RFC) & !(any_act | any_ref) "REFpb too early";
    assert pick_bank = dev_ptr "REFpb to a bank other than the device counter's";
    assert !dev_open[dev_ptr] "REFpb to an open bank";
    assert credit[pick_bank] > CREDIT_MIN "refresh pulled in too far";
  endswitch;

  -- bound the waits
  if count = 0 | pick_entry < DEPTH then
    stall := 0;
  else
    assert stall < STALL_MAX "tracker entries stalled";
    stall := stall + 1;
  endif;
  urgent_present := false;
  for i : idx_t do
    if i < count then
      if live[i] & urgent_any[i] then urgent_present := true; endif;
    endif;
  endfor;
  if !urgent_present then
    overtaken := 0;
  elsif is_column(pick) then
    serves := urgent_any[pick_entry] | ent[pick_entry].cand = C_URGENT;
    for j : idx_t do
      if j > pick_entry & j < count then
        if urgent_any[j] & ent[j].bank = pick_bank & ent[j].row = pick_row then serves := true; endif;
      endif;
    endfor;
    if serves then
      overtaken := 0;
    elsif ent[pick_entry].cand != C_AGED then
      assert overtaken < OVERTAKE_MAX "urgent unit overtaken without bound";
      overtaken := overtaken + 1;
    endif;
  endif;

  -- Bound the same for units of critical urgency, because under a drain the marked units are
  -- urgent too and serve none of them. Without the drain both bounds are the same.
  crit_waiting := false;
  for i : idx_t do
    if i < count then
      if live[i] & urgent_crit[i] then crit_waiting := true; endif;
    endif;
  endfor;
  if !DRAIN | !crit_waiting then
    crit_overtaken := 0;
  elsif is_column(pick) then
    serves := urgent_crit[pick_entry];
    for j : idx_t do
      if j > pick_entry & j < count then
        if urgent_crit[j] & ent[j].bank = pick_bank & ent[j].row = pick_row then serves := true; endif;
      endif;
    endfor;
    if serves then
      crit_overtaken := 0;
    elsif ent[pick_entry].cand != C_AGED then
      assert crit_overtaken < OVERTAKE_MAX "critical unit overtaken without bound";
      crit_overtaken := crit_overtaken + 1;
    endif;
  endif;

  if !age_expired | !oldest_live | (is_column(pick) & pick_entry = 0) then
    aged_wait := 0;
  else
    assert aged_wait < AGED_MAX "oldest unit past its bound";
    aged_wait := aged_wait + 1;
  endif;

  -- register the entry flags
  for i : idx_t do
    if i < count then
      activate := !bank_open[ent[i].bank];
      column := !activate & row_known[ent[i].bank];
      if column then column := open_row[ent[i].bank] = ent[i].row; endif;
      if column & ent[i].wr then
        ready := col_ok[ent[i].bank] & wr_ok;
      elsif column then
        ready := col_ok[ent[i].bank] & rd_ok;
      elsif activate then
        ready := act_ok[ent[i].bank] & act_dev_ok;
      else
        ready := pre_ok[ent[i].bank];
      endif;
      held := ref_hold[ent[i].bank]
              | (!aged[i] & (age_hold_bank[ent[i].bank]
                             | (!urgent_any[i] & (hold_bank[ent[i].bank] | ref_block[ent[i].bank]))))
              | (column & !aged[i] & ((ent[i].wr & hold_writes) | (!ent[i].wr & hold_reads)))
              | (!column & !aged[i] & row_hold_bank[ent[i].bank]);
      eligible := live[i] & !dep_live[i] & ready & !held
                  & !p_act[ent[i].bank] & !p_ref[ent[i].bank];
      if !eligible then
        n_cand[i] := C_NONE;
      elsif aged[i] then
        n_cand[i] := C_AGED;
      elsif urgent_any[i] then
        n_cand[i] := C_URGENT;
      elsif column then
        n_cand[i] := C_HIT;
      else
        n_cand[i] := C_OTHER;
      endif;
      n_column[i] := column;
      n_activate[i] := activate;
      n_waiting[i] := live[i] & (urgent_any[i] | aged[i]) & (!dep_live[i] | FAULT = 1)
                      & (!ready | dep_live[i]);
      n_inherit[i] := ent[i].inherit;
      n_inherit_crit[i] := ent[i].inherit_crit;
      n_sent[i] := ent[i].sent;
      n_sent_crit[i] := ent[i].sent_crit;
      n_mark[i] := ent[i].mark;
    endif;
  endfor;

  -- pass urgency down one link a cycle, the oldest waiter first, and critical urgency again
  -- from a waiter that passed only a drain's
  passed := false;
  for i : idx_t do
    if i < count then
      if !passed & urgent_any[i] & dep_q[i] & !(ent[i].sent & (ent[i].sent_crit | !urgent_crit[i]))
         & FAULT != 2 then
        passed := true;
        n_sent[i] := true;
        n_inherit[target[i]] := true;
        if urgent_crit[i] then
          n_sent_crit[i] := true;
          n_inherit_crit[target[i]] := true;
        endif;
      endif;
    endif;
  endfor;

  -- register the presence of critical urgency, which only drain marks read
  crit_present := false;
  for i : idx_t do
    if i < count then
      if DRAIN & live[i] & urgent_crit[i] & !dep_q[i] & FAULT != 6 then crit_present := true; endif;
    endif;
  endfor;

  -- apply the command to the device
  switch pick
  case K_ACT:
    dev_open[pick_bank] := true;
    dev_row[pick_bank] := pick_row;
  case K_PRE:
    dev_open[pick_bank] := false;
    undefine dev_row[pick_bank];
  case K_REF:
    dev_ptr := other(dev_ptr);
  endswitch;

  -- count down and load the counters from the pick register
  for b : bank_t do
    if p_pre[b] then
      act_wait[b] := next_count(act_wait[b], true, G_RP, false);
    else
      act_wait[b] := next_count(act_wait[b], p_ref[b], G_RFC, false);
    endif;
    if p_act[b] then
      pre_wait[b] := next_count(pre_wait[b], true, G_RAS, false);
    elsif p_rd[b] then
      pre_wait[b] := next_count(pre_wait[b], true, G_RD_PRE, true);
    else
      pre_wait[b] := next_count(pre_wait[b], p_wr[b], G_WR_PRE, true);
    endif;
    col_wait[b] := next_count(col_wait[b], p_act[b], G_RCD, false);
    bank_open_q[b] := bank_open[b];
    row_known_q[b] := row_known[b];
    if row_known[b] then
      open_row_q[b] := open_row[b];
    else
      undefine open_row_q[b];
    endif;
  endfor;
  if any_rd then
    rd_wait := next_count(rd_wait, true, G_BURST, true);
    wr_wait := next_count(wr_wait, true, G_RD_WR, true);
  else
    rd_wait := next_count(rd_wait, any_wr, G_WR_RD, true);
    wr_wait := next_count(wr_wait, any_wr, G_BURST, true);
  endif;
  refpb_wait := next_count(refpb_wait, any_ref, G_RFC, false);

  -- register the refresh candidate
  rc_forced := forced_now & ref_ready;
  rc_due := due_now & ref_ready & !hold_bank[pointer];
  rc_pull := pull_now & ref_ready & !hold_bank[pointer];
  rc_pre := REFRESH & ref_open;
  rc_bank := pointer;
  for b : bank_t do
    ref_block[b] := (forced_now | due_now | pull_now) & b = pointer;
    ref_hold[b] := forced_now & !ref_ready & b = pointer;
    crit_due[b] := false;
  endfor;
  for i : idx_t do
    if i < count then
      if REFRESH & ent[i].urgent then crit_due[ent[i].bank] := true; endif;
    endif;
  endfor;

  -- restart the age once the oldest entry issues
  if !oldest_live then age_expired := false; endif;

  -- gain and spend credits; the pointer follows the picked REFpb
  tick := REFRESH & tick_count = 0;
  for b : bank_t do
    if tick then
      assert credit[b] < CREDIT_MAX "refresh deferred past the device limit";
    endif;
    if tick & !(any_ref & pointer = b) then
      credit[b] := credit[b] + 1;
    elsif !tick & any_ref & pointer = b then
      credit[b] := credit[b] - 1;
    endif;
  endfor;
  if any_ref then pointer := other(pointer); endif;
  if tick then
    tick_count := T_REFI - 1;
  elsif REFRESH then
    tick_count := tick_count - 1;
  endif;

  -- store the flags and drop the freed entry
  n := 0;
  for i : idx_t do
    if i < count & i != freeing then
      ent[n] := ent[i];
      ent[n].cand := n_cand[i];
      ent[n].column := n_column[i];
      ent[n].activate := n_activate[i];
      ent[n].waiting := n_waiting[i];
      ent[n].inherit := n_inherit[i];
      ent[n].inherit_crit := n_inherit_crit[i];
      ent[n].sent := n_sent[i];
      ent[n].sent_crit := n_sent_crit[i];
      ent[n].mark := n_mark[i];
      n := n + 1;
    endif;
  endfor;
  for i : idx_t do
    if i >= n then undefine ent[i]; endif;
  endfor;
  count := n;
  if pick_entry < DEPTH & freeing < pick_entry then pick_entry := pick_entry - 1; endif;

  -- move the pick register into the command register and the pick into the pick register
  if picked = K_ACT | picked = K_PRE | picked = K_REF then
    cmd := picked;
    cmd_bank := picked_bank;
  else
    cmd := K_NONE;
    undefine cmd_bank;
  endif;
  if picked = K_ACT then cmd_row := picked_row; else undefine cmd_row; endif;
  picked := pick;
  if is_column(pick) then picked_entry := pick_entry; else picked_entry := DEPTH; endif;
  if pick = K_NONE then undefine picked_bank; else picked_bank := pick_bank; endif;
  if pick = K_ACT then picked_row := pick_row; else undefine picked_row; endif;
end;

ruleset first : bank_t do
startstate "reset"
begin
  undefine ent;
  count := 0;
  picked := K_NONE;
  undefine picked_bank;
  undefine picked_row;
  picked_entry := DEPTH;
  cmd := K_NONE;
  undefine cmd_bank;
  undefine cmd_row;
  for b : bank_t do
    bank_open_q[b] := false;
    act_wait[b] := 0;
    pre_wait[b] := 0;
    col_wait[b] := 0;
    row_known_q[b] := false;
    credit[b] := 0;
    ref_block[b] := false;
    ref_hold[b] := false;
    crit_due[b] := false;
    dev_open[b] := false;
  endfor;
  undefine open_row_q;
  undefine dev_row;
  rd_wait := 0;
  wr_wait := 0;
  refpb_wait := 0;
  pointer := first;
  tick_count := T_REFI - 1;
  rc_forced := false;
  rc_due := false;
  rc_pull := false;
  rc_pre := false;
  rc_bank := first;
  dev_ptr := first;
  age_expired := false;
  crit_present := false;
  stall := 0;
  overtaken := 0;
  crit_overtaken := 0;
  aged_wait := 0;
end;
end;

rule "clock"
  true
==>
begin
  clock();
end;

-- insert a unit from the rings at the edge, unless an activate in the command register or an
-- entry being freed uses the address comparators
ruleset b : bank_t; r : row_t; w : boolean; c : boolean do
  rule "clock with a new unit"
    count < DEPTH & cmd != K_ACT & !is_column(picked) & (c | DEPTH - count > RESERVED)
  ==>
  begin
    clock();
    ent[count].bank := b;
    ent[count].row := r;
    ent[count].wr := w;
    ent[count].crit := c;
    ent[count].urgent := false;
    ent[count].inherit := false;
    ent[count].inherit_crit := false;
    ent[count].sent := false;
    ent[count].sent_crit := false;
    ent[count].mark := false;
    ent[count].cand := C_NONE;
    ent[count].column := false;
    ent[count].activate := false;
    ent[count].waiting := false;
    count := count + 1;
  end;
end;

-- a critical unit's slack falls to the due and urgency thresholds at any time
ruleset i : idx_t do
  rule "critical unit urgent"
    i < count & ent[i].crit & !ent[i].urgent
  ==>
  begin
    ent[i].urgent := true;
  end;
end;

-- the age counter of the oldest entry runs out after any number of cycles
rule "oldest unit aged"
  AGING & count > 0 & !age_expired
==>
begin
  age_expired := true;
end;

-- While the front end waits for read (write) slots, drain_rd (drain_wr) marks every read
-- (write) in the tracker when none is marked, and the marks stay until the signal falls.
ruleset w : boolean do
  rule "slots short"
    DRAIN & !(exists i : idx_t do i < count & ent[i].wr = w & ent[i].mark endexists)
  ==>
  begin
    for i : idx_t do
      if i < count & ent[i].wr = w then ent[i].mark := true; endif;
    endfor;
  end;

  rule "slots free"
    exists i : idx_t do i < count & ent[i].wr = w & ent[i].mark endexists
  ==>
  begin
    for i : idx_t do
      if i < count & ent[i].wr = w then ent[i].mark := false; endif;
    endfor;
  end;
end;

invariant "pointer mirrors the device counter"
  picked = K_REF | pointer = dev_ptr;
