const
  VALUES      : 4;     -- SESSION values, 0 the reset value
  SEQUENCES   : 4;     -- sequence numbers of one life, no wrap
  ENTRIES     : 2;     -- descriptors, the packets kept for replay
  NACK_DEPTH  : 1;
  LINK_DEPTH  : 2;     -- frames on the wire to the host
  REQUEST_DEPTH : 1;   -- requests on the wire to the chip
  RESTARTS    : 2;
  WRITES      : 3;     -- SESSION writes by the host
  OTHERS      : 1;     -- acknowledgements of other writes and auxiliary packets
  DROPS       : 2;     -- frames lost on the wire and NACKs dropped by a link reset
  NACKS       : 2;
  SEEDED_BUG  : 0;     -- 0 none; see formal/README.rst

type
  value_t   : 0..VALUES-1;
  seq_t     : 0..SEQUENCES-1;
  pointer_t : 0..SEQUENCES;
  write_t   : 0..WRITES;         -- host write whose value a packet carries, 0 for the reset value
  kind_t    : enum { TILE, LOST, ACK, OTHER };

  packet_t : record
    kind    : kind_t;
    lost    : seq_t;             -- LOST
    value   : value_t;           -- session field
    write   : write_t;           -- ghost
    open    : write_t;           -- ghost, LOST: session in which the number could still be replayed, 0 for none
  end;

  writer_t : record
    busy    : boolean;
    seq     : seq_t;
    packet  : packet_t;
  end;

  transmit_mode_t : enum { IDLE, NEW, REPLAY };

  transmit_t : record
    mode    : transmit_mode_t;
    seq     : seq_t;
    packet  : packet_t;
  end;

  nack_t : record
    seq     : seq_t;
    stale   : boolean;           -- taken before a later SESSION write
    write   : write_t;           -- ghost: session of the host when it sent the NACK
  end;

  message_t : record
    seq     : seq_t;
    packet  : packet_t;
    replay  : boolean;
    cut     : boolean;           -- ended short by a restart
  end;

  request_kind_t : enum { WRITE, NACK };

  request_t : record
    kind    : request_kind_t;
    value   : value_t;
    seq     : seq_t;             -- NACK
    write   : write_t;           -- ghost: the write itself, or the host session of a NACK
  end;

  table_state_t : enum { UNSENT, SENT };
  receive_state_t : enum { MISSING, RECEIVED, GIVEN_UP };

var
  -- CHIP
  session      : value_t;
  session_copy : value_t;        -- seeded bug 3 only
  write        : write_t;        -- ghost: host write that set SESSION
  floor        : pointer_t;
  next         : pointer_t;
  sent         : pointer_t;
  oldest       : pointer_t;
  ring         : array [seq_t] of packet_t;
  writer       : writer_t;
  transmit     : transmit_t;
  nacks        : array [0..NACK_DEPTH-1] of nack_t;
  nack_count   : 0..NACK_DEPTH;
  lost_full    : boolean;
  lost_seq     : seq_t;
  lost_open    : write_t;
  ack_full     : boolean;
  other_full   : boolean;
  ack_due      : boolean;        -- ghost: the latest write's acknowledgement has no number yet
  ack_seq      : seq_t;          -- ghost: number of that acknowledgement

  -- CODER AND CHANGE TABLE
  video        : boolean;
  table_state  : table_state_t;
  tile_full    : boolean;

  -- WIRE
  link         : array [0..LINK_DEPTH-1] of message_t;
  link_count   : 0..LINK_DEPTH;
  requests     : array [0..REQUEST_DEPTH-1] of request_t;
  request_count : 0..REQUEST_DEPTH;
  clean        : boolean;        -- ghost: no frame lost since the last restart or write

  -- HOST AND RECEIVER
  current      : value_t;        -- S, 0 while unknown
  current_write : write_t;       -- ghost
  pending      : value_t;        -- P, 0 for none
  pending_write : write_t;       -- ghost
  used         : array [value_t] of boolean;     -- values written since S became current
  last_written : value_t;       -- seeded bug 6 only
  restarted    : boolean;       -- seeded bug 6 only
  rx_state     : array [seq_t] of receive_state_t;
  rx_asked     : array [seq_t] of boolean;
  rx_top       : pointer_t;
  rx_latest    : seq_t;
  shown_write  : write_t;

  -- BUDGETS
  restarts_left : 0..RESTARTS;
  writes_left  : 0..WRITES;
  others_left  : 0..OTHERS;
  drops_left   : 0..DROPS;
  nacks_left   : 0..NACKS;

