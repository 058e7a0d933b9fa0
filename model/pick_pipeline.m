-- Alstonite-DMC pick pipeline

const
  BANKS : 2;
  ROWS : 2;
  DEPTH : 2;
  RESERVED : 1;

  -- device timing in cycles, scaled down in the device's order
  T_RCD : 2;
  T_RP : 2;
  T_RAS : 3;
  T_RC : 5;
  T_RRD : 2;
  T_CCD : 2;
  T_RTW : 3;
  T_WTR : 3;
  T_RTP : 2;
  T_WTP : 3;
  T_RFC : 3;
  T_REFI : 24;
  CREDIT_MAX : 2;

  -- slack thresholds; WINDOW is T_WTP + T_RP + T_RFC + T_RCD + 1
  DEADLINE : 12;
  URGENT : 8;
  WINDOW : 11;

  -- the oldest entry outranks urgent entries once it has waited AGE_LIMIT
  -- cycles, and must then issue its column command before AGE_MAX
  AGE_LIMIT : 4;
  AGE_MAX : 40;

type
  bank_t : scalarset(BANKS);
  row_t : scalarset(ROWS);
  idx_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  slack_t : -1..DEADLINE;
  timer_t : 0..7;
  credit_t : -CREDIT_MAX..CREDIT_MAX;
  kind_t : enum { K_NONE, K_ACT, K_PRE, K_RD, K_WR, K_REF };

  -- one unit; an address is a bank and a row here
  entry_t : record
    bank : bank_t;
    row : row_t;
    wr : boolean;
    crit : boolean;
    slack : slack_t;
    f_hit : boolean;
    f_ready : boolean;
    f_blocked : boolean;
    f_urgent : boolean;
  end;

var
  -- tracker, oldest first
  ent : array[idx_t] of entry_t;
  count : count_t;

  -- bank state and timing counters
  open : array[bank_t] of boolean;
  orow : array[bank_t] of row_t;
  c_act : array[bank_t] of timer_t;
  c_pre : array[bank_t] of timer_t;
  c_col : array[bank_t] of timer_t;
  c_rd : timer_t;
  c_wr : timer_t;
  c_rrd : timer_t;
  c_ref : timer_t;

  -- refresh unit, and the bank counter inside the device
  credit : array[bank_t] of credit_t;
  ptr : bank_t;
  dev_ptr : bank_t;
  tick : 0..T_REFI-1;
  r_ready : boolean;
  r_forced : boolean;
  r_due : boolean;
  r_pull : boolean;

  -- previous command, for the mask
  last_kind : kind_t;
  last_bank : bank_t;

  -- age of the oldest entry
  age : 0..AGE_MAX;
  f_aged : boolean;

  -- a unit may arrive between two clock edges
  arrival_phase : boolean;

function is_col(k : kind_t) : boolean;
begin
  return k = K_RD | k = K_WR;
end;

function next_kind(e : entry_t) : kind_t;
begin
  if !open[e.bank] then
    return K_ACT;
  elsif orow[e.bank] = e.row then
    if e.wr then return K_WR; else return K_RD; endif;
  else
    return K_PRE;
  endif;
end;

function ref_kind() : kind_t;
begin
  if open[ptr] then return K_PRE; else return K_REF; endif;
end;

-- counters allow the command within ahead cycles
function allowed(k : kind_t; b : bank_t; ahead : timer_t) : boolean;
begin
  switch k
  case K_ACT: return c_act[b] <= ahead & c_rrd <= ahead;
  case K_PRE: return c_pre[b] <= ahead;
  case K_RD: return c_col[b] <= ahead & c_rd <= ahead;
  case K_WR: return c_col[b] <= ahead & c_wr <= ahead;
  case K_REF: return c_act[b] <= ahead & c_rrd <= ahead & c_ref <= ahead;
  else return false;
  endswitch;
end;

