// One-cycle reset lows in the clock unit
module reset_axi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core;
  logic align;
  logic rst_n;
  logic rst_bank_n;
  logic rst_axi_n;
  wire core_clk;
  wire half_clk;
  wire [7:0] port_div_rst_n;
  wire [7:0] port_rst_n;
  wire [7:0] port_bank_rst_n;
  wire top_rst_n;
  wire half_rst_n;
  wire axi_rst_n;
  wire phase_odd;
  wire align_mismatch;
  longint edges;
  longint origin;
  int errors;

  initial clk_core = 0;
  always #0.5 clk_core = ~clk_core;
  always @(posedge clk_core) edges = edges + 1;

  monsoon_noc_clocks dut (
      .clk_core(clk_core),
      .clk_scan(1'b0),
      .scan_mode(1'b0),
      .align(align),
      .rst_n(rst_n),
      .rst_bank_n(rst_bank_n),
      .rst_axi_n(rst_axi_n),
      .core_clk(core_clk),
      .half_clk(half_clk),
      .port_div_rst_n(port_div_rst_n),
      .port_rst_n(port_rst_n),
      .port_bank_rst_n(port_bank_rst_n),
      .top_rst_n(top_rst_n),
      .half_rst_n(half_rst_n),
      .axi_rst_n(axi_rst_n),
      .phase_odd(phase_odd),
      .align_mismatch(align_mismatch)
  );

  // Phase that a clk_core edge begins, from the align pulse
  function automatic int phase_of(longint edge_number);
    return int'(((edge_number - origin) % 4 + 4) % 4);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %s", text);
  endfunction

  // Reset and align from power-up
  // The bench drives and reads on the falling edge, so the next rising edge is edges + 1.
  task automatic start_up();
    align = 0;
    rst_n = 0;
    rst_bank_n = 0;
    rst_axi_n = 0;
    repeat (4) @(negedge clk_core);
    align = 1;
    origin = edges + 1 + 8;
    @(negedge clk_core);
    align = 0;
    repeat (30) @(negedge clk_core);
    rst_n = 1;
    rst_bank_n = 1;
    rst_axi_n = 1;
    repeat (40) @(negedge clk_core);
    if (axi_rst_n !== 1'b1 || port_bank_rst_n !== 8'hFF || top_rst_n !== 1'b1)
      fail($sformatf("the unit is still in reset 40 cycles after the pins rose: axi_rst_n %b, port_bank_rst_n %b, top_rst_n %b",
                     axi_rst_n, port_bank_rst_n, top_rst_n));
    $display("reset_axi: reset released at edge %0d, phase 0 at edge %0d", edges - 40, origin);
  endtask

  // Hold one synchronizer output low for the clk_core edge that begins a phase, and watch its reset output
  // The force starts and ends on falling edges, so exactly one rising edge samples the low. Each falling edge reads
  // what the next rising edge will sample, and clk_half rises on the edges that begin phases 0 and 2.
  task automatic one_cycle_low(bit bank, int phase, output int half_edges, output int longest);
    int run;
    while (phase_of(edges + 1) != phase) @(negedge clk_core);
    if (bank) force dut.u_bank_sync.data_out = 1'b0;
    else force dut.u_axi_sync.data_out = 1'b0;
    @(negedge clk_core);
    if (bank) release dut.u_bank_sync.data_out;
    else release dut.u_axi_sync.data_out;

    half_edges = 0;
    longest = 0;
    run = 0;
    repeat (24) begin
      logic low;
      low = bank ? port_bank_rst_n === 8'h00 : axi_rst_n === 1'b0;
      if ($isunknown({port_bank_rst_n, axi_rst_n}))
        fail($sformatf("port_bank_rst_n %b and axi_rst_n %b after edge %0d", port_bank_rst_n, axi_rst_n, edges - origin));
      if (half_clk !== (phase_of(edges) % 2 == 0))
        fail($sformatf("half_clk reads %b in the cycle begun by edge %0d, phase %0d", half_clk, edges - origin, phase_of(edges)));
      if (low && phase_of(edges + 1) % 2 == 0) half_edges++;
      run = low ? run + 1 : 0;
      if (run > longest) longest = run;
      @(negedge clk_core);
    end
    if (bank ? port_bank_rst_n !== 8'hFF : axi_rst_n !== 1'b1)
      fail($sformatf("the %s reset output is still low 24 cycles after the synchronizer low", bank ? "bank" : "AXI"));
  endtask

  initial begin
    int half_edges;
    int longest;
    string counts;
    errors = 0;
    start_up();

    // Check the bank reset first, as the reference for the force
    counts = "";
    for (int phase = 0; phase < 4; phase++) begin
      one_cycle_low(1, phase, half_edges, longest);
      counts = $sformatf("%s %0d", counts, half_edges);
      if (longest < 4)
        fail($sformatf("bank synchronizer low taken by the edge that begins phase %0d: port_bank_rst_n low for %0d core cycles, not a whole clk_bank cycle",
                       phase, longest));
    end
    $display("reset_axi: bank reset, clk_half edges in reset after a low taken in phases 0 to 3:%s", counts);

    counts = "";
    for (int phase = 0; phase < 4; phase++) begin
      one_cycle_low(0, phase, half_edges, longest);
      counts = $sformatf("%s %0d", counts, half_edges);
      if (half_edges == 0)
        fail($sformatf("AXI synchronizer low taken by the edge that begins phase %0d: axi_rst_n high on every clk_half edge",
                       phase));
    end
    $display("reset_axi: AXI reset, clk_half edges in reset after a low taken in phases 0 to 3:%s", counts);

    if (errors == 0) $display("RESET AXI PASS");
    else $display("RESET AXI FAIL, %0d errors", errors);
    $finish;
  end

endmodule
