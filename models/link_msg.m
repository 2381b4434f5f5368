-- ============================================================================
-- link_msg.m : message model of the checker link and replay
-- ============================================================================

const
  QUEUE_DEPTH   : 2;
  EB_DEPTH      : 2;
  TX_DEPTH      : 1;
  CHECKER_DEPTH : 1;
  SEQ_COUNT     : 4;
  TRACE_COUNT   : 3;

  TOGGLES     : 3;
  UPSETS      : 1;
  FORGERIES   : 1;
  LINK_RESETS : 1;
  CORE_RESETS : 1;

type
  seq_t     : 0..SEQ_COUNT-1;
  trace_t   : 0..TRACE_COUNT-1;
  compare_t : enum { OFF, START, RUN, HALT };
  upset_t   : enum { CLEAN, SOT_FLIP, DATA_FLIP };
  kind_t    : enum { IDLE, BUSY };

  -- Ghost fields (live, seq, trace, first, forged, upset) follow each
  -- message so that ownership can be checked. The block never reads them.
  record_t : record
    live  : boolean;
    seq   : seq_t;
    trace : trace_t;
    first : boolean;
    idle  : boolean;
    data  : boolean;
  end;

  request_t : record
    live      : boolean;
    seq       : seq_t;
    trace     : trace_t;
    sot       : boolean;
    idle      : boolean;
    data      : boolean;
    parity_ok : boolean;
    forged    : boolean;
    upset     : upset_t;
  end;

  queue_t   : record count: 0..QUEUE_DEPTH;   entry: array [0..QUEUE_DEPTH-1]   of record_t;  end;
  tx_t      : record count: 0..TX_DEPTH;      entry: array [0..TX_DEPTH-1]      of record_t;  end;
  checker_t : record count: 0..CHECKER_DEPTH; entry: array [0..CHECKER_DEPTH-1] of request_t; end;
  eb_t      : record count: 0..EB_DEPTH;      entry: array [0..EB_DEPTH-1]      of request_t; end;

var
  -- control
  pair_enable : boolean;
  link_reset  : boolean;
  compare     : compare_t;

  -- record side
  trace       : trace_t;
  next_seq    : seq_t;
  first_seen  : boolean;

  -- channels
  queue       : queue_t;
  tx          : tx_t;
  checker     : checker_t;
  eb          : eb_t;

  -- a record or request of this trace was lost, so order may break
  lost        : boolean;

  -- environment budgets
  toggles_left     : 0..TOGGLES;
  upsets_left      : 0..UPSETS;
  forgeries_left   : 0..FORGERIES;
  link_resets_left : 0..LINK_RESETS;
  core_resets_left : 0..CORE_RESETS;

-- ============================================================================
-- Procedures
-- ============================================================================

procedure clear_queue();
begin
  queue.count := 0;
  undefine queue.entry;
end;

procedure clear_tx();
begin
  tx.count := 0;
  undefine tx.entry;
end;

procedure clear_eb();
begin
  eb.count := 0;
  undefine eb.entry;
end;

