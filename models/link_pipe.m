-- ============================================================================
-- link_pipe.m : cycle model of the replay and compare pipeline
-- ============================================================================

#ifndef EB_DEPTH
#define EB_DEPTH 8
#endif
#ifndef TURN_LOW
#define TURN_LOW 1
#endif
#ifndef TURN_HIGH
#define TURN_HIGH 7
#endif
#ifndef FLAG_LIMIT
#define FLAG_LIMIT 7
#endif
#if EB_DEPTH <= 8
#define CODE_MAX 15
#else
#define CODE_MAX 31
#endif

const
  EB_ENTRIES    : EB_DEPTH;
  QUEUE_DEPTH   : 16;
  TX_DEPTH      : 8;
  TURN_MIN      : TURN_LOW;
  TURN_MAX      : TURN_HIGH;
  FLAG_CYCLES   : FLAG_LIMIT;
  SEQ_COUNT     : 4 * EB_DEPTH;

  -- pointer codes are taken from the middle of a reflected Gray code
  CODE_MASK     : CODE_MAX;
  CODE_COUNT    : 2 * EB_DEPTH;
#ifdef PLAIN_GRAY
  CODE_OFFSET   : 0;
#else
  CODE_OFFSET   : (CODE_MAX + 1) / 2 - EB_DEPTH;
#endif

type
  seq_t    : 0..SEQ_COUNT-1;
  eb_ptr_t : 0..CODE_COUNT-1;
  turn_t   : TURN_MIN..TURN_MAX;

  -- rx_clk phase p after core_clk: near 0, in the middle, or near T
  phase_t  : enum { EARLY, MIDDLE, LATE };

  -- A word is live from the first non-IDLE record of the trace on. Its seq
  -- is the core cycle in which its record entered the transmit buffer.
  word_t : record
    live   : boolean;
    first  : boolean;
    seq    : seq_t;
    forged : boolean;
  end;

var
  -- environment
  turn        : turn_t;
  phase       : phase_t;
  tx_extra    : 0..1;
  forgeries   : 0..1;

  -- record side and compare queue
  next_seq    : seq_t;
  queue       : array [0..QUEUE_DEPTH-1] of word_t;
  queue_head  : 0..QUEUE_DEPTH-1;
  queue_count : 0..QUEUE_DEPTH;

  -- transmit buffer
  tx          : array [0..TX_DEPTH-1] of word_t;
  tx_write    : 0..TX_DEPTH-1;
  tx_read     : 0..TX_DEPTH-1;

  -- checker: response departed n rx edges ago in stage n
  checker     : array [1..TURN_MAX] of word_t;

  -- capture register and elastic buffer
  capture     : word_t;
  eb          : array [0..EB_ENTRIES-1] of word_t;
  eb_write    : eb_ptr_t;
  eb_read     : eb_ptr_t;
  write_code_before : 0..CODE_MAX;
  read_code_before  : 0..CODE_MAX;
  write_sync1 : 0..CODE_MAX;
  write_sync2 : 0..CODE_MAX;
  read_sync1  : 0..CODE_MAX;
  read_sync2  : 0..CODE_MAX;

  -- compare stages
  started     : boolean;
  read_valid  : boolean;
  read_word   : word_t;
  head_word   : word_t;
  div_reg     : boolean;
  flag_div    : boolean;

  -- divergence latency watch, in core edges since capture
  watching    : boolean;
  watch       : 0..FLAG_LIMIT + 1;

-- ============================================================================
-- Pointer codes
-- ============================================================================

function gray(value: 0..63): 0..CODE_MAX;
begin
  return (value ^ (value >> 1)) & CODE_MASK;
end;

-- Reflected Gray to binary, as the reader and writer compute it. A code
-- that is not in the sequence gives a position outside it.
function code_position(code: 0..CODE_MAX): 0..63;
var
  value : 0..63;
  shift : 0..63;