-- CHIP STATE
procedure chip_reset();
begin
  session := 0;
  write := 0;
  undefine floor;
  next := 0;
  sent := 0;
  oldest := 0;
  undefine ring;
  undefine writer;
  writer.busy := false;
  undefine transmit;
  transmit.mode := IDLE;
  undefine nacks;
  nack_count := 0;
  lost_full := false;
  undefine lost_seq;
  undefine lost_open;
  ack_full := false;
  other_full := false;
  ack_due := false;
  undefine ack_seq;
  video := false;
  table_state := UNSENT;
  tile_full := false;
end;

procedure sweep();
begin
  table_state := UNSENT;
end;

function replayable(s : seq_t) : boolean;
begin
  return s >= oldest & s < sent;
end;

function head_needs_lost() : boolean;
begin
  return nacks[0].stale | (!isundefined(floor) & nacks[0].seq <= floor) | !replayable(nacks[0].seq);
end;

-- the session in which a packet could still be replayed; the acknowledgement of a write and every earlier number may be lost
function open(s : seq_t) : write_t;
begin
  if !replayable(s) | ack_due then
    return 0;
  endif;
  if !isundefined(ack_seq) & s <= ack_seq then
    return 0;
  endif;
  return ring[s].write;
end;

function accepted(value : value_t) : boolean;
begin
  if SEEDED_BUG = 2 then
    return session = 0 | value = session;
  elsif SEEDED_BUG = 3 then
    return value = session_copy & session_copy != 0;
  endif;
  return value = session & session != 0;
end;

function room() : boolean;
begin
  return next < SEQUENCES & (next - oldest < ENTRIES | oldest < sent);
end;

procedure take(kind : kind_t);
begin
  if next - oldest >= ENTRIES then
    undefine ring[oldest];
    oldest := oldest + 1;
  endif;
  writer.busy := true;
  writer.seq := next;
  undefine writer.packet;
  writer.packet.kind := kind;
  next := next + 1;
end;

function chip_quiet() : boolean;
begin
  return !writer.busy & !lost_full & !ack_full & !other_full & !tile_full & transmit.mode = IDLE
       & nack_count = 0 & sent = next;
end;

function coder_done() : boolean;
begin
  return !video | table_state = SENT;
end;

function quiet() : boolean;
begin
  return chip_quiet() & coder_done() & link_count = 0 & request_count = 0;
end;

-- the life has used its sequence numbers and has sent what it wrote
function numbers_used() : boolean;
begin
  return next = SEQUENCES & !writer.busy & transmit.mode = IDLE & sent = next & link_count = 0;
end;

-- HOST STATE
function allowed(v : value_t) : boolean;
begin
  if SEEDED_BUG = 6 & restarted then
    return v != 0 & v != last_written;
  endif;
  return v != 0 & v != current & !used[v];
end;

procedure become_current(v : value_t; w : write_t);
begin
  current := v;
  current_write := w;
  pending := 0;
  undefine pending_write;
  for u : value_t do
    used[u] := false;
  endfor;
  for s : seq_t do
    rx_state[s] := MISSING;
    rx_asked[s] := false;
  endfor;
  rx_top := 0;
  undefine rx_latest;
end;

startstate "power-up"
begin
  chip_reset();
  session_copy := 0;

  undefine link;
  link_count := 0;
  undefine requests;
  request_count := 0;
  clean := true;

  current := 0;
  undefine current_write;
  pending := 0;
  undefine pending_write;
  for u : value_t do
    used[u] := false;
  endfor;
  last_written := 0;
  restarted := false;
  for s : seq_t do
    rx_state[s] := MISSING;
    rx_asked[s] := false;
  endfor;
  rx_top := 0;
  undefine rx_latest;
  undefine shown_write;

  restarts_left := RESTARTS;
  writes_left := WRITES;
  others_left := OTHERS;
  drops_left := DROPS;
  nacks_left := NACKS;
end;

-- RESTART
-- rst_n or a BIST run; a frame on tx_d is cut short and still reaches the host
rule "chip restarts"
  restarts_left > 0
==>
begin
  if transmit.mode != IDLE & link_count < LINK_DEPTH then
    link[link_count].seq := transmit.seq;
    link[link_count].packet := transmit.packet;
    link[link_count].replay := (transmit.mode = REPLAY);
    link[link_count].cut := true;
    link_count := link_count + 1;
  endif;
  cover "restart while SESSION is still 0 after a restart" session = 0 & restarts_left < RESTARTS;
  chip_reset();
  restarts_left := restarts_left - 1;
  if SEEDED_BUG = 6 then
    restarted := true;
  endif;
  clean := true;
