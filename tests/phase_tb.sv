// Divider phase testbench
module phase_tb;

  logic clk_core;
  logic clk_scan;
  logic align;
  logic rst_n;
  logic [7:0] idle_valid;
  logic [255:0] idle_data;
  logic [7:0] all_ready;
  logic [16:0] divided;
  longint edges;
  longint origin;
  int errors;

  initial clk_core = 0;
  always #0.5 clk_core = ~clk_core;
  initial clk_scan = 0;
  always @(posedge clk_core) edges = edges + 1;

  assign idle_valid = 8'h00;
  assign idle_data = '0;
  assign all_ready = 8'hFF;

  monsoon_noc dut (
      .clk_core(clk_core),
      .clk_scan(clk_scan),
      .align(align),
      .rst_n(rst_n),
      .rst_bank_n(rst_n),
      .rst_axi_n(rst_n),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(34'h0),
      .scan_out(),
      .bank0_rx_valid(idle_valid), .bank0_rx_data(idle_data), .bank0_rx_ready(), .bank0_rx_admit(),
      .bank0_tx_valid(), .bank0_tx_data(), .bank0_tx_ready(all_ready),
      .bank1_rx_valid(idle_valid), .bank1_rx_data(idle_data), .bank1_rx_ready(), .bank1_rx_admit(),
      .bank1_tx_valid(), .bank1_tx_data(), .bank1_tx_ready(all_ready),
      .bank2_rx_valid(idle_valid), .bank2_rx_data(idle_data), .bank2_rx_ready(), .bank2_rx_admit(),
      .bank2_tx_valid(), .bank2_tx_data(), .bank2_tx_ready(all_ready),
      .bank3_rx_valid(idle_valid), .bank3_rx_data(idle_data), .bank3_rx_ready(), .bank3_rx_admit(),
      .bank3_tx_valid(), .bank3_tx_data(), .bank3_tx_ready(all_ready),
      .bank4_rx_valid(idle_valid), .bank4_rx_data(idle_data), .bank4_rx_ready(), .bank4_rx_admit(),
      .bank4_tx_valid(), .bank4_tx_data(), .bank4_tx_ready(all_ready),
      .bank5_rx_valid(idle_valid), .bank5_rx_data(idle_data), .bank5_rx_ready(), .bank5_rx_admit(),
      .bank5_tx_valid(), .bank5_tx_data(), .bank5_tx_ready(all_ready),
      .bank6_rx_valid(idle_valid), .bank6_rx_data(idle_data), .bank6_rx_ready(), .bank6_rx_admit(),
      .bank6_tx_valid(), .bank6_tx_data(), .bank6_tx_ready(all_ready),
      .bank7_rx_valid(idle_valid), .bank7_rx_data(idle_data), .bank7_rx_ready(), .bank7_rx_admit(),
      .bank7_tx_valid(), .bank7_tx_data(), .bank7_tx_ready(all_ready),
      .axi_awaddr(16'h0), .axi_awprot(3'h0), .axi_awvalid(1'b0), .axi_awready(),
      .axi_wdata(32'h0), .axi_wstrb(4'h0), .axi_wvalid(1'b0), .axi_wready(),
      .axi_bresp(), .axi_bvalid(), .axi_bready(1'b0),
      .axi_araddr(16'h0), .axi_arprot(3'h0), .axi_arvalid(1'b0), .axi_arready(),
      .axi_rdata(), .axi_rresp(), .axi_rvalid(), .axi_rready(1'b0),
      .irq()
  );

  // Collect the seventeen divided clocks, bank clocks in the upper eight bits
  assign divided[0] = dut.u_clocks.half_clk;
  assign divided[1] = dut.u_port0.clk_half_o;
  assign divided[2] = dut.u_port1.clk_half_o;
  assign divided[3] = dut.u_port2.clk_half_o;
  assign divided[4] = dut.u_port3.clk_half_o;
  assign divided[5] = dut.u_port4.clk_half_o;
  assign divided[6] = dut.u_port5.clk_half_o;
  assign divided[7] = dut.u_port6.clk_half_o;
  assign divided[8] = dut.u_port7.clk_half_o;
  assign divided[9] = dut.u_port0.clk_bank_o;
  assign divided[10] = dut.u_port1.clk_bank_o;
  assign divided[11] = dut.u_port2.clk_bank_o;
  assign divided[12] = dut.u_port3.clk_bank_o;
  assign divided[13] = dut.u_port4.clk_bank_o;
  assign divided[14] = dut.u_port5.clk_bank_o;
  assign divided[15] = dut.u_port6.clk_bank_o;
  assign divided[16] = dut.u_port7.clk_bank_o;

  // Predict each clock from the phase that align set
  function automatic logic [16:0] expected_clocks(longint edge_number);
    longint phase;
    phase = ((edge_number - origin) % 4 + 4) % 4;
    return {{8{phase < 2}}, {9{phase % 2 == 0}}};
  endfunction

  // Check every clock a quarter period after each clk_core edge
  task automatic check_window(string label, int cycles);
    longint first_rise[17];
    logic [16:0] previous;
    int mismatches;
    foreach (first_rise[i]) first_rise[i] = -1;
    previous = divided;
    mismatches = 0;
    repeat (cycles) begin
      @(posedge clk_core);
      #0.25;
      for (int i = 0; i < 17; i++) begin
        if (divided[i] === 1'b1 && previous[i] !== 1'b1 && first_rise[i] < 0) first_rise[i] = edges;
        if (first_rise[i] >= 0 && divided[i] !== expected_clocks(edges)[i]) mismatches++;
      end
      previous = divided;
    end
    for (int i = 0; i < 17; i++) begin
      if (first_rise[i] < 0) begin
        $display("ERROR: %s: divided clock %0d never rose", label, i);
        errors++;
      end else if (first_rise[i] != first_rise[0] || ((first_rise[i] - origin) % 4 + 4) % 4 != 0) begin
        $display("ERROR: %s: divided clock %0d first rose at edge %0d, clock 0 at %0d, phase 0 at edge %0d mod 4", label, i,
                 first_rise[i], first_rise[0], origin);
        errors++;
      end
    end
    if (mismatches > 0) begin
      $display("ERROR: %s: %0d samples of divided clocks out of phase with clk_core", label, mismatches);
      errors++;
    end
    $display("%s: all divided clocks first rose at edge %0d, phase 0 at edge %0d, %0d mismatches", label, first_rise[0],
             origin, mismatches);
  endtask

  // Reset with an align pulse that moves phase 0 by a chosen number of cycles
  task automatic reset_with_align(int shift);
    @(negedge clk_core);
    rst_n = 0;
    repeat (10) @(negedge clk_core);
    while (((edges + 1 + 8 - origin) % 4 + 4) % 4 != shift) @(negedge clk_core);
    align = 1;
    origin = edges + 1 + 8;
    @(negedge clk_core);
    align = 0;
    repeat (30) @(negedge clk_core);
    rst_n = 1;
  endtask

  // Read the align shifts, one number to a line
  // A missing file or a line that is not a number fails the run, so that it never passes with fewer shifts.
  task automatic read_shifts(output int shifts[$]);
    string path;
    string line;
    string first;
    int file;
    int shift;
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases";
    path = {path, "/phase_shifts.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("PHASE FAIL, %s cannot be opened", path);
      $fatal(1, "%s cannot be opened", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", first) != 1 || first.getc(0) == "#") continue;
      if ($sscanf(line, "%d", shift) != 1 || shift < 0 || shift > 3) begin
        $display("PHASE FAIL, %s has a line that is not a shift from 0 to 3: %s", path, line);
        $fatal(1, "bad line in %s", path);
      end
      shifts.push_back(shift);
    end
    $fclose(file);
    if (shifts.size() == 0) begin
      $display("PHASE FAIL, %s holds no shifts", path);
      $fatal(1, "no shifts in %s", path);
    end
    $display("phase: %0d shifts from %s", shifts.size(), path);
  endtask

  initial begin
    int shifts[$];
    align = 0;
    rst_n = 0;
    errors = 0;
    read_shifts(shifts);
    repeat (3) @(negedge clk_core);
    $display("phase: power-up reset");
    reset_with_align(0);
    check_window("power-up", 200);
    foreach (shifts[i]) begin
      int shift;
      shift = shifts[i];
      $display("phase: align shifted by %0d cycles", shift);
      reset_with_align(shift);
      check_window($sformatf("align at phase %0d", shift), 200);
    end
    if (errors == 0) $display("PHASE PASS");
    else $display("PHASE FAIL, %0d errors", errors);
    $finish;
  end

endmodule
