-- Alstonite-DMC AXI ordering

const
  IDS : 2;
  ADDRS : 2;
  MAXTX : 3;
  MAXLEN : 2;
  RSLOTS : 3;
  WSLOTS : 2;
  BTAGS : 2;
  RING : 2;
  DEPTH : 3;
  RESERVED : 1;

  -- seeded fault for make model-faults, 0 in the checked model: 1 a best-effort write follows
  -- its ID into the critical ring, 2 no barrier, 3 links only between a read and a write
  FAULT : 0;

type
  id_t : scalarset(IDS);
  addr_t : 0..ADDRS-1;
  tx_t : 0..MAXTX-1;
  txn_t : 0..MAXTX;
  len_t : 1..MAXLEN;
  unit_idx_t : 0..MAXLEN-1;
  cnt_t : 0..MAXLEN;
  rslot_t : 0..RSLOTS-1;
  wslot_t : 0..WSLOTS-1;
  ring_idx_t : 0..RING-1;
  ring_cnt_t : 0..RING;
  entry_idx_t : 0..DEPTH-1;
  entry_cnt_t : 0..DEPTH;
  queue_t : enum { RQ_CRIT, RQ_BE, WQ_CRIT, WQ_BE };

  -- one AXI request as the host issued it
  tx_rec : record
    wr : boolean;
    id : id_t;
    crit : boolean;
    start : addr_t;
    len : len_t;
    ring : queue_t;
    accepted : boolean;
    chopped : cnt_t;
    issued : cnt_t;
    answered : cnt_t;
  end;

  unit_rec : record
    tx : tx_t;
    idx : unit_idx_t;
    barrier : ring_cnt_t;
  end;

  ring_rec : record
    cnt : ring_cnt_t;
    u : array[ring_idx_t] of unit_rec;
  end;

  -- tracker entry; dep names the position of the entry it waits for
  entry_rec : record
    tx : tx_t;
    idx : unit_idx_t;
    dep : entry_cnt_t;
  end;

  slot_state_t : enum { FREE, TAKEN, FILLED };

  rslot_rec : record
    state : slot_state_t;
    tx : tx_t;
    idx : unit_idx_t;
    data : txn_t;
  end;

var
  tx : array[tx_t] of tx_rec;
  ntx : txn_t;

  -- requests presented at the port, not yet accepted
  ar_wait : txn_t;
  aw_wait : txn_t;

  -- read chopper
  chop : txn_t;

  -- buffers and the B table
  rslot : array[rslot_t] of rslot_rec;
  wslot_used : 0..WSLOTS;
  btags_used : 0..BTAGS;

  -- request queues
  ring : array[queue_t] of ring_rec;

  -- tracker, oldest first
  ent : array[entry_idx_t] of entry_rec;
  count : entry_cnt_t;

  -- device contents: the request that wrote each unit last
  mem : array[addr_t] of txn_t;

function addr_of(t : tx_t; i : unit_idx_t) : addr_t;
begin
  return (tx[t].start + i) % ADDRS;
end;

function outstanding(t : tx_t) : boolean;
begin
  return t < ntx & tx[t].answered < tx[t].len;
end;

-- units of an ID's writes in one write ring
function id_in_ring(q : queue_t; i : id_t) : boolean;
begin
  return exists k : ring_idx_t do
    k < ring[q].cnt & tx[ring[q].u[k].tx].id = i
  endexists;
end;

function free_rslots() : 0..RSLOTS;
var
  n : 0..RSLOTS;
begin
  n := 0;
  for s : rslot_t do
    if rslot[s].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- two units must keep their order in the tracker
function conflict(a : entry_rec; b : entry_rec) : boolean;
begin
  if addr_of(a.tx, a.idx) != addr_of(b.tx, b.idx) then return false; endif;
  return tx[a.tx].wr | tx[b.tx].wr;
end;