end;

-- CODER
-- The picture does not change, so a tile is chosen only when the table marks it unsent.
rule "tile chosen"
  video & !tile_full & table_state = UNSENT
==>
begin
  table_state := SENT;
  tile_full := true;
end;

rule "another packet is ready"
  others_left > 0 & !other_full
==>
begin
  other_full := true;
  others_left := others_left - 1;
end;

-- WRITER
rule "writer takes a lost answer"
  !writer.busy & lost_full & room()
==>
begin
  take(LOST);
  writer.packet.lost := lost_seq;
  writer.packet.open := lost_open;
  lost_full := false;
  undefine lost_seq;
  undefine lost_open;
end;

rule "writer takes an acknowledgement"
  !writer.busy & !lost_full & ack_full & room()
==>
begin
  if ack_due then
    ack_seq := next;
    ack_due := false;
  endif;
  take(ACK);
  ack_full := false;
end;

rule "writer takes another packet"
  !writer.busy & !lost_full & !ack_full & other_full & room()
==>
begin
  take(OTHER);
  other_full := false;
end;

rule "writer takes a tile"
  !writer.busy & !lost_full & !ack_full & !other_full & tile_full & room()
==>
begin
  take(TILE);
  tile_full := false;
end;

-- the word with bytes 48 to 55 takes SESSION as it stands
rule "writer writes the header"
  writer.busy
==>
begin
  cover "packet numbered at the floor carries the new value" !isundefined(floor) & writer.seq = floor & write != 0 & ack_due;
  writer.packet.value := session;
  writer.packet.write := write;
  ring[writer.seq] := writer.packet;
  undefine writer;
  writer.busy := false;
end;

-- REQUESTS
procedure pop_request();
begin
  for i : 0..REQUEST_DEPTH-1 do
    if i < REQUEST_DEPTH - 1 then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

rule "chip takes a SESSION write"
  request_count > 0 & requests[0].kind = WRITE & !ack_full
==>
begin
  session := requests[0].value;
  if SEEDED_BUG = 3 then
    session_copy := requests[0].value;
  endif;
  write := requests[0].write;
  if SEEDED_BUG != 1 then
    if writer.busy then
      floor := writer.seq;
    else
      floor := next;
    endif;
  endif;
  for i : 0..NACK_DEPTH-1 do
    if i < nack_count then
      nacks[i].stale := true;
    endif;
  endfor;
  if SEEDED_BUG != 4 then
    sweep();
  endif;
  video := true;
  ack_full := true;
  ack_due := true;
  undefine ack_seq;
  clean := true;
  pop_request();
end;

rule "chip takes a NACK"
  request_count > 0 & requests[0].kind = NACK
==>
begin
  if !accepted(requests[0].value) then
    cover "NACK of another session dropped" requests[0].value != session;
    cover "NACK dropped while SESSION is 0" session = 0;
  elsif nack_count = NACK_DEPTH then
    cover "NACK dropped at a full queue" true;
  else
    nacks[nack_count].seq := requests[0].seq;
    nacks[nack_count].stale := false;
    nacks[nack_count].write := requests[0].write;
    nack_count := nack_count + 1;
  endif;
  pop_request();
end;

rule "link reset drops a NACK being received"
  drops_left > 0 & request_count > 0 & requests[0].kind = NACK
==>
begin
  pop_request();
  drops_left := drops_left - 1;
end;

-- TRANSMIT
procedure pop_nack();
begin
  for i : 0..NACK_DEPTH-1 do
    if i < NACK_DEPTH - 1 then
      nacks[i] := nacks[i + 1];
    endif;
  endfor;
  undefine nacks[NACK_DEPTH - 1];
  nack_count := nack_count - 1;
end;

rule "replay or lost answer decided"
  transmit.mode = IDLE & nack_count > 0 & (!head_needs_lost() | !lost_full)
==>
var s : seq_t;
begin
  s := nacks[0].seq;
  if !head_needs_lost() then
    assert ring[s].write = nacks[0].write "NACK answered by a replay of another session's packet";
    transmit.mode := REPLAY;
    transmit.seq := s;
    transmit.packet := ring[s];
  else
    cover "NACK taken before a write and looked up after it" nacks[0].stale;
    cover "lost answer for a number at the floor that carries the new value"
      !nacks[0].stale & replayable(s) & ring[s].write = write & write != 0;
    lost_full := true;
    lost_seq := s;
    lost_open := open(s);
    sweep();
  endif;
  pop_nack();
