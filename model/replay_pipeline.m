-- Packer pipeline S, B, C, W with the replay engine, cycle by cycle

const
  SEQ_MOD: 4;            -- sequence space, 1024 in the design
  WINDOW: 2;             -- replay buffer in flits, 128 in the design
  FIFO_HALVES: 4;        -- transmit FIFO in half flits, 64 in the design

  -- Rules added to the specification. Setting one to false restores the
  -- specification as first written and reproduces its counterexample.
  REPLAY_WAITS_FOR_FIFO: true;
  DRAIN_WAITS_FOR_PIPELINE: true;
  CLAMP_REPLAY_ON_ACK: true;
  NAK_NEXT_FORCES_SEQ: true;

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..WINDOW;
  slot_t: 0..WINDOW-1;
  half_t: enum { HALF_A, HALF_B };
  command_t: enum { CMD_SEQ, CMD_ACK };
  origin_t: enum { FROM_HOST, FROM_REPLAY };

  -- seq, origin and command are undefined when valid is false
  half_flit_t: record
    valid: boolean;
    origin: origin_t;
    half: half_t;
    seq: seq_t;
    command: command_t;
  end;

  entry_t: record
    seq: seq_t;           -- ghost tag of the flit written here
    command: command_t;
  end;

  number_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- WINDOW
  oldest: seq_t;
  unacked: count_t;       -- launched at S and not yet freed
  sent: count_t;          -- ghost, oldest flits written to the FIFO at least once
  force_seq: boolean;

  -- PIPELINE
  stage_s: half_flit_t;
  stage_b: half_flit_t;
  stage_c: half_flit_t;
  stage_w: half_flit_t;

  -- REPLAY BUFFER, address {seq, half}
  buffer: array [slot_t] of array [half_t] of entry_t;

  -- ACK AND NAK CAPTURE
  ack_q: number_t;
  nak_q: number_t;

  -- REPLAY ENGINE
  replay_pending: boolean;
  replay_from: seq_t;
  replay_active: boolean;
  replay_next: seq_t;
  replay_half: half_t;
  drain_active: boolean;

  -- TRANSMIT FIFO
  fifo_fill: 0..FIFO_HALVES;
  fifo_open: number_t;    -- ghost, flit whose half B the FIFO expects next
  written: array [seq_t] of array [half_t] of boolean;  -- ghost, host writes

  -- ENVIRONMENT
  calm: boolean;

-- HELPERS

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function next_seq(): seq_t;
begin
  return (oldest + unacked) % SEQ_MOD;
end;

function in_window(s: seq_t): boolean;
begin
  return distance(oldest, s) < unacked;
end;