-- the chain links every unit to the youngest older one at its address,
-- two reads included, so that a write cannot pass the older of two reads
function same_address(a : entry_rec; b : entry_rec) : boolean;
begin
  if FAULT = 3 then return conflict(a, b); endif;
  return addr_of(a.tx, a.idx) = addr_of(b.tx, b.idx);
end;

procedure push(q : queue_t; t : tx_t; i : unit_idx_t; barrier : ring_cnt_t);
begin
  assert ring[q].cnt < RING;
  ring[q].u[ring[q].cnt].tx := t;
  ring[q].u[ring[q].cnt].idx := i;
  ring[q].u[ring[q].cnt].barrier := barrier;
  ring[q].cnt := ring[q].cnt + 1;
end;

procedure pop(q : queue_t);
begin
  for k : ring_idx_t do
    if k + 1 < ring[q].cnt then
      ring[q].u[k] := ring[q].u[k + 1];
    endif;
  endfor;
  ring[q].cnt := ring[q].cnt - 1;
  undefine ring[q].u[ring[q].cnt];

  -- a critical write leaving its ring releases one step of every barrier
  if q = WQ_CRIT then
    for k : ring_idx_t do
      if k < ring[WQ_BE].cnt then
        if ring[WQ_BE].u[k].barrier > 0 then
          ring[WQ_BE].u[k].barrier := ring[WQ_BE].u[k].barrier - 1;
        endif;
      endif;
    endfor;
  endif;
end;

function head_ready(q : queue_t) : boolean;
begin
  if ring[q].cnt = 0 | count = DEPTH then return false; endif;
  if (q = RQ_BE | q = WQ_BE) & DEPTH - count <= RESERVED then return false; endif;
  if q = WQ_BE & ring[q].u[0].barrier > 0 then return false; endif;
  return true;
end;

startstate "reset"
begin
  undefine tx;
  ntx := 0;
  ar_wait := MAXTX;
  aw_wait := MAXTX;
  chop := MAXTX;
  for s : rslot_t do
    rslot[s].state := FREE;
    undefine rslot[s].tx;
    undefine rslot[s].idx;
    undefine rslot[s].data;
  endfor;
  wslot_used := 0;
  btags_used := 0;
  for q : queue_t do
    ring[q].cnt := 0;
    undefine ring[q].u;
  endfor;
  undefine ent;
  count := 0;
  for a : addr_t do mem[a] := MAXTX; endfor;
end;

-- host: present a request on AR or AW
ruleset i : id_t; w : boolean; c : boolean; a : addr_t; n : len_t do
  rule "host request"
    ntx < MAXTX & a + n <= ADDRS
    & ((w & aw_wait = MAXTX) | (!w & ar_wait = MAXTX))
  ==>
  begin
    tx[ntx].wr := w;
    tx[ntx].id := i;
    tx[ntx].crit := c;
    tx[ntx].start := a;
    tx[ntx].len := n;
    undefine tx[ntx].ring;
    tx[ntx].accepted := false;
    tx[ntx].chopped := 0;
    tx[ntx].issued := 0;
    tx[ntx].answered := 0;
    if w then aw_wait := ntx; else ar_wait := ntx; endif;
    ntx := ntx + 1;
  end;
end;

-- AR is accepted once the chopper is free and slots exist for every unit
rule "accept AR"
  ar_wait < MAXTX & chop = MAXTX
==>
begin
  if free_rslots() >= tx[ar_wait].len then
    tx[ar_wait].accepted := true;
    chop := ar_wait;
    ar_wait := MAXTX;
  endif;
end;

-- chop one read unit into its class's ring and give it a slot
rule "chop read unit"
  chop < MAXTX
==>
var
  q : queue_t;
  found : boolean;
