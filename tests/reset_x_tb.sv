// Four-state reset testbench
module reset_x_tb;

  logic clk_core;
  logic clk_scan;
  logic align;
  logic rst_n;
  logic rst_bank_n;
  logic rst_axi_n;
  logic [7:0] idle_valid;
  logic [255:0] idle_data;
  logic [7:0] all_ready;
  wire [7:0] rx_ready [8];
  wire [7:0] rx_admit [8];
  wire [7:0] tx_valid [8];
  wire awready;
  wire wready;
  wire bvalid;
  wire arready;
  wire rvalid;
  wire irq;
  int errors;
  int checked;

  initial clk_core = 0;
  always #0.5 clk_core = ~clk_core;
  initial clk_scan = 0;

  assign idle_valid = 8'h00;
  assign idle_data = '0;
  assign all_ready = 8'hFF;

  monsoon_noc dut (
      .clk_core(clk_core),
      .clk_scan(clk_scan),
      .align(align),
      .rst_n(rst_n),
      .rst_bank_n(rst_bank_n),
      .rst_axi_n(rst_axi_n),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(34'h0),
      .scan_out(),
      .bank0_rx_valid(idle_valid), .bank0_rx_data(idle_data), .bank0_rx_ready(rx_ready[0]), .bank0_rx_admit(rx_admit[0]),
      .bank0_tx_valid(tx_valid[0]), .bank0_tx_data(), .bank0_tx_ready(all_ready),
      .bank1_rx_valid(idle_valid), .bank1_rx_data(idle_data), .bank1_rx_ready(rx_ready[1]), .bank1_rx_admit(rx_admit[1]),
      .bank1_tx_valid(tx_valid[1]), .bank1_tx_data(), .bank1_tx_ready(all_ready),
      .bank2_rx_valid(idle_valid), .bank2_rx_data(idle_data), .bank2_rx_ready(rx_ready[2]), .bank2_rx_admit(rx_admit[2]),
      .bank2_tx_valid(tx_valid[2]), .bank2_tx_data(), .bank2_tx_ready(all_ready),
      .bank3_rx_valid(idle_valid), .bank3_rx_data(idle_data), .bank3_rx_ready(rx_ready[3]), .bank3_rx_admit(rx_admit[3]),
      .bank3_tx_valid(tx_valid[3]), .bank3_tx_data(), .bank3_tx_ready(all_ready),
      .bank4_rx_valid(idle_valid), .bank4_rx_data(idle_data), .bank4_rx_ready(rx_ready[4]), .bank4_rx_admit(rx_admit[4]),
      .bank4_tx_valid(tx_valid[4]), .bank4_tx_data(), .bank4_tx_ready(all_ready),
      .bank5_rx_valid(idle_valid), .bank5_rx_data(idle_data), .bank5_rx_ready(rx_ready[5]), .bank5_rx_admit(rx_admit[5]),
      .bank5_tx_valid(tx_valid[5]), .bank5_tx_data(), .bank5_tx_ready(all_ready),
      .bank6_rx_valid(idle_valid), .bank6_rx_data(idle_data), .bank6_rx_ready(rx_ready[6]), .bank6_rx_admit(rx_admit[6]),
      .bank6_tx_valid(tx_valid[6]), .bank6_tx_data(), .bank6_tx_ready(all_ready),
      .bank7_rx_valid(idle_valid), .bank7_rx_data(idle_data), .bank7_rx_ready(rx_ready[7]), .bank7_rx_admit(rx_admit[7]),
      .bank7_tx_valid(tx_valid[7]), .bank7_tx_data(), .bank7_tx_ready(all_ready),
      .axi_awaddr(16'h0), .axi_awprot(3'h0), .axi_awvalid(1'b0), .axi_awready(awready),
      .axi_wdata(32'h0), .axi_wstrb(4'h0), .axi_wvalid(1'b0), .axi_wready(wready),
      .axi_bresp(), .axi_bvalid(bvalid), .axi_bready(1'b0),
      .axi_araddr(16'h0), .axi_arprot(3'h0), .axi_arvalid(1'b0), .axi_arready(arready),
      .axi_rdata(), .axi_rresp(), .axi_rvalid(rvalid), .axi_rready(1'b0),
      .irq(irq)
  );

  // Gather the control outputs
  function automatic logic [201:0] controls();
    logic [201:0] value;
    for (int p = 0; p < 8; p++) value[24 * p +: 24] = {rx_ready[p], rx_admit[p], tx_valid[p]};
    value[201:192] = {awready, wready, bvalid, arready, rvalid, irq, 4'h0};
    return value;
  endfunction

  // Check the outputs once a cycle
  task automatic check_cycles(string label, int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      checked++;
      if ($isunknown(controls())) begin
        errors++;
        if (errors <= 10) $display("ERROR: %s: control outputs unknown, %b", label, controls());
      end
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    align = 0;
    rst_n = 0;
    rst_bank_n = 0;
    rst_axi_n = 0;
    repeat (5) @(negedge clk_core);
    align = 1;
    @(negedge clk_core);
    align = 0;
    repeat (30) @(negedge clk_core);
    rst_n = 1;
    rst_bank_n = 1;
    rst_axi_n = 1;
    $display("reset_x: reset released");

    // Allow the synchronizers and the logic reset to finish
    repeat (48) @(negedge clk_core);
    check_cycles("after reset", 400);
    if (errors == 0) $display("RESET X PASS, %0d cycles checked", checked);
    else $display("RESET X FAIL, %0d of %0d cycles with unknown control outputs", errors, checked);
    $finish;
  end

endmodule