-- one-cycle mask of the previous command
function masked(k : kind_t; b : bank_t) : boolean;
begin
  if last_kind = K_NONE then return false; endif;
  if last_bank = b then return true; endif;
  if is_col(last_kind) & is_col(k) then return true; endif;
  if (last_kind = K_ACT | last_kind = K_REF) & (k = K_ACT | k = K_REF) then return true; endif;
  return false;
end;

-- refresh flags still name the old pointer bank in the cycle after a REFpb
function ref_masked() : boolean;
begin
  return last_kind = K_REF | masked(ref_kind(), ptr);
end;

function same_address(a : entry_t; b : entry_t) : boolean;
begin
  return a.bank = b.bank & a.row = b.row;
end;

-- the refresh order 0, 1, 0 is the same as its mirror with two banks
function other(b : bank_t) : bank_t;
var
  o : bank_t;
begin
  for x : bank_t do
    if x != b then o := x; endif;
  endfor;
  return o;
end;

procedure raise(var t : timer_t; v : timer_t);
begin
  if t < v then t := v; endif;
end;

procedure lower(var t : timer_t);
begin
  if t > 0 then t := t - 1; endif;
end;

procedure clock();
var
  hold_bank : array[bank_t] of boolean;
  hold_rd : boolean;
  hold_wr : boolean;
  age_bank : array[bank_t] of boolean;
  age_rd : boolean;
  age_wr : boolean;
  free : boolean;
  pick : kind_t;
  pick_entry : count_t;
  pick_bank : bank_t;
  k : kind_t;
  rank : 0..7;
  best : 0..7;
  n_hit : array[idx_t] of boolean;
  n_ready : array[idx_t] of boolean;
  n_blocked : array[idx_t] of boolean;
  n_urgent : array[idx_t] of boolean;
  n_r_ready : boolean;
  n_r_forced : boolean;
  n_r_due : boolean;
  n_r_pull : boolean;
  n_aged : boolean;
  held_ref : boolean;
  ptr_used : boolean;
  nearer : boolean;
  removed_oldest : boolean;
