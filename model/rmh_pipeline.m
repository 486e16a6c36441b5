const
  PORTS: 2;
  PACKETS: 2;                   -- arriving per port
  MAX_LEN: 2;                   -- data words, one bit of the start choice
  QUEUE_WORDS: 6;               -- egress ring
  ROOM: MAX_LEN + 3;            -- room check, packet without its CRC
  SEQ_MOD: 4;                   -- sequence numbers wrap
  ENABLE_CHANGES: 1;
  OUT_WORDS: 3;                 -- tx register and two-word skid
  LOG_SIZE: PORTS * PACKETS;

type
  port_t: 0..PORTS-1;
  len_t: 1..MAX_LEN;
  index_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  stamp_t: 0..SEQ_MOD-1;
  credit_t: 0..QUEUE_WORDS;
  address_t: 0..QUEUE_WORDS-1;
  log_t: 0..LOG_SIZE;
  mask_t: array [port_t] of boolean;
  kind_t: enum { HEADER, SEQUENCE, ADDRESS, DATA, CRC };

  word_t: record
    kind: kind_t;
    origin: port_t;
    index: index_t;
    len: len_t;
    source: port_t;
    offset: 0..MAX_LEN-1;
    stamp: stamp_t;
  end;

  slot_t: record
    valid: boolean;
    word: word_t;
  end;

  entry_t: record
    origin: port_t;
    index: index_t;
    len: len_t;
    stamp: stamp_t;
    wen: mask_t;
  end;

var
  -- TOP
  enable: mask_t;
  changes: 0..ENABLE_CHANGES;
  busy: boolean;
  phase: 0..MAX_LEN+2;          -- edges since the decision
  chosen: port_t;
  chosen_len: len_t;
  stamp: stamp_t;
  last: port_t;
  counter: stamp_t;
  gnt: mask_t;
  bc: slot_t;
  bc_wen: mask_t;
  lower: mask_t;                -- lowering due on the next edge
  lower_len: len_t;
  credit: array [port_t] of credit_t;

  -- INGRESS
  lengths: array [port_t] of array [index_t] of len_t;
  arrived: array [port_t] of count_t;
  popped: array [port_t] of count_t;
  hd: array [port_t] of slot_t;
  hd_pos: array [port_t] of 0..MAX_LEN+1;   -- 0 header, 1 address, k + 2 data k

  -- EGRESS
  bc_in: array [port_t] of slot_t;
  write_reg: array [port_t] of slot_t;
  sram: array [port_t] of array [address_t] of word_t;
  write_ptr: array [port_t] of address_t;
  read_ptr: array [port_t] of address_t;
  stored: array [port_t] of credit_t;
  read_data: array [port_t] of slot_t;
  out: array [port_t] of array [0..OUT_WORDS-1] of word_t;
  out_count: array [port_t] of 0..OUT_WORDS;
  frame_left: array [port_t] of 0..MAX_LEN+2;
  crc_due: array [port_t] of boolean;
  cr: mask_t;

  -- REFERENCE
  log: array [0..LOG_SIZE-1] of entry_t;
  logged: log_t;
  tx_entry: array [port_t] of log_t;
  tx_pos: array [port_t] of 0..MAX_LEN+3;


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

function header_of(p: port_t; i: index_t): word_t;
begin
  return make_word(HEADER, p, i, lengths[p][i], 0, 0);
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
  elsif tx_pos[p] <= e.len + 2 then
    w := make_word(DATA, e.origin, e.index, e.len, tx_pos[p] - 3, 0);
  else
    w := make_word(CRC, 0, 0, 1, 0, 0);
  end;
  return w;
end;

-- Round-robin from the port after the last one chosen.
function pick(): port_t;
var p: port_t;
begin
  for step := 1 to PORTS do
    p := (last + step) % PORTS;
    if hd[p].valid & enable[p] then
      return p;
    end;
  end;
  error "pick without a valid enabled head";
  return last;
end;

function decide(): boolean;
begin
  return !busy
       & (exists p: port_t do hd[p].valid & enable[p] end)
       & (forall p: port_t do !enable[p] | credit[p] >= ROOM end);
end;

function done(): boolean;
begin
  return !busy & !bc.valid
       & (forall p: port_t do
            arrived[p] = PACKETS
            & (!enable[p] | popped[p] = PACKETS)
            & hd_pos[p] = 0 & !gnt[p] & !lower[p] & !cr[p]
            & !bc_in[p].valid & !write_reg[p].valid & stored[p] = 0
            & !read_data[p].valid & out_count[p] = 0 & !crc_due[p]
            & credit[p] = QUEUE_WORDS
          end);
end;


-- EGRESS FRAMER