begin
  if tx[chop].crit then q := RQ_CRIT; else q := RQ_BE; endif;
  if ring[q].cnt < RING then
    found := false;
    for s : rslot_t do
      if !found & rslot[s].state = FREE then
        found := true;
        rslot[s].state := TAKEN;
        rslot[s].tx := chop;
        rslot[s].idx := tx[chop].chopped;
      endif;
    endfor;
    assert found "accepted read without a slot";
    push(q, chop, tx[chop].chopped, 0);
    tx[chop].chopped := tx[chop].chopped + 1;
    if tx[chop].chopped = tx[chop].len then chop := MAXTX; endif;
  endif;
end;

-- AW takes a B table entry and never waits for anything else
rule "accept AW"
  aw_wait < MAXTX & btags_used < BTAGS
==>
begin
  tx[aw_wait].accepted := true;
  btags_used := btags_used + 1;
  aw_wait := MAXTX;
end;

-- W data of the oldest unfinished write, one unit at a time
rule "write unit"
  exists t : tx_t do
    t < ntx & tx[t].wr & tx[t].accepted & tx[t].chopped < tx[t].len
  endexists
==>
var
  t : txn_t;
  q : queue_t;
  barrier : ring_cnt_t;
begin
  t := MAXTX;
  for k : tx_t do
    if t = MAXTX & k < ntx then
      if tx[k].wr & tx[k].accepted & tx[k].chopped < tx[k].len then t := k; endif;
    endif;
  endfor;

  -- the first unit fixes the ring of its burst, and a critical burst follows its ID into
  -- the best-effort ring
  if tx[t].chopped = 0 then
    if tx[t].crit & !id_in_ring(WQ_BE, tx[t].id) then
      q := WQ_CRIT;
    elsif FAULT = 1 & id_in_ring(WQ_CRIT, tx[t].id) then
      q := WQ_CRIT;
    else
      q := WQ_BE;
    endif;
  else
    q := tx[t].ring;
  endif;

  -- a best-effort unit waits behind every critical unit already queued while its ID has one
  barrier := 0;
  if !tx[t].crit & q = WQ_BE & id_in_ring(WQ_CRIT, tx[t].id) & FAULT != 2 then
    barrier := ring[WQ_CRIT].cnt;
  endif;
  if wslot_used < WSLOTS & ring[q].cnt < RING then
    wslot_used := wslot_used + 1;
    tx[t].ring := q;
    push(q, t, tx[t].chopped, barrier);
    tx[t].chopped := tx[t].chopped + 1;
  endif;
end;

-- refill the tracker from a ring head
ruleset q : queue_t do
  rule "refill"
    head_ready(q)
  ==>
  var
    e : entry_rec;
  begin
    e.tx := ring[q].u[0].tx;
    e.idx := ring[q].u[0].idx;
    e.dep := DEPTH;
    for k : entry_idx_t do
      if k < count then
        if same_address(ent[k], e) then e.dep := k; endif;
      endif;
    endfor;

    -- a unit of one ID's writes enters after every earlier write unit of that ID
    if tx[e.tx].wr then
      for k : tx_t do
        if k < e.tx & tx[k].wr & tx[k].id = tx[e.tx].id then
          assert tx[k].chopped = tx[k].len & !(exists r : queue_t do
            exists m : ring_idx_t do m < ring[r].cnt & ring[r].u[m].tx = k endexists endexists)
            "write order of one ID split between the rings";
        endif;
      endfor;
      assert !(exists r : queue_t do
        exists m : ring_idx_t do
          m < ring[r].cnt & ring[r].u[m].tx = e.tx & ring[r].u[m].idx < e.idx
        endexists endexists) "units of one write out of order";
      for m : ring_idx_t do
        if m < ring[WQ_CRIT].cnt then
          assert tx[ring[WQ_CRIT].u[m].tx].crit "best-effort unit in the critical ring";
        endif;
      endfor;
    endif;

    ent[count] := e;
    count := count + 1;
    pop(q);
  end;
end;