begin
  -- collect the holds of waiting urgent and aged entries
  for b : bank_t do
    hold_bank[b] := false;
    age_bank[b] := false;
  endfor;
  hold_rd := false;
  hold_wr := false;
  age_rd := false;
  age_wr := false;
  for i : idx_t do
    if i < count then
      if ent[i].f_urgent & !ent[i].f_blocked then
        hold_bank[ent[i].bank] := true;
        if ent[i].wr then hold_rd := true; else hold_wr := true; endif;
      endif;
    endif;
  endfor;
  if f_aged then
    age_bank[ent[0].bank] := true;
    if ent[0].wr then age_rd := true; else age_wr := true; endif;
  endif;

  -- pick: forced refresh, aged, urgent, due refresh, row hit, oldest, pull-in
  pick := K_NONE;
  pick_entry := DEPTH;
  best := 7;
  if r_forced & r_ready & !ref_masked() then
    pick := ref_kind();
    pick_bank := ptr;
    best := 0;
  endif;
  for pass : 0..1 do
    for i : idx_t do
      if i < count & best > 0 then
        if (pass = 0) = ent[i].crit & ent[i].f_ready & !ent[i].f_blocked then
          k := next_kind(ent[i]);
          if i = 0 & f_aged then
            rank := 1;
          elsif ent[i].f_urgent then
            rank := 2;
          elsif ent[i].f_hit then
            rank := 4;
          else
            rank := 5;
          endif;
          free := !masked(k, ent[i].bank) & !(r_forced & ent[i].bank = ptr);
          if rank > 1 then
            free := free & !age_bank[ent[i].bank]
                    & !(k = K_RD & age_rd) & !(k = K_WR & age_wr);
          endif;
          if rank > 2 then
            free := free & !hold_bank[ent[i].bank]
                    & !(k = K_RD & hold_rd) & !(k = K_WR & hold_wr);
          endif;
          if free & rank < best then
            best := rank;
            pick := k;
            pick_entry := i;
            pick_bank := ent[i].bank;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  if (r_due & best > 3) | (r_pull & best > 6) then
    if r_ready & !ref_masked() & !r_forced & !hold_bank[ptr] & !age_bank[ptr] then
      pick := ref_kind();
      pick_entry := DEPTH;
      pick_bank := ptr;
    endif;
  endif;

  -- check the command against the device
  if pick != K_NONE then
    assert allowed(pick, pick_bank, 0) "device timing violated";
    switch pick
    case K_ACT:
      assert !open[pick_bank] "activate to an open bank";
    case K_PRE:
      assert open[pick_bank] "precharge to a closed bank";
    case K_RD, K_WR:
      assert open[pick_bank] & orow[pick_bank] = ent[pick_entry].row "column command to a closed row";
    case K_REF:
      assert pick_bank = dev_ptr "refresh pointer differs from the device counter";
      assert !open[dev_ptr] "refresh to an open bank";
      assert credit[dev_ptr] > -CREDIT_MAX "refresh pulled in too far";
    endswitch;
  endif;
  if is_col(pick) then
    for i : idx_t do
      if i < pick_entry then
        assert !same_address(ent[i], ent[pick_entry]) "same-address order broken";
      endif;
    endfor;
  endif;

  -- register the flags of the state before this command
  for i : idx_t do
    if i < count then
      k := next_kind(ent[i]);
      n_hit[i] := is_col(k);
      n_ready[i] := allowed(k, ent[i].bank, 1);
      n_blocked[i] := false;
      for j : idx_t do
        if j < i then
          if same_address(ent[j], ent[i]) then n_blocked[i] := true; endif;
        endif;
      endfor;
      n_urgent[i] := ent[i].crit & ent[i].slack <= URGENT;
    endif;
  endfor;

  -- pass urgency one step down a same-address chain
  for i : idx_t do
    for j : idx_t do
      if i < j & j < count then
        if ent[j].f_urgent & same_address(ent[i], ent[j]) then
          nearer := false;
          for m : idx_t do
            if i < m & m < j then
              if same_address(ent[m], ent[j]) then nearer := true; endif;
            endif;
          endfor;
          if !nearer then n_urgent[i] := true; endif;
        endif;
      endif;
    endfor;
  endfor;

  held_ref := false;
  ptr_used := false;
  for i : idx_t do
    if i < count then
      if ent[i].bank = ptr then
        ptr_used := true;
        if ent[i].crit & ent[i].slack <= WINDOW then held_ref := true; endif;
      endif;
    endif;
  endfor;
  n_r_ready := allowed(ref_kind(), ptr, 1);
  n_r_forced := credit[ptr] = CREDIT_MAX;
  n_r_due := credit[ptr] > 0 & !held_ref;
  n_r_pull := credit[ptr] > -CREDIT_MAX & !ptr_used;
  n_aged := count > 0 & age >= AGE_LIMIT;

  -- apply the command
  switch pick
  case K_ACT:
    open[pick_bank] := true;
    orow[pick_bank] := ent[pick_entry].row;
    raise(c_act[pick_bank], T_RC);
    raise(c_pre[pick_bank], T_RAS);
    raise(c_col[pick_bank], T_RCD);
    raise(c_rrd, T_RRD);
  case K_PRE:
    open[pick_bank] := false;
    undefine orow[pick_bank];
    raise(c_act[pick_bank], T_RP);
  case K_RD:
    raise(c_pre[pick_bank], T_RTP);
    raise(c_rd, T_CCD);
    raise(c_wr, T_RTW);
  case K_WR:
    raise(c_pre[pick_bank], T_WTP);
    raise(c_wr, T_CCD);
    raise(c_rd, T_WTR);
  case K_REF:
    raise(c_act[dev_ptr], T_RFC);
    raise(c_ref, T_RFC);
    raise(c_rrd, T_RRD);
    credit[dev_ptr] := credit[dev_ptr] - 1;
    dev_ptr := other(dev_ptr);
    ptr := other(ptr);
  endswitch;
  last_kind := pick;
  if pick = K_NONE then
    undefine last_bank;
  else
    last_bank := pick_bank;
  endif;

  -- store the flags, then retire the entry and close the gap
  for i : idx_t do
    if i < count then
      ent[i].f_hit := n_hit[i];
      ent[i].f_ready := n_ready[i];
      ent[i].f_blocked := n_blocked[i];
      ent[i].f_urgent := n_urgent[i];
    endif;
  endfor;
  removed_oldest := false;
  if is_col(pick) then
    removed_oldest := pick_entry = 0;
    for i : idx_t do
      if i >= pick_entry & i + 1 < count then
        ent[i] := ent[i + 1];
      endif;
    endfor;
    count := count - 1;
    undefine ent[count];
  endif;
  r_ready := n_r_ready;
  r_forced := n_r_forced;
  r_due := n_r_due;
  r_pull := n_r_pull;
  f_aged := n_aged & !removed_oldest;

  -- advance the counters
  for b : bank_t do
    lower(c_act[b]);
    lower(c_pre[b]);
    lower(c_col[b]);
  endfor;
  lower(c_rd);
  lower(c_wr);
  lower(c_rrd);
  lower(c_ref);
  for i : idx_t do
    if i < count then
      if ent[i].crit & ent[i].slack >= 0 then
        ent[i].slack := ent[i].slack - 1;
      endif;
    endif;
  endfor;
  if count = 0 | removed_oldest then
    age := 0;
  else
    assert age < AGE_MAX "oldest unit past its bound";
    age := age + 1;
  endif;
  if tick = T_REFI - 1 then
    tick := 0;
    for b : bank_t do
      assert credit[b] < CREDIT_MAX "refresh deferred past the device limit";
      credit[b] := credit[b] + 1;
    endfor;
  else
    tick := tick + 1;
  endif;
