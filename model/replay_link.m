-- Flit packer replay protocol against the far-end receiver, at message level

const
  SEQ_MOD: 8;            -- sequence space, 1024 in the design
  WINDOW: 3;             -- replay buffer, 128 flits in the design
  FIFO_DEPTH: 2;         -- transmit FIFO, 32 flits in the design
  LINK_DEPTH: 2;         -- flits on the wire
  CHANNEL_DEPTH: 2;      -- ack/nak messages in flight

  -- Rules added to the specification. Setting one to false restores the
  -- specification as first written and reproduces its counterexample.
  CLAMP_REPLAY_ON_ACK: true;
  NAK_NEXT_FORCES_SEQ: true;
  HOLD_NEW_AFTER_RESET: true;

type
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..WINDOW;
  command_t: enum { CMD_SEQ, CMD_ACK };

  flit_t: record
    command: command_t;
    number: seq_t;        -- undefined for CMD_ACK
    payload: seq_t;       -- ghost, sending order since reset
    corrupt: boolean;
  end;

  message_kind_t: enum { MSG_ACK, MSG_NAK, MSG_ACK_NAK };

  -- expected is the receiver's E: MSG_ACK means ack(E-1), MSG_NAK nak(E)
  message_t: record
    kind: message_kind_t;
    expected: seq_t;
    stale: boolean;       -- ghost, sent before the last core reset
  end;

  replay_state_t: enum { REPLAY_IDLE, REPLAY_DRAIN, REPLAY_SEND };

var
  -- PACKER
  oldest: seq_t;
  unacked: count_t;
  buffer: array [seq_t] of seq_t;
  replay_state: replay_state_t;
  replay_next: seq_t;
  force_seq: boolean;

  -- TRANSMIT FIFO AND LINK
  fifo: array [0..FIFO_DEPTH-1] of flit_t;
  fifo_count: 0..FIFO_DEPTH;
  link: array [0..LINK_DEPTH-1] of flit_t;
  link_count: 0..LINK_DEPTH;

  -- RECEIVER
  rx_expected: seq_t;
  rx_waiting: boolean;
  rx_ack_due: boolean;

  -- RETURN CHANNEL
  channel: array [0..CHANNEL_DEPTH-1] of message_t;
  channel_count: 0..CHANNEL_DEPTH;

  -- ENVIRONMENT
  calm: boolean;          -- no more corruption or resets from here on

-- HELPERS

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function next_seq(): seq_t;
begin
  return (oldest + unacked) % SEQ_MOD;
end;

function delivered_in_window(): seq_t;
begin
  return distance(oldest, rx_expected);
end;

function stale_in_channel(): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel_count & channel[i].stale then
      return true;
    end;
  end;
  return false;
end;

procedure fifo_push(f: flit_t);
begin
  assert fifo_count < FIFO_DEPTH "transmit FIFO overflow";
  fifo[fifo_count] := f;
  fifo_count := fifo_count + 1;
end;

procedure fifo_clear();
begin
  for i: 0..FIFO_DEPTH-1 do
    undefine fifo[i];
  end;
  fifo_count := 0;
end;

procedure link_clear();
begin
  for i: 0..LINK_DEPTH-1 do
    undefine link[i];
  end;
  link_count := 0;
end;

procedure channel_push(kind: message_kind_t);
begin
  assert channel_count < CHANNEL_DEPTH "return channel overflow";
  channel[channel_count].kind := kind;
  channel[channel_count].expected := rx_expected;
  channel[channel_count].stale := false;
  channel_count := channel_count + 1;
end;

procedure channel_pop(n: 1..CHANNEL_DEPTH);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + n < channel_count then
      channel[i] := channel[i + n];
    else
      undefine channel[i];
    end;
  end;
  channel_count := channel_count - n;
end;

-- Free the k oldest flits, every one of which must have been delivered.
procedure free_oldest(k: count_t);
var
  freed_from: seq_t;
