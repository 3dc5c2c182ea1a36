// Monsoon-NoC testbench
module monsoon_tb;

  import monsoon_model_pkg::*;
  import monsoon_bank_pkg::*;

  // Clocks and pins
  real period_ns;
  logic clk_core;
  logic clk_scan;
  logic align;
  logic rst_n;
  logic rst_bank_n;
  logic rst_axi_n;
  logic scan_mode;
  logic scan_en;
  logic [33:0] scan_in;
  wire [33:0] scan_out;

  logic [7:0] rx_valid [PORTS];
  logic [255:0] rx_data [PORTS];
  wire [7:0] rx_ready [PORTS];
  wire [7:0] rx_admit [PORTS];
  wire [7:0] tx_valid [PORTS];
  wire [255:0] tx_data [PORTS];
  logic [7:0] tx_ready [PORTS];

  wire [15:0] axi_awaddr;
  wire [2:0] axi_awprot;
  wire axi_awvalid;
  wire axi_awready;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_wvalid;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_bready;
  wire [15:0] axi_araddr;
  wire [2:0] axi_arprot;
  wire axi_arvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire axi_rready;
  wire irq;

  monsoon_noc dut (
      .clk_core(clk_core),
      .clk_scan(clk_scan),
      .align(align),
      .rst_n(rst_n),
      .rst_bank_n(rst_bank_n),
      .rst_axi_n(rst_axi_n),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .bank0_rx_valid(rx_valid[0]),
      .bank0_rx_data(rx_data[0]),
      .bank0_rx_ready(rx_ready[0]),
      .bank0_rx_admit(rx_admit[0]),
      .bank0_tx_valid(tx_valid[0]),
      .bank0_tx_data(tx_data[0]),
      .bank0_tx_ready(tx_ready[0]),
      .bank1_rx_valid(rx_valid[1]),
      .bank1_rx_data(rx_data[1]),
      .bank1_rx_ready(rx_ready[1]),
      .bank1_rx_admit(rx_admit[1]),
      .bank1_tx_valid(tx_valid[1]),
      .bank1_tx_data(tx_data[1]),
      .bank1_tx_ready(tx_ready[1]),
      .bank2_rx_valid(rx_valid[2]),
      .bank2_rx_data(rx_data[2]),
      .bank2_rx_ready(rx_ready[2]),
      .bank2_rx_admit(rx_admit[2]),
      .bank2_tx_valid(tx_valid[2]),
      .bank2_tx_data(tx_data[2]),
      .bank2_tx_ready(tx_ready[2]),
      .bank3_rx_valid(rx_valid[3]),
      .bank3_rx_data(rx_data[3]),
      .bank3_rx_ready(rx_ready[3]),
      .bank3_rx_admit(rx_admit[3]),
      .bank3_tx_valid(tx_valid[3]),
      .bank3_tx_data(tx_data[3]),
      .bank3_tx_ready(tx_ready[3]),
      .bank4_rx_valid(rx_valid[4]),
      .bank4_rx_data(rx_data[4]),
      .bank4_rx_ready(rx_ready[4]),
      .bank4_rx_admit(rx_admit[4]),
      .bank4_tx_valid(tx_valid[4]),
      .bank4_tx_data(tx_data[4]),
      .bank4_tx_ready(tx_ready[4]),
      .bank5_rx_valid(rx_valid[5]),
      .bank5_rx_data(rx_data[5]),
      .bank5_rx_ready(rx_ready[5]),
      .bank5_rx_admit(rx_admit[5]),
      .bank5_tx_valid(tx_valid[5]),
      .bank5_tx_data(tx_data[5]),
      .bank5_tx_ready(tx_ready[5]),
      .bank6_rx_valid(rx_valid[6]),
      .bank6_rx_data(rx_data[6]),
      .bank6_rx_ready(rx_ready[6]),
      .bank6_rx_admit(rx_admit[6]),
      .bank6_tx_valid(tx_valid[6]),
      .bank6_tx_data(tx_data[6]),
      .bank6_tx_ready(tx_ready[6]),
      .bank7_rx_valid(rx_valid[7]),
      .bank7_rx_data(rx_data[7]),
      .bank7_rx_ready(rx_ready[7]),
      .bank7_rx_admit(rx_admit[7]),
      .bank7_tx_valid(tx_valid[7]),
      .bank7_tx_data(tx_data[7]),
      .bank7_tx_ready(tx_ready[7]),
      .axi_awaddr(axi_awaddr),
      .axi_awprot(axi_awprot),
      .axi_awvalid(axi_awvalid),
      .axi_awready(axi_awready),
      .axi_wdata(axi_wdata),
      .axi_wstrb(axi_wstrb),
      .axi_wvalid(axi_wvalid),
      .axi_wready(axi_wready),
      .axi_bresp(axi_bresp),
      .axi_bvalid(axi_bvalid),
      .axi_bready(axi_bready),
      .axi_araddr(axi_araddr),
      .axi_arprot(axi_arprot),
      .axi_arvalid(axi_arvalid),
      .axi_arready(axi_arready),
      .axi_rdata(axi_rdata),
      .axi_rresp(axi_rresp),
      .axi_rvalid(axi_rvalid),
      .axi_rready(axi_rready),
      .irq(irq)
  );

  // Host driver
  logic half_edge_next;
  logic half_edge_done;

  monsoon_axi_host host (
      .clk_core(clk_core),
      .half_edge_next(half_edge_next),
      .half_edge_done(half_edge_done),
      .awaddr(axi_awaddr),
      .awprot(axi_awprot),
      .awvalid(axi_awvalid),
      .awready(axi_awready),
      .wdata(axi_wdata),
      .wstrb(axi_wstrb),
      .wvalid(axi_wvalid),
      .wready(axi_wready),
      .bresp(axi_bresp),
      .bvalid(axi_bvalid),
      .bready(axi_bready),
      .araddr(axi_araddr),
      .arprot(axi_arprot),
      .arvalid(axi_arvalid),
      .arready(axi_arready),
      .rdata(axi_rdata),
      .rresp(axi_rresp),
      .rvalid(axi_rvalid),
      .rready(axi_rready)
  );

  monsoon_model model;
  monsoon_workload workload;
  monsoon_bank banks[BANKS];
  string test_name;

  // Phase of the divided clocks as the host set it
  longint edges;
  longint origin;
  bit aligned;
  longint bank_cycle;
  event bank_tick;

  logic [7:0] seen_rx_valid [PORTS];
  logic [255:0] seen_rx_data [PORTS];
  logic [7:0] seen_rx_ready [PORTS];
  logic [7:0] seen_tx_valid [PORTS];
  logic [255:0] seen_tx_data [PORTS];
  logic [7:0] seen_tx_ready [PORTS];

  // Quiet pins while a reset holds the logic
  bit quiet_links;
  bit quiet_tx;
  bit quiet_axi;
  longint quiet_from;
  bit check_irq;

  // Judge the links only once the reset has acted
  // Until the divided clocks first run, the link pins hold whatever their registers powered up with.
  bit links_live;
  longint irq_check_from;

  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_scan = 0;
    forever #5 clk_scan = ~clk_scan;
  end

  always @(posedge clk_core) edges = edges + 1;

  function automatic bit phase_edge(longint edge_number, int divisor);
    return aligned && edge_number >= origin && (edge_number - origin) % divisor == 0;
  endfunction

  assign half_edge_next = phase_edge(edges + 1, 2);
  assign half_edge_done = phase_edge(edges, 2);

  // Sample the links on the falling edge before a clk_bank edge, step the banks on the one after it
  // The banks drive the pins with nonblocking assignments, half a core cycle away from any clock edge. The step
  // returns its drive values, because Verilator may reorder a separate copy out of the class objects ahead of the
  // step that sets them.
  always @(negedge clk_core) begin
    if (phase_edge(edges + 1, 4)) sample_links();
    if (phase_edge(edges, 4)) begin
      bank_cycle = (edges - origin) / 4;
      model.now = bank_cycle;
      for (int b = 0; b < BANKS; b++) begin
        monsoon_link_drive drive;
        drive = banks[b].step(seen_rx_valid[b / LINKS][b % LINKS] === 1'b1, seen_rx_data[b / LINKS][32 * (b % LINKS) +: 32],
                              links_live && seen_rx_ready[b / LINKS][b % LINKS] === 1'b1,
                              links_live && seen_tx_valid[b / LINKS][b % LINKS] === 1'b1,
                              seen_tx_data[b / LINKS][32 * (b % LINKS) +: 32], seen_tx_ready[b / LINKS][b % LINKS] === 1'b1,
                              links_live && rx_admit[b / LINKS][b % LINKS] === 1'b1,
                              links_live && rx_ready[b / LINKS][b % LINKS] === 1'b1, bank_cycle);
        rx_valid[b / LINKS][b % LINKS] <= drive.rx_valid;
        rx_data[b / LINKS][32 * (b % LINKS) +: 32] <= drive.rx_data;
        tx_ready[b / LINKS][b % LINKS] <= drive.tx_ready;
      end
      ->bank_tick;
    end
    if (check_irq && half_edge_done && edges >= irq_check_from && irq === 1'b1 && !model.irq_predicted())
      model.fail($sformatf("irq is high at cycle %0d before the covered data was taken", edges));
  end

  function automatic void sample_links();
    for (int p = 0; p < PORTS; p++) begin
      seen_rx_valid[p] = rx_valid[p];
      seen_rx_data[p] = rx_data[p];
      seen_rx_ready[p] = rx_ready[p];
      seen_tx_valid[p] = tx_valid[p];
      seen_tx_data[p] = tx_data[p];
      seen_tx_ready[p] = tx_ready[p];
      if ((quiet_links && edges >= quiet_from) && (rx_ready[p] !== 8'h00 || rx_admit[p] !== 8'h00 || (quiet_tx && tx_valid[p] !== 8'h00)))
        model.fail($sformatf("port %0d link pins ready %b admit %b valid %b while its logic is in reset", p, rx_ready[p],
                             rx_admit[p], tx_valid[p]));
    end
    if ((quiet_axi && edges >= quiet_from) && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      model.fail($sformatf("AXI ready and valid pins %b while the slave is in reset",
                           {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
  endfunction

  // Waits
  task automatic wait_bank_cycles(int count);
    repeat (count) @(bank_tick);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit banks_idle();
    foreach (banks[b]) if (!banks[b].idle()) return 0;
    return 1;
  endfunction

  // Stop generating and wait until everything owed has arrived
  task automatic drain(int limit);
    int quiet;
    int waited;
    int stuck;
    int last_delivered;
    foreach (banks[b]) banks[b].generate_enable = 0;
    quiet = 0;
    waited = 0;
    last_delivered = model.delivered;
    stuck = 0;
    while (quiet < 16 && waited < limit && stuck < 400) begin
      wait_bank_cycles(1);
      waited++;
      if (banks_idle() && model.outstanding() == 0) quiet++;
      else quiet = 0;
      stuck = model.delivered == last_delivered ? stuck + 1 : 0;
      last_delivered = model.delivered;
    end
    if (quiet < 16) model.fail($sformatf("network not drained after %0d clk_bank cycles, %0d deliveries owed", waited,
                                         model.outstanding()));
    $display("drained after %0d clk_bank cycles, %0d packets delivered", waited, model.delivered);
    model.check_drained();
  endtask

  // Start counting link beats for figures
  task automatic measure(int warm_up, int window, output real lowest, input int first_port = 0, input int last_port = PORTS - 1,
                         input bit rx_side = 1, input bit tx_side = 1);
    real figure;
    wait_bank_cycles(warm_up);
    foreach (banks[b]) begin
      banks[b].rx_beats_window = 0;
      banks[b].tx_beats_window = 0;
      banks[b].counting = 1;
    end
    wait_bank_cycles(window);
    foreach (banks[b]) banks[b].counting = 0;
    lowest = 2.0;
    for (int p = first_port; p <= last_port; p++) begin
      longint rx_beats;
      longint tx_beats;
      rx_beats = 0;
      tx_beats = 0;
      for (int k = 0; k < LINKS; k++) begin
        rx_beats += banks[p * LINKS + k].rx_beats_window;
        tx_beats += banks[p * LINKS + k].tx_beats_window;
      end
      $display("port %0d: rx %.4f, tx %.4f words per core cycle", p, real'(rx_beats) / (8.0 * window),
               real'(tx_beats) / (8.0 * window));
      if (rx_side && real'(rx_beats) / (8.0 * window) < lowest) lowest = real'(rx_beats) / (8.0 * window);
      if (tx_side && real'(tx_beats) / (8.0 * window) < lowest) lowest = real'(tx_beats) / (8.0 * window);
    end
  endtask

  // Give the align pulse so that phase 0 falls on a chosen edge offset
  task automatic pulse_align(int offset);
    longint sampled;
    sampled = edges + 1;
    while (aligned && ((sampled + 8 - origin) % 4 + 4) % 4 != offset) begin
      @(negedge clk_core);
      sampled = edges + 1;
    end
    align = 1;
    @(negedge clk_core);
    align = 0;
    if (!aligned) begin
      origin = sampled + 8;
      aligned = 1;
    end
  endtask

  // Reset and align from power-up
  task automatic start_up();
    longint opened;
    align = 0;
    rst_n = 0;
    rst_bank_n = 0;
    rst_axi_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    foreach (rx_valid[p]) begin
      rx_valid[p] <= '0;
      rx_data[p] <= '0;
      tx_ready[p] <= '0;
    end
    wait_core_cycles(6);
    pulse_align(0);
    wait_core_cycles(40);
    rst_n = 1;
    rst_bank_n = 1;
    rst_axi_n = 1;
    $display("reset released at cycle %0d, phase 0 at edge %0d", edges, origin);
    check_links_open("start-up reset", opened);
    links_live = 1;
    $display("links admit from clk_bank cycle %0d", opened);
  endtask

  // Watch every link leave reset
  // A link's ingress space is empty after the whole reset and after a bank reset on an idle network, so in the
  // first clk_bank cycle that shows rx_ready again rx_admit must be high too, and a request can start there.
  task automatic check_links_open(string reset_name, output longint opened);
    bit open[BANKS];
    int count;
    count = 0;
    opened = -1;
    for (int waited = 0; waited < 200 && count < BANKS; waited++) begin
      @(bank_tick);
      for (int b = 0; b < BANKS; b++) begin
        if (!open[b] && rx_ready[b / LINKS][b % LINKS] === 1'b1) begin
          open[b] = 1;
          count++;
          if (opened < 0) opened = bank_cycle;
          if (rx_admit[b / LINKS][b % LINKS] !== 1'b1)
            model.fail($sformatf("bank %0d: rx_ready high and rx_admit low in its first clk_bank cycle after the %s", b,
                                 reset_name));
        end
      end
    end
    if (count < BANKS) model.fail($sformatf("%0d of %0d links show rx_ready within 200 clk_bank cycles of the %s", count, BANKS,
                                           reset_name));
    $display("%s: every link takes beats from clk_bank cycle %0d", reset_name, opened);
  endtask

  // Queue one header-only WRITE on each link index, to start in the first cycle that a link admits
  task automatic queue_first_requests(ref monsoon_packet first[LINKS], input int destination_offset);
    for (int k = 0; k < LINKS; k++) begin
      int source;
      source = k * LINKS + k;
      first[k] = banks[source].make_request(TYPE_WRITE, (source + destination_offset) % BANKS, 0, 0, 0, 32'hF00 + 32'(k));
      banks[source].requests.push_front(first[k]);
    end
  endtask

  // A request offered in the first open cycle moves on the next clk_bank edge
  task automatic check_first_requests(monsoon_packet first[LINKS], longint opened, string reset_name);
    int late;
    late = 0;
    for (int k = 0; k < LINKS; k++) begin
      if (first[k].first_beat_cycle != opened + 1) begin
        late++;
        model.fail($sformatf("bank %0d: a request offered in the first open cycle after the %s moved at clk_bank cycle %0d, not %0d",
                             k * LINKS + k, reset_name, first[k].first_beat_cycle, opened + 1));
      end
    end
    $display("%s: %0d of %0d requests offered in the first open cycle moved at clk_bank cycle %0d", reset_name, LINKS - late,
             LINKS, opened + 1);
  endtask

  // Assert the bank reset one core cycle after a bank step, so that no beat moves half-way through the abort
  task automatic bank_reset(int hold);
    @(bank_tick);
    @(negedge clk_core);
    rst_bank_n = 0;
    quiet_from = edges + 16;
    quiet_links = 1;
    quiet_tx = 1;
    model.reset_in_flight(0);
    foreach (banks[b]) begin
      if (banks[b].active && banks[b].beat_index > 0)
        $display("bank reset cuts the packet of bank %0d after %0d of %0d beats", b, banks[b].beat_index,
                 banks[b].sending.beat_count());
      banks[b].abort_sending();
    end
    foreach (rx_valid[p]) rx_valid[p] <= '0;
    $display("bank reset asserted at cycle %0d", edges);
    wait_core_cycles(hold);
    quiet_links = 0;
    quiet_tx = 0;
    rst_bank_n = 1;
    foreach (banks[b]) begin
      banks[b].drop_partial_receive();
      banks[b].frozen = 0;
    end
    model.reset_released();
    $display("bank reset released at cycle %0d", edges);
  endtask

  // The dividers stop under this reset, after the logic reset has cleared every link and AXI output, so the pins
  // must stay quiet until the pin rises again. The banks stop taking tx beats at once.
  task automatic whole_reset(int hold);
    @(bank_tick);
    @(negedge clk_core);
    rst_n = 0;
    quiet_from = edges + 16;
    quiet_links = 1;
    quiet_tx = 1;
    quiet_axi = 1;
    model.reset_in_flight(1);
    foreach (banks[b]) begin
      banks[b].abort_sending();
      banks[b].forget_all();
      banks[b].held = 1;
      banks[b].tx_ready = 0;
    end
    foreach (rx_valid[p]) begin
      rx_valid[p] <= '0;
      tx_ready[p] <= '0;
    end
    $display("whole reset asserted at cycle %0d", edges);
    wait_core_cycles(hold);
    quiet_links = 0;
    quiet_tx = 0;
    quiet_axi = 0;
    rst_n = 1;
    $display("whole reset released at cycle %0d", edges);

    // Wait for the link pins to show their reset values, which they can only do once the dividers run again
    for (int waited = 0; waited < 200 && !links_in_reset(); waited++) wait_bank_cycles(1);
    if (!links_in_reset()) model.fail("the link pins never show their reset values after the whole reset");
    $display("links at their reset values from clk_bank cycle %0d", bank_cycle);
    foreach (banks[b]) begin
      banks[b].forget_all();
      banks[b].held = 0;
      banks[b].drop_partial_receive();
      banks[b].frozen = 0;
    end
    model.reset_released();
  endtask

  function automatic bit links_in_reset();
    foreach (rx_ready[p]) if (rx_ready[p] !== 8'h00 || rx_admit[p] !== 8'h00 || tx_valid[p] !== 8'h00) return 0;
    return 1;
  endfunction

  // Report the verdict and stop
  task automatic finish_run();
    int errors;
    errors = model.errors + host.errors;
    $display("%0d packets delivered, %0d completions, %0d lost to resets, %0d errors", model.delivered,
             model.completions_delivered, model.lost, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error: %s", model.errors > 0 ? model.first_error : host.first_error);
      $display("BENCH FAIL %s", model.errors > 0 ? model.first_error : host.first_error);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 1000000;
    #(limit_ns * 1.0);
    $display("ERROR: watchdog after %0d ns in test %s", limit_ns, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check_clean_status();
    host.expect_read(REG_STATUS, 32'h0, 32'h3F, "STATUS");
    host.expect_read(REG_ERROR_COUNT, 32'h0, 32'hFFFFFFFF, "ERROR_COUNT");
  endtask

  task automatic enable_all(bit enable);
    foreach (banks[b]) banks[b].generate_enable = enable;
  endtask

  // Check the shuffle rule before it is used
  function automatic void check_shuffle();
    for (int step = 0; step < workload.shuffle_steps; step++) begin
      bit taken[BANKS];
      for (int p = 0; p < PORTS; p++) begin
        bit reached[PORTS];
        for (int k = 0; k < LINKS; k++) begin
          int destination;
          destination = shuffle_destination(p * LINKS + k, step);
          if (taken[destination]) model.fail($sformatf("shuffle step %0d sends twice to bank %0d", step, destination));
          if (reached[destination / LINKS]) model.fail($sformatf("shuffle step %0d sends port %0d twice to port %0d", step, p,
                                                                  destination / LINKS));
          taken[destination] = 1;
          reached[destination / LINKS] = 1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bit reached[BANKS];
      for (int step = 0; step < workload.shuffle_steps; step++) begin
        if (reached[shuffle_destination(b, step)])
          model.fail($sformatf("shuffle sends bank %0d to bank %0d twice", b, shuffle_destination(b, step)));
        reached[shuffle_destination(b, step)] = 1;
      end
    end
    $display("workload: shuffle rule checked over %0d steps", workload.shuffle_steps);
  endfunction

  // Sustained traffic over all ports, the shuffle and then random destinations
  // The shuffle's window is printed in ns, because the power check takes its activity from that window alone.
  task automatic test_workload();
    real lowest;
    int window;
    int slowest;
    int fastest;
    longint waits;
    monsoon_case shuffle;
    monsoon_case random;
    if (!$value$plusargs("window=%d", window)) window = 1000;
    shuffle = new("workload_shuffle.txt");
    random = new("workload_random.txt");
    workload.shuffle_steps = shuffle.value("steps");
    workload.shuffle_words = shuffle.value("data_words");
    shuffle.check_all_read();
    check_shuffle();
    workload.kind = WORKLOAD_SHUFFLE;
    enable_all(1);
    $display("workload: shuffle of %0d-word writes, %0d clk_bank cycles measured", workload.shuffle_words + 1, window);
    wait_bank_cycles(150);
    $display("FIGURE shuffle_from_ns %0d", $time);
    measure(0, window, lowest);
    $display("FIGURE shuffle_to_ns %0d", $time);
    $display("FIGURE port_words_per_cycle %.4f", lowest);
    slowest = banks[0].generated;
    fastest = banks[0].generated;
    foreach (banks[b]) begin
      if (banks[b].generated < slowest) slowest = banks[b].generated;
      if (banks[b].generated > fastest) fastest = banks[b].generated;
    end
    waits = 0;
    foreach (banks[b]) waits += banks[b].step_waits;
    $display("workload: banks between shuffle steps %0d and %0d at the end of the window", slowest, fastest);
    $display("workload: banks held for the slowest in %.4f of link cycles", real'(waits) / (BANKS * window));
    drain(4000);
    check_clean_status();

    workload.use_random(random, "workload");
    enable_all(1);
    $display("workload: random destinations, %0d clk_bank cycles measured", window / 2);
    measure(150, window / 2, lowest);
    $display("FIGURE random_words_per_cycle %.4f", lowest);
    drain(4000);
    check_clean_status();
  endtask

  // Single messages on an idle network
  // Each pair sends a READ, whose completion is a sample too, and WRITEs of 0 to 4 data words.
  task automatic test_latency();
    monsoon_case pairs;
    pairs = new("latency_pairs.txt");
    workload.answer_cycles = 1;
    model.measure_completions = 1;
    foreach (pairs.rows[i]) begin
      int pair[8];
      pairs.numbers(i, 2, pair);
      for (int length = -1; length <= 4; length++) begin
        monsoon_packet packet;
        int source;
        source = pair[0];
        if (length < 0) packet = banks[source].make_request(TYPE_READ, pair[1], 0);
        else packet = banks[source].make_request(TYPE_WRITE, pair[1], length, 0, 0, 32'h1000 + length);
        packet.probe = 1;
        banks[source].requests.push_back(packet);
        drain(400);
        $display("latency: bank %0d to bank %0d, %s, worst so far %0d clk_bank cycles", source, pair[1],
                 length < 0 ? "read" : $sformatf("%0d data words", length), model.latency_worst);
      end
    end
    if (model.latency_samples != 7 * pairs.rows.size())
      model.fail($sformatf("%0d latency samples, expected %0d", model.latency_samples, 7 * pairs.rows.size()));
    $display("FIGURE bank_latency_cycles %0d", model.latency_worst);
  endtask

  // Credit loop from a burst of 24 one-word packets, three from each link
  task automatic measure_credit_loop(int source_port, int destination_port, output real loop);
    monsoon_packet burst[LINKS][3];
    longint first_seen;
    longint waiting_seen;
    loop = 0.0;
    // Average two rounds, in core cycles
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < LINKS; k++) begin
        for (int j = 0; j < 3; j++) begin
          burst[k][j] = banks[source_port * LINKS + k].make_request(TYPE_WRITE, destination_port * LINKS + (k + j) % LINKS, 0, 0, 0,
                                                                    32'h4000 + 32'(j));
          banks[source_port * LINKS + k].requests.push_back(burst[k][j]);
        end
      end
      drain(1000);
      first_seen = burst[0][0].presented_cycle;
      waiting_seen = burst[0][2].presented_cycle;
      for (int k = 0; k < LINKS; k++) begin
        if (burst[k][0].presented_cycle < first_seen) first_seen = burst[k][0].presented_cycle;
        if (burst[k][2].presented_cycle < waiting_seen) waiting_seen = burst[k][2].presented_cycle;
      end
      $display("streams: third packets presented %0d clk_bank cycles after the first", waiting_seen - first_seen);
      loop += 2.0 * real'(waiting_seen - first_seen);
    end
  endtask

  // One stream of one-word packets between two ports, all eight links
  task automatic run_stream(int source_port, int destination_port, output real rate, output real loop);
    real lowest;
    measure_credit_loop(source_port, destination_port, loop);
    foreach (workload.stream_destination[p]) workload.stream_destination[p] = -1;
    workload.stream_destination[source_port] = destination_port;
    workload.stream_rotate = 1;
    workload.eager = 1;
    workload.kind = WORKLOAD_STREAM;
    workload.min_length = 0;
    workload.max_length = 0;
    for (int k = 0; k < LINKS; k++) banks[source_port * LINKS + k].generate_enable = 1;
    measure(50, 250, lowest, destination_port, destination_port, 0, 1);
    rate = lowest;
    drain(3000);
  endtask

  task automatic check_stream(int hops, real rate, real loop);
    real ceiling;
    ceiling = loop > 16.0 ? 16.0 / loop : 1.0;
    $display("streams: %0d hops, credit loop %.1f core cycles, ceiling %.3f, measured %.3f words per core cycle", hops, loop,
             ceiling, rate);
    if (rate < 0.9 * ceiling || rate > 1.1 * ceiling + 0.01)
      model.fail($sformatf("the %0d-hop stream moves %.3f words per cycle, its measured credit loop gives %.3f", hops, rate, ceiling));
  endtask

  task automatic test_streams();
    real near_rate;
    real far_rate;
    real near_loop;
    real far_loop;
    $display("streams: port 0 to port 4, tokens return over %0d ring hop", ring_hops(4, 0));
    run_stream(0, 4, near_rate, near_loop);
    $display("streams: port 0 to port 1, tokens return over %0d ring hops", ring_hops(1, 0));
    run_stream(0, 1, far_rate, far_loop);
    $display("FIGURE stream_1hop_words_per_cycle %.4f", near_rate);
    $display("FIGURE stream_8hop_words_per_cycle %.4f", far_rate);
    $display("FIGURE credit_loop_1hop_cycles %.1f", near_loop);
    $display("FIGURE credit_loop_8hop_cycles %.1f", far_loop);
    check_stream(ring_hops(4, 0), near_rate, near_loop);
    check_stream(ring_hops(1, 0), far_rate, far_loop);
    $display("streams: %.2f core cycles of credit loop per ring hop", (far_loop - near_loop) / 7.0);
    if (far_loop - near_loop < 7.0 * 2.0 - 8.0 || far_loop - near_loop > 7.0 * 2.0 + 8.0)
      model.fail($sformatf("seven more ring hops add %.1f core cycles to the credit loop, not 14", far_loop - near_loop));
    check_clean_status();
  endtask

  // Reads from ports 0 to 3 answered by ports 4 to 7
  // With 16 tags a tag is held for 103 + A core cycles, so reads alone reach 64 / (103 + A) of full read rate. An
  // answering bank that is still sending an earlier completion answers later than asked, so A is taken as the mean
  // answer time measured on the answering links. The measured rate counts data words, four in every five that the
  // tx links carry, and may fall 10% short of the figure because the window cuts the batches of 16 reads.
  task automatic test_reads();
    real lowest;
    real rate;
    real answer_time;
    real expected;
    int answer;
    if (!$value$plusargs("answer_cycles=%d", answer)) answer = 1;
    workload.kind = WORKLOAD_READS;
    workload.eager = 1;
    workload.answer_cycles = answer;
    for (int p = 0; p < 4; p++) workload.reader[p] = 1;
    enable_all(1);
    $display("reads: banks answer %0d clk_bank cycles after taking a read, %0d core cycles", answer, 4 * answer);
    $display("reads: at that answer time 16 tags give %.4f of full read rate", 64.0 / (103.0 + 4.0 * answer));
    measure(150, 400, lowest, 0, 3, 0, 1);
    rate = lowest * 4.0 / 5.0;
    answer_time = 4.0 * real'(model.answer_total) / real'(model.answer_count > 0 ? model.answer_count : 1);
    expected = 64.0 / (103.0 + answer_time);
    $display("reads: %0d answers took %.1f core cycles on average", model.answer_count, answer_time);
    $display("FIGURE read_answer_core_cycles %.1f", answer_time);
    $display("FIGURE read_words_per_cycle %.4f", rate);
    $display("FIGURE read_rate_expected %.4f", expected);
    if (rate < 0.9 * expected)
      model.fail($sformatf("reads reach %.3f of full read rate, below 0.9 of the %.3f that 16 tags give at A = %.1f", rate,
                           expected, answer_time));
    drain(3000);

    // Turn the reads around, so that every port both requests and answers
    $display("reads: ports 4 to 7 read from ports 0 to 3");
    for (int p = 0; p < PORTS; p++) workload.reader[p] = p >= 4;
    workload.answer_base = 0;
    workload.answer_cycles = 1 + answer;
    enable_all(1);
    wait_bank_cycles(250);
    drain(3000);
    check_clean_status();
  endtask

  // Header-only packets back to back
  task automatic test_short();
    real lowest;
    workload.kind = WORKLOAD_SHORT;
    enable_all(1);
    $display("short: one-word packets from every bank");
    measure(100, 400, lowest);
    $display("FIGURE short_words_per_cycle %.4f", lowest);
    if (lowest < 0.98) model.fail($sformatf("one-word packets move at %.3f words per cycle, below 0.98", lowest));
    drain(3000);
    for (int destination = 0; destination < PORTS; destination++) check_fairness(destination);
    check_clean_status();
  endtask

  // Seven source ports stream into one destination port, and each must get a fair part of it
  // The allocator serves the sources in turn, so each gets about one seventh of the packets. A source that the
  // arbiter skips falls far below that.
  task automatic check_fairness(int destination);
    int earlier[PORTS];
    int taken[PORTS];
    int total;
    foreach (earlier[p]) begin
      earlier[p] = 0;
      for (int k = 0; k < LINKS; k++) earlier[p] += banks[destination * LINKS + k].from_port[p];
    end
    foreach (workload.stream_destination[p]) workload.stream_destination[p] = p == destination ? -1 : destination;
    workload.stream_rotate = 1;
    workload.eager = 1;
    workload.kind = WORKLOAD_STREAM;
    workload.min_length = 0;
    workload.max_length = 0;
    enable_all(1);
    wait_bank_cycles(150);
    enable_all(0);
    drain(2000);
    total = 0;
    foreach (taken[p]) begin
      taken[p] = -earlier[p];
      for (int k = 0; k < LINKS; k++) taken[p] += banks[destination * LINKS + k].from_port[p];
      total += taken[p];
    end
    $display("fairness: port %0d took %p packets from the ports", destination, taken);
    foreach (taken[p]) begin
      if (p != destination && taken[p] * 14 < total)
        model.fail($sformatf("port %0d took %0d of %0d packets from port %0d while seven ports competed", destination,
                             taken[p], total, p));
    end
  endtask

  // Crossing read batches with one tx link stalled
  task automatic test_crossing();
    int first_bank;
    int second_bank;
    int completions_before;
    int completions_during;
    first_bank = 0;
    second_bank = 8;
    workload.answer_cycles = 30;
    for (int i = 0; i < 24; i++) begin
      banks[first_bank].requests.push_back(banks[first_bank].make_request(TYPE_READ, second_bank, 0));
      banks[second_bank].requests.push_back(banks[second_bank].make_request(TYPE_READ, first_bank, 0));
    end
    for (int i = 0; i < 200 && banks[second_bank].packets_received < 6; i++) wait_bank_cycles(1);
    banks[second_bank].stall = 1;
    completions_before = banks[first_bank].packets_received;
    $display("crossing: bank %0d tx stalled at clk_bank cycle %0d", second_bank, bank_cycle);
    wait_bank_cycles(300);
    completions_during = banks[first_bank].packets_received - completions_before;
    $display("crossing: bank %0d took %0d packets while bank %0d was stalled", first_bank, completions_during, second_bank);
    if (completions_during == 0) model.fail("no completion reached the unstalled bank while the other was stalled");
    banks[second_bank].stall = 0;
    drain(4000);
    crowd_destination();
    check_clean_status();
  endtask

  // Completions and one-word writes from port 0 into a crowded port 4
  // Six ports stream five-word packets into port 4, so port 0 waits long for each grant to it and keeps its offers
  // queued at the top. Its completions and its writes then compete for the last of the four places that a port may
  // hold for one destination.
  task automatic crowd_destination();
    $display("crossing: port 0 sends completions and one-word writes into port 4 while six ports stream into it");
    foreach (workload.stream_destination[p]) workload.stream_destination[p] = p == 0 || p == 4 ? -1 : 4;
    workload.stream_rotate = 1;
    workload.eager = 1;
    workload.kind = WORKLOAD_STREAM;
    workload.min_length = 4;
    workload.max_length = 4;
    workload.answer_cycles = 1;
    for (int i = 0; i < 12; i++) begin
      for (int k = 0; k < LINKS; k++) begin
        int answerer;
        answerer = (k + i) % 6 == 5 ? 7 : (k + i) % 6;
        banks[4 * LINKS + k].requests.push_back(banks[4 * LINKS + k].make_request(TYPE_READ, answerer, 0));
      end
      for (int k = 5; k <= 6; k++)
        banks[k].requests.push_back(banks[k].make_request(TYPE_WRITE, 4 * LINKS + (i + k) % LINKS, 0, 0, 0, 32'hD00 + i));
    end
    for (int b = 0; b < BANKS; b++) banks[b].generate_enable = b / LINKS != 0 && b / LINKS != 4;
    wait_bank_cycles(250);
    enable_all(0);
    drain(4000);
  endtask

  // Short packets against one long packet for the same credit
  task automatic test_starvation();
    int worst;
    int other;
    int bound;
    bound = 64;
    starve_long_packet(0, 1, 0, worst);
    $display("FIGURE long_packet_wait_cycles %0d", worst);
    if (worst > bound) model.fail($sformatf("the long packet waited %0d clk_bank cycles, over %0d", worst, bound));
    starve_long_packet(7, 3, 5, other);
    if (other > bound) model.fail($sformatf("the long packet from port 7 waited %0d clk_bank cycles, over %0d", other, bound));
    order_heads(2, 5, '{1, 4, 6}, 3);
    order_heads(4, 6, '{0, 3, 7}, 5);

    // Repeat the age order on the other source ports, because each partition keeps its own
    order_heads(0, 3, '{2, 5, 7}, 1);
    order_heads(1, 4, '{0, 2, 6}, 7);
    order_heads(3, 7, '{1, 5, 6}, 0);
    order_heads(5, 0, '{3, 4, 7}, 2);
    order_heads(6, 1, '{0, 1, 5}, 6);
    order_heads(7, 2, '{1, 3, 4}, 6);
    overtake_heads(7, 5, 5, 0, 3, 6, 4);
    overtake_heads(1, 2, 6, 2, 4, 7, 0);
    heads_meet(3, 6, 5, 0, 3);
    heads_meet(3, 6, 6, 0, 6);
    heads_meet(3, 6, 5, 3, 3);
    heads_meet(4, 7, 5, 3, 4);
    check_clean_status();
  endtask

  // Heads of three links that wait for credit to one port, started highest link first, must go in age order
  // The share at the destination is filled behind a stalled bank, whose 16 words return two tokens once it runs. The
  // heads are five words long and go to stalled banks, so the first token lets exactly one head go and the second
  // lets the other two go one after the other. Packets of one source take turns on the crossbar, so the heads reach
  // their tx links at least five core cycles apart, in the order in which the port sent them. Each pair of ports is
  // used only here, and the round sends 32 words, so the credit counter is whole at the start.
  task automatic order_heads(int source_port, int destination_port, int links[3], int stuffer_link);
    monsoon_packet heads[3];
    int order[3];
    int stuffer;
    int holder;
    int presented;
    bit wrong;
    stuffer = source_port * LINKS + stuffer_link;
    holder = destination_port * LINKS + stuffer_link;
    $display("starvation: heads of links %0d, %0d and %0d of port %0d wait for credit to port %0d, highest link first",
             links[2], links[1], links[0], source_port, destination_port);

    // Fill the share
    banks[holder].stall = 1;
    foreach (links[i]) banks[destination_port * LINKS + links[i]].stall = 1;
    fill_share(stuffer, holder);

    // Start the heads four clk_bank cycles apart
    for (int i = 2; i >= 0; i--) begin
      int source;
      source = source_port * LINKS + links[i];
      heads[i] = banks[source].make_request(TYPE_WRITE, destination_port * LINKS + links[i], 4, 0, 0, 32'h5B0 + 32'(i));
      banks[source].requests.push_back(heads[i]);
      wait_bank_cycles(4);
    end
    wait_bank_cycles(30);
    foreach (heads[i]) begin
      if (heads[i].last_beat_cycle == 0) model.fail($sformatf("the head of link %0d never left its bank", links[i]));
      if (banks[destination_port * LINKS + links[i]].presenting)
        model.fail($sformatf("the head of link %0d went without credit to port %0d", links[i], destination_port));
    end

    // Return two tokens, then let the rest go
    banks[holder].stall = 0;
    presented = 0;
    for (int waited = 0; waited < 300 && presented < 3; waited++) begin
      wait_bank_cycles(1);
      presented = 0;
      foreach (links[i]) if (banks[destination_port * LINKS + links[i]].presenting) presented++;
    end
    if (presented < 3)
      model.fail($sformatf("only %0d of 3 heads reached port %0d on the holder's two tokens", presented, destination_port));
    foreach (links[i]) banks[destination_port * LINKS + links[i]].stall = 0;
    banks[stuffer].requests.push_back(banks[stuffer].make_request(TYPE_WRITE, holder, 0, 0, 0, 32'h5A4));
    drain(1000);

    // Sort the heads by the cycle in which they were presented
    foreach (order[i]) order[i] = i;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2 - i; j++)
        if (heads[order[j]].presented_cycle > heads[order[j + 1]].presented_cycle) begin
          int swap;
          swap = order[j];
          order[j] = order[j + 1];
          order[j + 1] = swap;
        end
    wrong = 0;
    foreach (order[i]) if (order[i] != 2 - i || (i > 0 && heads[order[i]].presented_cycle == heads[order[i - 1]].presented_cycle)) wrong = 1;
    $display("starvation: heads went in the order of links %0d, %0d, %0d, presented at clk_bank cycles %0d, %0d, %0d",
             links[order[0]], links[order[1]], links[order[2]], heads[order[0]].presented_cycle,
             heads[order[1]].presented_cycle, heads[order[2]].presented_cycle);
    if (wrong)
      model.fail($sformatf("port %0d to port %0d: heads started highest link first went in the order of links %0d, %0d, %0d, expected %0d, %0d, %0d",
                           source_port, destination_port, links[order[0]], links[order[1]], links[order[2]], links[2], links[1],
                           links[0]));
  endtask

  // A head that starts waiting behind a served head of its own link must not pass an older head of a lower link
  // The higher link's first head waits first and the lower link's head second. The holder's first token lets the first
  // head go, and the higher link's next head starts waiting behind the lower one. The second token lets both go, and
  // the lower link's head must be sent first. Meanwhile a stream of one-word packets from a link between them to
  // another port takes turns on the crossbar, so a choice by turn would favour the higher link. The three heads go to
  // stalled banks, so that each is presented on its own tx link in the order in which the port sent them.
  task automatic overtake_heads(int source_port, int destination_port, int higher, int lower, int stream_link,
                                int stuffer_link, int stream_port);
    monsoon_packet first_head;
    monsoon_packet older_head;
    monsoon_packet younger_head;
    int third;
    int stuffer;
    int holder;
    int streamer;
    int waited;
    third = (lower + 1) % LINKS;
    stuffer = source_port * LINKS + stuffer_link;
    holder = destination_port * LINKS + stuffer_link;
    streamer = source_port * LINKS + stream_link;
    $display("starvation: link %0d of port %0d waits for credit to port %0d before link %0d, then sends a second head",
             higher, source_port, destination_port, lower);

    // Fill the share and hold the heads
    banks[holder].stall = 1;
    banks[destination_port * LINKS + higher].stall = 1;
    banks[destination_port * LINKS + lower].stall = 1;
    banks[destination_port * LINKS + third].stall = 1;
    fill_share(stuffer, holder);
    first_head = banks[source_port * LINKS + higher].make_request(TYPE_WRITE, destination_port * LINKS + higher, 4, 0, 0,
                                                                  32'h5F0);
    younger_head = banks[source_port * LINKS + higher].make_request(TYPE_WRITE, destination_port * LINKS + third, 4, 0, 0,
                                                                    32'h5F2);
    older_head = banks[source_port * LINKS + lower].make_request(TYPE_WRITE, destination_port * LINKS + lower, 4, 0, 0,
                                                                 32'h5F1);
    banks[source_port * LINKS + higher].requests.push_back(first_head);
    banks[source_port * LINKS + higher].requests.push_back(younger_head);
    wait_bank_cycles(4);
    banks[source_port * LINKS + lower].requests.push_back(older_head);
    wait_bank_cycles(30);

    // Start the stream, then return the holder's two tokens
    for (int i = 0; i < 40; i++)
      banks[streamer].requests.push_back(banks[streamer].make_request(TYPE_WRITE, stream_port * LINKS + stream_link, 0, 0, 0,
                                                                      32'h5F8));
    wait_bank_cycles(8);
    banks[holder].stall = 0;
    waited = 0;
    while (waited < 300 && !(banks[destination_port * LINKS + higher].presenting && banks[destination_port * LINKS + lower].presenting
                              && banks[destination_port * LINKS + third].presenting)) begin
      wait_bank_cycles(1);
      waited++;
    end

    // Release the banks and bring the share back to a multiple of eight words
    banks[destination_port * LINKS + higher].stall = 0;
    banks[destination_port * LINKS + lower].stall = 0;
    banks[destination_port * LINKS + third].stall = 0;
    banks[stuffer].requests.push_back(banks[stuffer].make_request(TYPE_WRITE, holder, 0, 0, 0, 32'h5F4));
    drain(1000);

    // Compare the cycles in which the heads were presented
    $display("starvation: heads presented at clk_bank cycles %0d (link %0d, first), %0d (link %0d), %0d (link %0d, second)",
             first_head.presented_cycle, higher, older_head.presented_cycle, lower, younger_head.presented_cycle, higher);
    if (waited >= 300)
      model.fail($sformatf("port %0d to port %0d: not all three heads were presented within 300 clk_bank cycles of the tokens",
                           source_port, destination_port));
    else if (first_head.presented_cycle >= older_head.presented_cycle || older_head.presented_cycle >= younger_head.presented_cycle)
      model.fail($sformatf("port %0d to port %0d: heads of links %0d, %0d, %0d (oldest first) were presented at %0d, %0d, %0d",
                           source_port, destination_port, higher, lower, higher, first_head.presented_cycle,
                           older_head.presented_cycle, younger_head.presented_cycle));
  endtask

  // Fill a share with 16 words behind its stalled bank
  task automatic fill_share(int stuffer, int holder);
    for (int i = 0; i < 3; i++)
      banks[stuffer].requests.push_back(banks[stuffer].make_request(TYPE_WRITE, holder, 4, 0, 0, 32'h5A0 + 32'(i)));
    banks[stuffer].requests.push_back(banks[stuffer].make_request(TYPE_WRITE, holder, 0, 0, 0, 32'h5A3));
    wait_bank_cycles(40);
    if (!banks[stuffer].idle()) model.fail($sformatf("bank %0d could not send the 16 words that fill its share", stuffer));
  endtask

  // Two heads of port 2 waiting for credit to port 5, the higher one started by a grant and the lower one by its last word
  // The ingress buffer takes one word a core cycle, so heads whose last beats move on one clk_bank edge never start
  // waiting in the same cycle. The higher link therefore first waits on port 6 credit, which makes it the older link,
  // and its head for port 5 starts waiting in the cycle after the port 6 packet is granted. With the lower head started
  // 5 clk_bank cycles after the port 6 holder runs and three words of links 0 to 2 written ahead of its last one, both
  // heads start in one core cycle. Without those words the lower head starts 3 cycles earlier, and one clk_bank cycle
  // later it starts 1 cycle after the other. These settings follow from the port's pipeline timing, so a change of that
  // timing can move the meeting, and the two bracketing cases check the timing on either side of it.
  task automatic heads_meet(int lower, int higher, int delay, int ahead, int expected);
    monsoon_packet to_six;
    monsoon_packet older_head;
    monsoon_packet lower_head;
    int five_holder;
    int six_holder;
    int first;
    five_holder = 5 * LINKS + 2;
    six_holder = 6 * LINKS + 5;
    $display("starvation: link %0d of port 2 starts a head %0d clk_bank cycles after port 6 credit returns, %0d words ahead of it",
             lower, delay, ahead);

    // Take all credit of port 2 at ports 5 and 6
    banks[five_holder].stall = 1;
    banks[six_holder].stall = 1;
    fork
      fill_share(2 * LINKS + 2, five_holder);
      fill_share(2 * LINKS + 5, six_holder);
    join

    // Hold the higher link on port 6 credit, with its head for port 5 behind
    to_six = banks[2 * LINKS + higher].make_request(TYPE_WRITE, 6 * LINKS + higher, 4, 0, 0, 32'h5C0);
    older_head = banks[2 * LINKS + higher].make_request(TYPE_WRITE, 5 * LINKS + higher, 4, 0, 0, 32'h5C1);
    banks[2 * LINKS + higher].requests.push_back(to_six);
    banks[2 * LINKS + higher].requests.push_back(older_head);
    wait_bank_cycles(40);

    // Return port 6 credit, then start the lower head and the words ahead of it
    @(bank_tick);
    banks[six_holder].stall = 0;
    wait_bank_cycles(delay);
    lower_head = banks[2 * LINKS + lower].make_request(TYPE_WRITE, 5 * LINKS + lower, 4, 0, 0, 32'h5C2);
    banks[2 * LINKS + lower].requests.push_back(lower_head);
    for (int k = 0; k < ahead; k++) banks[2 * LINKS + k].requests.push_back(banks[2 * LINKS + k].make_request(TYPE_WRITE, k, 4, 0, 0, 32'h5D0));
    wait_bank_cycles(60);
    if (to_six.presented_cycle == 0 && !banks[6 * LINKS + higher].presenting)
      model.fail($sformatf("the packet of link %0d to port 6 was not sent on the returned credit", higher));

    // Return port 5 credit, whose first token lets one of the two heads go
    banks[five_holder].stall = 0;
    drain(1000);
    first = older_head.presented_cycle < lower_head.presented_cycle ? higher : lower;
    $display("starvation: link %0d went first, presented at clk_bank cycle %0d, link %0d at %0d", first,
             first == higher ? older_head.presented_cycle : lower_head.presented_cycle, first == higher ? lower : higher,
             first == higher ? lower_head.presented_cycle : older_head.presented_cycle);
    if (older_head.presented_cycle == lower_head.presented_cycle)
      model.fail($sformatf("port 2 to port 5: the heads of links %0d and %0d were presented in one clk_bank cycle", lower, higher));
    else if (first != expected)
      model.fail($sformatf("port 2 to port 5: head of link %0d went first, expected link %0d (lower link %0d started %0d clk_bank cycles after port 6 credit, %0d words ahead)",
                           first, expected, lower, delay, ahead));

    // Bring both shares back to a multiple of eight words
    banks[2 * LINKS + 2].requests.push_back(banks[2 * LINKS + 2].make_request(TYPE_WRITE, five_holder, 4, 0, 0, 32'h5E0));
    banks[2 * LINKS + 2].requests.push_back(banks[2 * LINKS + 2].make_request(TYPE_WRITE, five_holder, 0, 0, 0, 32'h5E1));
    for (int i = 0; i < 3; i++)
      banks[2 * LINKS + 5].requests.push_back(banks[2 * LINKS + 5].make_request(TYPE_WRITE, six_holder, 0, 0, 0, 32'h5E2 + 32'(i)));
    drain(1000);
  endtask

  // Stream three-word packets from every other link while one link sends long packets to the same port
  task automatic starve_long_packet(int source_port, int destination_port, int long_link, output int worst);
    int long_bank;
    int target;
    long_bank = source_port * LINKS + long_link;
    target = destination_port * LINKS + long_link;
    $display("starvation: bank %0d sends long packets to bank %0d against short ones", long_bank, target);
    foreach (workload.stream_destination[p]) workload.stream_destination[p] = -1;
    workload.stream_destination[source_port] = destination_port;
    workload.stream_rotate = 0;
    workload.kind = WORKLOAD_STREAM;
    workload.min_length = 3;
    workload.max_length = 3;
    for (int k = 0; k < LINKS; k++) banks[source_port * LINKS + k].generate_enable = k != long_link;
    wait_bank_cycles(80);
    worst = 0;
    for (int round = 0; round < 3; round++) begin
      monsoon_packet packet;
      int received;
      int waited;
      received = banks[target].packets_received;
      packet = banks[long_bank].make_request(TYPE_WRITE, target, 4, 0, 0, 32'h2000 + round);
      banks[long_bank].requests.push_back(packet);
      waited = 0;
      while (banks[target].packets_received == received && waited < 1000) begin
        wait_bank_cycles(1);
        waited++;
      end
      if (banks[target].packets_received == received) begin
        model.fail("the long packet was never delivered while short packets streamed");
        break;
      end
      waited = int'(banks[target].presented_cycle - packet.last_beat_cycle);
      $display("starvation: long packet %0d presented %0d clk_bank cycles after its last beat was taken", round, waited);
      if (waited > worst) worst = waited;
      wait_bank_cycles(20);
    end
    drain(3000);
  endtask

  // Both credit errors from the pins
  task automatic test_credit();
    monsoon_case overflows;
    monsoon_packet packet;
    int source;
    int stalled;
    int open_bank;
    int received;
    overflows = new("credit_overflows.txt");
    source = 0;
    stalled = 2 * LINKS;
    open_bank = 2 * LINKS + 1;

    // Excess grant at a full counter
    $display("credit: token for port 3 from port 5 at a full counter");
    host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'd5, 1'b0, 3'd3});
    wait_bank_cycles(40);
    host.expect_read(REG_STATUS, 32'h1, 32'h3F, "STATUS");
    host.expect_read(REG_ERROR_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.expect_read(REG_ERROR_LAST, 32'h0000_0503, 32'h0000_0737, "ERROR_LAST");
    host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'd4, 1'b0, 3'd4});
    wait_bank_cycles(40);
    host.expect_read(REG_ERROR_COUNT, 32'h0000_0001, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.write(REG_STATUS, 32'h1);
    host.expect_read(REG_STATUS, 32'h0, 32'h3F, "STATUS");

    // Fill the share of port 0 at port 2
    $display("credit: fill the share of port 0 at port 2 behind a stalled bank");
    banks[stalled].stall = 1;
    for (int i = 0; i < 3; i++) banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, stalled, 4, 0, 0, 32'h300 + i));
    banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, stalled, 0, 0, 0, 32'h303));
    wait_bank_cycles(120);
    packet = banks[source].make_request(TYPE_WRITE, open_bank, 3, 0, 0, 32'h310);
    packet.expect_dropped = 1;
    banks[source].requests.push_back(packet);
    received = banks[open_bank].packets_received;
    wait_bank_cycles(100);
    if (banks[open_bank].packets_received != received) model.fail("a packet went without credit to a full share");

    // Duplicate a token, so the next packets overflow the share
    $display("credit: duplicated token for port 0 from port 2");
    host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'd2, 1'b0, 3'd0});
    packet = banks[source].make_request(TYPE_WRITE, open_bank, 3, 0, 0, 32'h311);
    packet.expect_dropped = 1;
    banks[source].requests.push_back(packet);
    wait_bank_cycles(100);
    host.expect_read(REG_STATUS, 32'h2, 32'h3F, "STATUS");
    host.expect_read(REG_ERROR_COUNT, 32'h0002_0001, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.expect_read(REG_ERROR_LAST, 32'h0000_0012, 32'h0000_0737, "ERROR_LAST");
    banks[stalled].stall = 0;
    drain(2000);

    // Check that the credit is whole again
    $display("credit: port 0 sends a full share to port 2 again");
    for (int i = 0; i < 8; i++) banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, open_bank, 1, 0, 0, 32'h320 + i));
    drain(2000);
    host.expect_read(REG_ERROR_COUNT, 32'h0002_0001, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.write(REG_STATUS, 32'h3);
    check_status_only(32'h0);

    // Fill the share again and inject a two-token slot
    // The slot must raise the empty counter by 16 words, so four packets of four words go and overflow the full share.
    $display("credit: two-token slot for port 0 from port 2 at an empty counter");
    banks[stalled].stall = 1;
    for (int i = 0; i < 3; i++) banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, stalled, 4, 0, 0, 32'h330 + i));
    banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, stalled, 0, 0, 0, 32'h333));
    wait_bank_cycles(120);
    host.write(REG_TOKEN_INJECT, {23'h0, 1'b1, 1'b0, 3'd2, 1'b0, 3'd0});
    for (int i = 0; i < 4; i++) begin
      packet = banks[source].make_request(TYPE_WRITE, open_bank, 3, 0, 0, 32'h340 + i);
      packet.expect_dropped = 1;
      banks[source].requests.push_back(packet);
    end
    received = banks[open_bank].packets_received;
    wait_bank_cycles(150);
    if (banks[open_bank].packets_received != received) model.fail("a packet reached a full share after the two-token slot");
    host.expect_read(REG_STATUS, 32'h2, 32'h3F, "STATUS");
    host.expect_read(REG_ERROR_COUNT, 32'h0006_0001, 32'hFFFF_FFFF, "ERROR_COUNT");
    banks[stalled].stall = 0;
    drain(2000);
    for (int i = 0; i < 8; i++) banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, open_bank, 1, 0, 0, 32'h350 + i));
    drain(2000);
    host.expect_read(REG_ERROR_COUNT, 32'h0006_0001, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.write(REG_STATUS, 32'h2);
    check_status_only(32'h0);

    // Overflow more shares, on other ports and links
    foreach (overflows.rows[i]) begin
      int share[8];
      overflows.numbers(i, 3, share);
      overflow_share(share[0], share[1], share[2]);
    end
  endtask

  // Fill the share of one source at one destination, then let a duplicated token send two packets into it
  // Both packets must be dropped and counted, and the share must take a whole 16 words again afterwards.
  task automatic overflow_share(int source_port, int destination_port, int overflows_after);
    monsoon_packet packet;
    int source;
    int stalled;
    int open_bank;
    int received;
    source = source_port * LINKS + (destination_port + 3) % LINKS;
    stalled = destination_port * LINKS + source_port;
    open_bank = destination_port * LINKS + (source_port + 1) % LINKS;
    $display("credit: fill the share of port %0d at port %0d behind bank %0d, then duplicate a token", source_port,
             destination_port, stalled);
    banks[stalled].stall = 1;
    for (int i = 0; i < 3; i++) banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, stalled, 4, 0, 0, 32'h360 + i));
    banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, stalled, 0, 0, 0, 32'h363));
    wait_bank_cycles(100);
    for (int i = 0; i < 2; i++) begin
      packet = banks[source].make_request(TYPE_WRITE, open_bank, 3, 0, 0, 32'h370 + i);
      packet.expect_dropped = 1;
      banks[source].requests.push_back(packet);
    end
    received = banks[open_bank].packets_received;
    wait_bank_cycles(40);
    host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'(destination_port), 1'b0, 3'(source_port)});
    wait_bank_cycles(80);
    if (banks[open_bank].packets_received != received)
      model.fail($sformatf("a packet from port %0d reached the full share at port %0d", source_port, destination_port));
    host.expect_read(REG_STATUS, 32'h2, 32'h3F, "STATUS");
    host.expect_read(REG_ERROR_COUNT, {16'(overflows_after), 16'h0001}, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.expect_read(REG_ERROR_LAST, {21'h0, 3'(source_port), 2'b0, 2'b01, 1'b0, 3'(destination_port)}, 32'h0000_0737,
                     "ERROR_LAST");
    banks[stalled].stall = 0;
    drain(2000);
    for (int i = 0; i < 8; i++) banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, open_bank, 1, 0, 0, 32'h380 + i));
    drain(2000);
    host.expect_read(REG_ERROR_COUNT, {16'(overflows_after), 16'h0001}, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.write(REG_STATUS, 32'h2);
    check_status_only(32'h0);
  endtask

  task automatic check_status_only(logic [31:0] expected);
    host.expect_read(REG_STATUS, expected, 32'h3F, "STATUS");
  endtask

  // Bank reset on an idle network
  // The slave and the engine keep running, so a read during the reset is answered and a barrier count survives it.
  // Every ingress queue is empty, so every link admits in its first open cycle.
  task automatic reset_bank_alone();
    monsoon_packet first[LINKS];
    logic [31:0] data;
    longint opened;
    longint read_done;
    longint released;
    $display("reset: bank reset alone on an idle network");
    host.write(REG_IRQ_ENABLE, 32'h0000_0081);
    host.write(REG_BARRIER_EXPECT + 16'd28, 32'd3);
    model.barrier_expect[7] = 3;
    banks[1].requests.push_back(banks[1].make_request(TYPE_WRITE, 40, 1, 7, 1, 32'h4A0));
    drain(400);
    read_done = 0;
    fork
      bank_reset(60);
      begin
        wait_core_cycles(24);
        host.read(REG_IRQ_ENABLE, data);
        read_done = edges;
      end
    join
    released = edges;
    queue_first_requests(first, 21);
    check_links_open("bank reset alone", opened);
    $display("reset: read during the bank reset gave %h at cycle %0d, the reset pin rose at %0d", data, read_done, released);
    if (read_done == 0 || read_done >= released) model.fail("the AXI read did not finish while the bank reset was held");
    if (data !== 32'h0000_0081) model.fail($sformatf("IRQ_ENABLE reads %h during the bank reset, expected 00000081", data));
    drain(1000);
    check_first_requests(first, opened, "bank reset");
    host.expect_read(REG_BARRIER_COUNT + 16'd28, 32'd1, 32'h3FF, "BARRIER_COUNT[7]");
    host.expect_read(REG_IRQ_ENABLE, 32'h0000_0081, 32'hFFFF_FFFF, "IRQ_ENABLE");
    host.write(REG_BARRIER_EXPECT + 16'd28, 32'd0);
    host.write(REG_IRQ_ENABLE, 32'h0);
    model.barrier_expect[7] = 0;
    model.barrier_arrivals[7] = 0;
    check_clean_status();
  endtask

  // Bank reset in mid-traffic
  // Two sequences from the models run around it. A READ held whole in ingress for lack of credit across the reset
  // must be sent afterwards without its completion reaching the reset bank. A completion arriving on the crossbar
  // at the second reset must be dropped, and a READ issued at once after that reset must get its own data.
  task automatic test_reset_bank();
    monsoon_case held;
    monsoon_case cut;
    monsoon_case random;
    monsoon_packet held_read;
    monsoon_packet held_write;
    monsoon_command command;
    int cut_delay;
    int cut_requester;
    int cut_answerer;
    int held_hold;
    int cut_hold;
    monsoon_command next_command;
    int requester;
    int stalled;
    int answerer;
    int commanded;
    longint reset_cycle;
    held = new("reset_bank_held_read.txt");
    cut = new("reset_bank_cut_completion.txt");
    random = new("workload_random.txt");
    requester = held.value("requester");
    stalled = held.value("credit_holder");
    answerer = held.value("answerer");
    cut_requester = cut.value("requester");
    cut_answerer = cut.value("answerer");
    cut_delay = cut.value("cut_delay_cycles");
    void'($value$plusargs("cut_delay=%d", cut_delay));
    held_hold = held.value("reset_hold_cycles");
    cut_hold = cut.value("reset_hold_cycles");
    held.check_all_read();
    cut.check_all_read();
    commanded = 2 * LINKS;

    // Take all of the credit of port 0 at port 1 behind a stalled bank
    $display("reset: fill the share of port 0 at port 1, then hold a READ for bank %0d", answerer);
    banks[stalled].stall = 1;
    for (int i = 0; i < 3; i++) banks[requester].requests.push_back(banks[requester].make_request(TYPE_WRITE, stalled, 4, 0, 0, 32'h500 + i));
    banks[requester].requests.push_back(banks[requester].make_request(TYPE_WRITE, stalled, 0, 0, 0, 32'h503));
    wait_bank_cycles(120);
    held_read = banks[requester].make_request(TYPE_READ, answerer, 0);
    banks[requester].requests.push_back(held_read);

    // Hold a lone WRITE in the ingress queue of link 2 as well
    held_write = banks[2].make_request(TYPE_WRITE, LINKS + 2, 2, 0, 0, 32'h510);
    banks[2].requests.push_back(held_write);

    // Hold a command on the tx link of a stalled bank
    banks[commanded].stall = 1;
    command = new();
    command.index = 40;
    command.source = commanded;
    command.destination = 3 * LINKS + 2;
    command.group = 0;
    command.length = 3;
    command.address = 24'h00_0600;
    write_descriptor(command);
    host.write(REG_START, {7'h0, 9'd1, 7'h0, 9'd40});

    // Random traffic around the bank reset
    workload.use_random(random, "reset_bank");
    for (int b = 0; b < BANKS; b++)
      banks[b].generate_enable = b != requester && b != 2 && b != 4 && b != stalled && b != answerer && b != commanded;
    wait_bank_cycles(200);
    if (held_read.last_beat_cycle == 0) model.fail("the READ to be held never left its bank");
    if (held_write.last_beat_cycle == 0) model.fail("the WRITE to be held never left bank 2");
    if (banks[commanded].beats.size() == 0 && !banks[commanded].presenting) model.fail("the command never reached its stalled bank");

    // Hold every request in mid-packet, so that the reset cuts a partial packet on most rx links
    banks[4].requests.push_back(banks[4].make_request(TYPE_WRITE, 5 * LINKS + 4, 3, 0, 0, 32'h520));
    foreach (banks[b]) banks[b].pause_beat = 3;
    wait_bank_cycles(60);
    $display("reset: %0d banks hold a request in mid-packet", count_paused());
    reset_cycle = bank_cycle;
    bank_reset(held_hold);
    foreach (banks[b]) banks[b].pause_beat = -1;
    banks[stalled].stall = 0;
    banks[commanded].stall = 0;
    wait_bank_cycles(200);
    drain(4000);
    $display("reset: %0d packets in flight at the bank reset were lost", model.lost);
    $display("reset: the held READ reached bank %0d at clk_bank cycle %0d, the reset was at %0d", answerer,
             held_read.presented_cycle, reset_cycle);
    if (held_read.presented_cycle <= reset_cycle) model.fail("the READ held in ingress was not sent after the bank reset");
    $display("reset: the WRITE held on link 2 reached bank %0d at clk_bank cycle %0d", LINKS + 2, held_write.presented_cycle);
    if (held_write.presented_cycle <= reset_cycle)
      model.fail("the whole WRITE held in the ingress queue of link 2 was not delivered after the bank reset");
    if (banks[requester].completions_received != 0)
      model.fail($sformatf("bank %0d took %0d completions for a READ from before its reset", requester,
                           banks[requester].completions_received));

    // The command was dropped, and the port takes the next one
    host.expect_read(REG_STATUS, 32'h8, 32'h3F, "STATUS");
    host.expect_read(REG_COMMANDS, 32'h0001_0000, 32'hFFFF_0000, "COMMANDS");
    host.write(REG_STATUS, 32'h8);
    next_command = new();
    next_command.index = 41;
    next_command.source = commanded + 1;
    next_command.destination = 5 * LINKS + 6;
    next_command.group = 0;
    next_command.length = 5;
    next_command.address = 24'h00_0700;
    write_descriptor(next_command);
    model.expect_command(next_command);
    host.write(REG_START, {7'h0, 9'd1, 7'h0, 9'd41});
    wait_bank_cycles(100);
    drain(2000);
    check_clean_status();
    check_admit_after_cut(stalled);

    // Keep bank resets 8,192 core cycles apart
    while (bank_cycle < reset_cycle + 2100) wait_bank_cycles(16);

    // Cut a completion on the crossbar, then read again at once
    $display("reset: READ from bank %0d to bank %0d, bank reset while its completion arrives", cut_requester, cut_answerer);
    workload.answer_cycles = 1;
    banks[cut_requester].requests.push_back(banks[cut_requester].make_request(TYPE_READ, cut_answerer, 0));
    for (int i = 0; i < 200 && !(banks[cut_answerer].active && banks[cut_answerer].sending.kind == TYPE_COMPLETION); i++)
      wait_bank_cycles(1);
    if (!(banks[cut_answerer].active && banks[cut_answerer].sending.kind == TYPE_COMPLETION))
      model.fail($sformatf("bank %0d never answered the READ", cut_answerer));

    // Wait 10 clk_bank cycles from the completion's first beat, so that the bank reset reaches port 0 one core cycle
    // after the completion's first word. The ports take the bank reset only once per clk_bank cycle, so two core
    // cycles cannot be hit exactly, and four words are still to come.
    wait_bank_cycles(cut_delay);
    bank_reset(cut_hold);
    banks[cut_requester].requests.push_back(banks[cut_requester].make_request(TYPE_READ, cut_answerer, 0));
    drain(2000);
    if (banks[cut_requester].completions_received != 1)
      model.fail($sformatf("bank %0d took %0d completions after the second reset, expected 1", cut_requester,
                           banks[cut_requester].completions_received));
    check_clean_status();
    reset_bank_pulses(random);
  endtask

  // Bank reset pulses of the shortest width, one started in each clk_core phase of the clk_bank cycle
  // Bank resets are otherwise kept 8,192 core cycles apart, so that no completion from before the previous reset is
  // still in flight when the epoch flips back. Here every pulse but the last finds the network drained with no READ
  // outstanding, so a drain is enough between them. The four pulses on the idle network are timed at the link pins,
  // and a fifth pulse from phase 3 cuts random traffic and ends the run's bank resets.
  task automatic reset_bank_pulses(monsoon_case random);
    int epochs[BANKS];
    longint fall[5];
    longint rise[5];
    longint first_quiet[5];
    longint last_quiet[5];
    longint reopened[5];
    read_epochs(0, epochs);
    for (int round = 0; round < 5; round++) begin
      bit traffic;
      traffic = round == 4;
      if (traffic) begin
        workload.use_random(random, "reset_bank");
        enable_all(1);
        wait_bank_cycles(100);
      end
      pulse_bank_reset(traffic ? 3 : round, traffic, fall[round], rise[round], first_quiet[round], last_quiet[round], reopened[round]);
      if (traffic) begin
        wait_bank_cycles(60);
        enable_all(0);
      end
      drain(2000);
      compare_epochs(round, epochs);
      if (round == 3) check_pulse_timing(fall, rise, first_quiet, last_quiet, reopened);
    end
    check_clean_status();
  endtask

  // Check that every low cycle of the pin reaches the links through one fixed latency
  // The interface gives no figure for that latency, so every latency K from 0 to 40 core cycles is tried. With K, a
  // pin sampled low on core edges F to R - 1 holds the links in reset on every clk_bank edge from the first one at or
  // after F + K to the first one at or after R - 1 + K, because the bank reset ends on a phase-0 cycle. rx_ready then
  // rises on the next clk_bank edge. One of the four two-cycle pulses always spans two clk_bank cycles.
  task automatic check_pulse_timing(longint fall[5], longint rise[5], longint first_quiet[5], longint last_quiet[5],
                                    longint reopened[5]);
    int fitted;
    fitted = -1;
    for (int phase = 0; phase < 4; phase++)
      $display("reset: pulse from phase %0d low on core edges %0d to %0d, links in reset on edges %0d to %0d, rx_ready from %0d",
               phase, fall[phase] - origin, rise[phase] - 1 - origin, first_quiet[phase] - origin, last_quiet[phase] - origin,
               reopened[phase] - origin);
    for (int latency = 0; latency <= 40 && fitted < 0; latency++) begin
      bit fits;
      fits = 1;
      for (int phase = 0; phase < 4; phase++) begin
        if (first_quiet[phase] != bank_edge_from(fall[phase] + latency)) fits = 0;
        if (last_quiet[phase] != bank_edge_from(rise[phase] - 1 + latency)) fits = 0;
        if (reopened[phase] != last_quiet[phase] + 4) fits = 0;
      end
      if (fits) fitted = latency;
    end
    if (fitted < 0)
      model.fail({"bank reset pulses: no single latency from rst_bank_n to the link pins fits all four pulses, so a low ",
                  $sformatf("cycle of the pin was lost or delayed (clk_bank cycles in reset from phases 0 to 3: %0d %0d %0d %0d)",
                            (last_quiet[0] - first_quiet[0]) / 4 + 1, (last_quiet[1] - first_quiet[1]) / 4 + 1,
                            (last_quiet[2] - first_quiet[2]) / 4 + 1, (last_quiet[3] - first_quiet[3]) / 4 + 1)});
    else $display("reset: all four pulses reach the link pins with a latency of %0d core cycles", fitted);
  endtask

  function automatic longint bank_edge_from(longint edge_number);
    return origin + ((edge_number - origin + 3) / 4) * 4;
  endfunction

  // Pull rst_bank_n low for two core cycles from the middle of one phase, and watch every port take the reset
  // The banks forget their partial packets at once, but drop what they have received and start again only once
  // their port shows the reset at its pins, because the reset reaches the ports a few core cycles after the pin.
  task automatic pulse_bank_reset(int phase, bit traffic, output longint fall, output longint rise, output longint first_quiet,
                                 output longint last_quiet, output longint reopened);
    bit quiet[PORTS];
    longint port_first[PORTS];
    longint port_last[PORTS];
    longint port_open[PORTS];
    bit open[PORTS];
    logic [7:0] always_ready[PORTS];
    logic [7:0] always_admit[PORTS];
    int quiet_ports;
    int open_ports;
    int cut;
    int window;
    int shown;
    string missed;
    window = 16;
    @(bank_tick);
    repeat (phase) @(negedge clk_core);
    rst_bank_n = 0;
    fall = edges + 1;
    model.reset_in_flight(0);
    cut = 0;
    foreach (banks[b]) begin
      if (banks[b].active && banks[b].beat_index > 0) cut++;
      banks[b].abort_sending();
    end
    foreach (rx_valid[p]) rx_valid[p] <= '0;
    if (traffic) $display("reset: 2-cycle bank reset pulse from phase %0d at cycle %0d in mid-traffic, %0d rx packets cut",
                          (edges - origin) % 4, edges, cut);
    else $display("reset: 2-cycle bank reset pulse from phase %0d at cycle %0d on an idle network", (edges - origin) % 4, edges);
    wait_core_cycles(2);
    rst_bank_n = 1;
    rise = edges + 1;

    // Look for one clk_bank cycle with every link of a port quiet, then for rx_ready on every link again
    foreach (quiet[p]) begin
      always_ready[p] = 8'hFF;
      always_admit[p] = 8'hFF;
    end
    quiet_ports = 0;
    open_ports = 0;
    for (int waited = 0; waited < window && open_ports < PORTS; waited++) begin
      @(bank_tick);
      for (int p = 0; p < PORTS; p++) begin
        if (quiet[p] && !open[p] && rx_ready[p] === 8'hFF) begin
          open[p] = 1;
          open_ports++;
          port_open[p] = edges;
        end
        if (quiet[p] && !open[p] && port_last[p] == edges - 4 && rx_ready[p] === 8'h00 && rx_admit[p] === 8'h00 &&
            tx_valid[p] === 8'h00)
          port_last[p] = edges;
        if (!quiet[p]) begin
          always_ready[p] &= rx_ready[p];
          always_admit[p] &= rx_admit[p];
        end
        if (!quiet[p] && rx_ready[p] === 8'h00 && rx_admit[p] === 8'h00 && tx_valid[p] === 8'h00) begin
          quiet[p] = 1;
          quiet_ports++;
          port_first[p] = edges;
          port_last[p] = edges;
          for (int k = 0; k < LINKS; k++) begin
            banks[p * LINKS + k].drop_partial_receive();
            banks[p * LINKS + k].frozen = 0;
          end
        end
      end
    end
    $display("reset: %0d of %0d ports showed the pulse from phase %0d at their link pins, %0d opened again", quiet_ports,
             PORTS, phase, open_ports);
    missed = "";
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (quiet[p]) continue;
      missed = $sformatf(" %0d%s", p, missed);
      shown = p;
    end
    if (quiet_ports < PORTS)
      model.fail({$sformatf("bank reset pulse from phase %0d missed at ports%s: expected rx_ready, rx_admit and tx_valid ", phase,
                            missed),
                  $sformatf("all 0 in one clk_bank cycle within %0d, saw rx_ready %b and rx_admit %b high throughout at port %0d",
                            window, always_ready[shown], always_admit[shown], shown)});
    for (int p = 0; p < PORTS; p++) begin
      if (quiet[p] && !open[p])
        model.fail($sformatf("port %0d: rx_ready %b, not high on every link within %0d clk_bank cycles of the pulse from phase %0d",
                             p, rx_ready[p], window, phase));
    end

    // Compare the ports on an idle network, where nothing but the reset holds rx_ready low
    first_quiet = port_first[0];
    last_quiet = port_last[0];
    reopened = port_open[0];
    for (int p = 1; p < PORTS; p++) begin
      if (traffic || !quiet[p] || !open[p] || !quiet[0] || !open[0]) continue;
      if (port_first[p] != first_quiet || port_last[p] != last_quiet || port_open[p] != reopened)
        model.fail($sformatf("pulse from phase %0d: port %0d in reset on edges %0d to %0d and open at %0d, port 0 on %0d to %0d and at %0d",
                             phase, p, port_first[p] - origin, port_last[p] - origin, port_open[p] - origin, first_quiet - origin,
                             last_quiet - origin, reopened - origin));
    end
    foreach (banks[b]) begin
      if (!quiet[b / LINKS]) banks[b].drop_partial_receive();
      banks[b].frozen = 0;
    end
    model.reset_released();
  endtask

  // Send a READ from every bank to a bank of another port, and note the epoch bit of its tag at the answerer
  // The completions show that both directions of every link carry traffic.
  task automatic read_epochs(int round, output int epochs[BANKS]);
    monsoon_packet reads[BANKS];
    foreach (reads[b]) begin
      reads[b] = banks[b].make_request(TYPE_READ, (b + LINKS * (1 + round % (PORTS - 1)) + round) % BANKS, 0);
      banks[b].requests.push_back(reads[b]);
    end
    drain(2000);
    foreach (reads[b]) begin
      epochs[b] = -1;
      if (reads[b].read_record != null && reads[b].read_record.answered_seen) epochs[b] = (reads[b].read_record.tag >> 6) & 1;
      else model.fail($sformatf("bank %0d: READ %h of epoch round %0d was never delivered", b, reads[b].words[0], round));
    end
  endtask

  // Each pulse must flip the tag epoch of every requester
  task automatic compare_epochs(int phase, ref int epochs[BANKS]);
    int earlier[BANKS];
    int kept;
    int first;
    string ports;
    earlier = epochs;
    read_epochs(phase + 1, epochs);
    kept = 0;
    first = -1;
    ports = "";
    for (int p = 0; p < PORTS; p++) begin
      int same;
      same = 0;
      for (int k = 0; k < LINKS; k++) begin
        if (epochs[p * LINKS + k] != earlier[p * LINKS + k]) continue;
        same++;
        if (first < 0) first = p * LINKS + k;
      end
      if (same == 0) continue;
      kept++;
      ports = $sformatf("%s %0d", ports, p);
    end
    $display("reset: tag epoch flipped at %0d of %0d ports after the pulse from phase %0d", PORTS - kept, PORTS, phase);
    if (kept > 0)
      model.fail({$sformatf("READs after the bank reset pulse from phase %0d keep their tag epoch at ports%s: ", phase, ports),
                  $sformatf("bank %0d expected epoch %0d and saw %0d", first, 1 - earlier[first], epochs[first])});
  endtask

  // Link 4 of port 0 had its packet cut by the bank reset. Three header-only requests held for credit then take 3 of its
  // 11 request words, so a five-word request still fits and rx_admit must stay high.
  // Bank 0 offers 24 words to the stalled bank, because the words that left the share before may still add one token.
  task automatic check_admit_after_cut(int stalled);
    $display("reset: three one-word requests held on link 4 of port 0 after its packet was cut");
    banks[stalled].stall = 1;
    for (int i = 0; i < 4; i++) banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, stalled, 4, 0, 0, 32'h530 + i));
    banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, stalled, 0, 0, 0, 32'h534));
    banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, stalled, 2, 0, 0, 32'h535));
    wait_bank_cycles(120);
    for (int i = 0; i < 3; i++) banks[4].requests.push_back(banks[4].make_request(TYPE_WRITE, LINKS + 4, 0, 0, 0, 32'h540 + i));
    wait_bank_cycles(60);
    if (banks[4].requests.size() != 0) model.fail("bank 4 could not send three one-word requests after the bank reset");
    if (rx_admit[0][4] !== 1'b1) model.fail("link 4 of port 0 holds three one-word requests and no longer admits a five-word one");
    banks[stalled].stall = 0;
    drain(2000);
  endtask

  function automatic int count_paused();
    int count;
    count = 0;
    foreach (banks[b]) if (banks[b].active && banks[b].beat_index == 3 && banks[b].sending.kind != TYPE_COMPLETION) count++;
    return count;
  endfunction

  // Slave and whole resets, each alone and in mid-traffic, and a bank reset alone
  task automatic test_reset_core();
    logic [31:0] data;
    longint opened;
    monsoon_case random;
    random = new("workload_random.txt");
    reset_axi_alone();
    workload.use_random(random, "reset_core");
    enable_all(1);
    host.write(REG_IRQ_ENABLE, 32'h0000_00A5);
    host.write(REG_BARRIER_EXPECT + 16'd12, 32'd5);
    wait_bank_cycles(100);

    // Cut a write after its address
    $display("reset: AXI reset with a write address outstanding");
    @(host.tick);
    host.awaddr = REG_IRQ_ENABLE;
    host.awvalid = 1;
    for (int i = 0; i < 20 && !(host.awvalid && host.seen_awready); i++) @(host.tick);
    @(negedge clk_core);
    rst_axi_n = 0;
    host.release_all();
    quiet_from = edges + 16;
    quiet_axi = 1;
    fork
      begin
        host.read(REG_IRQ_ENABLE, data);
      end
      begin
        wait_core_cycles(80);
        quiet_axi = 0;
        rst_axi_n = 1;
      end
    join
    $display("reset: first read after the AXI reset gives %h", data);
    if (data !== 32'h0000_00A5) model.fail($sformatf("IRQ_ENABLE reads %h after the AXI reset, expected 000000a5", data));
    host.expect_read(REG_BARRIER_EXPECT + 16'd12, 32'd5, 32'h3FF, "BARRIER_EXPECT[3]");
    wait_bank_cycles(100);

    // Whole reset
    $display("reset: whole reset");
    whole_reset(120);
    fork
      check_links_open("whole reset in mid-traffic", opened);
      host.read(REG_IRQ_ENABLE, data);
    join
    if (data !== 32'h0) model.fail($sformatf("IRQ_ENABLE reads %h after the whole reset, expected 0", data));
    host.expect_read(REG_BARRIER_EXPECT + 16'd12, 32'd0, 32'h3FF, "BARRIER_EXPECT[3]");
    wait_bank_cycles(150);
    drain(4000);
    check_clean_status();

    // The whole reset emptied every tag table, so this bank reset needs no spacing from the earlier ones
    reset_bank_alone();
    reset_whole_alone();
  endtask

  // AXI reset on an idle slave while the engine runs two commands
  // The engine, its registers and irq keep running under the slave's reset, so the barrier completes and irq rises
  // before the reset ends. A write offered in the first clk_half cycle after the pin rises must then take effect.
  task automatic reset_axi_alone();
    monsoon_command command;
    logic [31:0] data;
    int waited;
    $display("reset: AXI reset alone while two commands run");
    host.write(REG_IRQ_ENABLE, 32'h0000_0040);
    host.write(REG_BARRIER_EXPECT + 16'd24, 32'd2);
    model.barrier_expect[6] = 2;
    for (int i = 0; i < 2; i++) begin
      command = new();
      command.index = 60 + i;
      command.source = 9 + 41 * i;
      command.destination = 30 - 7 * i;
      command.group = 6;
      command.length = 3 + i;
      command.address = 24'h00_0A00 + 24'(16 * i);
      write_descriptor(command);
      model.expect_command(command);
    end
    host.write(REG_START, {7'h0, 9'd2, 7'h0, 9'd60});
    @(negedge clk_core);
    rst_axi_n = 0;
    quiet_from = edges + 16;
    quiet_axi = 1;
    waited = 0;
    while (irq !== 1'b1 && waited < 1000) begin
      wait_bank_cycles(1);
      waited++;
    end
    if (irq !== 1'b1) model.fail("irq did not rise for a completed barrier while the AXI reset was held");
    $display("reset: irq rose %0d clk_bank cycles into the AXI reset", waited);
    wait_core_cycles(40);
    quiet_axi = 0;
    rst_axi_n = 1;
    $display("reset: AXI reset released at cycle %0d", edges);

    // Offer a write in the first clk_half cycle after the pin rose
    host.write(REG_IRQ_STATUS, 32'h0000_0040);
    wait_core_cycles(8);
    if (irq !== 1'b0) model.fail("irq stays high after a write in the first cycle after the AXI reset cleared IRQ_STATUS");
    host.expect_read(REG_IRQ_ENABLE, 32'h0000_0040, 32'hFFFF_FFFF, "IRQ_ENABLE");
    host.expect_read(REG_COMMANDS, 32'd2, 32'hFFFF_FFFF, "COMMANDS");
    host.expect_read(REG_LOG_HEAD, 32'h0000_0101, 32'hFFFF_FFFF, "LOG_HEAD");
    host.expect_read(REG_BARRIER_EXPECT + 16'd24, 32'd2, 32'h3FF, "BARRIER_EXPECT[6]");
    host.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF, "IRQ_STATUS");
    drain(2000);
    host.write(REG_IRQ_ENABLE, 32'h0);
    host.write(REG_BARRIER_EXPECT + 16'd24, 32'd0);
    model.barrier_expect[6] = 0;
  endtask

  // Whole reset on an idle network, with one share used up
  // The reset returns every credit counter to 16 words, so a full share's worth goes to the emptied port again.
  // Every register reads its reset value, a request offered in the first open cycle moves at once, and a read
  // offered in the first clk_half cycle after the pin rises is answered.
  task automatic reset_whole_alone();
    monsoon_packet first[LINKS];
    logic [31:0] data;
    longint opened;
    int stalled;
    int open_bank;
    stalled = 2 * LINKS;
    open_bank = 2 * LINKS + 3;
    $display("reset: whole reset alone, with the share of port 0 at port 2 full");
    enable_all(0);
    workload.tx_stall_percent = 0;
    banks[stalled].stall = 1;
    for (int i = 0; i < 3; i++) banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, stalled, 4, 0, 0, 32'hC00 + i));
    banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, stalled, 0, 0, 0, 32'hC03));
    host.write(REG_IRQ_ENABLE, 32'h0000_005A);
    host.write(REG_BARRIER_EXPECT + 16'd8, 32'd7);
    wait_bank_cycles(120);
    whole_reset(40);
    banks[stalled].stall = 0;
    queue_first_requests(first, 19);
    fork
      check_links_open("whole reset alone", opened);
      host.read(REG_IRQ_ENABLE, data);
    join
    if (data !== 32'h0) model.fail($sformatf("IRQ_ENABLE reads %h after the whole reset, expected 0", data));
    host.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    host.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    host.expect_read(REG_START, 32'h0, 32'hFFFF_FFFF, "START");
    host.expect_read(REG_LOG_HEAD, 32'h0, 32'hFFFF_FFFF, "LOG_HEAD");
    host.expect_read(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, "COMMANDS");
    host.expect_read(REG_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT");
    host.expect_read(REG_BARRIER_EXPECT + 16'd8, 32'h0, 32'h3FF, "BARRIER_EXPECT[2]");
    host.expect_read(REG_BARRIER_COUNT + 16'd8, 32'h0, 32'h3FF, "BARRIER_COUNT[2]");
    drain(1000);
    check_first_requests(first, opened, "whole reset");

    // Send a whole share from port 0 to port 2 again
    $display("reset: port 0 sends 16 words to port 2 after the whole reset");
    for (int i = 0; i < 3; i++) banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, open_bank, 4, 0, 0, 32'hC10 + i));
    banks[0].requests.push_back(banks[0].make_request(TYPE_WRITE, open_bank, 0, 0, 0, 32'hC13));
    drain(1000);
    check_clean_status();
  endtask

  // Align pulses while traffic runs
  task automatic test_align();
    monsoon_case random;
    monsoon_case offsets;
    random = new("workload_random.txt");
    offsets = new("align_offsets.txt");
    workload.use_random(random, "align");
    enable_all(1);
    wait_bank_cycles(100);
    $display("align: pulse in phase");
    pulse_align(0);
    wait_bank_cycles(20);
    host.expect_read(REG_STATUS, 32'h0, 32'h3F, "STATUS");
    foreach (offsets.rows[i]) begin
      int fields[8];
      int offset;
      offsets.numbers(i, 1, fields);
      offset = fields[0];
      $display("align: pulse %0d cycles out of phase", offset);
      pulse_align(offset);
      wait_bank_cycles(20);
      host.expect_read(REG_STATUS, 32'h4, 32'h3F, "STATUS");
      host.write(REG_STATUS, 32'h4);
      host.expect_read(REG_STATUS, 32'h0, 32'h3F, "STATUS");
      wait_bank_cycles(40);
    end
    drain(4000);
    check_clean_status();
  endtask

  // Mailbox commands and barriers
  logic [63:0] descriptors[512];
  monsoon_command started[512];

  task automatic write_descriptor(monsoon_command command);
    logic [63:0] value;
    value = '0;
    value[5:0] = command.source[5:0];
    value[11:6] = command.destination[5:0];
    value[15:12] = command.group[3:0];
    value[23:16] = command.length[7:0];
    value[47:24] = command.address;
    descriptors[command.index] = value;
    host.write(16'(8 * command.index), value[31:0]);
    host.write(16'(8 * command.index + 4), value[63:32]);
  endtask

  task automatic run_commands(int first, int count, int groups, int group_base);
    monsoon_command list[$];
    int per_group[GROUPS];
    logic [31:0] data;
    int waited;
    for (int i = 0; i < count; i++) begin
      monsoon_command command;
      command = new();
      command.index = first + i;
      command.source = random_below(BANKS);
      command.destination = (command.source + 1 + random_below(BANKS - 1)) % BANKS;
      command.group = group_base + i % groups;
      command.length = i % 7 == 3 ? 0 : 1 + random_below(12);
      command.address = 24'(random_word());
      per_group[command.group]++;
      started[command.index] = command;
      list.push_back(command);
      write_descriptor(command);
    end
    for (int g = group_base; g < group_base + groups; g++) begin
      host.write(REG_BARRIER_EXPECT + 16'(4 * g), 32'(per_group[g]));
      model.barrier_expect[g] = per_group[g];
    end
    foreach (list[i]) model.expect_command(list[i]);
    host.write(REG_START, {7'h0, 9'(count), 7'h0, 9'(first)});
    $display("mailbox: started %0d descriptors from %0d", count, first);
  endtask

  task automatic test_mailbox();
    logic [31:0] data;
    int waited;
    monsoon_case random;
    random = new("workload_random.txt");
    workload.use_random(random, "mailbox");
    for (int b = 0; b < BANKS; b += 2) banks[b].generate_enable = 1;
    host.write(REG_IRQ_ENABLE, 32'h0000_002F);
    model.irq_enable = 16'h002F;
    check_irq = 1;

    // First range, with a start that overruns it
    run_commands(0, 24, 4, 0);
    host.write(REG_START, {7'h0, 9'd5, 7'h0, 9'd100});
    host.read(REG_START, data);
    $display("mailbox: START reads %h while the range runs", data);
    if (data[0] !== 1'b1) model.fail($sformatf("START reads %h while a range runs, busy expected", data));

    // Rewrite the descriptor that the engine reads next
    for (int round = 0; round < 8; round++) begin
      int index;
      host.read(REG_START, data);
      if (data[24:16] == 0) break;
      index = 24 - int'(data[24:16]);
      if (started[index].rewritten == null) rewrite_descriptor(index);
    end
    waited = 0;
    while (model.commands_delivered < 24 && waited < 3000) begin
      wait_bank_cycles(16);
      waited += 16;
      host.read(REG_LOG_HEAD, data);
      if (int'(data[31:8]) > model.log_entries)
        model.fail($sformatf("LOG_HEAD shows %0d entries, only %0d barriers have had their data taken", data[31:8], model.log_entries));
    end
    enable_all(0);
    drain(3000);
    wait_bank_cycles(100);
    $display("mailbox: %0d commands delivered, %0d barriers complete", model.commands_delivered, model.log_entries);
    host.expect_read(REG_IRQ_STATUS, 32'h0000_000F, 32'h0000_FFFF, "IRQ_STATUS");
    if (irq !== 1'b1) model.fail("irq is low with enabled barrier groups complete");
    host.expect_read(REG_LOG_HEAD, 32'h0000_0404, 32'hFFFF_FFFF, "LOG_HEAD");
    check_log(0, 4);
    for (int g = 0; g < 4; g++) host.expect_read(REG_BARRIER_COUNT + 16'(4 * g), 32'h0, 32'h3FF, "BARRIER_COUNT");
    host.expect_read(REG_COMMANDS, 32'd24, 32'hFFFF_FFFF, "COMMANDS");
    host.expect_read(REG_START, 32'h0, 32'h01FF_0001, "START");
    host.expect_read(REG_STATUS, 32'h10, 32'h3F, "STATUS");
    host.write(REG_STATUS, 32'h10);

    workload.tx_stall_percent = 0;

    // Clear the interrupt
    check_irq = 0;
    host.write(REG_IRQ_STATUS, 32'h0000_000F);
    model.irq_status = '0;
    wait_bank_cycles(4);
    irq_check_from = edges;
    check_irq = 1;
    host.expect_read(REG_IRQ_STATUS, 32'h0, 32'h0000_FFFF, "IRQ_STATUS");
    if (irq !== 1'b0) model.fail("irq stays high after IRQ_STATUS was cleared");

    // Second range on group 5
    run_commands(300, 4, 1, 5);
    waited = 0;
    while (model.commands_delivered < 28 && waited < 3000) begin
      wait_bank_cycles(16);
      waited += 16;
    end
    drain(3000);
    wait_bank_cycles(100);
    host.expect_read(REG_IRQ_STATUS, 32'h0000_0020, 32'h0000_FFFF, "IRQ_STATUS");
    host.expect_read(REG_LOG_HEAD, 32'h0000_0505, 32'hFFFF_FFFF, "LOG_HEAD");
    check_log(4, 5);
    host.expect_read(REG_COMMANDS, 32'd28, 32'hFFFF_FFFF, "COMMANDS");
    for (int i = 0; i < 28; i += 9) begin
      int index;
      index = i < 24 ? i : 276 + i;
      host.expect_read(16'(8 * index), descriptors[index][31:0], 32'hFFFF_FFFF, $sformatf("DESC_LO[%0d]", index));
      host.expect_read(16'(8 * index + 4), descriptors[index][63:32], 32'hFFFF_FFFF, $sformatf("DESC_HI[%0d]", index));
    end
    $display("mailbox: rewritten descriptors sent %0d old and %0d new", model.rewritten_old, model.rewritten_new);
    if (model.rewritten_old + model.rewritten_new == 0) model.fail("no descriptor was rewritten while its range ran");

    // Clear a count by writing BARRIER_EXPECT
    $display("mailbox: two arrivals for group 9, then BARRIER_EXPECT[9] written again");
    host.write(REG_BARRIER_EXPECT + 16'd36, 32'd5);
    model.barrier_expect[9] = 5;
    banks[3].requests.push_back(banks[3].make_request(TYPE_WRITE, 20, 1, 9, 1, 32'h800));
    banks[44].requests.push_back(banks[44].make_request(TYPE_WRITE, 21, 0, 9, 1, 32'h801));
    drain(1000);
    wait_bank_cycles(40);
    host.expect_read(REG_BARRIER_COUNT + 16'd36, 32'd2, 32'h3FF, "BARRIER_COUNT[9]");
    host.write(REG_BARRIER_EXPECT + 16'd36, 32'd5);
    model.barrier_arrivals[9] = 0;
    host.expect_read(REG_BARRIER_COUNT + 16'd36, 32'd0, 32'h3FF, "BARRIER_COUNT[9]");
    banks[5].requests.push_back(banks[5].make_request(TYPE_WRITE, 60, 2, 9, 1, 32'h802));
    drain(1000);
    wait_bank_cycles(40);
    host.expect_read(REG_BARRIER_COUNT + 16'd36, 32'd1, 32'h3FF, "BARRIER_COUNT[9]");
    check_clear_meets_arrival();
    check_finals_everywhere();
    check_final_held();
    check_clean_status();
  endtask

  // Hold the last beat of a final packet on every link of port 3
  // The arrival counts only once the destination bank has taken that beat, so BARRIER_COUNT stays 0 while it is held.
  task automatic check_final_held();
    int held;
    int waited;
    $display("mailbox: final packets into every link of port 3, each bank holding the last beat");
    host.write(REG_BARRIER_EXPECT + 16'd48, 32'd1000);
    model.barrier_expect[12] = 1000;
    for (int k = 0; k < LINKS; k++) begin
      int destination;
      destination = 3 * LINKS + k;
      banks[destination].hold_last = 1;
      banks[(destination + 11) % BANKS].requests.push_back(banks[(destination + 11) % BANKS].make_request(TYPE_WRITE, destination,
                                                                                                       2, 12, 1, 32'hB00 + k));
    end
    held = 0;
    waited = 0;
    while (held < LINKS && waited < 300) begin
      wait_bank_cycles(1);
      waited++;
      held = 0;
      for (int k = 0; k < LINKS; k++) if (banks[3 * LINKS + k].last_held && tx_valid[3][k] === 1'b1) held++;
    end
    if (held < LINKS) model.fail($sformatf("only %0d of %0d banks of port 3 were offered the last beat of their final packet",
                                           held, LINKS));
    wait_bank_cycles(40);
    host.expect_read(REG_BARRIER_COUNT + 16'd48, 32'd0, 32'h3FF, "BARRIER_COUNT[12] with the last beats held");
    for (int k = 0; k < LINKS; k++) banks[3 * LINKS + k].hold_last = 0;
    drain(400);
    wait_bank_cycles(40);
    host.expect_read(REG_BARRIER_COUNT + 16'd48, 32'd8, 32'h3FF, "BARRIER_COUNT[12] after the last beats");
    host.write(REG_BARRIER_EXPECT + 16'd48, 32'd0);
    model.barrier_expect[12] = 0;
    model.barrier_arrivals[12] = 0;
  endtask

  // Two final packets back to back into every bank
  // The second waits on its tx link until the first one's arrival has gone out, and both must be counted.
  task automatic check_finals_everywhere();
    host.write(REG_BARRIER_EXPECT + 16'd44, 32'd1000);
    model.barrier_expect[11] = 1000;
    for (int b = 0; b < BANKS; b++) begin
      int source;
      source = (b + 9) % BANKS;
      for (int i = 0; i < 2; i++)
        banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, b, i, 11, 1, 32'hA00 + 32'(2 * b + i)));
    end
    drain(2000);
    wait_bank_cycles(40);
    host.expect_read(REG_BARRIER_COUNT + 16'd44, 32'd128, 32'h3FF, "BARRIER_COUNT[11]");
    host.write(REG_BARRIER_EXPECT + 16'd44, 32'd0);
    model.barrier_expect[11] = 0;
    model.barrier_arrivals[11] = 0;
  endtask

  // Arrival and IRQ_STATUS clear of one group in the same cycle
  // The engine is out of sight, so the latencies of an arrival and of a clear are first measured at the irq pin, and
  // the clear is then swept across the arrival one clk_half cycle at a time. A clear before the arrival shows as a dip
  // of irq, one after it leaves irq low, and the one in the same cycle must leave irq high throughout.
  task automatic check_clear_meets_arrival();
    int rise;
    int fall;
    int centre;
    int outcome[5];
    logic [31:0] data;
    bit dipped;
    bit high_at_end;
    check_irq = 0;
    host.write(REG_IRQ_ENABLE, 32'h0000_0400);
    host.write(REG_BARRIER_EXPECT + 16'd40, 32'd1);
    host.write(REG_IRQ_STATUS, 32'hFFFF);
    model.barrier_expect[10] = 1;
    clear_trial(1, -1, rise, dipped, high_at_end);
    clear_trial(0, 0, fall, dipped, high_at_end);
    centre = rise - fall;
    $display("irq: arrival seen after %0d clk_half cycles, a clear after %0d, so they meet for a clear started at %0d", rise,
             fall, centre);
    if (rise < 0 || fall < 0 || centre < 2) begin
      model.fail("irq did not show the arrival or the clear of group 10");
      return;
    end
    for (int i = 0; i < 5; i++) begin
      int seen;
      host.read(REG_IRQ_STATUS, data);
      if (data[10] !== 1'b1) clear_trial(1, -1, seen, dipped, high_at_end);
      clear_trial(1, centre - 2 + i, seen, dipped, high_at_end);
      outcome[i] = !high_at_end ? 2 : dipped ? 0 : 1;
      $display("irq: clear started at %0d: %s", centre - 2 + i, outcome[i] == 0 ? "dip, then set again" :
               outcome[i] == 1 ? "stays set" : "cleared");
    end
    if (outcome[0] != 0 || outcome[4] != 2) model.fail("the clear sweep did not cross the arrival of group 10");
    else if (outcome[2] != 1) model.fail("a clear in the cycle of an arrival of the same group left IRQ_STATUS clear");
    host.write(REG_IRQ_STATUS, 32'hFFFF);
    host.write(REG_IRQ_ENABLE, 32'h0);
    model.barrier_expect[10] = 0;
    model.irq_status = '0;
  endtask

  // Release one final packet of group 10 and, from start cycles on, clear the group
  // Returns the clk_half cycle at which irq last changed, whether it dipped, and its value at the end.
  task automatic clear_trial(bit arrive, int start, output int changed, output bit dipped, output bit high_at_end);
    bit start_level;
    int source;
    int destination;
    source = 1;
    destination = 2;
    if (arrive) begin
      banks[destination].stall = 1;
      banks[source].requests.push_back(banks[source].make_request(TYPE_WRITE, destination, 0, 10, 1, 32'h900));
      for (int i = 0; i < 100 && !banks[destination].presenting; i++) wait_bank_cycles(1);
      wait_bank_cycles(4);
    end
    @(bank_tick);
    start_level = irq;
    changed = -1;
    dipped = 0;
    fork
      begin
        wait_bank_cycles(4);
        banks[destination].stall = 0;
      end
      begin
        if (start >= 0) begin
          repeat (start) @(host.tick);
          host.write(REG_IRQ_STATUS, 32'h0000_0400);
        end
      end
      begin
        bit last;
        last = start_level;
        for (int i = 0; i < 120; i++) begin
          @(host.tick);
          if (irq !== last) changed = i;
          if (irq !== 1'b1) dipped = 1;
          last = irq;
        end
      end
    join
    high_at_end = irq === 1'b1;
    drain(400);
  endtask

  // Give a started descriptor new contents for the same source bank and group
  task automatic rewrite_descriptor(int index);
    monsoon_command fresh;
    fresh = new();
    fresh.index = index;
    fresh.source = started[index].source;
    fresh.group = started[index].group;
    fresh.destination = (fresh.source + 1 + random_below(BANKS - 1)) % BANKS;
    fresh.length = 1 + random_below(12);
    fresh.address = 24'(random_word());
    started[index].rewritten = fresh;
    write_descriptor(fresh);
    $display("mailbox: descriptor %0d rewritten while the range runs", index);
  endtask

  // Compare log entries with the barriers that completed
  task automatic check_log(int first, int last);
    logic [31:0] data;
    bit seen[GROUPS];
    for (int e = first; e < last; e++) begin
      int group;
      host.read(REG_LOG + 16'(4 * e), data);
      group = int'(data[3:0]);
      $display("log entry %0d: group %0d, %0d arrivals, number %0d", e, group, data[13:4], data[31:14]);
      if (data[31:14] != 18'(e)) model.fail($sformatf("log entry %0d numbered %0d", e, data[31:14]));
      if (model.barrier_expect[group] == 0 || int'(data[13:4]) != model.barrier_expect[group] || seen[group])
        model.fail($sformatf("log entry %0d %h names no completed barrier", e, data));
      seen[group] = 1;
    end
  endtask

  // Test selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    model = new();
    workload = new();
    foreach (banks[b]) banks[b] = new(b, model, workload);
    $display("test %s, seed %0d, clk_core period %.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "streams": test_streams();
      "reads": test_reads();
      "short": test_short();
      "crossing": test_crossing();
      "starvation": test_starvation();
      "credit": test_credit();
      "reset_bank": test_reset_bank();
      "reset_core": test_reset_core();
      "align": test_align();
      "mailbox": test_mailbox();
      default: model.fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