end;

-- insert a new unit at the young end
procedure arrive(b : bank_t; r : row_t; w : boolean; c : boolean);
begin
  ent[count].bank := b;
  ent[count].row := r;
  ent[count].wr := w;
  ent[count].crit := c;
  if c then
    ent[count].slack := DEADLINE;
  else
    undefine ent[count].slack;
  endif;
  ent[count].f_hit := false;
  ent[count].f_ready := false;
  ent[count].f_blocked := false;
  ent[count].f_urgent := false;
  count := count + 1;
end;

ruleset first : bank_t do
startstate "reset"
begin
  undefine ent;
  count := 0;
  for b : bank_t do
    open[b] := false;
    c_act[b] := 0;
    c_pre[b] := 0;
    c_col[b] := 0;
    credit[b] := 0;
  endfor;
  undefine orow;
  c_rd := 0;
  c_wr := 0;
  c_rrd := 0;
  c_ref := 0;
  ptr := first;
  dev_ptr := first;
  tick := 0;
  r_ready := false;
  r_forced := false;
  r_due := false;
  r_pull := false;
  last_kind := K_NONE;
  undefine last_bank;
  age := 0;
  f_aged := false;
  arrival_phase := false;
end;
end;

rule "clock"
  !arrival_phase
==>
begin
  clock();
  arrival_phase := true;
end;

rule "no arrival"
  arrival_phase
==>
begin
  arrival_phase := false;
end;

ruleset b : bank_t; r : row_t; w : boolean; c : boolean do
  rule "arrival"
    arrival_phase & count < DEPTH & (c | count < DEPTH - RESERVED)
  ==>
  begin
    arrive(b, r, w, c);
    arrival_phase := false;
  end;
end;

invariant "pointer mirrors the device counter"
  ptr = dev_ptr;