end;

rule "first transmission starts"
  transmit.mode = IDLE & sent < next & !(writer.busy & writer.seq = sent)
  & (nack_count = 0 | (head_needs_lost() & lost_full))
==>
begin
  transmit.mode := NEW;
  transmit.seq := sent;
  transmit.packet := ring[sent];
end;

rule "frame ends"
  transmit.mode != IDLE & link_count < LINK_DEPTH
==>
begin
  link[link_count].seq := transmit.seq;
  link[link_count].packet := transmit.packet;
  link[link_count].replay := (transmit.mode = REPLAY);
  link[link_count].cut := false;
  link_count := link_count + 1;
  if transmit.mode = NEW then
    sent := sent + 1;
  endif;
  undefine transmit;
  transmit.mode := IDLE;
end;

-- WIRE
procedure shift_link();
begin
  for i : 0..LINK_DEPTH-1 do
    if i < LINK_DEPTH - 1 then
      link[i] := link[i + 1];
    endif;
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

rule "wire drops a frame"
  link_count > 0 & drops_left > 0
==>
begin
  shift_link();
  drops_left := drops_left - 1;
  clean := false;
end;

-- RECEIVER
rule "host takes a frame"
  link_count > 0
==>
var m : message_t;
begin
  m := link[0];
  shift_link();

  -- a frame shorter than its IPv4 total length
  if m.cut then
    return;
  endif;

  if pending != 0 & m.packet.value = pending then
    cover "host switches on a packet numbered before the acknowledgement" m.packet.kind != ACK;
    become_current(pending, pending_write);
  endif;
  if current = 0 | m.packet.value != current then
    return;
  endif;
  assert m.packet.write = current_write "packet carrying S is from another session";

  if m.replay then
    assert rx_asked[m.seq] "replay that was not asked for";
  else
    assert m.seq >= rx_top "first transmissions out of order";
    rx_top := m.seq + 1;
  endif;

  if rx_state[m.seq] != RECEIVED then
    if m.packet.kind = TILE then
      if isundefined(rx_latest) | m.seq > rx_latest then
        assert isundefined(shown_write) | shown_write <= m.packet.write "tile of an older session shown over a newer one";
        rx_latest := m.seq;
        shown_write := m.packet.write;
      endif;
    elsif m.packet.kind = LOST then
      if rx_asked[m.packet.lost] & rx_state[m.packet.lost] = MISSING then
        assert m.packet.open != current_write "lost answer under S for a number still replayable";
        rx_state[m.packet.lost] := GIVEN_UP;
      endif;
    endif;
  endif;
  rx_state[m.seq] := RECEIVED;
end;

-- HOST REQUESTS
ruleset v : value_t do
  rule "host writes SESSION"
    writes_left > 0 & request_count < REQUEST_DEPTH & allowed(v)
  ==>
  var w : write_t;
  begin
    w := WRITES - writes_left + 1;
    requests[request_count].kind := WRITE;
    requests[request_count].value := v;
    requests[request_count].write := w;
    request_count := request_count + 1;
    writes_left := writes_left - 1;
    if SEEDED_BUG = 6 then
      last_written := v;
      restarted := false;
    endif;
    if SEEDED_BUG = 5 then
      become_current(v, w);
    else
      pending := v;
      pending_write := w;
      used[v] := true;
    endif;
  end;
end;

ruleset s : seq_t do
  rule "host sends a NACK"
    current != 0 & nacks_left > 0 & request_count < REQUEST_DEPTH & s < rx_top & rx_state[s] = MISSING
  ==>
  begin
    requests[request_count].kind := NACK;
    requests[request_count].value := current;
    requests[request_count].seq := s;
    requests[request_count].write := current_write;
    request_count := request_count + 1;
    rx_asked[s] := true;
    nacks_left := nacks_left - 1;
  end;
end;

rule "run rests"
  quiet() | numbers_used()
==>
begin
end;

-- PROPERTIES
invariant "receiver shows the chip's latest picture once traffic settles"
  (quiet() & clean & video) ->
    (current = session & current_write = write & !isundefined(shown_write) & shown_write = write);

cover "restart cuts a frame"
  link_count > 0 & link[0].cut;

cover "settled after every restart and every write"
  quiet() & clean & video & restarts_left = 0 & writes_left = 0 & current = session;
