// Monsoon-NoC reference model
package monsoon_model_pkg;

  localparam int PORTS = 8;
  localparam int LINKS = 8;
  localparam int BANKS = 64;
  localparam int GROUPS = 16;

  localparam int TYPE_WRITE = 0;
  localparam int TYPE_READ = 1;
  localparam int TYPE_COMPLETION = 2;
  localparam int TYPE_COMMAND = 3;

  // Register offsets
  localparam logic [15:0] REG_START = 16'h1000;
  localparam logic [15:0] REG_STATUS = 16'h1004;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h1008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h100C;
  localparam logic [15:0] REG_LOG_HEAD = 16'h1010;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h1014;
  localparam logic [15:0] REG_ERROR_LAST = 16'h1018;
  localparam logic [15:0] REG_TOKEN_INJECT = 16'h101C;
  localparam logic [15:0] REG_COMMANDS = 16'h1020;
  localparam logic [15:0] REG_BARRIER_EXPECT = 16'h1040;
  localparam logic [15:0] REG_BARRIER_COUNT = 16'h1080;
  localparam logic [15:0] REG_LOG = 16'h2000;

  localparam int STATUS_EXCESS_GRANT = 0;
  localparam int STATUS_SHARE_OVERFLOW = 1;
  localparam int STATUS_ALIGN_MISMATCH = 2;
  localparam int STATUS_COMMAND_DROPPED = 3;
  localparam int STATUS_START_OVERRUN = 4;
  localparam int STATUS_XBAR_MISMATCH = 5;

  // Ring order of the stops, the top stop as 8
  localparam int RING_ORDER[9] = '{0, 1, 2, 3, 7, 6, 8, 5, 4};

  function automatic int ring_position(int stop);
    for (int i = 0; i < 9; i++) begin
      if (RING_ORDER[i] == stop) return i;
    end
    return -1;
  endfunction

  // Count ring hops from one stop downstream to another
  function automatic int ring_hops(int from_stop, int to_stop);
    return (ring_position(to_stop) - ring_position(from_stop) + 9) % 9;
  endfunction

  // Header fields
  function automatic logic [63:0] make_header(int kind, int length, int destination, int source, int tag,
                                              int group, bit final_flag, logic [31:0] address);
    logic [63:0] header;
    header = '0;
    header[2:0] = kind[2:0];
    header[5:3] = length[2:0];
    header[11:6] = destination[5:0];
    header[17:12] = source[5:0];
    header[24:18] = tag[6:0];
    header[28:25] = group[3:0];
    header[29] = final_flag;
    header[63:32] = address;
    return header;
  endfunction

  function automatic int header_type(logic [63:0] header);
    return int'(header[2:0]);
  endfunction

  function automatic int header_length(logic [63:0] header);
    return header[5:3] > 3'd4 ? 4 : int'(header[5:3]);
  endfunction

  function automatic int header_destination(logic [63:0] header);
    return int'(header[11:6]);
  endfunction

  function automatic int header_source(logic [63:0] header);
    return int'(header[17:12]);
  endfunction

  function automatic int header_tag(logic [63:0] header);
    return int'(header[24:18]);
  endfunction

  function automatic int header_group(logic [63:0] header);
    return int'(header[28:25]);
  endfunction

  function automatic bit header_final(logic [63:0] header);
    return header[29];
  endfunction

  function automatic bit is_request_type(int kind);
    return kind != TYPE_COMPLETION;
  endfunction

  // Mix bits for data words
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value >> 31);
    mixed = mixed * 64'h9E3779B97F4A7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58476D1CE4E5B9;
    return mixed ^ (mixed >> 32);
  endfunction

  // Answer data that an answering bank returns for a read
  function automatic logic [63:0] completion_word(int answerer, int requester, logic [31:0] address, int index);
    return mix64({address, 8'(answerer), 8'(requester), 8'(index), 8'hC5});
  endfunction

  // Pseudo-random numbers, the same in every simulator
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(int seed);
    random_state = mix64(64'(seed) + 64'h9E3779B97F4A7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  typedef class monsoon_read;

  // One packet as a bank sent it
  class monsoon_packet;
    int identity;
    int kind;
    int source;
    int destination;
    logic [63:0] words[$];
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint presented_cycle;
    longint asked_cycle;
    bit may_lose;
    bit expect_dropped;
    bit probe;
    monsoon_read read_record;

    // Exact expectation across a bank reset
    // A packet named for a case is kept through a bank reset and must be delivered exactly once, unless it is marked
    // as cut on its tx link, in which case it must never be delivered.
    string case_name;
    bit cut_expected;
    int deliveries;

    // A request that its bank starts on rx_ready alone, against the admit rule
    bit without_admit;

    function int beat_count();
      return 2 * words.size();
    endfunction

    function logic [31:0] beat(int index);
      logic [63:0] word;
      word = words[index / 2];
      return index % 2 == 0 ? word[31:0] : word[63:32];
    endfunction
  endclass

  // One read in its requester's issue order
  class monsoon_read;
    int requester;
    int answerer;
    logic [31:0] address;
    int tag;
    bit epoch;
    bit answered_seen;
    bit dead;
  endclass

  // One descriptor
  class monsoon_command;
    int index;
    int source;
    int destination;
    int group;
    int length;
    logic [23:0] address;
    monsoon_command rewritten;

    // Data word of the COMMAND packet
    function logic [63:0] word();
      logic [63:0] value;
      value = '0;
      value[23:0] = address;
      value[31:24] = length[7:0];
      value[37:32] = destination[5:0];
      value[41:38] = group[3:0];
      return value;
    endfunction
  endclass

  // Scoreboard and predictions
  class monsoon_model;
    monsoon_packet pairs[BANKS * BANKS][$];
    monsoon_read reads[BANKS][$];
    monsoon_command commands[BANKS][$];
    int next_identity;

    int errors;
    string first_error;
    int delivered;
    int completions_delivered;
    int lost;

    bit reset_window;

    // Tag epoch of every requester, flipped by each bank reset
    bit epoch;

    // Request words taken whole from each source port to each destination port, for the credit checks
    int request_words[PORTS][PORTS];
    monsoon_packet case_delivered[$];

    // Barrier and register predictions
    int barrier_expect[GROUPS];
    int barrier_arrivals[GROUPS];
    int group_completions[GROUPS];
    logic [15:0] irq_status;
    logic [15:0] irq_enable;
    int log_groups[$];
    int log_arrivals[$];
    int log_entries;
    int commands_delivered;
    int rewritten_new;
    int rewritten_old;

    // Latency of probe messages, clk_bank cycles less serialization
    int latency_worst;
    int latency_samples;
    bit measure_completions;
    longint answer_total;
    int answer_count;
    longint completion_started[logic [31:0]];

    function new();
      next_identity = 1;
      latency_worst = -1;
    endfunction

    longint now;

    function void fail(string text);
      errors++;
      if (errors == 1) first_error = text;
      if (errors <= 20) $display("ERROR: %s (clk_bank cycle %0d)", text, now);
    endfunction

    function monsoon_packet new_packet(int kind, int source, int destination);
      monsoon_packet packet;
      packet = new();
      packet.identity = next_identity++;
      packet.kind = kind;
      packet.source = source;
      packet.destination = destination;
      return packet;
    endfunction

    // Record a packet that the network took whole on an rx link
    function void note_sent(monsoon_packet packet);
      if (packet.kind == TYPE_COMPLETION) return;
      pairs[packet.source * BANKS + packet.destination].push_back(packet);
      request_words[packet.source / LINKS][packet.destination / LINKS] += packet.words.size();
      if (packet.kind == TYPE_READ) begin
        monsoon_read read;
        read = new();
        read.requester = packet.source;
        read.answerer = packet.destination;
        read.address = packet.words[0][63:32];
        read.tag = -1;
        read.epoch = epoch;
        packet.read_record = read;
        reads[packet.source].push_back(read);
      end
    endfunction

    // Expect a command on its source bank's tx link
    function void expect_command(monsoon_command command);
      commands[command.source].push_back(command);
    endfunction

    // Check one packet delivered whole on the tx link of a bank
    function monsoon_packet check_delivery(int bank, logic [63:0] words[$], longint cycle);
      logic [63:0] header;
      int kind;
      header = words[0];
      kind = header_type(header);
      now = cycle;
      delivered++;
      if (header[31:30] != 2'b00) fail($sformatf("bank %0d: reserved header bits set in %h", bank, header));
      if (header_destination(header) != bank && kind != TYPE_COMMAND)
        fail($sformatf("bank %0d: delivered header %h names destination %0d", bank, header, header_destination(header)));
      if (words.size() != 1 + header_length(header))
        fail($sformatf("bank %0d: %0d words delivered for header %h", bank, words.size(), header));
      case (kind)
        TYPE_COMPLETION: check_completion(bank, words);
        TYPE_COMMAND: check_command(bank, words);
        default: return check_request(bank, words);
      endcase
      return null;
    endfunction

    // Find a delivered request in its pair's queue, passing only packets that may be lost
    function int find_request(int index, logic [63:0] words[$]);
      for (int i = 0; i < pairs[index].size(); i++) begin
        if (same_request(pairs[index][i], words)) return i;
        if (!pairs[index][i].may_lose) return -1;
      end
      return -1;
    endfunction

    function monsoon_packet check_request(int bank, logic [63:0] words[$]);
      int source;
      int index;
      int found;
      monsoon_packet packet;
      source = header_source(words[0]);
      index = source * BANKS + bank;
      found = find_request(index, words);
      if (found < 0) begin
        foreach (case_delivered[i]) begin
          if (case_delivered[i].destination == bank && same_request(case_delivered[i], words)) begin
            fail($sformatf("%s: packet %h from bank %0d delivered to bank %0d a second time", case_delivered[i].case_name,
                           words[0], source, bank));
            return null;
          end
        end
      end

      // Name each packet of a case that a later one passed, and count it as lost
      while (found < 0) begin
        monsoon_packet owed;
        foreach (pairs[index][i]) begin
          if (pairs[index][i].may_lose) continue;
          owed = pairs[index][i];
          break;
        end
        if (owed == null || owed.case_name == "") break;
        fail($sformatf("%s: packet %h from bank %0d never reached bank %0d, which took %h from the same bank after it",
                       owed.case_name, owed.words[0], source, bank, words[0]));
        owed.may_lose = 1;
        found = find_request(index, words);
      end

      if (found < 0) begin
        if (pairs[index].size() == 0)
          fail($sformatf("bank %0d: unexpected packet from bank %0d, header %h", bank, source, words[0]));
        else
          fail($sformatf("bank %0d: packet from bank %0d out of order or corrupt, header %h, expected %h",
                         bank, source, words[0], pairs[index][0].words[0]));
        return null;
      end
      for (int i = 0; i < found; i++) lost++;
      for (int i = 0; i <= found; i++) packet = pairs[index].pop_front();
      packet.deliveries++;
      if (packet.case_name != "") case_delivered.push_back(packet);
      if (packet.cut_expected)
        fail($sformatf("%spacket %h from bank %0d, cut on the tx link of bank %0d, was delivered after the reset",
                       packet.case_name != "" ? {packet.case_name, ": "} : "", words[0], source, bank));
      if (packet.kind == TYPE_READ) begin
        monsoon_read read;
        int tag;
        read = packet.read_record;
        tag = header_tag(words[0]);
        if (tag[6] != read.epoch)
          fail($sformatf("bank %0d: READ %h from bank %0d was taken in epoch %0d and arrives with epoch %0d", bank, words[0],
                         source, read.epoch, tag[6]));
        foreach (reads[source][i]) begin
          if (reads[source][i] != read && reads[source][i].answered_seen && !reads[source][i].dead && reads[source][i].tag == tag)
            fail($sformatf("bank %0d: tag %0d of requester %0d is outstanding twice", bank, tag, source));
        end
        read.tag = tag;
        read.answered_seen = 1;
      end
      return packet;
    endfunction

    // Compare what arrived with what was sent; the network owns source and tag
    function bit same_request(monsoon_packet packet, logic [63:0] words[$]);
      logic [63:0] sent;
      logic [63:0] got;
      if (words.size() != packet.words.size()) return 0;
      sent = packet.words[0];
      got = words[0];
      if (got[63:32] != sent[63:32]) return 0;
      if (got[29:25] != sent[29:25]) return 0;
      if (got[11:3] != sent[11:3] && !(got[11:6] == sent[11:6] && sent[5:3] > 3'd4 && got[5:3] == 3'd4)) return 0;
      if (got[2:0] != sent[2:0] && !(sent[2:0] >= 3'd4 && got[2:0] == 3'd0)) return 0;
      if (header_source(got) != packet.source) return 0;
      for (int i = 1; i < words.size(); i++) begin
        if (words[i] !== packet.words[i]) return 0;
      end
      return 1;
    endfunction

    function void check_completion(int bank, logic [63:0] words[$]);
      monsoon_read read;
      logic [63:0] header;
      header = words[0];
      completions_delivered++;
      while (reads[bank].size() > 0 && reads[bank][0].dead && !reset_window) void'(reads[bank].pop_front());
      if (reads[bank].size() == 0) begin
        fail($sformatf("bank %0d: completion %h with no read outstanding", bank, header));
        return;
      end
      read = reads[bank].pop_front();
      if (header_source(header) != read.answerer || header[63:32] != read.address || header_length(header) != 4 || words.size() != 5) begin
        fail($sformatf("bank %0d: completion %h out of issue order, expected one from bank %0d for address %h",
                       bank, header, read.answerer, read.address));
        return;
      end
      if (read.answered_seen && header_tag(header) != read.tag)
        fail($sformatf("bank %0d: completion %h carries tag %0d, the read had %0d", bank, header, header_tag(header), read.tag));
      for (int i = 1; i < 5; i++) begin
        if (words[i] !== completion_word(read.answerer, bank, read.address, i - 1))
          fail($sformatf("bank %0d: completion data word %0d is %h, expected %h", bank, i, words[i],
                         completion_word(read.answerer, bank, read.address, i - 1)));
      end
    endfunction

    function void check_command(int bank, logic [63:0] words[$]);
      monsoon_command command;
      logic [63:0] expected;
      if (commands[bank].size() == 0) begin
        fail($sformatf("bank %0d: unexpected command %h %h", bank, words[0], words.size() > 1 ? words[1] : 64'h0));
        return;
      end
      command = commands[bank].pop_front();
      commands_delivered++;
      if (words.size() != 2 || header_length(words[0]) != 1 || header_destination(words[0]) != bank) begin
        fail($sformatf("bank %0d: command header %h malformed", bank, words[0]));
        return;
      end
      expected = command.word();

      // A descriptor rewritten while the range ran may arrive old or new, never mixed
      if (command.rewritten != null && words[1] === command.rewritten.word()) begin
        rewritten_new++;
        return;
      end
      if (command.rewritten != null && words[1] === expected) rewritten_old++;
      if (words[1] !== expected)
        fail($sformatf("bank %0d: command word %h, descriptor %0d gives %h%s", bank, words[1], command.index, expected,
                       command.rewritten != null ? $sformatf(" or %h", command.rewritten.word()) : ""));
    endfunction

    // Count a barrier arrival once its final packet has been taken
    function void note_final_taken(int group);
      if (barrier_expect[group] == 0) return;
      barrier_arrivals[group]++;
      if (barrier_arrivals[group] == barrier_expect[group]) begin
        barrier_arrivals[group] = 0;
        group_completions[group]++;
        irq_status[group] = 1'b1;
        log_groups.push_back(group);
        log_arrivals.push_back(barrier_expect[group]);
        log_entries++;
      end
    endfunction

    function bit irq_predicted();
      return (irq_status & irq_enable) != 0;
    endfunction

    // Mark what a reset may lose
    // The whole reset loses every packet. A bank reset loses only the request packets that it cuts on a tx link,
    // which note_cut names, and the completions of every read outstanding.
    function void reset_in_flight(bit whole_design);
      foreach (reads[bank]) begin
        foreach (reads[bank][i]) reads[bank][i].dead = 1;
      end
      reset_window = 1;
      epoch = whole_design ? 1'b0 : !epoch;
      if (whole_design) begin
        foreach (pairs[index]) begin
          foreach (pairs[index][i]) pairs[index][i].may_lose = 1;
        end
        foreach (commands[bank]) commands[bank].delete();
        for (int g = 0; g < GROUPS; g++) begin
          barrier_expect[g] = 0;
          barrier_arrivals[g] = 0;
        end
        irq_status = '0;
        irq_enable = '0;
        foreach (request_words[source, destination]) request_words[source][destination] = 0;
        log_groups.delete();
        log_arrivals.delete();
        log_entries = 0;
        commands_delivered = 0;
      end
    endfunction

    // Note the request packet whose first beat a bank was offered before its link reset
    // Requests of one pair arrive in order, so the cut packet is the oldest that the pair still owes. A packet that a
    // case expects to keep is named, and is then counted as cut.
    function void note_cut(int bank, logic [31:0] first_beat);
      int kind;
      int source;
      kind = int'(first_beat[2:0]);
      source = int'(first_beat[17:12]);
      if (kind == TYPE_COMPLETION || kind == TYPE_COMMAND) return;
      foreach (pairs[source * BANKS + bank][i]) begin
        monsoon_packet packet;
        packet = pairs[source * BANKS + bank][i];
        if (packet.may_lose) continue;
        if (packet.case_name != "" && !packet.cut_expected)
          fail($sformatf("%s: packet %h from bank %0d was offered on the tx link of bank %0d before the bank reset, which cuts it",
                         packet.case_name, packet.words[0], source, bank));
        packet.cut_expected = 1;
        packet.may_lose = 1;
        return;
      end
      fail($sformatf("bank %0d: a bank reset cut a packet from bank %0d, header %h, that the model does not owe", bank, source,
                     first_beat));
    endfunction

    // Retire the reads that a reset freed
    function void reset_released();
      foreach (reads[bank]) begin
        while (reads[bank].size() > 0 && reads[bank][0].dead) void'(reads[bank].pop_front());
        foreach (reads[bank][i]) begin
          if (reads[bank][i].dead) fail($sformatf("bank %0d: a read from before the reset is behind a newer one", bank));
        end
      end
      reset_window = 0;
    endfunction

    function void note_latency(monsoon_packet packet, longint presented_cycle);
      note_cycles(presented_cycle - packet.first_beat_cycle, packet.beat_count());
    endfunction

    function void note_cycles(longint cycles, int beats);
      int latency;
      latency = int'(cycles) - (beats - 1);
      latency_samples++;
      if (latency > latency_worst) latency_worst = latency;
    endfunction

    // Count what is still owed to the banks
    function int outstanding();
      int count;
      count = 0;
      foreach (pairs[index]) begin
        foreach (pairs[index][i]) if (!pairs[index][i].may_lose) count++;
      end
      foreach (reads[bank]) begin
        foreach (reads[bank][i]) if (!reads[bank][i].dead) count++;
      end
      foreach (commands[bank]) count += commands[bank].size();
      return count;
    endfunction

    // Report what a drained network still owes
    function void check_drained();
      int shown;
      shown = 0;
      foreach (pairs[index]) begin
        foreach (pairs[index][i]) begin
          if (pairs[index][i].may_lose) begin
            lost++;
          end else if (shown < 5) begin
            fail($sformatf("%spacket %h from bank %0d to bank %0d never delivered",
                           pairs[index][i].case_name != "" ? {pairs[index][i].case_name, ": "} : "", pairs[index][i].words[0],
                           pairs[index][i].source, pairs[index][i].destination));
            shown++;
          end else begin
            errors++;
          end
        end
        pairs[index].delete();
      end
      foreach (reads[bank]) begin
        foreach (reads[bank][i]) begin
          if (!reads[bank][i].dead) fail($sformatf("bank %0d: read of bank %0d address %h never completed", bank,
                                                   reads[bank][i].answerer, reads[bank][i].address));
        end
      end
      foreach (commands[bank]) begin
        if (commands[bank].size() > 0) fail($sformatf("bank %0d: %0d commands never delivered", bank, commands[bank].size()));
      end
    endfunction
  endclass

endpackage