-- issue the column command of any entry that waits for nothing
ruleset k : entry_idx_t do
  rule "issue"
    k < count & ent[k].dep = DEPTH
  ==>
  var
    t : tx_t;
    a : addr_t;
  begin
    t := ent[k].tx;
    a := addr_of(t, ent[k].idx);
    for j : entry_idx_t do
      if j < k then
        assert !conflict(ent[j], ent[k]) "same-address order broken in the tracker";
      endif;
    endfor;

    if tx[t].wr then
      -- an ID's writes to one address land in AW order
      if mem[a] < MAXTX then
        if tx[mem[a]].id = tx[t].id then
          assert mem[a] < t "write of one ID overtaken at the same address";
        endif;
      endif;
      mem[a] := t;
      wslot_used := wslot_used - 1;
    else
      for s : rslot_t do
        if rslot[s].state = TAKEN then
          if rslot[s].tx = t & rslot[s].idx = ent[k].idx then
            rslot[s].state := FILLED;
            rslot[s].data := mem[a];
          endif;
        endif;
      endfor;
    endif;
    tx[t].issued := tx[t].issued + 1;

    -- retire the entry and release whatever waited for it
    for j : entry_idx_t do
      if j > k & j < count then
        if ent[j].dep = k then
          ent[j].dep := DEPTH;
        elsif ent[j].dep < DEPTH & ent[j].dep > k then
          ent[j].dep := ent[j].dep - 1;
        endif;
      endif;
    endfor;
    for j : entry_idx_t do
      if j >= k & j + 1 < count then ent[j] := ent[j + 1]; endif;
    endfor;
    count := count - 1;
    undefine ent[count];
  end;
end;

-- R: per ID only the oldest slot, once filled; IDs in any order
ruleset s : rslot_t do
  rule "R"
    rslot[s].state = FILLED
  ==>
  var
    t : tx_t;
    oldest : boolean;
  begin
    t := rslot[s].tx;
    oldest := true;
    for o : rslot_t do
      if rslot[o].state != FREE then
        if tx[rslot[o].tx].id = tx[t].id
           & (rslot[o].tx < t | (rslot[o].tx = t & rslot[o].idx < rslot[s].idx)) then
          oldest := false;
        endif;
      endif;
    endfor;
    if oldest then
      -- the host sees its reads of one ID in AR order
      for o : tx_t do
        if o < t & !tx[o].wr & tx[o].id = tx[t].id then
          assert tx[o].answered = tx[o].len "R order of one ID broken";
        endif;
      endfor;
      assert rslot[s].idx = tx[t].answered "R beats out of order";
      tx[t].answered := tx[t].answered + 1;
      rslot[s].state := FREE;
      undefine rslot[s].tx;
      undefine rslot[s].idx;
      undefine rslot[s].data;
    endif;
  end;
end;

-- B: per ID only the oldest write, once every unit has its WRITE command
ruleset t : tx_t do
  rule "B"
    t < ntx & tx[t].wr & tx[t].accepted & tx[t].answered = 0 & tx[t].issued = tx[t].len
    & !(exists o : tx_t do
          o < t & tx[o].wr & tx[o].id = tx[t].id & tx[o].answered = 0
        endexists)
  ==>
  begin
    tx[t].answered := tx[t].len;
    btags_used := btags_used - 1;
  end;
end;

rule "idle when done"
  ntx = MAXTX & !(exists t : tx_t do outstanding(t) endexists)
==>
begin
end;

-- a read never returns data older than a write answered before its AR
invariant "B only after every WRITE command"
  forall t : tx_t do
    (t < ntx & tx[t].wr & tx[t].answered > 0) -> tx[t].issued = tx[t].len
  endforall;

invariant "slot held by a live read unit"
  forall s : rslot_t do
    rslot[s].state != FREE -> (!tx[rslot[s].tx].wr & tx[rslot[s].tx].answered <= rslot[s].idx)
  endforall;

liveness "every request completes"
  ntx = MAXTX & !(exists t : tx_t do outstanding(t) endexists);
