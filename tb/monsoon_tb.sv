// Monsoon-NoC testbench
module monsoon_tb;

  import monsoon_model_pkg::*;
  import monsoon_bank_pkg::*;

  // Clocks and pins
  real period_ns;
  real drive_ns;
  logic clk_core;
  logic bench_clock;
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
      .bench_clock(bench_clock),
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
  logic [7:0] seen_rx_admit [PORTS];
  logic [7:0] seen_tx_valid [PORTS];
  logic [255:0] seen_tx_data [PORTS];
  logic [7:0] seen_tx_ready [PORTS];
  longint seen_edge;
  event links_sampled;
  logic seen_irq;
  event half_sampled;

  // First clk_bank edge of the network's link reset after the fall of rst_bank_n
  longint link_reset_edge = -1;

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

  // Core and bench clocks
  // The bench drives and reads the pins on the bench clock's falling edge, half a core cycle away from the clk_core
  // pin's edges. A run on a netlist with routed delays shifts it later by +drive_ns, so that the pins change inside
  // the budgets of the constraints, which count from each clock's arrival at its registers.
  initial begin
    clk_core = 0;
    bench_clock = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("drive_ns=%f", drive_ns)) drive_ns = 0.0;
    if (drive_ns < 0.0 || drive_ns >= 0.45 * period_ns) begin
      $display("BENCH FAIL drive_ns %.3f is outside 0 to 0.45 of the core period", drive_ns);
      $finish;
    end
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(drive_ns);
        forever #(period_ns / 2.0) bench_clock = ~bench_clock;
      end
    join
  end

  // Scan clock
  // In mode shift the scan clock follows the core clock, so that the bench's cycle count and bank steps still hold.
  bit scan_clock_follows;

  initial begin
    clk_scan = 0;
    forever #5 if (!scan_clock_follows) clk_scan = ~clk_scan;
  end

  always @(clk_core) if (scan_clock_follows) clk_scan = clk_core;

  always @(posedge clk_core) edges = edges + 1;

  function automatic bit phase_edge(longint edge_number, int divisor);
    return aligned && edge_number >= origin && (edge_number - origin) % divisor == 0;
  endfunction

  assign half_edge_next = phase_edge(edges + 1, 2);
  assign half_edge_done = phase_edge(edges, 2);

  // Sample the links on the falling edge before a clk_bank edge, step the banks on the one after it
  // Every link output is read at that one instant, rx_ready and rx_admit included, so a bank acts on the pins of
  // the cycle that has just ended, as a bank with registered inputs would. The banks drive the pins with
  // nonblocking assignments, half a core cycle away from any clock edge. The step returns its drive values,
  // because Verilator may reorder a separate copy out of the class objects ahead of the step that sets them.
  always @(negedge bench_clock) begin
    if (phase_edge(edges + 1, 4)) begin
      sample_links();
      if (seen_edge == link_reset_edge) foreach (banks[b]) banks[b].links_cleared(1);
    end
    if (phase_edge(edges, 4)) begin
      bank_cycle = (edges - origin) / 4;
      model.now = bank_cycle;
      for (int b = 0; b < BANKS; b++) begin
        monsoon_link_drive drive;
        drive = banks[b].step(seen_rx_valid[b / LINKS][b % LINKS] === 1'b1, seen_rx_data[b / LINKS][32 * (b % LINKS) +: 32],
                              links_live && seen_rx_ready[b / LINKS][b % LINKS] === 1'b1,
                              links_live && seen_tx_valid[b / LINKS][b % LINKS] === 1'b1,
                              seen_tx_data[b / LINKS][32 * (b % LINKS) +: 32], seen_tx_ready[b / LINKS][b % LINKS] === 1'b1,
                              links_live && seen_rx_admit[b / LINKS][b % LINKS] === 1'b1, bank_cycle);
        rx_valid[b / LINKS][b % LINKS] <= drive.rx_valid;
        rx_data[b / LINKS][32 * (b % LINKS) +: 32] <= drive.rx_data;
        tx_ready[b / LINKS][b % LINKS] <= drive.tx_ready;
      end
      ->bank_tick;
    end

    // Sample irq with the AXI outputs, before each clk_half edge
    if (half_edge_next) begin
      seen_irq = irq;
      if (check_irq && edges - 1 >= irq_check_from && seen_irq === 1'b1 && !model.irq_predicted())
        model.fail($sformatf("irq is high at cycle %0d before the covered data was taken", edges - 1));
      ->half_sampled;
    end
  end

  function automatic void sample_links();
    seen_edge = edges - 3;
    for (int p = 0; p < PORTS; p++) begin
      seen_rx_valid[p] = rx_valid[p];
      seen_rx_data[p] = rx_data[p];
      seen_rx_ready[p] = rx_ready[p];
      seen_rx_admit[p] = rx_admit[p];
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
    ->links_sampled;
  endfunction

  // Waits
  task automatic wait_bank_cycles(int count);
    repeat (count) @(bank_tick);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge bench_clock);
  endtask

  // Wait for the next sample of the link or irq pins
  task automatic wait_links_sampled();
    @(links_sampled);
  endtask

  task automatic wait_irq_sampled();
    @(half_sampled);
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
      @(negedge bench_clock);
      sampled = edges + 1;
    end
    align = 1;
    @(negedge bench_clock);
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
  // A link's ingress space is empty after the whole reset and after a bank reset on an idle network, so rx_admit
  // must rise on the edge that raises rx_ready, and the first cycle that shows rx_ready again must show rx_admit too.
  // The banks see the clk_bank sample at the next clk_bank edge, so a request can start in the cycle after it.
  // In mode shift the link registers run on the scan clock, which follows clk_core, so the pins can change on every
  // core edge. The pins are then read before every core edge, because a low admit in the first open core cycles can
  // be high by the time of the clk_bank sample.
  task automatic check_links_open(string reset_name, output longint opened);
    bit open[BANKS];
    bit every_core_edge;
    string cycle_name;
    logic [7:0] ready [PORTS];
    logic [7:0] admit [PORTS];
    longint launched;
    longint first_edge;
    int count;
    every_core_edge = scan_mode === 1'b1;
    cycle_name = every_core_edge ? "core cycle" : "clk_bank cycle";
    count = 0;
    opened = -1;
    first_edge = -1;
    for (int waited = 0; waited < (every_core_edge ? 800 : 200) && count < BANKS; waited++) begin

      // Read the pins before the next edge of their launching clock
      if (every_core_edge) begin
        @(negedge bench_clock);
        launched = edges;
        for (int p = 0; p < PORTS; p++) begin
          ready[p] = rx_ready[p];
          admit[p] = rx_admit[p];
        end
      end else begin
        wait_links_sampled();
        launched = seen_edge;
        for (int p = 0; p < PORTS; p++) begin
          ready[p] = seen_rx_ready[p];
          admit[p] = seen_rx_admit[p];
        end
      end

      // Judge each link in the first cycle that shows it ready
      for (int b = 0; b < BANKS; b++) begin
        if (!open[b] && ready[b / LINKS][b % LINKS] === 1'b1) begin
          open[b] = 1;
          count++;
          if (opened < 0) begin
            opened = (launched - origin) / 4;
            first_edge = launched - origin;
          end
          if (admit[b / LINKS][b % LINKS] !== 1'b1)
            model.fail($sformatf("bank %0d: rx_ready high and rx_admit low in its first %s after the %s", b, cycle_name,
                                 reset_name));
        end
      end
    end
    if (count < BANKS) model.fail($sformatf("%0d of %0d links show rx_ready within 200 clk_bank cycles of the %s", count, BANKS,
                                           reset_name));
    if (every_core_edge)
      $display("%s: every link takes beats from clk_bank cycle %0d, first ready on core edge %0d, read before every core edge",
               reset_name, opened, first_edge);
    else $display("%s: every link takes beats from clk_bank cycle %0d", reset_name, opened);
  endtask

  // Queue one header-only WRITE on each link index, to start as soon as its bank has seen the link admit
  task automatic queue_first_requests(ref monsoon_packet first[LINKS], input int destination_offset);
    for (int k = 0; k < LINKS; k++) begin
      int source;
      source = k * LINKS + k;
      first[k] = banks[source].make_request(TYPE_WRITE, (source + destination_offset) % BANKS, 0, 0, 0, 32'hF00 + 32'(k));
      banks[source].requests.push_front(first[k]);
    end
  endtask

  // A request offered in the cycle after the first open one moves on the next clk_bank edge
  // The bank samples the open link at the edge that ends the first open cycle, so it offers the request in the next.
  task automatic check_first_requests(monsoon_packet first[LINKS], longint opened, string reset_name);
    int late;
    late = 0;
    for (int k = 0; k < LINKS; k++) begin
      if (first[k].first_beat_cycle != opened + 2) begin
        late++;
        model.fail($sformatf("bank %0d: a request offered as soon as the link opened after the %s moved at clk_bank cycle %0d, not %0d",
                             k * LINKS + k, reset_name, first[k].first_beat_cycle, opened + 2));
      end
    end
    $display("%s: %0d of %0d requests offered as soon as the links opened moved at clk_bank cycle %0d", reset_name, LINKS - late,
             LINKS, opened + 2);
  endtask

  // Assert the bank reset one core cycle after a bank step, so that no beat moves half-way through the abort
  task automatic bank_reset(int hold);
    @(bank_tick);
    @(negedge bench_clock);
    rst_bank_n = 0;
    link_reset_edge = edges + 1 + bank_reset_assert_latency(edges + 1);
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
    foreach (rx_valid[p]) begin
      rx_valid[p] <= '0;
      tx_ready[p] <= '0;
    end
    $display("bank reset asserted at cycle %0d", edges);
    wait_core_cycles(hold);
    quiet_links = 0;
    quiet_tx = 0;
    rst_bank_n = 1;
    model.reset_released();
    $display("bank reset released at cycle %0d", edges);
  endtask

  // The dividers stop under this reset, after the logic reset has cleared every link and AXI output, so the pins
  // must stay quiet until the pin rises again. The banks stop taking tx beats at once.
  task automatic whole_reset(int hold, bit enter_shift = 0);
    @(bank_tick);
    @(negedge bench_clock);
    rst_n = 0;
    quiet_from = edges + 16;
    quiet_links = 1;
    quiet_tx = 1;
    quiet_axi = 1;
    model.reset_in_flight(1);
    foreach (banks[b]) begin
      banks[b].abort_sending();
      banks[b].forget_all();
    end
    foreach (rx_valid[p]) begin
      rx_valid[p] <= '0;
      tx_ready[p] <= '0;
    end
    $display("whole reset asserted at cycle %0d", edges);
    if (enter_shift) begin
      wait_core_cycles(hold / 2);
      scan_clock_follows = 1;
      scan_mode = 1;
      $display("scan_mode set at cycle %0d, clk_scan follows clk_core", edges);
      wait_core_cycles(hold - hold / 2);
    end else begin
      wait_core_cycles(hold);
    end
    quiet_links = 0;
    quiet_tx = 0;
    quiet_axi = 0;
    rst_n = 1;
    $display("whole reset released at cycle %0d", edges);

    // Wait for the link pins to show their reset values, which they can only do once the dividers run again
    wait_links_sampled();
    for (int waited = 0; waited < 200 && !links_in_reset(); waited++) wait_links_sampled();
    if (!links_in_reset()) model.fail("the link pins never show their reset values after the whole reset");
    $display("links at their reset values from clk_bank cycle %0d", bank_cycle);
    foreach (banks[b]) begin
      banks[b].forget_all();
      banks[b].links_cleared(0);
    end
    model.reset_released();
  endtask

  function automatic bit links_in_reset();
    foreach (seen_rx_ready[p]) if (seen_rx_ready[p] !== 8'h00 || seen_rx_admit[p] !== 8'h00 || seen_tx_valid[p] !== 8'h00) return 0;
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
    ingress_turns(0);
    ingress_turns_in_step(0, 4, 4);
    check_clean_status();
  endtask

  // A request-only link among links that answer reads
  // Links 0 to 6 of the port answer four reads each while their requesters hold tx_ready low, so the completions back
  // up into the port and these links' two-word queues fill. Link 7 then streams requests, each started on admit, and
  // the requesters are let go together. Each other link takes at most one ingress write while link 7's word waits,
  // so that word is written within eight core cycles, before the link's next word is whole, and rx_ready of link 7
  // never falls.
  task automatic ingress_turns(int port);
    int sender;
    int low_cycles;
    int active_cycles;
    sender = port * LINKS + 7;
    low_cycles = 0;
    active_cycles = 0;
    enable_all(0);
    workload.answer_cycles = 1;
    workload.eager = 0;
    $display("starvation: link 7 of port %0d sends requests while links 0 to 6 release backed-up completions", port);

    // Back the completions up behind stalled requesters
    for (int k = 0; k < 7; k++) begin
      int requester;
      requester = ((port + 1 + k / 4) % PORTS) * LINKS + k;
      banks[requester].stall = 1;
      for (int i = 0; i < 4; i++) banks[requester].requests.push_back(banks[requester].make_request(TYPE_READ, port * LINKS + k, 0));
    end
    wait_bank_cycles(60);

    // Start link 7, then let the requesters go
    for (int i = 0; i < 8; i++)
      banks[sender].requests.push_back(banks[sender].make_request(TYPE_WRITE, ((port + 3) % PORTS) * LINKS + 7, 4, 0, 0,
                                                                  32'h7000 + i));
    wait_bank_cycles(6);
    for (int k = 0; k < 7; k++) banks[((port + 1 + k / 4) % PORTS) * LINKS + k].stall = 0;

    // Watch link 7's ready while it has a packet under way
    for (int waited = 0; waited < 300 && !banks[sender].idle(); waited++) begin
      wait_links_sampled();
      if (banks[sender].active) begin
        active_cycles++;
        if (seen_rx_ready[port][7] !== 1'b1) low_cycles++;
      end
    end
    $display("starvation: link 7 of port %0d saw rx_ready low in %0d of %0d clk_bank cycles with a packet under way", port,
             low_cycles, active_cycles);
    if (!banks[sender].idle()) model.fail($sformatf("link 7 of port %0d did not send its requests within 300 clk_bank cycles", port));
    if (low_cycles > 0)
      model.fail($sformatf("link 7 of port %0d sends only requests on admit and saw rx_ready low in %0d clk_bank cycles", port,
                           low_cycles));
    drain(2000);
  endtask

  // Request streams in step against held completions
  // Link 0 answers reads from a port that links 0 and 1 of six other ports crowd with five-word streams, so its
  // completions wait long for their crossbar turns. The next completion's header and first data word then wait in its
  // queue, and it offers both in consecutive core cycles once the turn comes. As soon as link 0 shows rx_ready low,
  // links 1 to 7 start five-word WRITEs on one clk_bank edge, so seven words become whole together every eight core
  // cycles while link 0's two words go. Requests alone never offer more words than the ingress buffer writes, which is
  // why the case needs the completions. While a word waits, every other link has at most one word written before it,
  // so rx_ready of links 1 to 7 must stay high in every clk_bank cycle.
  // Each round starts the crowd afresh on a drained network, because a crowd that runs on thins out and stops holding
  // the completions. The reads start one clk_bank cycle later in each round to move the release.
  task automatic ingress_turns_in_step(int port, int crowded, int rounds);
    int answerer;
    int requester;
    int low_cycles[LINKS];
    longint first_low[LINKS];
    int watched;
    int held_rounds;
    answerer = port * LINKS;
    requester = crowded * LINKS;
    workload.answer_cycles = 1;
    workload.eager = 0;
    foreach (workload.stream_destination[p]) workload.stream_destination[p] = p == port || p == crowded ? -1 : crowded;
    workload.stream_rotate = 1;
    workload.kind = WORKLOAD_STREAM;
    workload.min_length = 4;
    workload.max_length = 4;
    for (int k = 0; k < LINKS; k++) begin
      low_cycles[k] = 0;
      first_low[k] = -1;
    end
    watched = 0;
    held_rounds = 0;
    $display("starvation: links 1 to 7 of port %0d stream in step while link 0 answers reads from crowded port %0d", port,
             crowded);

    for (int round = 0; round < rounds; round++) begin
      monsoon_packet first[LINKS];
      bit busy;
      int waited;

      // Crowd the requester's port, then ask for four reads
      for (int b = 0; b < BANKS; b++) banks[b].generate_enable = b / LINKS != port && b / LINKS != crowded && b % LINKS < 2;
      wait_bank_cycles(1 + round);
      for (int i = 0; i < 4; i++) banks[requester].requests.push_back(banks[requester].make_request(TYPE_READ, answerer, 0));

      // Wait for link 0 to hold a completion
      waited = 0;
      do begin
        wait_links_sampled();
        watch_ready(port, low_cycles, first_low);
        watched++;
        waited++;
      end while (seen_rx_ready[port][0] === 1'b1 && waited < 100);
      if (waited >= 100) begin
        $display("starvation: round %0d, link 0 held no completion within 100 clk_bank cycles", round);
        drain(2000);
        continue;
      end
      held_rounds++;
      enable_all(0);

      // Start the streams on one edge, away from the crowded port
      for (int k = 1; k < LINKS; k++) begin
        int sender;
        int destination_port;
        sender = port * LINKS + k;
        destination_port = (port + k) % PORTS == crowded ? port : (port + k) % PORTS;
        for (int i = 0; i < 3; i++) begin
          monsoon_packet packet;
          packet = banks[sender].make_request(TYPE_WRITE, destination_port * LINKS + 1 + (k + i) % 7, 4, 0, 0, 32'h7A00 + 32'(i));
          if (i == 0) first[k] = packet;
          banks[sender].requests.push_back(packet);
        end
      end

      // Watch every clk_bank cycle until the streams end
      busy = 1;
      for (waited = 0; waited < 200 && busy; waited++) begin
        wait_links_sampled();
        watch_ready(port, low_cycles, first_low);
        watched++;
        busy = 0;
        for (int k = 1; k < LINKS; k++) if (!banks[port * LINKS + k].idle()) busy = 1;
      end
      $display("starvation: round %0d streamed from clk_bank cycle %0d to %0d, rx_ready low so far on links 1 to 7: %0d %0d %0d %0d %0d %0d %0d",
               round, first[1].first_beat_cycle, bank_cycle, low_cycles[1], low_cycles[2], low_cycles[3], low_cycles[4],
               low_cycles[5], low_cycles[6], low_cycles[7]);
      for (int k = 1; k < LINKS; k++) begin
        if (!banks[port * LINKS + k].idle())
          model.fail($sformatf("link %0d of port %0d did not send its stream within 200 clk_bank cycles", k, port));
        if (first[k].first_beat_cycle != first[1].first_beat_cycle)
          model.fail($sformatf("link %0d of port %0d started at clk_bank cycle %0d, link 1 at %0d, so the streams were not in step",
                               k, port, first[k].first_beat_cycle, first[1].first_beat_cycle));
      end
      drain(2000);
    end

    // Judge the request-only links
    for (int k = 1; k < LINKS; k++)
      if (low_cycles[k] > 0)
        model.fail($sformatf("link %0d of port %0d sends only requests on admit and saw rx_ready low in %0d of %0d clk_bank cycles beside held completions, first in cycle %0d",
                             k, port, low_cycles[k], watched, first_low[k]));
    if (held_rounds == 0) model.fail($sformatf("link 0 of port %0d held no completion in %0d rounds, so the streams were not tested", port, rounds));
  endtask

  // Count the sampled cycles with rx_ready low on links 1 to 7
  function automatic void watch_ready(int port, ref int low_cycles[LINKS], ref longint first_low[LINKS]);
    for (int k = 1; k < LINKS; k++) begin
      if (seen_rx_ready[port][k] !== 1'b1) begin
        if (first_low[k] < 0) first_low[k] = bank_cycle;
        low_cycles[k]++;
      end
    end
  endfunction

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
  // The higher link first waits on port 6 credit, which makes it the older link, and its head for port 5 starts waiting
  // 2 core cycles after the port 6 packet is granted at the port. The lower head starts waiting 2 core cycles after the clk_bank edge
  // that moves its last beat, one cycle later for each word of a lower link written into the ingress buffer ahead of
  // it, and 4 cycles later for each clk_bank cycle of delay. Started 5 clk_bank cycles after the port 6 holder runs with
  // three words ahead, it meets the higher head in one core cycle. The bracketing cases start it 3 cycles earlier (no
  // words ahead) and 1 cycle later (no words ahead, one clk_bank cycle later). Lower first at the meeting and higher
  // first one cycle after it hold only while the port's pipeline is exactly as stated, so a shift of the lower head
  // against the grant by any number of core cycles fails one of the two.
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

    check_injection_wait();
  endtask

  // Inject token slots back to back while credit flits stream past the top's stop
  // Seven ports stream to their next port on the ring, so that every token that they return passes the top's stop.
  // Each write must be answered as fast as a plain register write, because the slot of the write before it has left.
  // Only five full credit flits in a row could hold a slot that long. They carry twenty slots, and seven pairs with at
  // most two tokens out each cannot fill them.
  task automatic check_injection_wait();
    int successor[PORTS] = '{1, 2, 3, 7, 0, 4, -1, 6};
    int writes;
    int plain;
    int slowest;
    int held;
    int granting;
    logic [31:0] counted;
    writes = 21;
    host.read(REG_ERROR_COUNT, counted);
    host.write(REG_STATUS, 32'h0);
    plain = host.response_ticks;

    // Stream to the next port
    $display("credit: %0d token slots injected back to back while seven ports stream to their next port", writes);
    foreach (workload.stream_destination[p]) workload.stream_destination[p] = successor[p];
    workload.stream_rotate = 1;
    workload.eager = 1;
    workload.kind = WORKLOAD_STREAM;
    workload.min_length = 0;
    workload.max_length = 0;
    foreach (banks[b]) banks[b].generate_enable = successor[b / LINKS] >= 0;
    wait_bank_cycles(40);

    // Inject slots for port 6, which sends nothing, so each one is an excess grant
    // The granting port turns over the seven others, so that no port holds four unsent reports of one kind.
    slowest = 0;
    held = 0;
    granting = 0;
    for (int i = 0; i < writes; i++) begin
      host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'(granting), 1'b0, 3'd6});
      if (host.response_ticks > slowest) slowest = host.response_ticks;
      if (host.response_ticks > plain) held++;
      granting = granting == 5 ? 7 : granting == 7 ? 0 : granting + 1;
    end
    enable_all(0);
    $display("credit: injecting writes answered in at most %0d clk_half cycles, a plain write in %0d", slowest, plain);
    if (held > 0)
      model.fail($sformatf("%0d of %0d TOKEN_INJECT writes were answered after up to %0d clk_half cycles, a plain write after %0d, so the slot before each still waited",
                           held, writes, slowest, plain));
    drain(2000);
    host.expect_read(REG_STATUS, 32'h1, 32'h3F, "STATUS");
    host.expect_read(REG_ERROR_COUNT, counted + 32'(writes), 32'hFFFF_FFFF, "ERROR_COUNT");
    host.write(REG_STATUS, 32'h1);
    check_status_only(32'h0);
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
    keep_whole_packets();
    keep_packets_behind_cut();
    check_credit_whole();
    keep_old_read();
    cut_completions();
  endtask

  // Bank reset pulses of the shortest width, one started in each clk_core phase of the clk_bank cycle
  // Bank resets are otherwise kept 8,192 core cycles apart, so that no completion from before the previous reset is
  // still in flight when the epoch flips back. Here every pulse finds the network drained with no READ outstanding, so
  // a drain is enough between them. Rounds 0 to 3 pulse the idle network and rounds 4 to 7 pulse random traffic. Round
  // 4 first holds a request in mid-packet on every rx link, so that the pulse cuts all 64 of them. Every pulse is timed
  // at the link pins of every port against the bank reset latencies of the interface.
  task automatic reset_bank_pulses(monsoon_case random);
    int epochs[BANKS];
    read_epochs(0, epochs);
    for (int round = 0; round < 8; round++) begin
      bit traffic;
      bit cut_all;
      traffic = round >= 4;
      cut_all = round == 4;
      if (traffic) begin
        workload.use_random(random, "reset_bank");
        enable_all(1);
        wait_bank_cycles(100);
      end
      if (cut_all) hold_every_link();
      pulse_bank_reset(round % 4, traffic, cut_all);
      if (traffic) begin
        wait_bank_cycles(60);
        enable_all(0);
      end
      drain(2000);
      compare_epochs(round, epochs);
    end
    check_clean_status();
  endtask

  // Hold a five-word WRITE in mid-packet on every rx link
  task automatic hold_every_link();
    int paused;
    enable_all(0);
    foreach (banks[b]) begin
      banks[b].pause_beat = 3;
      banks[b].requests.push_back(banks[b].make_request(TYPE_WRITE, (b + 3 * LINKS + 1) % BANKS, 4, 0, 0, 32'h560));
    end
    paused = 0;
    for (int waited = 0; waited < 60 && paused < BANKS; waited++) begin
      wait_bank_cycles(1);
      paused = count_paused();
    end
    $display("reset: %0d of %0d banks hold a request in mid-packet for the next reset", paused, BANKS);
    if (paused < BANKS) model.fail($sformatf("only %0d of %0d banks reached beat 3 of their held request", paused, BANKS));
  endtask

  // Bank resets with whole packets in flight
  // Every pulse here finds the network drained with no READ outstanding, as in the pulses before. In each phase bank 10
  // moves the last beat of a WRITE to bank 21 two clk_bank cycles before the pulse, so that the WRITE is on its way
  // from the egress buffer to the tx link when the reset acts there, with no beat presented. The eight banks of port 4
  // move the last beats of their WRITEs to port 1 on the clk_bank edge before the pulse, so that the last words may
  // still wait for the ingress write port. Every one of them must be delivered exactly once.
  task automatic keep_whole_packets();
    for (int phase = 0; phase < 4; phase++) begin
      monsoon_packet kept[$];
      monsoon_packet on_way;
      monsoon_packet whole[LINKS];
      longint start_cycle;
      int late;

      // Start the WRITEs two clk_bank cycles apart, so their last beats move 8 core cycles apart
      on_way = banks[10].make_request(TYPE_WRITE, 21, 1, 0, 0, 32'h5C0 + 32'(phase));
      on_way.case_name = $sformatf("WRITE from bank 10 on its way to the tx link of bank 21, last beat on edge T, bank reset sampled on T+%0d",
                                   phase + 9);
      kept.push_back(on_way);
      wait_bank_cycles(1);
      banks[10].requests.push_back(on_way);
      wait_bank_cycles(2);
      for (int k = 0; k < LINKS; k++) begin
        whole[k] = banks[4 * LINKS + k].make_request(TYPE_WRITE, LINKS + k, 1, 0, 0, 32'h5D0 + 32'(phase));
        whole[k].case_name = $sformatf("WRITE from bank %0d whole on its rx link, last beat on edge T, bank reset sampled on T+%0d",
                                       4 * LINKS + k, phase + 1);
        banks[4 * LINKS + k].requests.push_back(whole[k]);
        kept.push_back(whole[k]);
      end
      wait_bank_cycles(4);
      start_cycle = bank_cycle;
      pulse_bank_reset(phase, 0, 0, "with WRITEs whole in ports 1, 2 and 4");

      // Check that the last beats moved where the cases need them
      late = 0;
      foreach (whole[k]) if (whole[k].last_beat_cycle != start_cycle + 1) late++;
      if (on_way.last_beat_cycle != start_cycle - 1 || late > 0)
        model.fail($sformatf("kept WRITEs, pulse from phase %0d: last beats at clk_bank cycles %0d and %0d (%0d of 8 late), not %0d and %0d",
                             phase, on_way.last_beat_cycle, whole[0].last_beat_cycle, late, start_cycle - 1, start_cycle + 1));
      await_kept(kept, 60);
    end
  endtask

  // Bank reset behind packets cut on tx links
  // Bank 21 takes the first beat of a WRITE and bank 22 none, and both hold tx_ready low, so that the WRITEs from the
  // same sources queue behind the cut ones in the egress buffer of port 2. The cut WRITE to bank 21 has one data word,
  // so all its words have left the egress buffer. The one to bank 22 has four, so its last words are still in the
  // buffer at the reset, and its first beat is presented but never moved. Only the two cut WRITEs may be lost.
  task automatic keep_packets_behind_cut();
    monsoon_packet kept[$];
    int sent;
    $display("reset: WRITEs queued behind packets cut on the tx links of banks 21 and 22");
    queue_behind_cut(4, 21, 1, '{1, 2, 3, 4}, kept);
    queue_behind_cut(12, 22, 0, '{4, 1, 2}, kept);

    // Wait until every WRITE has left its bank and reached the egress buffer
    sent = 0;
    for (int waited = 0; waited < 80 && sent < kept.size(); waited++) begin
      wait_bank_cycles(1);
      sent = 0;
      foreach (kept[i]) if (kept[i].last_beat_cycle != 0) sent++;
    end
    wait_bank_cycles(12);
    foreach (kept[i]) begin
      int taken;
      if (!kept[i].cut_expected) continue;
      taken = banks[kept[i].destination].beats.size();
      if (taken != banks[kept[i].destination].take_beats || !banks[kept[i].destination].presenting)
        model.fail($sformatf("WRITEs behind a cut: %0d of %0d sent, and bank %0d %s with %0d beats taken, not %0d", sent,
                             kept.size(), kept[i].destination, banks[kept[i].destination].presenting ? "is offered one" :
                             "is offered none", taken, banks[kept[i].destination].take_beats));
    end

    pulse_bank_reset(2, 0, 0, "with WRITEs held behind the first beats of two on tx links");
    banks[21].take_beats = -1;
    banks[22].take_beats = -1;
    await_kept(kept, 100);
  endtask

  // Queue WRITEs of the given data words from one bank to another that takes only some beats of the first
  task automatic queue_behind_cut(int source, int destination, int taken, int lengths[$], ref monsoon_packet kept[$]);
    banks[destination].take_beats = taken;
    foreach (lengths[i]) begin
      monsoon_packet packet;
      packet = banks[source].make_request(TYPE_WRITE, destination, lengths[i], 0, 0, 32'h5E0 + 32'(i));
      packet.cut_expected = i == 0;
      if (i == 0) packet.case_name = $sformatf("WRITE from bank %0d cut on the tx link of bank %0d", source, destination);
      else packet.case_name = $sformatf("WRITE %0d from bank %0d queued behind the one cut on the tx link of bank %0d", i + 1,
                                        source, destination);
      banks[source].requests.push_back(packet);
      kept.push_back(packet);
    end
  endtask

  // Wait for the packets of a case, then name each one still owed
  task automatic await_kept(monsoon_packet kept[$], int limit);
    int owed;
    for (int waited = 0; waited <= limit; waited++) begin
      owed = 0;
      foreach (kept[i]) if (!kept[i].cut_expected && kept[i].deliveries == 0) owed++;
      if (owed == 0 || waited == limit) break;
      wait_bank_cycles(1);
    end

    // Report each missing packet once, then count it as lost
    foreach (kept[i]) begin
      if (kept[i].cut_expected || kept[i].deliveries > 0 || kept[i].may_lose) continue;
      model.fail($sformatf("%s: packet %h to bank %0d never delivered", kept[i].case_name, kept[i].words[0], kept[i].destination));
      kept[i].may_lose = 1;
    end
    $display("reset: %0d of %0d kept packets delivered by clk_bank cycle %0d", kept.size() - owed - count_cut(kept),
             kept.size() - count_cut(kept), bank_cycle);
  endtask

  function automatic int count_cut(monsoon_packet packets[$]);
    int count;
    count = 0;
    foreach (packets[i]) if (packets[i].cut_expected) count++;
    return count;
  endfunction

  // Check the credit of the ports whose packets were cut on tx links
  // A drained counter lacks the words of its share's group of eight that has not yet returned a token, which the model
  // counts from the requests taken whole. WRITEs that complete the group bring the counter back to 16 words, so a token
  // injected for the source must then be an excess grant.
  task automatic check_credit_whole();
    int sources[2] = '{4, 12};
    int destinations[2] = '{21, 22};

    // Complete each source's group of eight words at port 2
    foreach (sources[j]) begin
      int missing;
      missing = (8 - model.request_words[sources[j] / LINKS][destinations[j] / LINKS] % 8) % 8;
      $display("reset: port %0d completes its group of eight words at port %0d with %0d words", sources[j] / LINKS,
               destinations[j] / LINKS, missing);
      while (missing > 0) begin
        int words;
        words = missing > 5 ? missing - 3 : missing;
        banks[sources[j]].requests.push_back(banks[sources[j]].make_request(TYPE_WRITE, destinations[j], words - 1, 0, 0, 32'h5F0));
        missing -= words;
      end
    end
    drain(1000);

    // Inject one token for each source
    foreach (sources[j]) begin
      logic [31:0] status;
      logic [31:0] counted;
      logic [31:0] earlier;
      int source_port;
      int destination_port;
      source_port = sources[j] / LINKS;
      destination_port = destinations[j] / LINKS;
      host.read(REG_ERROR_COUNT, earlier);
      host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'(destination_port), 1'b0, 3'(source_port)});
      status = 0;
      for (int i = 0; i < 20 && !status[STATUS_EXCESS_GRANT]; i++) host.read(REG_STATUS, status);
      host.read(REG_ERROR_COUNT, counted);
      $display("reset: token for port %0d from port %0d injected, STATUS %h, ERROR_COUNT %h", source_port, destination_port,
               status, counted);
      if (!status[STATUS_EXCESS_GRANT] || counted != earlier + 1)
        model.fail($sformatf("credit after the tx cuts: port %0d has less than 16 words of credit at port %0d, an injected token was no excess grant",
                             source_port, destination_port));
      host.write(REG_STATUS, 32'h1);
    end
    check_status_only(32'h0);
  endtask

  // Completions cut on their rx links after the first data word
  // Every bank answers a READ with a completion that it stops after four beats, so the header and the first data word
  // are in the ingress buffer when the bank reset drops the rest. The pulse finds no other READ outstanding. Each
  // link's completion slot must then be free again, so every bank's next completion is delivered.
  task automatic cut_completions();
    int received[BANKS];
    int answered;
    workload.answer_cycles = 1;
    foreach (banks[b]) begin
      banks[b].pause_completion_beat = 4;
      banks[(b + LINKS + 1) % BANKS].requests.push_back(banks[(b + LINKS + 1) % BANKS].make_request(TYPE_READ, b, 0));
    end

    // Wait until every bank has sent four beats of its completion
    answered = 0;
    for (int waited = 0; waited < 100 && answered < BANKS; waited++) begin
      wait_bank_cycles(1);
      answered = 0;
      foreach (banks[b]) if (banks[b].active && banks[b].sending.kind == TYPE_COMPLETION && banks[b].beat_index == 4) answered++;
    end
    if (answered < BANKS) model.fail($sformatf("only %0d of %0d banks sent four beats of a completion", answered, BANKS));
    wait_bank_cycles(4);
    pulse_bank_reset(1, 0, 0, "with a completion cut after its first data word on every rx link");
    foreach (banks[b]) banks[b].pause_completion_beat = -1;

    // Read from every bank again
    foreach (banks[b]) begin
      received[b] = banks[b].completions_received;
      banks[(b + LINKS + 1) % BANKS].requests.push_back(banks[(b + LINKS + 1) % BANKS].make_request(TYPE_READ, b, 0));
    end
    answered = 0;
    for (int waited = 0; waited < 100 && answered < BANKS; waited++) begin
      wait_bank_cycles(1);
      answered = 0;
      foreach (banks[b]) if (banks[b].completions_received > received[b]) answered++;
    end
    $display("reset: %0d of %0d banks answered a READ after their completions were cut on the rx links", answered, BANKS);
    foreach (banks[b]) begin
      if (banks[(b + LINKS + 1) % BANKS].completions_received == received[(b + LINKS + 1) % BANKS])
        model.fail($sformatf("bank %0d took no completion from bank %0d, whose earlier completion the bank reset cut on its rx link",
                             (b + LINKS + 1) % BANKS, b));
    end
    drain(1000);
    check_status_only(32'h0);
  endtask

  // READ kept in ingress through a bank reset
  // Bank 25 offers 24 words to stalled bank 44, more than port 3 can have at port 5 even after the words that the tx
  // link of bank 44 takes in, so that the READ of bank 26 to bank 45 is taken whole and waits for credit when the pulse
  // comes. The READ must arrive afterwards with the old epoch and tag 0. Sixteen READs of bank 26 queued behind it and
  // answered late must all reach their answerers before the first completion comes back, which shows every tag of
  // port 3 free, and the completion of bank 45 must be discarded at port 3. The credit of port 3 at port 5 must be
  // whole again at the end.
  task automatic keep_old_read();
    int ports[4] = '{4, 6, 7, 0};
    monsoon_packet kept;
    monsoon_packet later[16];
    int requester;
    int filler;
    int holder;
    int answerer;
    int left;
    int reads_before;
    int completions_before;
    int delivered;
    int answer_cycles;
    bit old_epoch;
    bit offered_back;
    longint reset_cycle;
    logic [31:0] status;
    logic [31:0] counted;
    logic [31:0] earlier;
    requester = 3 * LINKS + 2;
    filler = 3 * LINKS + 1;
    holder = 5 * LINKS + 4;
    answerer = 5 * LINKS + 5;
    answer_cycles = workload.answer_cycles;

    // Use up the credit of port 3 at port 5
    $display("reset: bank %0d offers 24 words to stalled bank %0d, then bank %0d a READ to bank %0d", filler, holder, requester,
             answerer);
    banks[holder].stall = 1;
    for (int i = 0; i < 5; i++)
      banks[filler].requests.push_back(banks[filler].make_request(TYPE_WRITE, holder, i < 4 ? 4 : 3, 0, 0, 32'h5F8 + i));
    wait_bank_cycles(40);

    // Hold the READ in the ingress of port 3
    kept = banks[requester].make_request(TYPE_READ, answerer, 0);
    kept.case_name = $sformatf("READ of bank %0d held for credit in ingress through a bank reset", requester);
    banks[requester].requests.push_back(kept);
    reads_before = banks[answerer].reads_received;
    wait_bank_cycles(16);
    if (kept.last_beat_cycle == 0 || kept.deliveries != 0 || banks[answerer].reads_received != reads_before)
      model.fail($sformatf("the READ of bank %0d is %s before the bank reset", requester,
                           kept.last_beat_cycle == 0 ? "not taken whole on its rx link" : "not held in ingress"));
    old_epoch = model.epoch;
    reset_cycle = bank_cycle;
    links_full[3] = 8'(1) << 1;
    pulse_bank_reset(0, 0, 0, "with a READ held for credit in the ingress of port 3");
    links_full[3] = 8'h00;
    banks[holder].stall = 0;

    // Queue sixteen READs behind the kept one, to take every tag of port 3 in the new epoch
    // Bank 45 answers the kept READ while tag 0 of the new epoch is outstanding, so only the epoch can discard that
    // completion. The READs go to ports other than port 5, so that none of them waits for credit.
    workload.answer_cycles = 64;
    foreach (later[i]) begin
      later[i] = banks[requester].make_request(TYPE_READ, ports[i % 4] * LINKS + i / 4, 0);
      banks[requester].requests.push_back(later[i]);
    end
    completions_before = banks[requester].completions_received;
    delivered = 0;
    offered_back = 0;
    for (int waited = 0; waited < 200 && delivered < 16 && !offered_back; waited++) begin
      wait_bank_cycles(1);
      delivered = 0;
      foreach (later[i]) if (later[i].deliveries > 0) delivered++;
      offered_back = banks[requester].presenting || banks[requester].completions_received != completions_before;
    end
    $display("reset: %0d of 16 READs of bank %0d reached their answerers before a completion came back", delivered, requester);
    if (delivered < 16)
      model.fail($sformatf("only %0d of 16 READs of bank %0d reached their answerers before the first completion, so port 3 lost a tag",
                           delivered, requester));

    // Wait for the whole completion of bank 45, then for the rest
    for (int waited = 0; waited < 200; waited++) begin
      if (kept.deliveries > 0 && banks[answerer].answers.size() == 0 && !banks[answerer].active) break;
      wait_bank_cycles(1);
    end
    $display("reset: the kept READ reached bank %0d at clk_bank cycle %0d with tag %02h, the reset was at %0d", answerer,
             kept.presented_cycle, 7'(kept.read_record.tag), reset_cycle);
    if (kept.deliveries == 0) model.fail($sformatf("%s: never delivered", kept.case_name));
    else if (kept.read_record.tag != {old_epoch, 6'd0})
      model.fail($sformatf("%s: delivered with tag %02h, expected %02h, the old epoch and tag 0", kept.case_name,
                           7'(kept.read_record.tag), {old_epoch, 6'd0}));
    if (banks[answerer].reads_received != reads_before + 1 || banks[answerer].active || banks[answerer].answers.size() != 0)
      model.fail($sformatf("bank %0d did not send its whole completion for the kept READ", answerer));
    drain(1000);
    workload.answer_cycles = answer_cycles;
    $display("reset: bank %0d took %0d completions after the bank reset, for 16 READs", requester,
             banks[requester].completions_received - completions_before);
    if (banks[requester].completions_received != completions_before + 16)
      model.fail($sformatf("%s: bank %0d took %0d completions for its 16 later READs, its port must discard the one of the kept READ",
                           kept.case_name, requester, banks[requester].completions_received - completions_before));

    // Complete the group of eight words, then inject one token, which must be an excess grant
    left = (8 - model.request_words[3][5] % 8) % 8;
    while (left > 0) begin
      int words;
      words = left > 5 ? 5 : left;
      banks[requester].requests.push_back(banks[requester].make_request(TYPE_WRITE, answerer, words - 1, 0, 0, 32'h5FC));
      left -= words;
    end
    drain(1000);
    host.read(REG_ERROR_COUNT, earlier);
    host.write(REG_TOKEN_INJECT, {23'h0, 1'b0, 1'b0, 3'd5, 1'b0, 3'd3});
    status = 0;
    for (int i = 0; i < 20 && !status[STATUS_EXCESS_GRANT]; i++) host.read(REG_STATUS, status);
    host.read(REG_ERROR_COUNT, counted);
    $display("reset: token for port 3 from port 5 injected, STATUS %h, ERROR_COUNT %h", status, counted);
    if (!status[STATUS_EXCESS_GRANT] || counted != earlier + 1)
      model.fail("credit after the kept READ: port 3 has less than 16 words of credit at port 5, an injected token was no excess grant");
    host.write(REG_STATUS, 32'h1);
    check_status_only(32'h0);
  endtask

  // Core cycles from the clk_core edge that samples rst_bank_n low to the clk_bank edge that clears the link pins, by
  // the phase that the sampling edge begins
  function automatic int bank_reset_assert_latency(longint edge_number);
    return 8 - int'((edge_number - origin) % 4);
  endfunction

  // Core cycles from the edge that samples rst_bank_n high again to the clk_bank edge that raises rx_ready
  function automatic int bank_reset_release_latency(longint edge_number);
    return 8 + int'((4 - (edge_number - origin) % 4) % 4);
  endfunction

  function automatic bit port_in_reset(int port);
    return seen_rx_ready[port] === 8'h00 && seen_rx_admit[port] === 8'h00 && seen_tx_valid[port] === 8'h00;
  endfunction

  // Links that a pulse finds with a full request region, and among them those that hold a request taken whole
  // without room. Both keep rx_admit low before and after the pulse, and the second keep rx_ready low as well.
  logic [7:0] links_full [PORTS] = '{default: 8'h00};
  logic [7:0] links_held [PORTS] = '{default: 8'h00};

  function automatic string expected_links(logic [7:0] low, string reason);
    return low == 8'h00 ? "high on every link" : $sformatf("%b, low only on links that %s", ~low, reason);
  endfunction

  // Pull rst_bank_n low for two core cycles from the middle of one phase, and time the reset at every port
  // The banks hold both links in reset from the fall, drop the tx packet that the network's link reset cuts, and start
  // again when their rx_ready rises. On the idle network every port must show rx_ready and rx_admit
  // high on the clk_bank edge before the reset reaches it. In traffic a port may have any link pin low there, but not
  // all of them. From the first edge in reset to the edge before the release every pin must be low, and on the release
  // edge rx_ready must be high on every link. So must rx_admit, because the pulse leaves no request packet whole in
  // the ingress buffer that would hold it low, on the idle network and after the cut of every link. Under random
  // traffic a link may still hold whole packets, so there rx_admit is only counted. A link named in links_full must
  // show rx_admit low on both edges instead, and one named in links_held rx_ready low too, because a request taken
  // whole without room is kept through the reset and holds its link until the region has room.
  task automatic pulse_bank_reset(int phase, bit traffic, bit cut_all, string setting = "on an idle network");
    longint fall;
    longint rise;
    longint quiet_edge;
    longint open_edge;
    int cut;
    int late_admit;
    int bad_ports;
    bit off_time[PORTS];
    @(bank_tick);
    repeat (phase) @(negedge bench_clock);
    rst_bank_n = 0;
    fall = edges + 1;
    rise = fall + 2;
    quiet_edge = fall + bank_reset_assert_latency(fall);
    open_edge = rise + bank_reset_release_latency(rise);
    late_admit = 0;
    bad_ports = 0;
    fork
      begin
        wait_core_cycles(2);
        rst_bank_n = 1;
        if (edges + 1 != rise) model.fail($sformatf("bank reset pulse from phase %0d rose on edge %0d, not %0d", phase, edges + 1, rise));
      end
      begin
        // Stop the banks after the links are sampled
        // A pulse from phase 3 falls on the sample for the next clk_bank edge. The banks clear their pins before
        // that edge, so no beat moves on it, and they ignore that sample.
        #1ps;
        link_reset_edge = quiet_edge;
        model.reset_in_flight(0);
        cut = 0;
        foreach (banks[b]) begin
          if (banks[b].active && banks[b].beat_index > 0) cut++;
          banks[b].abort_sending();
        end
        foreach (rx_valid[p]) begin
          rx_valid[p] <= '0;
          tx_ready[p] <= '0;
        end
        if (traffic) $display("reset: 2-cycle bank reset pulse from phase %0d at cycle %0d in mid-traffic, %0d rx packets cut",
                              phase, fall - 1, cut);
        else $display("reset: 2-cycle bank reset pulse from phase %0d at cycle %0d %s", phase, fall - 1, setting);
        if (cut_all && cut != BANKS) model.fail($sformatf("the pulse from phase %0d cut %0d of %0d rx packets", phase, cut, BANKS));
      end
      begin
        // Judge every clk_bank edge from the one before the reset to the release
        // The pins of each clk_bank cycle are judged where the banks sample them, before the next edge.
        while (seen_edge < open_edge) begin
          wait_links_sampled();
          for (int p = 0; p < PORTS; p++) begin
            string pins;
            bit wrong;
            pins = $sformatf("rx_ready %b, rx_admit %b, tx_valid %b", seen_rx_ready[p], seen_rx_admit[p], seen_tx_valid[p]);
            wrong = 0;
            if (seen_edge == quiet_edge - 4 && (traffic ? port_in_reset(p) : seen_rx_ready[p] !== ~links_held[p] ||
                                                seen_rx_admit[p] !== ~links_full[p])) begin
              wrong = 1;
              model.fail($sformatf("pulse from phase %0d: port %0d shows %s on edge %0d, before the reset is due on edge %0d",
                                   phase, p, pins, seen_edge - origin, quiet_edge - origin));
            end
            if (seen_edge >= quiet_edge && seen_edge < open_edge && !port_in_reset(p)) begin
              wrong = 1;
              model.fail($sformatf("pulse from phase %0d: port %0d shows %s on edge %0d, expected all low on edges %0d to %0d",
                                   phase, p, pins, seen_edge - origin, quiet_edge - origin, open_edge - 4 - origin));
            end
            if (seen_edge == open_edge && seen_rx_ready[p] !== ~links_held[p]) begin
              wrong = 1;
              model.fail($sformatf("pulse from phase %0d: port %0d shows rx_ready %b on edge %0d, expected %s", phase, p,
                                   seen_rx_ready[p], seen_edge - origin, expected_links(links_held[p], "hold a request for room")));
            end
            if (seen_edge == open_edge && seen_rx_admit[p] !== ~links_full[p]) begin
              late_admit += $countones(~seen_rx_admit[p] & ~links_full[p]);
              if (!traffic || cut_all) begin
                wrong = 1;
                model.fail($sformatf("pulse from phase %0d: port %0d shows rx_admit %b on edge %0d, expected %s", phase, p,
                                     seen_rx_admit[p], seen_edge - origin, expected_links(links_full[p], "have a full request region")));
              end
            end
            if (wrong && !off_time[p]) begin
              off_time[p] = 1;
              bad_ports++;
            end
          end
        end
      end
    join
    $display({$sformatf("reset: pulse from phase %0d low on core edges %0d to %0d, links in reset on edges %0d to %0d, ", phase,
                        fall - origin, rise - 1 - origin, quiet_edge - origin, open_edge - 4 - origin),
              $sformatf("rx_ready from %0d, %0d of %0d ports as stated, %0d links admit later", open_edge - origin,
                        PORTS - bad_ports, PORTS, late_admit)});
    foreach (banks[b]) banks[b].pause_beat = -1;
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
  task automatic compare_epochs(int round, ref int epochs[BANKS]);
    int earlier[BANKS];
    int kept;
    int first;
    string ports;
    earlier = epochs;
    read_epochs(round + 1, epochs);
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
    $display("reset: tag epoch flipped at %0d of %0d ports after pulse %0d", PORTS - kept, PORTS, round);
    if (kept > 0)
      model.fail({$sformatf("READs after bank reset pulse %0d keep their tag epoch at ports%s: ", round, ports),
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
    wait_links_sampled();
    if (seen_rx_admit[0][4] !== 1'b1) model.fail("link 4 of port 0 holds three one-word requests and no longer admits a five-word one");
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
    reset_axi_one_edge();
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
    @(negedge bench_clock);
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
    reset_whole_open_requests();
    // Leave mode shift out of a timed netlist run
    // Mode shift is timed at clk_scan's 10 ns period, and this segment runs it at the core period.
    if (!$test$plusargs("functional_only")) shift_mode_traffic();
  endtask

  // Credit loops in mode shift
  // With scan_mode high every divided clock carries clk_core, so the ring moves a flit a core cycle at every stop.
  // The tokens of these four pairs pass port 7's stop or end there, and a stop whose clk_half still divided would
  // lose every other flit and repeat the rest. A lost token leaves its pair short of credit and the drain fails.
  // The banks must not stall their tx links here. In mode shift a tx link moves a beat on every clk_core edge that
  // sees tx_ready, and shows each beat for a whole clk_bank cycle only while tx_ready stays high. The run ends in mode
  // shift, because scan_mode may change only in reset.
  task automatic shift_mode_traffic();
    int sources[4] = '{6, 7, 5, 4};
    int destinations[4] = '{0, 3, 1, 2};
    longint opened;
    enable_all(0);
    workload.tx_stall_percent = 0;
    $display("reset: whole reset into mode shift");
    whole_reset(40, 1);
    check_links_open("whole reset into mode shift", opened);

    // Send 24 words on each pair, half again its credit
    foreach (sources[i]) begin
      $display("reset: mode shift, port %0d sends 24 one-word packets to port %0d, tokens over %0d ring hops", sources[i],
               destinations[i], ring_hops(destinations[i], sources[i]));
      for (int k = 0; k < LINKS; k++)
        for (int j = 0; j < 3; j++)
          banks[sources[i] * LINKS + k].requests.push_back(banks[sources[i] * LINKS + k].make_request(
              TYPE_WRITE, destinations[i] * LINKS + (k + j) % LINKS, 0, 0, 0, 32'h6000 + 32'(j)));
    end
    drain(600);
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
    @(negedge bench_clock);
    rst_axi_n = 0;
    quiet_from = edges + 16;
    quiet_axi = 1;
    waited = 0;
    wait_irq_sampled();
    while (seen_irq !== 1'b1 && waited < 1000) begin
      wait_bank_cycles(1);
      waited++;
      wait_irq_sampled();
    end
    if (seen_irq !== 1'b1) model.fail("irq did not rise for a completed barrier while the AXI reset was held");
    $display("reset: irq rose %0d clk_bank cycles into the AXI reset", waited);
    wait_core_cycles(40);
    quiet_axi = 0;
    rst_axi_n = 1;
    $display("reset: AXI reset released at cycle %0d", edges);

    // Offer a write in the first clk_half cycle after the pin rose
    host.write(REG_IRQ_STATUS, 32'h0000_0040);
    wait_core_cycles(8);
    wait_irq_sampled();
    if (seen_irq !== 1'b0) model.fail("irq stays high after a write in the first cycle after the AXI reset cleared IRQ_STATUS");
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

  // AXI reset from a synchronized low of one core cycle, taken by an edge of each phase
  // A pulse of the shortest width whose fall and rise both meet clk_core edges may be sampled high at both, so the
  // synchronizer passes it as one low cycle. The bench stands in for that case with the pin low across one rising
  // edge. Each pulse finds a read response waiting for rready, which the slave's reset must drop.
  task automatic reset_axi_one_edge();
    host.write(REG_IRQ_ENABLE, 32'h0000_0033);
    for (int phase = 0; phase < 4; phase++) begin
      int high_cycles;

      // Leave a read response on the pins
      @(host.tick);
      host.araddr = REG_IRQ_ENABLE;
      host.arvalid = 1;
      for (int i = 0; i < 20 && !host.seen_arready; i++) @(host.tick);
      host.arvalid = 0;
      for (int i = 0; i < 20 && !host.seen_rvalid; i++) @(host.tick);
      if (!host.seen_rvalid) model.fail("the read before the one-cycle AXI reset got no response");

      // Pull the pin low across the one edge that begins the phase
      while ((edges + 1 - origin) % 4 != phase) @(negedge bench_clock);
      rst_axi_n = 0;
      @(negedge bench_clock);
      rst_axi_n = 1;

      // Count the cycles in which the response is still offered
      high_cycles = 0;
      for (int i = 0; i < 24; i++) begin
        @(negedge bench_clock);
        if (axi_rvalid !== 1'b0) high_cycles++;
      end
      $display("reset: AXI reset sampled by an edge of phase %0d, the waiting response offered for %0d more core cycles", phase,
               high_cycles);
      if (axi_rvalid !== 1'b0) begin
        model.fail($sformatf("AXI reset low for one cycle from an edge of phase %0d: rvalid still high 24 core cycles later, the waiting read was not dropped",
                             phase));
        host.rready = 1;
        do @(host.tick); while (host.seen_rvalid);
        host.rready = 0;
      end
      host.expect_read(REG_IRQ_ENABLE, 32'h0000_0033, 32'hFFFF_FFFF, "IRQ_ENABLE after a one-cycle AXI reset");
    end
    host.write(REG_IRQ_ENABLE, 32'h0);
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

  // Whole reset with a request open on every rx link, then the admit rule and requests held through a bank reset
  // The whole reset finds a five-word WRITE paused after its third beat on all 64 rx links, so every link has a request
  // reserved in ingress when the logic reset acts, and that reservation must be gone after it. Each port then takes
  // all its credit at the next port behind a stalled bank, and every link sends four one-word WRITEs that wait for
  // that credit. rx_admit must count each from the clk_bank edge after its first beat moves and fall exactly when the
  // fourth is counted. Link p of port p then starts a fifth WRITE without admit, which is taken whole and held for
  // room, and a bank reset pulse follows. The held WRITE is kept, so its link's rx_ready must stay low after the reset
  // until credit returns. Every WRITE must then be delivered exactly once.
  task automatic reset_whole_open_requests();
    monsoon_packet kept[$];
    monsoon_packet waiting[BANKS][$];
    monsoon_packet held[PORTS];
    monsoon_packet first_fill[PORTS];
    longint opened;
    longint released;
    int counted_all;
    int raised;
    bit wrong[BANKS];
    $display("reset: whole reset with a five-word WRITE open on every rx link");
    workload.tx_stall_percent = 0;
    hold_every_link();
    whole_reset(40);
    foreach (banks[b]) banks[b].pause_beat = -1;
    check_links_open("whole reset with a request open on every link", opened);

    // Fill the share of each port at the next port behind its link 7 bank, one-word WRITE first
    // The stalled bank is offered the one-word WRITE when the bank reset comes, so the cut returns one word to the
    // share and no token.
    for (int p = 0; p < PORTS; p++) begin
      int holder;
      holder = ((p + 1) % PORTS) * LINKS + 7;
      banks[holder].stall = 1;
      first_fill[p] = banks[p * LINKS + 7].make_request(TYPE_WRITE, holder, 0, 0, 0, 32'h590);
      banks[p * LINKS + 7].requests.push_back(first_fill[p]);
    end
    wait_bank_cycles(2);
    for (int p = 0; p < PORTS; p++)
      for (int k = 4; k < 7; k++)
        banks[p * LINKS + k].requests.push_back(banks[p * LINKS + k].make_request(TYPE_WRITE, ((p + 1) % PORTS) * LINKS + 7, 4, 0, 0,
                                                                                  32'h591 + 32'(k)));
    wait_bank_cycles(16);
    wait_links_sampled();
    for (int p = 0; p < PORTS; p++) begin
      if (!banks[p * LINKS + 4].idle() || !banks[p * LINKS + 5].idle() || !banks[p * LINKS + 6].idle() || first_fill[p].last_beat_cycle == 0)
        model.fail($sformatf("port %0d did not send the 16 words that fill its share at port %0d", p, (p + 1) % PORTS));
      if (seen_tx_valid[(p + 1) % PORTS][7] !== 1'b1 || seen_tx_data[(p + 1) % PORTS][32 * 7 + 3 +: 3] !== 3'd0)
        model.fail($sformatf("bank %0d is not offered the one-word WRITE that fills the share of port %0d", ((p + 1) % PORTS) * LINKS + 7, p));
    end

    // Queue four one-word WRITEs on every link, to wait for credit
    foreach (banks[b]) begin
      for (int j = 0; j < 4; j++) begin
        monsoon_packet packet;
        packet = banks[b].make_request(TYPE_WRITE, ((b / LINKS + 1) % PORTS) * LINKS + (b % LINKS + j) % 7, 0, 0, 0, 32'h5A0 + 32'(j));
        packet.case_name = $sformatf("one-word WRITE %0d of bank %0d held for credit", j + 1, b);
        banks[b].requests.push_back(packet);
        waiting[b].push_back(packet);
        kept.push_back(packet);
      end
    end

    // Judge rx_admit of every link on every edge until the fourth WRITEs are counted
    // A WRITE counts from the edge after the one on which its first beat moves, and a link admits while it counts at
    // most three.
    counted_all = 0;
    for (int waited = 0; waited < 40 && counted_all < BANKS; waited++) begin
      longint launched;
      wait_links_sampled();
      launched = (seen_edge - origin) / 4;
      counted_all = 0;
      for (int b = 0; b < BANKS; b++) begin
        int counted;
        counted = 0;
        foreach (waiting[b][j]) if (waiting[b][j].first_beat_cycle != 0 && waiting[b][j].first_beat_cycle < launched) counted++;
        if (counted == 4) counted_all++;
        if (!wrong[b] && seen_rx_admit[b / LINKS][b % LINKS] !== (counted <= 3)) begin
          wrong[b] = 1;
          model.fail($sformatf("port %0d link %0d shows rx_admit %b on clk_bank edge %0d with %0d one-word WRITEs counted, the admit rule gives %b",
                               b / LINKS, b % LINKS, seen_rx_admit[b / LINKS][b % LINKS], launched, counted, counted <= 3));
        end
      end
    end
    $display("reset: rx_admit fell as the fourth one-word WRITE was counted on %0d of %0d links", counted_all, BANKS);
    if (counted_all < BANKS) model.fail($sformatf("only %0d of %0d links took four one-word WRITEs within 40 clk_bank cycles", counted_all, BANKS));

    // Start a fifth WRITE without admit on link p of port p
    for (int p = 0; p < PORTS; p++) begin
      held[p] = banks[p * LINKS + p].make_request(TYPE_WRITE, ((p + 1) % PORTS) * LINKS + (p + 4) % 7, 0, 0, 0, 32'h5B0);
      held[p].without_admit = 1;
      held[p].case_name = $sformatf("one-word WRITE of bank %0d held for room through the bank reset", p * LINKS + p);
      banks[p * LINKS + p].requests.push_back(held[p]);
      kept.push_back(held[p]);
      links_full[p] = 8'hFF;
      links_held[p] = 8'(1) << p;
    end
    wait_bank_cycles(6);
    wait_links_sampled();
    for (int p = 0; p < PORTS; p++) begin
      if (held[p].last_beat_cycle == 0 || seen_rx_ready[p][p] !== 1'b0)
        model.fail($sformatf("port %0d link %0d: a one-word WRITE started without admit on a full region was %s", p, p,
                             held[p].last_beat_cycle == 0 ? "not taken whole" : "taken with rx_ready still high"));
    end

    pulse_bank_reset(2, 0, 0, "with a one-word WRITE held for room on link p of every port p");
    foreach (links_full[p]) begin
      links_full[p] = 8'h00;
      links_held[p] = 8'h00;
    end

    // Keep the credit back for a while, then return it
    for (int i = 0; i < 8; i++) begin
      wait_links_sampled();
      for (int p = 0; p < PORTS; p++) begin
        if (seen_rx_ready[p][p] !== 1'b0 && !wrong[p * LINKS + p]) begin
          wrong[p * LINKS + p] = 1;
          model.fail($sformatf("port %0d link %0d shows rx_ready high %0d clk_bank cycles after the bank reset, while its held WRITE has no room",
                               p, p, i + 1));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) banks[((p + 1) % PORTS) * LINKS + 7].stall = 0;
    released = bank_cycle;

    // Wait for the held links to open again
    raised = 0;
    for (int waited = 0; waited < 100 && raised < PORTS; waited++) begin
      wait_links_sampled();
      raised = 0;
      for (int p = 0; p < PORTS; p++) if (seen_rx_ready[p][p] === 1'b1) raised++;
    end
    $display("reset: %0d of %0d held links show rx_ready again within %0d clk_bank cycles of the credit", raised, PORTS,
             bank_cycle - released);
    if (raised < PORTS) model.fail($sformatf("only %0d of %0d links with a held WRITE show rx_ready again after the credit returned", raised, PORTS));
    await_kept(kept, 200);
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
  monsoon_command link_commands[$];
  int link_written;
  localparam int LINK_COMMANDS_FIRST = 32;
  localparam int LINK_COMMANDS_GROUP = 6;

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

  // One command for every tx link, ordered link by link across the ports
  // The engine holds back a descriptor whose port is busy, so in this order each port's next command waits only for
  // its own TAKEN and the eight ports work in parallel.
  function automatic void plan_link_commands();
    for (int i = 0; i < BANKS; i++) begin
      monsoon_command command;
      command = new();
      command.index = LINK_COMMANDS_FIRST + i;
      command.source = (i % PORTS) * LINKS + i / PORTS;
      command.destination = (command.source + LINKS + 1) % BANKS;
      command.group = LINK_COMMANDS_GROUP;
      command.length = 0;
      command.address = 24'h600000 + 24'(i);
      link_commands.push_back(command);
    end
    link_written = 0;
  endfunction

  // Write link command descriptors for a number of clk_bank cycles, then wait out the rest
  task automatic write_link_descriptors(int cycles);
    longint ends;
    ends = bank_cycle + cycles;
    while (link_written < link_commands.size() && bank_cycle + 8 < ends) begin
      write_descriptor(link_commands[link_written]);
      link_written++;
    end
    while (bank_cycle < ends) wait_bank_cycles(1);
  endtask

  // Start the link commands and wait until every one has reached its bank
  task automatic run_link_commands(int earlier);
    logic [31:0] data;
    longint waited_from;
    string missing;
    $display("mailbox: one command over each of the %0d tx links, descriptors %0d to %0d", BANKS, LINK_COMMANDS_FIRST,
             LINK_COMMANDS_FIRST + BANKS - 1);
    while (link_written < link_commands.size()) begin
      write_descriptor(link_commands[link_written]);
      link_written++;
    end
    foreach (link_commands[i]) model.expect_command(link_commands[i]);
    host.write(REG_START, {7'h0, 9'(BANKS), 7'h0, 9'(LINK_COMMANDS_FIRST)});
    waited_from = bank_cycle;
    while (model.commands_delivered < earlier + BANKS && bank_cycle - waited_from < 600) wait_bank_cycles(4);
    $display("mailbox: %0d link commands delivered after %0d clk_bank cycles", model.commands_delivered - earlier,
             bank_cycle - waited_from);
    if (model.commands_delivered < earlier + BANKS) begin
      missing = "";
      foreach (link_commands[i]) begin
        if (model.commands[link_commands[i].source].size() > 0) missing = {missing, $sformatf(" %0d", link_commands[i].source)};
      end
      host.read(REG_START, data);
      model.fail($sformatf("link commands never reached banks%s, START reads %h", missing, data));
    end
  endtask

  task automatic test_mailbox();
    logic [31:0] data;
    int waited;
    longint waited_from;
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
    // Write the link commands' descriptors while the range runs
    plan_link_commands();
    waited_from = bank_cycle;
    while (model.commands_delivered < 24 && bank_cycle - waited_from < 3000) begin
      write_link_descriptors(16);
      host.read(REG_LOG_HEAD, data);
      if (int'(data[31:8]) > model.log_entries)
        model.fail($sformatf("LOG_HEAD shows %0d entries, only %0d barriers have had their data taken", data[31:8], model.log_entries));
    end
    enable_all(0);
    drain(3000);
    write_link_descriptors(100);
    $display("mailbox: %0d commands delivered, %0d barriers complete", model.commands_delivered, model.log_entries);
    host.expect_read(REG_IRQ_STATUS, 32'h0000_000F, 32'h0000_FFFF, "IRQ_STATUS");
    wait_irq_sampled();
    if (seen_irq !== 1'b1) model.fail("irq is low with enabled barrier groups complete");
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
    wait_irq_sampled();
    if (seen_irq !== 1'b0) model.fail("irq stays high after IRQ_STATUS was cleared");

    // Second range on group 5
    run_commands(300, 4, 1, 5);
    waited = 0;
    while (model.commands_delivered < 28 && waited < 3000) begin
      write_link_descriptors(16);
      waited += 16;
    end
    drain(3000);
    write_link_descriptors(100);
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
    run_link_commands(28);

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

    // Check that every link command was taken and executed
    host.expect_read(REG_COMMANDS, 32'd28 + 32'(BANKS), 32'hFFFF_FFFF, "COMMANDS");
    host.expect_read(REG_BARRIER_COUNT + 16'(4 * LINK_COMMANDS_GROUP), 32'(BANKS), 32'h3FF, "BARRIER_COUNT[6]");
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
      wait_links_sampled();
      for (int k = 0; k < LINKS; k++) if (banks[3 * LINKS + k].last_held && seen_tx_valid[3][k] === 1'b1) held++;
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
    wait_irq_sampled();
    start_level = seen_irq;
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
          wait_irq_sampled();
          if (seen_irq !== last) changed = i;
          if (seen_irq !== 1'b1) dipped = 1;
          last = seen_irq;
        end
      end
    join
    high_at_end = seen_irq === 1'b1;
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