begin
  assert k <= delivered_in_window() "flit freed before it was delivered";
  freed_from := oldest;
  for i: 0..WINDOW-1 do
    if i < k then
      undefine buffer[(oldest + i) % SEQ_MOD];
    end;
  end;
  oldest := (oldest + k) % SEQ_MOD;
  unacked := unacked - k;

  if replay_state != REPLAY_IDLE & !isundefined(replay_next) then
    if CLAMP_REPLAY_ON_ACK & distance(freed_from, replay_next) < k then
      if unacked = 0 then
        undefine replay_next;
        if replay_state = REPLAY_SEND then
          replay_state := REPLAY_IDLE;
        end;
      else
        replay_next := oldest;
      end;
    end;
  end;
end;

procedure apply_ack(s: seq_t; stale: boolean);
begin
  if distance(oldest, s) < unacked then
    assert !stale "pre-reset ack accepted";
    free_oldest(distance(oldest, s) + 1);
  end;
end;

procedure apply_nak(s: seq_t; stale: boolean);
begin
  if distance(oldest, s) < unacked then
    assert !stale "pre-reset nak accepted";
    free_oldest(distance(oldest, s));
    replay_state := REPLAY_DRAIN;
    replay_next := s;
  elsif NAK_NEXT_FORCES_SEQ & distance(oldest, s) = unacked then
    -- The receiver holds every flit sent but waits for an explicit number,
    -- because a duplicate reached it corrupted. The next new flit carries SEQ.
    assert !stale | unacked = 0 "pre-reset nak frees flits";
    free_oldest(unacked);
    force_seq := true;
  end;
end;

procedure apply_message(m: message_t);
begin
  switch m.kind
  case MSG_ACK:
    apply_ack((m.expected + SEQ_MOD - 1) % SEQ_MOD, m.stale);
  case MSG_NAK:
    apply_nak(m.expected, m.stale);
  case MSG_ACK_NAK:
    apply_ack((m.expected + SEQ_MOD - 1) % SEQ_MOD, m.stale);
    apply_nak(m.expected, m.stale);
  end;
end;

procedure rx_accept(f: flit_t);
begin
  assert f.payload = rx_expected "payload delivered out of order or twice";
  rx_expected := (rx_expected + 1) % SEQ_MOD;
  rx_waiting := false;
  rx_ack_due := true;
end;

-- START

startstate "reset"
begin
  oldest := 0;
  unacked := 0;
  undefine buffer;
  replay_state := REPLAY_IDLE;
  undefine replay_next;
  force_seq := false;
  undefine fifo;
  fifo_count := 0;
  undefine link;
  link_count := 0;
  rx_expected := 0;
  rx_waiting := false;
  rx_ack_due := false;
  undefine channel;
  channel_count := 0;
  calm := false;
end;

-- PACKER RULES

ruleset command: command_t do
  rule "new flit"
    unacked < WINDOW
    & replay_state = REPLAY_IDLE
    & fifo_count < FIFO_DEPTH
    & !(HOLD_NEW_AFTER_RESET & stale_in_channel())
    & !(force_seq & command = CMD_ACK)
  ==>
  var
    f: flit_t;
  begin
    f.command := command;
    if command = CMD_SEQ then
      f.number := next_seq();
    else
      undefine f.number;
    end;
    f.payload := next_seq();
    f.corrupt := false;
    buffer[next_seq()] := f.payload;
    fifo_push(f);
    unacked := unacked + 1;
    force_seq := false;
  end;
end;

rule "drain"
  replay_state = REPLAY_DRAIN
==>
begin
  fifo_clear();
  if isundefined(replay_next) then
    replay_state := REPLAY_IDLE;
  else
    replay_state := REPLAY_SEND;
  end;
end;

rule "replay flit"
  replay_state = REPLAY_SEND & fifo_count < FIFO_DEPTH
==>
var
  f: flit_t;
begin
  assert distance(oldest, replay_next) < unacked "replay outside the window";
  assert !isundefined(buffer[replay_next]) "replay reads a freed entry";
  f.command := CMD_SEQ;
  f.number := replay_next;
  f.payload := buffer[replay_next];
  f.corrupt := false;
  fifo_push(f);
  replay_next := (replay_next + 1) % SEQ_MOD;
  if replay_next = next_seq() then
    replay_state := REPLAY_IDLE;
    undefine replay_next;
  end;