procedure pop_queue();
var
  i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < QUEUE_DEPTH - 1 do
    queue.entry[i] := queue.entry[i+1];
    i := i + 1;
  end;
  undefine queue.entry[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure pop_tx();
var
  i : 0..TX_DEPTH;
begin
  i := 0;
  while i < TX_DEPTH - 1 do
    tx.entry[i] := tx.entry[i+1];
    i := i + 1;
  end;
  undefine tx.entry[TX_DEPTH-1];
  tx.count := tx.count - 1;
end;

procedure pop_checker();
var
  i : 0..CHECKER_DEPTH;
begin
  i := 0;
  while i < CHECKER_DEPTH - 1 do
    checker.entry[i] := checker.entry[i+1];
    i := i + 1;
  end;
  undefine checker.entry[CHECKER_DEPTH-1];
  checker.count := checker.count - 1;
end;

procedure pop_eb();
var
  i : 0..EB_DEPTH;
begin
  i := 0;
  while i < EB_DEPTH - 1 do
    eb.entry[i] := eb.entry[i+1];
    i := i + 1;
  end;
  undefine eb.entry[EB_DEPTH-1];
  eb.count := eb.count - 1;
end;

-- Faults of the trace. Only a fault that loses a record or a request may
-- break order, so a parity error never sets lost.
procedure fault_parity();
begin
  cover "PARITY raised" true;
end;

procedure fault_underrun(in_run: boolean);
begin
  cover "UNDERRUN raised" true;
  if in_run then
    lost := true;
  end;
end;

procedure fault_overrun();
begin
  cover "OVERRUN raised" true;
  lost := true;
end;

procedure fault_eb_overflow();
begin
  cover "EB_OVERFLOW raised" true;
  lost := true;
end;

procedure fault_reset();
begin
  cover "RESET raised" true;
  lost := true;
end;

procedure new_trace();
begin
  trace := (trace + 1) % TRACE_COUNT;
  next_seq := 0;
  first_seen := false;
  lost := false;
  clear_queue();
  if link_reset then
    compare := HALT;
    fault_reset();
  else
    compare := START;
  end;
end;

-- A live message of another trace still on its way to the compare
function stale_in_flight(): boolean;
begin
  for i: 0..TX_DEPTH-1 do
    if i < tx.count then
      if tx.entry[i].live & tx.entry[i].trace != trace then return true; end;
    end;
  end;
  for i: 0..CHECKER_DEPTH-1 do
    if i < checker.count then
      if checker.entry[i].live & checker.entry[i].trace != trace then return true; end;
    end;
  end;
  for i: 0..EB_DEPTH-1 do
    if i < eb.count then
      if eb.entry[i].live & eb.entry[i].trace != trace then return true; end;
    end;
  end;
  return false;
end;

-- Compare one request with the queue head and pop it
procedure compare_head(request: request_t);
var
  head      : record_t;
  diverged  : boolean;
  expected  : boolean;
begin
  head := queue.entry[0];
  pop_queue();

  -- ownership and order
  if !lost then
    assert "request compared with a record of its own cycle"
      request.live & request.trace = head.trace & request.seq = head.seq;
  end;

  -- data
  diverged := (request.idle != head.idle) | (!head.idle & request.data != head.data);
  if !lost then
    expected := request.forged | (request.upset = DATA_FLIP & !head.idle);
    assert "divergence flagged exactly for a differing request" diverged = expected;
  end;
  cover "divergence flagged" diverged;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "link up, pair disabled"
begin
  pair_enable := false;
  link_reset := false;
  compare := OFF;
  trace := 0;
  next_seq := 0;
  first_seen := false;
  lost := false;
  clear_queue();
  clear_tx();
  clear_eb();
  checker.count := 0;
  undefine checker.entry;
  toggles_left := TOGGLES;
  upsets_left := UPSETS;
  forgeries_left := FORGERIES;
  link_resets_left := LINK_RESETS;
  core_resets_left := CORE_RESETS;
end;

-- ============================================================================
-- Replay of one record
-- ============================================================================

-- A disabled pair replays idle responses that belong to no trace. The first
-- non-IDLE record of a trace is replayed only after every request of an
-- earlier trace has been compared or discarded. In the block the lag and the
-- minimum time a pair stays disabled give this.
ruleset kind: kind_t do
  rule "replay record"
    tx.count < TX_DEPTH &
    (pair_enable | kind = IDLE)
#ifndef STALE_START
    & (!pair_enable | first_seen | kind = IDLE | !stale_in_flight())
#endif
  ==>
  var
    item : record_t;
  begin
    if pair_enable then
      item.live := true;
      item.seq := next_seq;
      item.trace := trace;
      item.idle := kind = IDLE;
      item.data := false;
      item.first := !first_seen & kind != IDLE;
      if kind != IDLE then
        first_seen := true;
      end;
      next_seq := (next_seq + 1) % SEQ_COUNT;

      -- push from the first non-IDLE record on
      if first_seen & (compare = START | compare = RUN) then
        if queue.count = QUEUE_DEPTH then
          fault_overrun();
        else
          queue.entry[queue.count] := item;
          queue.count := queue.count + 1;
        end;
      end;
    else
      item.live := false;
      item.idle := true;
      item.data := false;
      item.first := false;
      undefine item.seq;
      undefine item.trace;
    end;

    -- transmit buffer is held in reset with its link
    if !link_reset then
      tx.entry[tx.count] := item;
      tx.count := tx.count + 1;
    end;
  end;
end;

-- ============================================================================
-- Checker
-- ============================================================================

-- In lockstep the checker issues the request of the cycle whose response it
-- received, so its fields are those of the record. A forged request is a
-- real divergence of the checker (HTRANS differs).
ruleset forge: boolean do
  rule "checker answers a response"
    tx.count > 0 & checker.count < CHECKER_DEPTH &
    (!forge | (forgeries_left > 0 & tx.entry[0].live))
  ==>
  var
    item    : record_t;
    request : request_t;
  begin
    item := tx.entry[0];
    pop_tx();

    request.live := item.live;
    if item.live then
      request.seq := item.seq;
      request.trace := item.trace;
    else
      undefine request.seq;
      undefine request.trace;
    end;
    request.sot := item.first;
    request.idle := item.idle;
    request.data := item.data;
    request.parity_ok := true;
    request.forged := forge;
    request.upset := CLEAN;
    if forge then
      request.idle := !request.idle;
      forgeries_left := forgeries_left - 1;
    end;

    checker.entry[checker.count] := request;
    checker.count := checker.count + 1;
  end;
end;

-- A single-bit upset on the link gives bad parity on its lane. SOT_FLIP hits
-- the sot bit and DATA_FLIP a compared data bit.
ruleset upset: upset_t do
  rule "checker request crosses the link"
    checker.count > 0 & (upset = CLEAN | upsets_left > 0)
  ==>
  var
    request : request_t;
  begin
    request := checker.entry[0];
    pop_checker();

    if upset != CLEAN then
      upsets_left := upsets_left - 1;
      request.parity_ok := false;
      request.upset := upset;
      if upset = SOT_FLIP then
        request.sot := !request.sot;
      else
        request.data := !request.data;
      end;
    end;

    -- capture and elastic buffer
    if !link_reset then
      if eb.count = EB_DEPTH then
        if compare = START | compare = RUN then
          fault_eb_overflow();
        end;
      else
        eb.entry[eb.count] := request;
        eb.count := eb.count + 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Compare
-- ============================================================================

rule "request leaves the elastic buffer"
  eb.count > 0
==>
var
  request : request_t;
begin
  request := eb.entry[0];
  pop_eb();

  switch compare
  case START:
    if !request.parity_ok then
      fault_parity();
    end;
#ifdef SOT_ANY_PARITY
    if request.sot then
#else
    if request.sot & request.parity_ok then
#endif
      if queue.count = 0 then
        -- not taken as start, so a stale sot cannot leave the start state
        fault_underrun(false);
      else
        compare := RUN;
        cover "compare started" true;
        compare_head(request);
      end;
    end;

  case RUN:
    if !request.parity_ok then
      fault_parity();
    end;
    if queue.count = 0 then
      fault_underrun(true);
    else
      compare_head(request);
    end;

  else
    -- disabled, or stopped by a link reset: discarded without a fault
  end;
end;

-- ============================================================================
-- Control and resets
-- ============================================================================

rule "software enables the pair"
  !pair_enable & toggles_left > 0
==>
begin
  toggles_left := toggles_left - 1;
  pair_enable := true;
  new_trace();
end;

-- Responses already in the transmit buffer still depart.
rule "software disables the pair"
  pair_enable & toggles_left > 0
==>
begin
  toggles_left := toggles_left - 1;
  pair_enable := false;
  compare := OFF;
  clear_queue();
  lost := false;
end;

rule "link reset asserted"
  !link_reset & link_resets_left > 0
==>
begin
  link_resets_left := link_resets_left - 1;
  link_reset := true;
  clear_tx();
  clear_eb();
  clear_queue();
  if pair_enable then
    fault_reset();
    compare := HALT;
  end;
end;

rule "link reset released"
  link_reset
==>
begin
  link_reset := false;
end;

-- The checker core is outside the block and keeps the requests it holds.
rule "core reset pulse"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  clear_tx();
  clear_eb();
  clear_queue();
  if pair_enable then
    new_trace();
  else
    compare := OFF;
    lost := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "queue only while comparing"
  (compare = START | compare = RUN) | queue.count = 0;

invariant "no record queued before the first non-IDLE record"
  first_seen | queue.count = 0;

invariant "a disabled pair holds no trace"
  pair_enable | compare = OFF;

liveness "every trace starts its compare unless a fault was raised"
  compare != START | lost;