function slot(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function pipeline_empty(): boolean;
begin
  return !stage_s.valid & !stage_b.valid & !stage_c.valid & !stage_w.valid;
end;

function replay_in_flight(): boolean;
begin
  return (stage_b.valid & stage_b.origin = FROM_REPLAY)
       | (stage_c.valid & stage_c.origin = FROM_REPLAY)
       | (stage_w.valid & stage_w.origin = FROM_REPLAY);
end;

function halves_in_flight(): 0..5;
var
  n: 0..5;
begin
  n := 0;
  if stage_s.valid then
    n := n + 1;
    if stage_s.half = HALF_A then
      n := n + 1;
    end;
  end;
  if stage_b.valid then n := n + 1; end;
  if stage_c.valid then n := n + 1; end;
  if stage_w.valid then n := n + 1; end;
  return n;
end;

procedure clear_stage(var h: half_flit_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_number(var n: number_t);
begin
  undefine n;
  n.valid := false;
end;

procedure free_oldest(k: count_t);
var
  s: seq_t;
  freed_from: seq_t;
begin
  assert k <= sent "flit freed before it was sent";
  freed_from := oldest;
  for i: 0..WINDOW-1 do
    if i < k then
      s := (oldest + i) % SEQ_MOD;
      -- The half B of a replayed flit in progress is still read.
      if !(replay_active & replay_half = HALF_B & replay_next = s) then
        undefine buffer[slot(s)];
      end;
      written[s][HALF_A] := false;
      written[s][HALF_B] := false;
    end;
  end;
  oldest := (oldest + k) % SEQ_MOD;
  unacked := unacked - k;
  sent := sent - k;

  if CLAMP_REPLAY_ON_ACK then
    if replay_pending & !isundefined(replay_from) then
      if distance(freed_from, replay_from) < k then
        if unacked = 0 then
          undefine replay_from;
        else
          replay_from := oldest;
        end;
      end;
    end;
    if replay_active & replay_half = HALF_A then
      if distance(freed_from, replay_next) < k then
        if unacked = 0 then
          replay_active := false;
          undefine replay_next;
          undefine replay_half;
        else
          replay_next := oldest;
        end;
      end;
    end;
  end;
end;

procedure request_replay(s: seq_t; whole_window: boolean);
begin
  replay_pending := true;
  if unacked = 0 then
    undefine replay_from;
  elsif whole_window then
    replay_from := oldest;
  else
    replay_from := s;
  end;
  drain_active := true;
  -- A replay between its two halves stops at once. Its half A is still in
  -- the pipeline and is discarded by the drain.
  if replay_active then
    replay_active := false;
    undefine replay_next;
    undefine replay_half;
  end;
end;

procedure apply_ack(s: seq_t);
begin
  if in_window(s) then
    free_oldest(distance(oldest, s) + 1);
  end;
end;

procedure apply_nak(s: seq_t);
begin
  if in_window(s) then
    free_oldest(distance(oldest, s));
    request_replay(s, false);
  elsif NAK_NEXT_FORCES_SEQ & s = next_seq() then
    free_oldest(unacked);
    force_seq := true;
  end;
end;

procedure core_clear();
begin
  oldest := 0;
  unacked := 0;
  sent := 0;
  force_seq := false;
  clear_stage(stage_s);
  clear_stage(stage_b);
  clear_stage(stage_c);
  clear_stage(stage_w);
  undefine buffer;
  clear_number(ack_q);
  clear_number(nak_q);
  replay_pending := false;
  undefine replay_from;
  replay_active := false;
  undefine replay_next;
  undefine replay_half;
  drain_active := false;
  fifo_fill := 0;
  clear_number(fifo_open);
  for s: seq_t do
    for h: half_t do
      written[s][h] := false;
    end;
  end;
end;

-- Write the half in W to the FIFO, and a host half to the replay buffer.
procedure write_stage_w();
var
  e: entry_t;
begin
  if !stage_w.valid then
    return;
  end;

  if stage_w.origin = FROM_HOST then
    e := buffer[slot(stage_w.seq)][stage_w.half];
    if !isundefined(e.seq) then
      assert e.seq = stage_w.seq | !in_window(e.seq)
        "host write overwrites an unacknowledged flit";
    end;
    buffer[slot(stage_w.seq)][stage_w.half].seq := stage_w.seq;
    buffer[slot(stage_w.seq)][stage_w.half].command := stage_w.command;
  else
    assert stage_w.command = CMD_SEQ "replayed half without an explicit number";
  end;

  if drain_active then
    return;
  end;

  assert fifo_fill < FIFO_HALVES "transmit FIFO overflow";
  if stage_w.half = HALF_A then
    assert !fifo_open.valid "half A after half A";
    fifo_open.valid := true;
    fifo_open.seq := stage_w.seq;
  else
    assert fifo_open.valid & fifo_open.seq = stage_w.seq
      "half B without its half A";
    clear_number(fifo_open);
  end;
  fifo_fill := fifo_fill + 1;

  if stage_w.origin = FROM_HOST then
    assert !replay_pending & !replay_active
      "new flit queued ahead of the replay";
    assert !written[stage_w.seq][stage_w.half]
      "flit written twice to the FIFO by the host path";
    written[stage_w.seq][stage_w.half] := true;
  end;
  if stage_w.half = HALF_B & in_window(stage_w.seq)
     & distance(oldest, stage_w.seq) >= sent then
    sent := distance(oldest, stage_w.seq) + 1;
  end;
end;

-- START

startstate "reset"
begin
  core_clear();
  calm := false;
end;

-- ONE CLOCK CYCLE

-- ack_in: 0 none, j acknowledges the j-th oldest flit, WINDOW+1 oldest-1
-- nak_in: 0 none, j naks the (j-1)-th flit after the oldest, WINDOW+2 oldest-1
-- host: 0 no flit offered, 1 a flit carrying SEQ, 2 a flit carrying ACK
-- pop: the link takes one whole flit from the FIFO
ruleset ack_in: 0..WINDOW+1; nak_in: 0..WINDOW+2; host: 0..2;
        pop: boolean; tx_reset: boolean; drain_done: boolean do
  rule "cycle"
    (ack_in <= sent | ack_in = WINDOW+1)
    & (nak_in = 0 | nak_in - 1 <= sent | nak_in = WINDOW+2)
    & !(calm & (tx_reset | nak_in != 0))
    & (!pop | fifo_fill >= 2)
    & (!drain_done | (drain_active & (!DRAIN_WAITS_FOR_PIPELINE | pipeline_empty())))
    & (host = 0
       | (!(stage_s.valid & stage_s.half = HALF_A)
          & unacked < WINDOW
          & fifo_fill + halves_in_flight() + 2 <= FIFO_HALVES
          & !replay_pending & !replay_active & !drain_active
          & !replay_in_flight()
          & !(force_seq & host = 2)))
  ==>
  var
    was_empty: boolean;
    launch_b: boolean;
    launch_seq: seq_t;
    read_replay: boolean;
    replay_credit: boolean;
    read: half_flit_t;
    e: entry_t;
    ack_next: number_t;
    nak_next: number_t;
  begin
    -- start-of-cycle conditions
    was_empty := pipeline_empty();
    launch_b := stage_s.valid & stage_s.half = HALF_A;
    if launch_b then
      launch_seq := stage_s.seq;
    end;
    replay_credit := !REPLAY_WAITS_FOR_FIFO
                     | fifo_fill + halves_in_flight() + 1 <= FIFO_HALVES;

    -- this cycle's rxl_ack and rxl_nak, numbered against the current window
    clear_number(ack_next);
    if ack_in = WINDOW+1 then
      ack_next.valid := true;
      ack_next.seq := (oldest + SEQ_MOD - 1) % SEQ_MOD;
    elsif ack_in > 0 then
      ack_next.valid := true;
      ack_next.seq := (oldest + ack_in - 1) % SEQ_MOD;
    end;
    clear_number(nak_next);
    if nak_in = WINDOW+2 then
      nak_next.valid := true;
      nak_next.seq := (oldest + SEQ_MOD - 1) % SEQ_MOD;
    elsif nak_in > 0 then
      nak_next.valid := true;
      nak_next.seq := (oldest + nak_in - 1) % SEQ_MOD;
    end;

    -- captured ack, then nak against the updated window
    if ack_q.valid then
      apply_ack(ack_q.seq);
    end;
    if nak_q.valid then
      apply_nak(nak_q.seq);
    end;
    if tx_reset then
      request_replay(oldest, true);
    end;

    -- capture
    ack_q := ack_next;
    nak_q := nak_next;

    -- link and drain
    if pop then
      fifo_fill := fifo_fill - 2;
    end;
    if drain_active then
      fifo_fill := 0;
      clear_number(fifo_open);
    end;

    -- stage W
    write_stage_w();

    -- replay read decision on the start-of-cycle pipeline
    read_replay := false;
    if replay_pending & !replay_active & was_empty & !drain_active then
      replay_pending := false;
      if !isundefined(replay_from) then
        replay_active := true;
        replay_next := replay_from;
        replay_half := HALF_A;
      end;
      undefine replay_from;
    end;
    if replay_active & replay_credit & !launch_b then
      read_replay := true;
      e := buffer[slot(replay_next)][replay_half];
      assert !isundefined(e.seq) & e.seq = replay_next
        "replay reads an entry that was not written";
      read.valid := true;
      read.origin := FROM_REPLAY;
      read.half := replay_half;
      read.seq := replay_next;
      read.command := e.command;
      if replay_half = HALF_A then
        replay_half := HALF_B;
      else
        if !in_window(replay_next) then
          undefine buffer[slot(replay_next)];
        end;
        replay_next := (replay_next + 1) % SEQ_MOD;
        replay_half := HALF_A;
        if CLAMP_REPLAY_ON_ACK & unacked > 0 & !in_window(replay_next)
           & replay_next != next_seq() then
          replay_next := oldest;
        end;
        if replay_next = next_seq() | (CLAMP_REPLAY_ON_ACK & unacked = 0) then
          replay_active := false;
          undefine replay_next;
          undefine replay_half;
        end;
      end;
    end;

    -- shift C to W with the replay header rewrite, B to C
    stage_w := stage_c;
    if stage_w.valid & stage_w.origin = FROM_REPLAY then
      stage_w.command := CMD_SEQ;
    end;
    stage_c := stage_b;

    -- S or the replay read to B
    if read_replay then
      assert !stage_s.valid "replay read collides with a host half";
      stage_b := read;
    else
      stage_b := stage_s;
    end;

    -- stage S
    if launch_b then
      stage_s.half := HALF_B;
    elsif host != 0 then
      stage_s.valid := true;
      stage_s.origin := FROM_HOST;
      stage_s.half := HALF_A;
      stage_s.seq := next_seq();
      if host = 1 then
        stage_s.command := CMD_SEQ;
      else
        stage_s.command := CMD_ACK;
      end;
      unacked := unacked + 1;
      force_seq := false;
    else
      clear_stage(stage_s);
    end;

    if drain_done then
      drain_active := false;
    end;
  end;
end;

rule "core reset"
  !calm
==>
begin
  core_clear();
end;

rule "calm"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "pending replay starts inside the window"
  !replay_pending | isundefined(replay_from) | in_window(replay_from);

invariant "replay at a flit boundary reads inside the window"
  !(replay_active & replay_half = HALF_A) | in_window(replay_next);

invariant "every unacknowledged flit is in flight or in the buffer"
  forall i: 0..WINDOW-1 do
    i >= sent
    | (buffer[slot((oldest + i) % SEQ_MOD)][HALF_A].seq = (oldest + i) % SEQ_MOD
       & buffer[slot((oldest + i) % SEQ_MOD)][HALF_B].seq = (oldest + i) % SEQ_MOD)
  end;

invariant "sent flits are inside the window"
  sent <= unacked;

liveness "pipeline empties and the window drains once the link is calm"
  !calm
  | (unacked = 0 & pipeline_empty() & !replay_pending & !replay_active
     & !drain_active);