begin
  value := code;
  shift := code >> 1;
  while shift != 0 do
    value := value ^ shift;
    shift := shift >> 1;
  end;
  return (value + 64 - CODE_OFFSET) % 64;
end;

function code_of(position: eb_ptr_t): 0..CODE_MAX;
begin
  return gray(position + CODE_OFFSET);
end;

-- Entries from the older pointer to the newer one, as a side sees them
function distance(newer: 0..63; older: 0..63): 0..63;
begin
  if newer < CODE_COUNT & older < CODE_COUNT then
    return (newer + CODE_COUNT - older) % CODE_COUNT;
  else
    return (newer + 64 - older) % 64;
  end;
end;

-- A flop samples old or new on every bit that changed at the other clock's
-- edge just before its own, when the two edges are close. pick selects new
-- on those bits.
function sample(now: 0..CODE_MAX; before: 0..CODE_MAX; pick: 0..CODE_MAX): 0..CODE_MAX;
var
  changed : 0..CODE_MAX;
begin
  changed := now ^ before;
  return (now & ~changed) | (now & changed & pick) | (before & changed & ~pick);
end;

function idle_word(): word_t;
var
  word : word_t;
begin
  word.live := false;
  word.first := false;
  word.forged := false;
  undefine word.seq;
  return word;
end;

-- ============================================================================
-- Start state
-- ============================================================================

-- The link is up and the pair enabled. The trace has its first non-IDLE
-- record in core cycle 0, so everything in flight before it is idle.
ruleset start_turn: turn_t; start_phase: phase_t; start_extra: 0..1 do
  startstate "link up at the trace start"
  begin
    turn := start_turn;
    phase := start_phase;
    tx_extra := start_extra;
    forgeries := 1;

    next_seq := 0;
    undefine queue;
    queue_head := 0;
    queue_count := 0;

    undefine tx;
    tx_read := 0;
    tx_write := 3 + tx_extra;
    for i: 0..TX_DEPTH-1 do
      if i < 3 + tx_extra then
        tx[i] := idle_word();
      end;
    end;

    for i: 1..TURN_MAX do
      checker[i] := idle_word();
    end;

    capture := idle_word();
    undefine eb;
    eb_write := 0;
    eb_read := 0;
    write_code_before := code_of(0);
    read_code_before := code_of(0);
    write_sync1 := code_of(0);
    write_sync2 := code_of(0);
    read_sync1 := code_of(0);
    read_sync2 := code_of(0);

    started := false;
    read_valid := false;
    undefine read_word;
    undefine head_word;
    div_reg := false;
    flag_div := false;

    watching := false;
    watch := 0;
  end;
end;

-- ============================================================================
-- One core cycle: core_clk edge, then the rx_clk edge p later
-- ============================================================================

ruleset write_pick: 0..CODE_MAX; read_pick: 0..CODE_MAX; forge: boolean do
  rule "core cycle"
    (write_pick & ~(code_of(eb_write) ^ write_code_before)) = 0 &
    (read_pick & ~(code_of(eb_read) ^ code_of((eb_read + 1) % CODE_COUNT))) = 0 &
#ifndef BOTH_LATE
    (phase = LATE | write_pick = (code_of(eb_write) ^ write_code_before)) &
    (phase = EARLY | read_pick = (code_of(eb_read) ^ code_of((eb_read + 1) % CODE_COUNT))) &