-- Sends the tx word if the PCS takes it, then moves the read data into the
-- skid and reads the SRAM if the skid will still have a free place.
procedure framer(p: port_t; ready: boolean);
var w: word_t;
var read: boolean;
var address: address_t;
begin
  if ready & (crc_due[p] | out_count[p] > 0) then
    if crc_due[p] then
      w := make_word(CRC, 0, 0, 1, 0, 0);
      crc_due[p] := false;
    else
      w := out[p][0];
      for i := 0 to OUT_WORDS - 2 do
        out[p][i] := out[p][i + 1];
      end;
      undefine out[p][OUT_WORDS - 1];
      out_count[p] := out_count[p] - 1;
      if w.kind = HEADER then
        frame_left[p] := w.len + 2;
      else
        frame_left[p] := frame_left[p] - 1;
      end;
      if frame_left[p] = 0 then
        crc_due[p] := true;
        undefine frame_left[p];
      end;
    end;

    if tx_pos[p] = 0 then
      while tx_entry[p] < logged & !log[tx_entry[p]].wen[p] do
        tx_entry[p] := tx_entry[p] + 1;
      end;
      if tx_entry[p] = logged then
        error "tx word outside every sequenced packet";
      end;
    end;
    if w != expected_word(p) then
      error "tx word differs from the sequenced packet";
    end;
    if tx_pos[p] = log[tx_entry[p]].len + 3 then
      tx_pos[p] := 0;
      tx_entry[p] := tx_entry[p] + 1;
    else
      tx_pos[p] := tx_pos[p] + 1;
    end;
  end;

  read := stored[p] > 0 & out_count[p] + (read_data[p].valid ? 1 : 0) <= OUT_WORDS - 1;

  if read_data[p].valid then
    out[p][out_count[p]] := read_data[p].word;
    out_count[p] := out_count[p] + 1;
  end;

  -- The framer only reads a word written on an earlier edge, because the
  -- macro has no collision handling.
  if read then
    address := read_ptr[p];
    if write_reg[p].valid & write_ptr[p] = address then
      error "SRAM word read in the cycle it is written";
    end;
    read_data[p].valid := true;
    read_data[p].word := sram[p][address];
    undefine sram[p][address];
    read_ptr[p] := (address + 1) % QUEUE_WORDS;
    stored[p] := stored[p] - 1;
    cr[p] := true;
  else
    read_data[p].valid := false;
    undefine read_data[p].word;
    cr[p] := false;
  end;
end;


-- ONE CLOCK EDGE

