const
  PORTS: 2;
  PACKETS: 2;                   -- injected per port
  MAX_LEN: 2;                   -- data words, one bit of the start choice
  QUEUE_WORDS: 7;               -- egress ring
  ROOM: MAX_LEN + 3;            -- room check, packet without its CRC
  SEQ_MOD: 4;                   -- sequence numbers wrap
  CONFIGS: 2;                   -- configuration transfers after reset
  UP_WORDS: MAX_LEN + 2;        -- address, data and the next header
  LOG_SIZE: PORTS * PACKETS;

type
  port_t: 0..PORTS-1;
  len_t: 1..MAX_LEN;
  index_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  stamp_t: 0..SEQ_MOD-1;
  credit_t: 0..QUEUE_WORDS;
  log_t: 0..LOG_SIZE;
  mask_t: array [port_t] of boolean;
  kind_t: enum { HEADER, SEQUENCE, ADDRESS, DATA };

  -- The origin and index name the packet, so a misplaced word is seen.
  -- The header's source field is separate and is written by the sequencer.
  word_t: record
    kind: kind_t;
    origin: port_t;
    index: index_t;
    len: len_t;
    source: port_t;
    offset: 0..MAX_LEN-1;
    stamp: stamp_t;
  end;

  up_t: record                  -- hd stream, port to sequencer
    count: 0..UP_WORDS;
    word: array [0..UP_WORDS-1] of word_t;
  end;

  ring_t: record                -- egress SRAM
    count: 0..QUEUE_WORDS;
    word: array [0..QUEUE_WORDS-1] of word_t;
  end;

  entry_t: record               -- one sequenced packet
    origin: port_t;
    index: index_t;
    len: len_t;
    stamp: stamp_t;
    wen: mask_t;
  end;

var
  -- INGRESS
  popped: array [port_t] of count_t;
  queued_len: array [port_t] of array [index_t] of len_t;
  head: array [port_t] of enum { EMPTY, SHOWN, STREAMING };
  stream_pos: array [port_t] of 0..MAX_LEN;
  up: array [port_t] of up_t;
  grant: array [port_t] of boolean;

  -- SEQUENCER
  config_landed: boolean;
  enable: mask_t;
  config_sent: 0..CONFIGS;
  config_busy: boolean;
  config_value: mask_t;
  busy: boolean;
  chosen: port_t;
  remaining: 0..MAX_LEN+1;
  wen: mask_t;
  last: port_t;
  counter: stamp_t;
  head_valid: mask_t;
  head_word: array [port_t] of word_t;
  credit: array [port_t] of credit_t;

  -- EGRESS
  sram: array [port_t] of ring_t;
  log: array [0..LOG_SIZE-1] of entry_t;
  logged: log_t;
  tx_entry: array [port_t] of log_t;
  tx_pos: array [port_t] of 0..MAX_LEN+2;


-- WORDS

function make_word(kind: kind_t; origin: port_t; index: index_t; len: len_t;
                   offset: 0..MAX_LEN-1; stamp: stamp_t): word_t;
var w: word_t;
begin
  w.kind := kind;
  w.origin := origin;
  w.index := index;
  w.len := len;
  w.source := 0;
  w.offset := offset;
  w.stamp := stamp;
  return w;
end;

procedure up_push(p: port_t; w: word_t);
begin
  assert up[p].count < UP_WORDS "hd stream overflow";
  up[p].word[up[p].count] := w;
  up[p].count := up[p].count + 1;
end;

procedure up_pop(p: port_t);
begin
  for i := 0 to UP_WORDS - 2 do
    up[p].word[i] := up[p].word[i + 1];
  end;
  undefine up[p].word[UP_WORDS - 1];
  up[p].count := up[p].count - 1;
end;

procedure ring_push(var r: ring_t; w: word_t);
begin
  if r.count = QUEUE_WORDS then
    error "egress SRAM written while full";
  end;
  r.word[r.count] := w;
  r.count := r.count + 1;
end;

