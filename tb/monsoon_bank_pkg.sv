// Bank processor model and workloads
package monsoon_bank_pkg;

  import monsoon_model_pkg::*;

  typedef enum int {
    WORKLOAD_IDLE,
    WORKLOAD_SPREAD,
    WORKLOAD_STREAM,
    WORKLOAD_READS,
    WORKLOAD_SHORT,
    WORKLOAD_SHUFFLE
  } workload_kind;

  // Destination of a bank at one step of the shuffle
  // Each step is a permutation that sends the eight banks of a port to eight different ports. The 64 steps include one
  // in which each bank addresses itself, because 63 steps cannot do this: each step sends one packet of every port back
  // into its own port, 504 in 63 steps, while a port holds only 448 pairs of different banks.
  function automatic int shuffle_destination(int bank, int step);
    int port_offset;
    int link_offset;
    port_offset = step % PORTS;
    link_offset = (step / PORTS) % LINKS;
    return ((bank / LINKS) ^ (bank % LINKS) ^ port_offset) * LINKS + ((bank % LINKS) ^ link_offset);
  endfunction

  // Rows of one file in tests/cases
  // A file that cannot be opened, or a row that does not parse or that no test reads, ends the run at once, because
  // the run would otherwise go on with values that nobody wrote.
  class monsoon_case;
    string path;
    string rows[$];
    bit taken[$];

    // Read the rows, skipping comments and blank lines
    function new(string name);
      int file;
      string line;
      string fields[$];
      if (!$value$plusargs("cases=%s", path)) path = "tests/cases";
      path = {path, "/", name};
      file = $fopen(path, "r");
      if (file == 0) stop("cannot be opened");
      while ($fgets(line, file) > 0) begin
        split(line, fields);
        if (fields.size() == 0 || fields[0].getc(0) == "#") continue;
        rows.push_back(line);
        taken.push_back(0);
      end
      $fclose(file);
      if (rows.size() == 0) stop("holds no rows");
      $display("case: %s, %0d rows", path, rows.size());
    endfunction

    function void stop(string problem);
      $display("BENCH FAIL %s %s", path, problem);
      $fatal(1, "%s %s", path, problem);
    endfunction

    // Cut a line into words at spaces and tabs
    // The words are split by hand, because $sscanf in Verilator returns a negative count for a line that ends before
    // its format does.
    function void split(string line, output string fields[$]);
      int start;
      fields.delete();
      start = 0;
      for (int i = 0; i <= line.len(); i++) begin
        if (i == line.len() || line.getc(i) inside {" ", "\t", "\n", "\r"}) begin
          if (i > start) fields.push_back(line.substr(start, i - 1));
          start = i + 1;
        end
      end
    endfunction

    // Convert the words after the first skipped ones, each of which must be a whole decimal number
    function void convert(int index, int skip, int count, output int numbers[8]);
      string fields[$];
      split(rows[index], fields);
      if (fields.size() != skip + count)
        stop($sformatf("data row %0d has %0d numbers, %0d expected", index + 1, fields.size() - skip, count));
      for (int i = 0; i < count; i++) begin
        string word;
        word = fields[skip + i];
        for (int j = 0; j < word.len(); j++)
          if (!(word.getc(j) inside {["0":"9"]}) && !(j == 0 && word.getc(j) == "-" && word.len() > 1))
            stop($sformatf("data row %0d has '%s' where a number belongs", index + 1, word));
        numbers[i] = word.atoi();
      end
      taken[index] = 1;
    endfunction

    // Numbers of a row given by its position
    function void numbers(int index, int count, output int fields[8]);
      if (index >= rows.size()) stop($sformatf("has no data row %0d", index + 1));
      convert(index, 0, count, fields);
    endfunction

    // Numbers of a row given by its first word
    function void named(string key, int count, output int fields[8]);
      foreach (rows[i]) begin
        string words[$];
        split(rows[i], words);
        if (words[0] != key) continue;
        convert(i, 1, count, fields);
        return;
      end
      stop($sformatf("has no row for %s", key));
    endfunction

    function int value(string key);
      int fields[8];
      named(key, 1, fields);
      return fields[0];
    endfunction

    // Fail on a row that no test read
    function void check_all_read();
      foreach (taken[i]) if (!taken[i]) stop($sformatf("data row %0d is read by no test", i + 1));
    endfunction
  endclass

  // Traffic settings shared by all banks
  class monsoon_workload;
    workload_kind kind;
    int read_percent;
    int reserved_percent;
    int min_length;
    int max_length;
    int stream_destination[PORTS];
    bit stream_rotate;
    bit reader[PORTS];
    int answer_cycles;
    int answer_base;
    int tx_stall_percent;
    bit eager;
    int started[BANKS];
    int shuffle_steps;
    int shuffle_words;

    function new();
      kind = WORKLOAD_IDLE;
      min_length = 0;
      max_length = 4;
      answer_cycles = 2;
      answer_base = 4;
      foreach (stream_destination[p]) stream_destination[p] = -1;
    endfunction

    // Take the random-destination settings of one run
    // The read and reserved columns only switch those kinds on. Their share is fixed by the rotation in next_generated.
    function void use_random(monsoon_case settings, string run);
      int fields[8];
      settings.named(run, 4, fields);
      kind = WORKLOAD_SPREAD;
      read_percent = fields[0];
      reserved_percent = fields[1];
      answer_cycles = fields[2];
      tx_stall_percent = fields[3];
    endfunction

    // Packets started by the bank that has started fewest
    function int slowest();
      slowest = started[0];
      foreach (started[b]) if (started[b] < slowest) slowest = started[b];
    endfunction
  endclass

  // Values a bank drives on its link pins
  typedef struct packed {
    logic rx_valid;
    logic [31:0] rx_data;
    logic tx_ready;
  } monsoon_link_drive;

  // Read waiting for its answer
  class monsoon_answer;
    int requester;
    logic [31:0] address;
    int tag;
    longint asked_cycle;
    longint ready_cycle;
  endclass

  class monsoon_bank;
    int index;
    int port;
    int link;
    monsoon_model model;
    monsoon_workload workload;

    // Link drive
    bit rx_valid;
    logic [31:0] rx_data;
    bit tx_ready;

    // Sending side
    monsoon_packet sending;
    bit active;
    int beat_index;
    monsoon_packet requests[$];
    monsoon_answer answers[$];
    bit generate_enable;
    int generated;
    longint step_waits;
    int sequence_number;

    // Links held in reset from the fall of a reset pin until rx_ready rises after the network's own link reset
    bit link_reset;
    bit reset_acted;

    // Receiving side
    logic [31:0] beats[$];
    longint presented_cycle;
    bit presenting;
    logic [31:0] presented_beat;
    bit stall;
    bit hold_last;
    bit last_held;
    int pause_beat;
    int pause_completion_beat;
    int take_beats;

    // Counts for figures
    longint rx_beats_window;
    longint tx_beats_window;
    bit counting;
    int packets_received;
    int completions_received;
    int reads_received;
    int from_port[PORTS];

    function new(int index, monsoon_model model, monsoon_workload workload);
      this.index = index;
      this.port = index / LINKS;
      this.link = index % LINKS;
      this.model = model;
      this.workload = workload;
      link_reset = 1;
      reset_acted = 1;
      pause_beat = -1;
      pause_completion_beat = -1;
      take_beats = -1;
    endfunction

    // Build a request with junk in the fields that the network owns
    function monsoon_packet make_request(int kind, int destination, int length, int group = 0, bit final_flag = 0,
                                         logic [31:0] address = 32'h0, int length_field = -1);
      monsoon_packet packet;
      int field;
      packet = model.new_packet(kind, index, destination);
      field = length_field < 0 ? length : length_field;
      if (kind == TYPE_READ) begin
        address = {8'(index), 24'(sequence_number)};
        sequence_number++;
      end
      packet.words.push_back(make_header(kind, field, destination, index ^ 6'h2A, random_below(128), group, final_flag, address));
      for (int i = 0; i < length; i++) packet.words.push_back({random_word(), 8'(index), 24'(packet.identity)});
      return packet;
    endfunction

    // Pick the next generated request
    function monsoon_packet next_generated();
      int destination;
      int length;
      int kind;
      int rotation;
      rotation = generated;
      generated++;
      workload.started[index] = generated;
      kind = TYPE_WRITE;
      length = workload.min_length + random_below(workload.max_length - workload.min_length + 1);
      case (workload.kind)
        WORKLOAD_SPREAD: begin
          destination = ((port + link + rotation) % PORTS) * LINKS + (link + rotation / PORTS) % LINKS;
          length = rotation % 5;
          if (length < workload.min_length) length = workload.min_length;
          if (workload.read_percent > 0 && rotation % 7 == 3) kind = TYPE_READ;
          else if (workload.reserved_percent > 0 && rotation % 11 == 5) kind = 4 + (rotation / 11) % 4;
        end
        WORKLOAD_STREAM: begin
          if (workload.stream_destination[port] < 0) return null;
          destination = workload.stream_destination[port] * LINKS + (workload.stream_rotate ? (link + rotation) % LINKS : link);
        end
        WORKLOAD_READS: begin
          if (!workload.reader[port]) return null;
          destination = (workload.answer_base + (port + rotation) % 4) * LINKS + (link + rotation / 4) % LINKS;
          kind = TYPE_READ;
        end
        WORKLOAD_SHORT: begin
          destination = ((port + link + rotation) % PORTS) * LINKS + (link + rotation / PORTS) % LINKS;
          length = 0;
        end
        WORKLOAD_SHUFFLE: begin
          destination = shuffle_destination(index, rotation % workload.shuffle_steps);
          length = workload.shuffle_words;
        end
        default: return null;
      endcase
      if (kind == TYPE_READ) length = 0;
      if (workload.kind == WORKLOAD_SPREAD && length == 4 && rotation % 3 == 0)
        return make_request(kind, destination, 4, 0, 0, random_word(), 5 + (rotation / 3) % 3);
      return make_request(kind, destination, length, 0, 0, random_word());
    endfunction

    // Act on the link pins as sampled before a clk_bank edge, and return what to drive after it
    // The moved beats come from the sampled pins, not from what this object last drove. rx_ready and rx_admit are
    // those of the cycle that has just ended, like every other pin.
    function monsoon_link_drive step(bit rx_valid_seen, logic [31:0] rx_data_seen, bit rx_ready_seen, bit tx_valid_seen,
                                     logic [31:0] tx_data_seen, bit tx_ready_seen, bit rx_admit_seen, longint cycle);
      monsoon_link_drive drive;
      bit rx_moved;
      bit tx_moved;

      // Hold the links in reset
      // A first beat that the network presents before its own link reset is noted, because the reset cuts that
      // packet. The bank starts again on the sample that shows rx_ready high after that reset.
      if (link_reset) begin
        if (!reset_acted && tx_valid_seen && !presenting && beats.size() == 0) begin
          presenting = 1;
          presented_beat = tx_data_seen;
        end
        if (!reset_acted || !rx_ready_seen) begin
          rx_valid = 0;
          rx_data = 32'h0;
          tx_ready = 0;
          drive.rx_valid = 0;
          drive.rx_data = 32'h0;
          drive.tx_ready = 0;
          return drive;
        end
        link_reset = 0;
      end

      rx_moved = rx_valid_seen && rx_ready_seen;
      tx_moved = tx_valid_seen && tx_ready_seen;

      // Take a tx beat
      if (tx_valid_seen && !presenting && beats.size() == 0) begin
        presenting = 1;
        presented_cycle = cycle;
        presented_beat = tx_data_seen;
      end
      if (tx_moved) begin
        if (counting) tx_beats_window++;
        beats.push_back(tx_data_seen);
        if (beats.size() >= 2 && beats.size() == 2 * (1 + header_length({beats[1], beats[0]}))) receive_packet(cycle);
      end

      // Check that the beat on the pins is the one this bank is sending
      if (rx_moved && !(active && rx_data_seen === sending.beat(beat_index))) begin
        model.fail($sformatf("bank %0d: beat %h moved on the pins while the bank was at beat %0d of %s", index, rx_data_seen,
                             beat_index, active ? $sformatf("%h", sending.words[0]) : "no packet"));
        rx_moved = 0;
      end

      // Move an rx beat
      if (rx_moved) begin
        if (counting) rx_beats_window++;
        if (beat_index == 0) sending.first_beat_cycle = cycle;
        if (beat_index == 0 && sending.kind == TYPE_COMPLETION && model.measure_completions)
          model.completion_started[sending.words[0][63:32]] = cycle;
        if (beat_index == 0 && sending.kind == TYPE_COMPLETION && counting) begin
          model.answer_total += cycle - sending.asked_cycle;
          model.answer_count++;
        end
        beat_index++;
        if (beat_index == sending.beat_count()) begin
          sending.last_beat_cycle = cycle;
          if (!sending.expect_dropped) model.note_sent(sending);
          active = 0;
          beat_index = 0;
        end
      end

      // Choose the next beat
      // Start a request only on a sample with ready high as well as admit, so its first beat is not held behind a
      // full queue. An eager workload starts on admit alone and may hold a header presented while ready is low. A
      // request marked to go without admit starts on ready alone.
      if (!active)
        start_next((rx_admit_seen || (requests.size() > 0 && requests[0].without_admit)) && (rx_ready_seen || workload.eager),
                   cycle);
      rx_valid = active && !(beat_index == pause_beat && sending.kind != TYPE_COMPLETION)
          && !(beat_index == pause_completion_beat && sending.kind == TYPE_COMPLETION);
      rx_data = rx_valid ? sending.beat(beat_index) : 32'h0;

      // Set tx ready
      // A bank told to hold the last beat takes every beat of a packet but that one. A bank given a number of beats to
      // take holds tx_ready low once it has that many of a packet.
      last_held = hold_last && beats.size() >= 1 && beats.size() + 1 == 2 * (1 + header_length({32'h0, beats[0]}));
      tx_ready = !stall && !last_held && !(workload.tx_stall_percent > 0 && random_below(100) < workload.tx_stall_percent)
          && !(take_beats >= 0 && beats.size() >= take_beats);

      drive.rx_valid = rx_valid;
      drive.rx_data = rx_data;
      drive.tx_ready = tx_ready;
      return drive;
    endfunction

    function void start_next(bit rx_admit_seen, longint cycle);
      if (answers.size() > 0 && answers[0].ready_cycle <= cycle) begin
        monsoon_answer answer;
        answer = answers.pop_front();
        sending = model.new_packet(TYPE_COMPLETION, index, answer.requester);
        sending.asked_cycle = answer.asked_cycle;
        sending.words.push_back(make_header(TYPE_COMPLETION, 4, answer.requester, index ^ 6'h15, answer.tag, 0, 0, answer.address));
        for (int i = 0; i < 4; i++) sending.words.push_back(completion_word(index, answer.requester, answer.address, i));
        active = 1;
        return;
      end
      if (!rx_admit_seen) return;
      if (requests.size() > 0) begin
        sending = requests.pop_front();
        active = 1;
        return;
      end
      // Hold the shuffle in step
      // A bank starts its next step only once every bank has started the one before, so the banks stay within one step
      // of each other and no destination link is offered more than its rate. The count is kept in the workload object
      // and not in the bench module, because Verilator may read a value that the module writes into a class out of order.
      if (generate_enable && workload.kind == WORKLOAD_SHUFFLE && generated > workload.slowest()) begin
        if (counting) step_waits++;
        return;
      end
      if (generate_enable) begin
        sending = next_generated();
        active = sending != null;
      end
    endfunction

    function void receive_packet(longint cycle);
      logic [63:0] words[$];
      monsoon_packet packet;
      for (int i = 0; i < beats.size(); i += 2) words.push_back({beats[i + 1], beats[i]});
      beats.delete();
      presenting = 0;
      packets_received++;
      from_port[header_source(words[0]) / LINKS]++;
      if (header_type(words[0]) == TYPE_COMPLETION) completions_received++;
      if (header_type(words[0]) == TYPE_READ) reads_received++;
      packet = model.check_delivery(index, words, cycle);
      if (packet != null) packet.presented_cycle = presented_cycle;
      if (packet != null && packet.probe) model.note_latency(packet, presented_cycle);
      if (header_type(words[0]) == TYPE_COMPLETION && model.measure_completions && model.completion_started.exists(words[0][63:32]))
        model.note_cycles(presented_cycle - model.completion_started[words[0][63:32]], 10);

      // Answer a read
      if (header_type(words[0]) == TYPE_READ) begin
        monsoon_answer answer;
        answer = new();
        answer.requester = header_source(words[0]);
        answer.address = words[0][63:32];
        answer.tag = header_tag(words[0]);
        answer.asked_cycle = cycle;
        answer.ready_cycle = cycle + workload.answer_cycles - 1;
        answers.push_back(answer);
      end

      // Execute a command
      if (header_type(words[0]) == TYPE_COMMAND && words.size() == 2) execute_command(words[1]);

      if (header_type(words[0]) != TYPE_COMPLETION && header_final(words[0])) model.note_final_taken(header_group(words[0]));
    endfunction

    // Send a command's words as final-marked writes
    function void execute_command(logic [63:0] word);
      int remaining;
      int destination;
      int group;
      int piece;
      logic [23:0] address;
      address = word[23:0];
      remaining = int'(word[31:24]);
      destination = int'(word[37:32]);
      group = int'(word[41:38]);
      do begin
        piece = remaining > 4 ? 4 : remaining;
        remaining -= piece;
        requests.push_back(make_request(TYPE_WRITE, destination, piece, group, remaining == 0, {8'h0, address}));
        address += 24'(piece);
      end while (remaining > 0);
    endfunction

    // Drop partial work at the fall of a reset pin, forget the reads taken, and hold both links in reset
    function void abort_sending();
      if (active && beat_index == 0 && sending.kind != TYPE_COMPLETION) requests.push_front(sending);
      active = 0;
      beat_index = 0;
      answers.delete();
      rx_valid = 0;
      tx_ready = 0;
      link_reset = 1;
      reset_acted = 0;
    endfunction

    // Drop the tx packet that the network's link reset cut, and tell the model which one it was
    function void links_cleared(bit judge_cut);
      if (judge_cut && link_reset && !reset_acted && presenting) model.note_cut(index, presented_beat);
      beats.delete();
      presenting = 0;
      reset_acted = 1;
    endfunction

    function void forget_all();
      active = 0;
      beat_index = 0;
      requests.delete();
      answers.delete();
      rx_valid = 0;
    endfunction

    function bit idle();
      return !active && requests.size() == 0 && answers.size() == 0 && beats.size() == 0;
    endfunction
  endclass

endpackage