#endif
    (!forge | (forgeries > 0 & started))
  ==>
  var
    word       : word_t;
    visible    : 0..63;
    free_view  : 0..63;
    residence  : 0..63;
    read_now   : boolean;
    response   : word_t;
    request    : word_t;
    next_read_word : word_t;
    stage      : 1..TURN_MAX;
  begin
    -- ---- core_clk edge --------------------------------------------------

    read_code_before := code_of(eb_read);

    -- flag output register
    flag_div := div_reg;
    if watching then
      watch := watch + 1;
      if flag_div then
        cover "divergence flagged" true;
        watching := false;
      else
        assert "divergence flagged within the limit" watch < FLAG_CYCLES;
      end;
    end;

    -- compare stage, then queue head and request of the read stage
    if read_valid then
      assert "request compared with a record of its own cycle"
        read_word.live & head_word.live & read_word.seq = head_word.seq;
      div_reg := read_word.forged;
    else
      div_reg := false;
    end;

    -- elastic buffer read as soon as a word is visible
    visible := distance(code_position(write_sync2), eb_read);
    read_now := visible > 0;
    undefine next_read_word;
    if read_now then
      assert "elastic buffer entry read after it was written"
        !isundefined(eb[eb_read % EB_ENTRIES].live);
      next_read_word := eb[eb_read % EB_ENTRIES];
      undefine eb[eb_read % EB_ENTRIES];
      eb_read := (eb_read + 1) % CODE_COUNT;
    end;

    read_valid := false;
    undefine read_word;
    undefine head_word;
    if read_now then
      if !started & next_read_word.first then
        started := true;
        cover "compare started" true;
      end;
      if started then
        assert "no UNDERRUN" queue_count > 0;
        head_word := queue[queue_head];
        residence := (next_seq + SEQ_COUNT - head_word.seq) % SEQ_COUNT;
        assert "queue residence within the block share and turnaround"
          residence <= 9 + turn;
        undefine queue[queue_head];
        queue_head := (queue_head + 1) % QUEUE_DEPTH;
        queue_count := queue_count - 1;
        read_word := next_read_word;
        read_valid := true;
      end;
    end;

    -- write pointer synchronizer
    write_sync2 := write_sync1;
    write_sync1 := sample(code_of(eb_write), write_code_before, write_pick);

    -- replay: the record enters the transmit buffer and the queue together.
    -- A pop in the same edge makes room for the push.
    word.live := true;
    word.first := next_seq = 0 & !started;
    word.seq := next_seq;
    word.forged := false;
    assert "transmit entry free" isundefined(tx[tx_write].live);
    tx[tx_write] := word;
    tx_write := (tx_write + 1) % TX_DEPTH;
    assert "no OVERRUN" queue_count < QUEUE_DEPTH;
    queue[(queue_head + queue_count) % QUEUE_DEPTH] := word;
    queue_count := queue_count + 1;
    next_seq := (next_seq + 1) % SEQ_COUNT;

    -- ---- rx_clk edge ----------------------------------------------------

    -- transmit buffer departs one word per edge with no empty check
    response := tx[tx_read];
    assert "transmit word departs at its fixed latency"
      !isundefined(response.live) &
      (!response.live | response.seq = (next_seq + SEQ_COUNT - 4 - tx_extra) % SEQ_COUNT);
    undefine tx[tx_read];
    tx_read := (tx_read + 1) % TX_DEPTH;

    -- checker turnaround
    request := checker[turn];
    stage := TURN_MAX;
    while stage > 1 do
      checker[stage] := checker[stage - 1];
      stage := stage - 1;
    end;
    checker[1] := response;

    -- elastic buffer write of the word captured one edge earlier
    free_view := distance(eb_write, code_position(read_sync2));
    assert "no EB_OVERFLOW" free_view < EB_ENTRIES;
    assert "elastic buffer entry free when written" isundefined(eb[eb_write % EB_ENTRIES].live);
    eb[eb_write % EB_ENTRIES] := capture;
    write_code_before := code_of(eb_write);
    eb_write := (eb_write + 1) % CODE_COUNT;

    -- capture
    if forge then
      request.forged := true;
      forgeries := 0;
      watching := true;
      watch := 0;
    end;
    capture := request;

    -- read pointer synchronizer
    read_sync2 := read_sync1;
    read_sync1 := sample(code_of(eb_read), read_code_before, read_pick);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- The transmit start-up settles one rx_clk period late only with p near 0
-- or T.
assume "late start-up only near an edge"
  phase != MIDDLE | tx_extra = 0;