end;

rule "ack or nak"
  channel_count > 0
==>
begin
  apply_message(channel[0]);
  channel_pop(1);
end;

-- rxl_nak and the later rxl_ack captured in one cycle, ack applied first
rule "ack and nak in one cycle"
  channel_count >= 2 & channel[0].kind = MSG_NAK & channel[1].kind = MSG_ACK
==>
var
  nak: message_t;
  ack: message_t;
begin
  nak := channel[0];
  ack := channel[1];
  apply_message(ack);
  apply_message(nak);
  channel_pop(2);
end;

-- LINK RULES

ruleset corrupt: boolean do
  rule "send flit"
    fifo_count > 0 & link_count < LINK_DEPTH & !(corrupt & calm)
  ==>
  begin
    link[link_count] := fifo[0];
    link[link_count].corrupt := corrupt;
    link_count := link_count + 1;
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      else
        undefine fifo[i];
      end;
    end;
    fifo_count := fifo_count - 1;
  end;
end;

-- RECEIVER RULES

ruleset with_ack: boolean do
  rule "receive flit"
    link_count > 0
    & (link[0].corrupt | !with_ack)
    & !(link[0].corrupt & channel_count = CHANNEL_DEPTH)
  ==>
  var
    f: flit_t;
  begin
    f := link[0];
    for i: 0..LINK_DEPTH-1 do
      if i + 1 < link_count then
        link[i] := link[i + 1];
      else
        undefine link[i];
      end;
    end;
    link_count := link_count - 1;

    if f.corrupt then
      rx_waiting := true;
      if with_ack then
        channel_push(MSG_ACK_NAK);
        rx_ack_due := false;
      else
        channel_push(MSG_NAK);
      end;
    elsif f.command = CMD_ACK then
      if !rx_waiting then
        rx_accept(f);
      end;
    elsif f.number = rx_expected then
      rx_accept(f);
    elsif distance(f.number, rx_expected) >= 1
          & distance(f.number, rx_expected) <= WINDOW then
      -- duplicate, dropped
    elsif rx_waiting
          & distance(rx_expected, f.number) >= 1
          & distance(rx_expected, f.number) <= WINDOW then
      -- flit after a lost one, dropped until the replay arrives
    else
      error "flit number ahead of the receiver";
    end;
  end;
end;

rule "receiver ack"
  rx_ack_due & channel_count < CHANNEL_DEPTH
==>
begin
  channel_push(MSG_ACK);
  rx_ack_due := false;
end;

-- ENVIRONMENT RULES

rule "transmit reset"
  !calm
==>
begin
  replay_state := REPLAY_DRAIN;
  if unacked > 0 then
    replay_next := oldest;
  else
    undefine replay_next;
  end;
end;

-- Joint link-layer reset of the packer core and the far end. Flits on the
-- wire are lost with the far end, messages in the return channel survive.
rule "core reset"
  !calm
==>
begin
  oldest := 0;
  unacked := 0;
  undefine buffer;
  replay_state := REPLAY_IDLE;
  undefine replay_next;
  force_seq := false;
  fifo_clear();
  link_clear();
  rx_expected := 0;
  rx_waiting := false;
  rx_ack_due := false;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel_count then
      channel[i].stale := true;
    end;
  end;
end;

rule "calm"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "receiver inside the window"
  delivered_in_window() <= unacked;

invariant "replay pointer inside the window"
  replay_state = REPLAY_IDLE
  | isundefined(replay_next)
  | distance(oldest, replay_next) < unacked;

invariant "buffer holds every unacknowledged flit"
  forall i: 0..WINDOW-1 do
    i >= unacked | buffer[(oldest + i) % SEQ_MOD] = (oldest + i) % SEQ_MOD
  end;

liveness "every flit delivered and acknowledged once the link is calm"
  !calm
  | (unacked = 0 & fifo_count = 0 & link_count = 0 & channel_count = 0
     & replay_state = REPLAY_IDLE);