procedure ring_pop(var r: ring_t);
begin
  for i := 0 to QUEUE_WORDS - 2 do
    r.word[i] := r.word[i + 1];
  end;
  undefine r.word[QUEUE_WORDS - 1];
  r.count := r.count - 1;
end;

procedure broadcast(w: word_t);
begin
  for q: port_t do
    if wen[q] then
      ring_push(sram[q], w);
    end;
  end;
end;

-- Round-robin from the port after the last one chosen.
function pick(): port_t;
var p: port_t;
begin
  for step := 1 to PORTS do
    p := (last + step) % PORTS;
    if head_valid[p] & enable[p] then
      return p;
    end;
  end;
  error "pick without a valid enabled head";
  return last;
end;

function any_candidate(): boolean;
begin
  return exists p: port_t do head_valid[p] & enable[p] end;
end;

function room(): boolean;
begin
  return forall p: port_t do !enable[p] | credit[p] >= ROOM end;
end;

function expected_word(p: port_t): word_t;
var e: entry_t;
var w: word_t;
begin
  e := log[tx_entry[p]];
  if tx_pos[p] = 0 then
    w := make_word(HEADER, e.origin, e.index, e.len, 0, 0);
    w.source := e.origin;
  elsif tx_pos[p] = 1 then
    w := make_word(SEQUENCE, 0, 0, 1, 0, e.stamp);
  elsif tx_pos[p] = 2 then
    w := make_word(ADDRESS, e.origin, e.index, e.len, 0, 0);
  else
    w := make_word(DATA, e.origin, e.index, e.len, tx_pos[p] - 3, 0);
  end;
  return w;
end;

function done(): boolean;
begin
  return !busy & !config_busy
       & (forall p: port_t do
            up[p].count = 0 & !grant[p]
            & sram[p].count = 0
            & credit[p] = QUEUE_WORDS
            & (!enable[p] | popped[p] = PACKETS)
          end);
end;


-- CONFIGURATION

ruleset value: 0..(1 << PORTS) - 1 do
  rule "fabric sends configuration"
    !config_busy & config_sent < CONFIGS
  ==>
  begin
    for p: port_t do
      config_value[p] := ((value >> p) & 1) = 1;
    end;
    config_busy := true;
    config_sent := config_sent + 1;
  end;
end;

rule "configuration lands in the core"
  config_busy
==>
begin
  enable := config_value;
  undefine config_value;
  config_busy := false;
  config_landed := true;
end;


-- INGRESS PORT

ruleset p: port_t do
  rule "port shows its head"
    head[p] = EMPTY & popped[p] < PACKETS
  ==>
  begin
    up_push(p, make_word(HEADER, p, popped[p], queued_len[p][popped[p]], 0, 0));
    head[p] := SHOWN;
  end;

  rule "port takes the grant"
    grant[p]
  ==>
  begin
    if head[p] != SHOWN then
      error "grant to a port that shows no head";
    end;
    grant[p] := false;
    head[p] := STREAMING;
    stream_pos[p] := 0;
  end;

  rule "port streams a word"
    head[p] = STREAMING
  ==>
  var len: len_t;
  begin
    len := queued_len[p][popped[p]];
    if stream_pos[p] = 0 then
      up_push(p, make_word(ADDRESS, p, popped[p], len, 0, 0));
    else
      up_push(p, make_word(DATA, p, popped[p], len, stream_pos[p] - 1, 0));
    end;
    if stream_pos[p] = len then
      undefine queued_len[p][popped[p]];
      popped[p] := popped[p] + 1;
      head[p] := EMPTY;
      undefine stream_pos[p];
    else
      stream_pos[p] := stream_pos[p] + 1;
    end;
  end;
end;


-- SEQUENCER

ruleset p: port_t do
  rule "sequencer receives from the port"
    up[p].count > 0
  ==>
  var w: word_t;
  begin
    w := up[p].word[0];
    up_pop(p);
    if w.kind = HEADER then
      if head_valid[p] then
        error "header while the port's head is already shown";
      end;
      head_valid[p] := true;
      head_word[p] := w;
    else
      if !busy | chosen != p | remaining = 0 then
        error "stream word the sequencer does not expect";
      end;
      broadcast(w);
      remaining := remaining - 1;
      if remaining = 0 then
        busy := false;
        undefine chosen;
        undefine remaining;
        undefine wen;
      end;
    end;
  end;