-- Only the last port sees tx_ready low, which keeps the run short.
ruleset ready_last: boolean;
        arrive_bits: 0..(1 << PORTS) - 1;
        enable_bits: 0..(1 << PORTS) do
  rule "clk_core edge"
    (forall p: port_t do ((arrive_bits >> p) & 1) = 0 | arrived[p] < PACKETS end)
    & (enable_bits = (1 << PORTS) | changes < ENABLE_CHANGES)
  ==>
  var now_bc: slot_t;
  var now_bc_wen: mask_t;
  var now_gnt: mask_t;
  var now_hd: array [port_t] of slot_t;
  var now_cr: mask_t;
  var p: port_t;
  var w: word_t;
  var e: entry_t;
  begin
    now_bc := bc;
    now_bc_wen := bc_wen;
    now_gnt := gnt;
    now_hd := hd;
    now_cr := cr;

    -- credit counters
    for q: port_t do
      if lower[q] then
        assert credit[q] >= lower_len + 3 "credit counter below zero";
        credit[q] := credit[q] - (lower_len + 3);
      end;
      if now_cr[q] then
        assert credit[q] < QUEUE_WORDS "credit return above the queue size";
        credit[q] := credit[q] + 1;
      end;
      lower[q] := false;
    end;
    undefine lower_len;

    -- decision and broadcast register
    if decide() then
      p := pick();
      w := hd[p].word;
      if w.kind != HEADER | w.origin != p | w.index != popped[p] then
        error "decision on a word that is not the port's next header";
      end;
      w.source := p;
      bc.valid := true;
      bc.word := w;
      bc_wen := enable;
      lower := enable;
      lower_len := w.len;
      gnt[p] := true;
      busy := true;
      phase := 0;
      chosen := p;
      chosen_len := w.len;
      stamp := counter;
      counter := (counter + 1) % SEQ_MOD;
      last := p;

      e.origin := p;
      e.index := w.index;
      e.len := w.len;
      e.stamp := stamp;
      e.wen := enable;
      log[logged] := e;
      logged := logged + 1;
    elsif busy then
      phase := phase + 1;
      gnt[chosen] := false;
      bc.valid := true;
      if phase = 1 then
        bc.word := make_word(SEQUENCE, 0, 0, 1, 0, stamp);
      else
        bc.word := now_hd[chosen].word;
      end;
      if phase = chosen_len + 2 then
        busy := false;
        undefine phase;
        undefine chosen;
        undefine chosen_len;
        undefine stamp;
      end;
    else
      bc.valid := false;
      undefine bc.word;
      for q: port_t do
        bc_wen[q] := false;
      end;
    end;

    -- head registers
    for q: port_t do
      if now_gnt[q] then
        assert hd_pos[q] = 0 & now_hd[q].valid "grant to a port that shows no head";
        hd[q].valid := false;
        hd[q].word := make_word(ADDRESS, q, popped[q], lengths[q][popped[q]], 0, 0);
        hd_pos[q] := 1;
      elsif hd_pos[q] > 0 & hd_pos[q] < lengths[q][popped[q]] + 1 then
        hd[q].word := make_word(DATA, q, popped[q], lengths[q][popped[q]], hd_pos[q] - 1, 0);
        hd_pos[q] := hd_pos[q] + 1;
      elsif hd_pos[q] > 0 then
        popped[q] := popped[q] + 1;
        hd_pos[q] := 0;
        if popped[q] < arrived[q] then
          hd[q].valid := true;
          hd[q].word := header_of(q, popped[q]);
        else
          hd[q].valid := false;
          undefine hd[q].word;
        end;
      elsif !now_hd[q].valid & popped[q] < arrived[q] then
        hd[q].valid := true;
        hd[q].word := header_of(q, popped[q]);
      end;
    end;

    -- egress SRAM, framer and write pipeline
    for q: port_t do
      framer(q, q != PORTS - 1 | ready_last);
    end;

    for q: port_t do
      if write_reg[q].valid then
        if stored[q] = QUEUE_WORDS then
          error "egress SRAM written while full";
        end;
        sram[q][write_ptr[q]] := write_reg[q].word;
        write_ptr[q] := (write_ptr[q] + 1) % QUEUE_WORDS;
        stored[q] := stored[q] + 1;
      end;
      write_reg[q] := bc_in[q];
      bc_in[q].valid := now_bc.valid & now_bc_wen[q];
      if bc_in[q].valid then
        bc_in[q].word := now_bc.word;
      else
        undefine bc_in[q].word;
      end;
    end;

    -- arrivals and configuration
    for q: port_t do
      if ((arrive_bits >> q) & 1) = 1 then
        arrived[q] := arrived[q] + 1;
      end;
    end;
    if enable_bits < (1 << PORTS) then
      for q: port_t do
        enable[q] := ((enable_bits >> q) & 1) = 1;
      end;
      changes := changes + 1;
    end;
  end;
end;


-- RESET

ruleset choice: 0..(1 << LOG_SIZE) - 1 do
startstate
begin
  for p: port_t do
    for i: index_t do
      lengths[p][i] := 1 + ((choice >> (p * PACKETS + i)) & 1);
    end;
    enable[p] := true;
    gnt[p] := false;
    bc_wen[p] := false;
    lower[p] := false;
    credit[p] := QUEUE_WORDS;
    arrived[p] := 0;
    popped[p] := 0;
    hd[p].valid := false;
    undefine hd[p].word;
    hd_pos[p] := 0;
    bc_in[p].valid := false;
    undefine bc_in[p].word;
    write_reg[p].valid := false;
    undefine write_reg[p].word;
    for a: address_t do
      undefine sram[p][a];
    end;
    write_ptr[p] := 0;
    read_ptr[p] := 0;
    stored[p] := 0;
    read_data[p].valid := false;
    undefine read_data[p].word;
    for i := 0 to OUT_WORDS - 1 do
      undefine out[p][i];
    end;
    out_count[p] := 0;
    undefine frame_left[p];
    crc_due[p] := false;
    cr[p] := false;
    tx_entry[p] := 0;
    tx_pos[p] := 0;
  end;
  changes := 0;
  busy := false;
  undefine phase;
  undefine chosen;
  undefine chosen_len;
  undefine stamp;
  last := PORTS - 1;
  counter := 0;
  bc.valid := false;
  undefine bc.word;
  undefine lower_len;
  for i := 0 to LOG_SIZE - 1 do
    undefine log[i];
  end;
  logged := 0;
end;
end;


-- PROPERTIES

invariant "one grant at a time"
  (forall p: port_t do
     forall q: port_t do
       p = q | !gnt[p] | !gnt[q]
     end
   end);

invariant "a head streams only for the chosen packet"
  (forall p: port_t do
     hd_pos[p] = 0 | (busy & chosen = p)
     | (!busy & hd_pos[p] = lengths[p][popped[p]] + 1)
   end);

liveness "every packet is delivered"
  done();
