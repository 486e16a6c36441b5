// Reference model of the hub's packets, global order and statistics.
package rmh_ref_model;

  typedef logic [31:0] word_t;

  // INTERFACE CONSTANTS
  localparam int PORTS = 8;
  localparam int MAX_LENGTH = 16;
  localparam int MAX_EGRESS_WORDS = MAX_LENGTH + 4;

  localparam logic [11:0] ADDR_ENABLE   = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_THRESH   = 12'h020;
  localparam logic [11:0] ADDR_RX_GOOD  = 12'h100;
  localparam logic [11:0] ADDR_RX_CRC   = 12'h120;
  localparam logic [11:0] ADDR_RX_LEN   = 12'h140;
  localparam logic [11:0] ADDR_TX_SENT  = 12'h160;
  localparam logic [11:0] ADDR_STALLS   = 12'h180;
  localparam logic [11:0] ADDR_SEQUENCE = 12'h184;

  function automatic logic [11:0] port_addr(logic [11:0] base, int port);
    return base + 12'(4 * port);
  endfunction

  localparam int DESC_DEPTH = rmh_pkg::DESC_DEPTH;
  localparam int WORD_THRESHOLD_RESET = 384;
  localparam int DESC_THRESHOLD_RESET = DESC_DEPTH * 3 / 4;
  localparam word_t THRESH_RESET = {10'd0, 6'(DESC_THRESHOLD_RESET), 6'd0, 10'(WORD_THRESHOLD_RESET)};
  localparam word_t THRESH_MASK  = {10'd0, 6'h3f, 6'd0, 10'h3ff};

  // AHB-LITE
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABANDONED} response_t;

  // ERROR REPORTING
  int unsigned errors = 0;
  int unsigned max_printed = 25;

  function automatic void fail(string message);
    errors++;
    if (errors <= max_printed)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  // Outputs are judged only once the first reset has acted.
  bit checks_armed = 1'b0;

  // Inputs change this long after the clock edge that they follow.
  real drive_delay_ns = 1.0;

  // STIMULUS RANDOM NUMBERS
  // A generator of our own keeps stimulus identical in every simulator.
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e3779b97f4a7c15 ^ {32'h5851f42d, seed};
    for (int i = 0; i < 8; i++)
      void'(random_word());
  endfunction

  function automatic word_t random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % word_t'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // CRC-32
  // IEEE 802.3, bytes of each word from the least significant up, bits least significant first.
  function automatic word_t crc32(word_t words[$], int count);
    word_t crc;
    crc = 32'hffffffff;
    for (int w = 0; w < count; w++) begin
      for (int b = 0; b < 4; b++) begin
        crc ^= {24'd0, words[w][8*b +: 8]};
        for (int k = 0; k < 8; k++)
          crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic void crc_self_test();
    word_t text[$];
    word_t packet[$];
    text = '{32'h34333231, 32'h38373635};
    packet = '{32'h00010004, 32'h00001000, 32'd1, 32'd2, 32'd3, 32'd4};
    if (crc32(text, 2) != 32'h9ae0daaf)
      fail($sformatf("CRC model gives %08h for the text check value", crc32(text, 2)));
    if (crc32(packet, 6) != 32'h8d13940f)
      fail($sformatf("CRC model gives %08h for the packet check value", crc32(packet, 6)));
  endfunction

  // FRAMES FOR THE PCS SOURCES
  class frame;
    word_t words[$];
    bit    lasts[$];

    function void add(word_t word, bit last);
      words.push_back(word);
      lasts.push_back(last);
    endfunction
  endclass

  typedef enum int {GOOD, BAD_CRC, LENGTH_ZERO, LENGTH_HIGH, EARLY_LAST, LATE_LAST, NO_END,
                    HEADER_LAST, EARLY_CRC_OK} frame_kind_t;

  function automatic word_t random_header(int length);
    word_t header;
    header = random_word();
    header[4:0] = length[4:0];
    return header;
  endfunction

  // A BAD_CRC frame flips bit flip_bit of its CRC word, or a random bit.
  function automatic frame make_frame(frame_kind_t kind, int length, int flip_bit = -1);
    frame f;
    word_t body[$];
    int count;
    f = new();
    if (kind == LENGTH_ZERO)
      length = 0;
    else if (kind == LENGTH_HIGH)
      length = random_range(17, 31);
    body.push_back(random_header(length));
    body.push_back(random_word());
    count = (kind == LENGTH_ZERO || kind == LENGTH_HIGH) ? random_range(1, 16) : length;
    for (int i = 0; i < count; i++)
      body.push_back(random_word());
    body.push_back(crc32(body, body.size()));
    if (kind == BAD_CRC) begin
      int bit_index;
      bit_index = flip_bit >= 0 ? flip_bit : random_range(0, 31);
      body[body.size() - 1][bit_index] = !body[body.size() - 1][bit_index];
    end
    case (kind)
      EARLY_LAST, EARLY_CRC_OK: begin
        int cut;
        cut = random_range(1, length + 1);
        // A correct CRC in the wrong place, since a length error takes precedence.
        if (kind == EARLY_CRC_OK)
          body[cut] = crc32(body, cut);
        for (int i = 0; i <= cut; i++)
          f.add(body[i], i == cut);
      end
      LATE_LAST: begin
        for (int i = 0; i < body.size(); i++)
          f.add(body[i], 1'b0);
        f.add(random_word(), 1'b0);
        f.add(random_word(), 1'b1);
      end
      NO_END: begin
        for (int i = 0; i < body.size(); i++)
          f.add(body[i], 1'b0);
        for (int i = 0; i < 60; i++)
          f.add(random_word(), i == 59);
      end
      HEADER_LAST:
        f.add(body[0], 1'b1);
      default:
        for (int i = 0; i < body.size(); i++)
          f.add(body[i], i == body.size() - 1);
    endcase
    return f;
  endfunction

  function automatic frame good_frame(int length);
    return make_frame(GOOD, length);
  endfunction

  frame rx_pending[PORTS][$];
  bit   rx_busy[PORTS];                // a frame under way or waiting
  bit   obey_pause[PORTS];
  int   rx_gap_percent[PORTS];

  // PCS SINK SETTINGS
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_ON_VALID} ready_mode_t;
  ready_mode_t tx_ready_mode[PORTS];
  int          tx_drop_percent[PORTS];
  int          tx_cut_packets[PORTS];
  int          tx_partial_words[PORTS];
  longint      tx_done_cycles[PORTS][$];
  longint      tx_last_activity = 0;

  // INGRESS CHECKER MODEL
  class packet;
    word_t words[$];
  endclass

  int     in_index[PORTS];
  int     in_length[PORTS];
  bit     in_discard[PORTS];
  word_t  in_words[PORTS][$];
  packet  queued[PORTS][$];            // good packets not yet seen at egress
  int     queued_words[PORTS];         // data words of queued packets
  int unsigned rx_good[PORTS];
  int unsigned rx_crc[PORTS];
  int unsigned rx_len[PORTS];
  int unsigned tx_sent[PORTS];

  function automatic void length_error(int port, bit last);
    rx_len[port]++;
    in_index[port] = 0;
    in_discard[port] = !last;
  endfunction

  // One word accepted by the hub on rxN.
  function automatic void ingress_word(int port, word_t word, bit last);
    int index;
    int length;
    packet p;
    if (in_discard[port]) begin
      if (last)
        in_discard[port] = 1'b0;
      return;
    end
    if (in_index[port] == 0) begin
      in_words[port].delete();
      in_length[port] = int'(word[4:0]);
    end
    in_words[port].push_back(word);
    index = in_index[port];
    length = in_length[port];
    in_index[port]++;
    if (index == 0 && (length == 0 || length > MAX_LENGTH)) begin
      length_error(port, last);
      return;
    end
    if (index < length + 2) begin
      if (last)
        length_error(port, 1'b1);
      return;
    end
    if (!last) begin
      length_error(port, 1'b0);
      return;
    end
    in_index[port] = 0;
    if (word != crc32(in_words[port], length + 2)) begin
      rx_crc[port]++;
      return;
    end
    rx_good[port]++;
    p = new();
    for (int i = 0; i < length + 2; i++)
      p.words.push_back(in_words[port][i]);
    queued[port].push_back(p);
    queued_words[port] += length;
  endfunction

  // Data words of the packet now being received, for the pause check.
  function automatic int receiving_words(int port);
    if (in_discard[port] || in_index[port] <= 2)
      return 0;
    return in_index[port] - 2;
  endfunction

  // EGRESS SCOREBOARD
  packet        sequenced[longint];      // first copy seen of each sequence number
  bit [7:0]     receivers[longint];
  longint       next_commit = 0;
  longint       highest_seq = -1;
  longint       last_seq[PORTS];
  bit           steady[PORTS];           // enabled at every decision since the core reset
  logic [7:0]   enable_history[$];       // enable values in the order the core took them
  bit           rotation_check = 1'b0;
  int           previous_source = -1;

  function automatic string packet_text(word_t words[$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  function automatic bit same_words(word_t first[$], word_t second[$]);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[i])
      if (first[i] != second[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit body_matches(packet seen, packet expected, int source);
    word_t header;
    if (seen.words.size() != expected.words.size() + 2)
      return 1'b0;
    header = expected.words[0];
    header[10:8] = source[2:0];
    if (seen.words[0] != header)
      return 1'b0;
    for (int i = 1; i < expected.words.size(); i++)
      if (seen.words[i + 1] != expected.words[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void commit(longint seq);
    packet seen;
    int source;
    seen = sequenced[seq];
    source = int'(seen.words[0][10:8]);
    if (rotation_check && previous_source >= 0 && source != (previous_source + 1) % PORTS)
      fail($sformatf("sequence %0d came from port %0d after port %0d with every head valid",
                     seq, source, previous_source));
    previous_source = source;
    if (queued[source].size() == 0) begin
      fail($sformatf("sequence %0d names source %0d, which has no good packet queued:%s",
                     seq, source, packet_text(seen.words)));
      return;
    end
    if (!body_matches(seen, queued[source][0], source))
      fail($sformatf("sequence %0d is not the next packet of port %0d: seen%s expected%s",
                     seq, source, packet_text(seen.words), packet_text(queued[source][0].words)));
    queued_words[source] -= queued[source][0].words.size() - 2;
    void'(queued[source].pop_front());
  endfunction

  // One whole packet taken from txN.
  function automatic void egress_packet(int port, word_t words[$]);
    int length;
    longint seq;
    packet seen;
    length = int'(words[0][4:0]);
    tx_sent[port]++;
    if (words.size() < 4 || length < 1 || length > MAX_LENGTH || words.size() != length + 4) begin
      fail($sformatf("tx%0d packet of %0d words with length field %0d:%s",
                     port, words.size(), length, packet_text(words)));
      return;
    end
    if (words[words.size() - 1] != crc32(words, words.size() - 1)) begin
      fail($sformatf("tx%0d CRC word %08h, expected %08h:%s", port, words[words.size() - 1],
                     crc32(words, words.size() - 1), packet_text(words)));
      return;
    end
    seq = longint'(words[1]);
    if (last_seq[port] >= 0 && seq <= last_seq[port])
      fail($sformatf("tx%0d sent sequence %0d after %0d", port, seq, last_seq[port]));
    else if (steady[port] && seq != last_seq[port] + 1)
      fail($sformatf("tx%0d sent sequence %0d after %0d while enabled throughout",
                     port, seq, last_seq[port]));
    last_seq[port] = seq;
    if (sequenced.exists(seq)) begin
      if (!same_words(sequenced[seq].words, words))
        fail($sformatf("tx%0d sequence %0d differs from another port: seen%s first%s", port, seq,
                       packet_text(words), packet_text(sequenced[seq].words)));
      receivers[seq] |= 8'd1 << port;
      return;
    end
    seen = new();
    seen.words = words;
    sequenced[seq] = seen;
    receivers[seq] = 8'd1 << port;
    if (seq > highest_seq)
      highest_seq = seq;
    while (sequenced.exists(next_commit)) begin
      commit(next_commit);
      next_commit++;
    end
  endfunction

  // EPOCHS
  // Every core reset starts a new epoch with sequence 0.
  function automatic void start_epoch(logic [7:0] first_enable);
    // Packets seen beyond a gap are still held to per-source order.
    for (longint seq = next_commit; seq <= highest_seq; seq++) begin
      int source;
      int found;
      if (!sequenced.exists(seq))
        continue;
      source = int'(sequenced[seq].words[0][10:8]);
      found = -1;
      for (int i = 0; i < queued[source].size(); i++)
        if (found < 0 && body_matches(sequenced[seq], queued[source][i], source))
          found = i;
      if (found < 0)
        fail($sformatf("sequence %0d before the core reset is no packet of port %0d", seq, source));
      else
        for (int i = 0; i <= found; i++)
          void'(queued[source].pop_front());
    end
    sequenced.delete();
    receivers.delete();
    next_commit = 0;
    highest_seq = -1;
    previous_source = -1;
    enable_history.delete();
    enable_history.push_back(first_enable);
    for (int port = 0; port < PORTS; port++) begin
      queued[port].delete();
      queued_words[port] = 0;
      in_index[port] = 0;
      in_discard[port] = 1'b0;
      in_words[port].delete();
      last_seq[port] = -1;
      steady[port] = first_enable[port];
      rx_good[port] = 0;
      rx_crc[port] = 0;
      rx_len[port] = 0;
      tx_sent[port] = 0;
    end
  endfunction

  function automatic void enable_written(logic [7:0] value);
    bit none_yet;
    none_yet = 1'b1;
    foreach (enable_history[i])
      if (enable_history[i] != 0)
        none_yet = 1'b0;
    if (enable_history[enable_history.size() - 1] != value)
      enable_history.push_back(value);
    // No decision is made while every port is disabled.
    for (int port = 0; port < PORTS; port++)
      if (none_yet)
        steady[port] = value[port];
      else if (!value[port])
        steady[port] = 1'b0;
  endfunction

  // Every sequence number reached the ports enabled at its decision, and those
  // sets follow the enable values in the order they were written.
  function automatic void check_receivers();
    int position;
    bit [7:0] current;
    position = 0;
    for (longint seq = 0; seq <= highest_seq; seq++) begin
      if (!receivers.exists(seq)) begin
        fail($sformatf("sequence %0d never left any port", seq));
        continue;
      end
      current = receivers[seq];
      while (position < enable_history.size() && enable_history[position] != current)
        position++;
      if (position == enable_history.size()) begin
        fail($sformatf("sequence %0d reached ports %02h, out of step with enables%s", seq, current,
                       history_text()));
        return;
      end
    end
  endfunction

  function automatic string history_text();
    string text;
    text = "";
    foreach (enable_history[i])
      text = {text, $sformatf(" %02h", enable_history[i])};
    return text;
  endfunction

  // Nothing in flight: every good packet left, once, in order.
  function automatic void check_drained(bit [7:0] held_ports);
    if (next_commit != highest_seq + 1)
      fail($sformatf("sequence %0d missing while %0d was sent", next_commit, highest_seq));
    check_receivers();
    for (int port = 0; port < PORTS; port++)
      if (!held_ports[port] && queued[port].size() != 0)
        fail($sformatf("port %0d: %0d good packets never left the hub, first:%s", port,
                       queued[port].size(), packet_text(queued[port][0].words)));
  endfunction

  function automatic void clear_all();
    for (int port = 0; port < PORTS; port++) begin
      rx_pending[port].delete();
      obey_pause[port] = 1'b1;
      rx_gap_percent[port] = 0;
      tx_ready_mode[port] = READY_HIGH;
      tx_drop_percent[port] = 0;
      tx_cut_packets[port] = 0;
      tx_done_cycles[port].delete();
    end
    start_epoch(8'h00);
  endfunction

endpackage