end;

rule "sequencer decides"
  !busy & config_landed & any_candidate() & room()
==>
var p: port_t;
var w: word_t;
var e: entry_t;
begin
  p := pick();
  w := head_word[p];
  if w.index != popped[p] then
    error "source order broken";
  end;
  w.source := p;
  head_valid[p] := false;
  undefine head_word[p];
  grant[p] := true;

  busy := true;
  chosen := p;
  remaining := w.len + 1;
  wen := enable;
  last := p;
  for q: port_t do
    if wen[q] then
      credit[q] := credit[q] - (w.len + 3);
    end;
  end;

  e.origin := p;
  e.index := w.index;
  e.len := w.len;
  e.stamp := counter;
  e.wen := wen;
  log[logged] := e;
  logged := logged + 1;

  broadcast(w);
  broadcast(make_word(SEQUENCE, 0, 0, 1, 0, counter));
  counter := (counter + 1) % SEQ_MOD;
end;


-- EGRESS PORT

ruleset p: port_t do
  -- Entries that were decided while this port was disabled are skipped.
  rule "framer sends a word"
    sram[p].count > 0
  ==>
  var w: word_t;
  begin
    w := sram[p].word[0];
    ring_pop(sram[p]);
    if credit[p] = QUEUE_WORDS then
      error "credit return above the queue size";
    end;
    credit[p] := credit[p] + 1;

    if tx_pos[p] = 0 then
      while tx_entry[p] < logged & !log[tx_entry[p]].wen[p] do
        tx_entry[p] := tx_entry[p] + 1;
      end;
      if tx_entry[p] = logged then
        error "egress word outside every sequenced packet";
      end;
    end;
    if w != expected_word(p) then
      error "egress word differs from the sequenced packet";
    end;
    if tx_pos[p] = log[tx_entry[p]].len + 2 then
      tx_pos[p] := 0;
      tx_entry[p] := tx_entry[p] + 1;
    else
      tx_pos[p] := tx_pos[p] + 1;
    end;
  end;
end;


-- FINISHED

rule "every packet delivered"
  done()
==>
begin
end;


-- RESET

-- Every packet is in its ingress queue from the start, with its length taken
-- from one bit of the choice.
ruleset choice: 0..(1 << LOG_SIZE) - 1 do
startstate
begin
  for p: port_t do
    popped[p] := 0;
    for i: index_t do
      queued_len[p][i] := 1 + ((choice >> (p * PACKETS + i)) & 1);
    end;
    head[p] := EMPTY;
    undefine stream_pos[p];
    up[p].count := 0;
    for i := 0 to UP_WORDS - 1 do
      undefine up[p].word[i];
    end;
    grant[p] := false;
    enable[p] := false;
    head_valid[p] := false;
    undefine head_word[p];
    credit[p] := QUEUE_WORDS;
    sram[p].count := 0;
    for i := 0 to QUEUE_WORDS - 1 do
      undefine sram[p].word[i];
    end;
    tx_entry[p] := 0;
    tx_pos[p] := 0;
  end;
  config_landed := false;
  config_sent := 0;
  config_busy := false;
  undefine config_value;
  busy := false;
  undefine chosen;
  undefine remaining;
  undefine wen;
  last := PORTS - 1;
  counter := 0;
  for i := 0 to LOG_SIZE - 1 do
    undefine log[i];
  end;
  logged := 0;
end;
end;


-- PROPERTIES

invariant "one packet granted at a time"
  (forall p: port_t do
     forall q: port_t do
       p = q | !(grant[p] | head[p] = STREAMING) | !(grant[q] | head[q] = STREAMING)
     end
   end);

invariant "credits cover every word in flight"
  (forall p: port_t do
     credit[p] + sram[p].count
       + (busy & wen[p] ? remaining : 0) = QUEUE_WORDS
   end);

liveness "every packet is delivered"
  done();
