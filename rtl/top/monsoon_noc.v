// Monsoon-NoC top
module monsoon_noc (
    input  wire         clk_core,
    input  wire         clk_scan,
    input  wire         align,
    input  wire         rst_n,
    input  wire         rst_bank_n,
    input  wire         rst_axi_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [33:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [33:0]  scan_out,

    input  wire [7:0]   bank0_rx_valid,
    output wire [7:0]   bank0_rx_ready,
    output wire [7:0]   bank0_rx_admit,
    input  wire [255:0] bank0_rx_data,
    output wire [7:0]   bank0_tx_valid,
    input  wire [7:0]   bank0_tx_ready,
    output wire [255:0] bank0_tx_data,

    input  wire [7:0]   bank1_rx_valid,
    output wire [7:0]   bank1_rx_ready,
    output wire [7:0]   bank1_rx_admit,
    input  wire [255:0] bank1_rx_data,
    output wire [7:0]   bank1_tx_valid,
    input  wire [7:0]   bank1_tx_ready,
    output wire [255:0] bank1_tx_data,

    input  wire [7:0]   bank2_rx_valid,
    output wire [7:0]   bank2_rx_ready,
    output wire [7:0]   bank2_rx_admit,
    input  wire [255:0] bank2_rx_data,
    output wire [7:0]   bank2_tx_valid,
    input  wire [7:0]   bank2_tx_ready,
    output wire [255:0] bank2_tx_data,

    input  wire [7:0]   bank3_rx_valid,
    output wire [7:0]   bank3_rx_ready,
    output wire [7:0]   bank3_rx_admit,
    input  wire [255:0] bank3_rx_data,
    output wire [7:0]   bank3_tx_valid,
    input  wire [7:0]   bank3_tx_ready,
    output wire [255:0] bank3_tx_data,

    input  wire [7:0]   bank4_rx_valid,
    output wire [7:0]   bank4_rx_ready,
    output wire [7:0]   bank4_rx_admit,
    input  wire [255:0] bank4_rx_data,
    output wire [7:0]   bank4_tx_valid,
    input  wire [7:0]   bank4_tx_ready,
    output wire [255:0] bank4_tx_data,

    input  wire [7:0]   bank5_rx_valid,
    output wire [7:0]   bank5_rx_ready,
    output wire [7:0]   bank5_rx_admit,
    input  wire [255:0] bank5_rx_data,
    output wire [7:0]   bank5_tx_valid,
    input  wire [7:0]   bank5_tx_ready,
    output wire [255:0] bank5_tx_data,

    input  wire [7:0]   bank6_rx_valid,
    output wire [7:0]   bank6_rx_ready,
    output wire [7:0]   bank6_rx_admit,
    input  wire [255:0] bank6_rx_data,
    output wire [7:0]   bank6_tx_valid,
    input  wire [7:0]   bank6_tx_ready,
    output wire [255:0] bank6_tx_data,

    input  wire [7:0]   bank7_rx_valid,
    output wire [7:0]   bank7_rx_ready,
    output wire [7:0]   bank7_rx_admit,
    input  wire [255:0] bank7_rx_data,
    output wire [7:0]   bank7_tx_valid,
    input  wire [7:0]   bank7_tx_ready,
    output wire [255:0] bank7_tx_data,

    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  axi_awaddr,
    input  wire [2:0]   axi_awprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   axi_wstrb,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  axi_araddr,
    input  wire [2:0]   axi_arprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire         irq
);

    wire         core_clk;
    wire         half_clk;
    wire [7:0]   port_div_rst_n;
    wire [7:0]   port_rst_n;
    wire [7:0]   port_bank_rst_n;
    wire         top_rst_n;
    wire         half_rst_n;
    wire         axi_rst_n;
    wire         phase_odd;
    wire         align_mismatch;
    wire         xbar_mismatch;
    wire [7:0]   clk_half_loop;
    wire [7:0]   clk_bank_loop;
    wire [7:0]   req_valid;
    wire [23:0]  req_dest;
    wire [23:0]  req_len;
    wire [7:0]   gnt_valid;
    wire [23:0]  gnt_dest;
    wire [7:0]   start_valid;
    wire [23:0]  start_src;
    wire [23:0]  start_len;
    wire [7:0]   out_valid;
    wire [7:0]   out_last;
    wire [511:0] out_data;
    wire [7:0]   in_valid;
    wire [7:0]   in_last;
    wire [23:0]  in_src;
    wire [511:0] in_data;
    wire [255:0] ring_out;
    wire [31:0]  top_ring_out;
    wire         command_valid;
    wire [30:0]  command_flit;
    wire         command_taken;
    wire         token_valid;
    wire [6:0]   token_slot;
    wire         token_taken;
    wire         report_barrier;
    wire         report_taken;
    wire         report_error;
    wire [7:0]   report_fields;
    wire [3:0]   report_low;
    wire         access_request;
    wire         access_write;
    wire [15:2]  access_address;
    wire [31:0]  access_write_data;
    wire         access_done;

    // Top scan chains
    // Chains 32 and 33 are stitched in layout, so their outputs are tied low here.
    assign scan_out[33:32] = 2'b00;

    // Every response is OKAY
    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    // Clocks and resets
    monsoon_noc_clocks u_clocks (
        .clk_core(clk_core),
        .clk_scan(clk_scan),
        .scan_mode(scan_mode),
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

    // Allocator
    monsoon_noc_alloc u_alloc (
        .clk(core_clk),
        .rst_n(top_rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid),
        .req_dest(req_dest),
        .req_len(req_len),
        .gnt_valid(gnt_valid),
        .gnt_dest(gnt_dest),
        .start_valid(start_valid),
        .start_src(start_src),
        .start_len(start_len)
    );

    // Crossbar
    monsoon_noc_xbar u_xbar (
        .clk(core_clk),
        .rst_n(top_rst_n),
        .phase_odd(phase_odd),
        .out_valid(out_valid),
        .out_last(out_last),
        .out_data(out_data),
        .start_valid(start_valid),
        .start_src(start_src),
        .start_len(start_len),
        .in_valid(in_valid),
        .in_last(in_last),
        .in_src(in_src),
        .in_data(in_data),
        .mismatch(xbar_mismatch)
    );

    // Ring stop between ports 6 and 5
    monsoon_noc_ring u_ring (
        .clk(half_clk),
        .rst_n(half_rst_n),
        .ring_in(ring_out[223:192]),
        .ring_out(top_ring_out),
        .command_valid(command_valid),
        .command_flit(command_flit),
        .command_taken(command_taken),
        .token_valid(token_valid),
        .token_slot(token_slot),
        .token_taken(token_taken),
        .report_barrier(report_barrier),
        .report_taken(report_taken),
        .report_error(report_error),
        .report_fields(report_fields),
        .report_low(report_low)
    );

    // Mailbox and barrier engine
    monsoon_noc_mailbox u_mailbox (
        .clk(half_clk),
        .rst_n(half_rst_n),
        .access_request(access_request),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(axi_rdata),
        .command_valid(command_valid),
        .command_flit(command_flit),
        .command_taken(command_taken),
        .token_valid(token_valid),
        .token_slot(token_slot),
        .token_taken(token_taken),
        .report_barrier(report_barrier),
        .report_taken(report_taken),
        .report_error(report_error),
        .report_fields(report_fields),
        .report_low(report_low),
        .align_mismatch(align_mismatch),
        .xbar_mismatch(xbar_mismatch),
        .irq(irq)
    );

    // Host slave
    monsoon_noc_axi u_axi (
        .clk(half_clk),
        .rst_n(axi_rst_n),
        .awaddr(axi_awaddr[15:2]),
        .awvalid(axi_awvalid),
        .awready(axi_awready),
        .wdata(axi_wdata),
        .wvalid(axi_wvalid),
        .wready(axi_wready),
        .bvalid(axi_bvalid),
        .bready(axi_bready),
        .araddr(axi_araddr[15:2]),
        .arvalid(axi_arvalid),
        .arready(axi_arready),
        .rvalid(axi_rvalid),
        .rready(axi_rready),
        .access_request(access_request),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done)
    );

    // Ports, ring order 0, 1, 2, 3, 7, 6, top, 5, 4
    // Port 0
    monsoon_port u_port0 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[0]),
        .clk_half_i(clk_half_loop[0]),
        .clk_bank_o(clk_bank_loop[0]),
        .clk_bank_i(clk_bank_loop[0]),
        .sync_div_rst_n(port_div_rst_n[0]),
        .sync_rst_n(port_rst_n[0]),
        .sync_bank_rst_n(port_bank_rst_n[0]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .port_id(3'd0),
        .bank_rx_valid(bank0_rx_valid),
        .bank_rx_ready(bank0_rx_ready),
        .bank_rx_admit(bank0_rx_admit),
        .bank_rx_data(bank0_rx_data),
        .bank_tx_valid(bank0_tx_valid),
        .bank_tx_ready(bank0_tx_ready),
        .bank_tx_data(bank0_tx_data),
        .xbar_req_valid(req_valid[0]),
        .xbar_req_dest(req_dest[2:0]),
        .xbar_req_len(req_len[2:0]),
        .xbar_gnt_valid(gnt_valid[0]),
        .xbar_gnt_dest(gnt_dest[2:0]),
        .xbar_out_valid(out_valid[0]),
        .xbar_out_last(out_last[0]),
        .xbar_out_data(out_data[63:0]),
        .xbar_in_valid(in_valid[0]),
        .xbar_in_last(in_last[0]),
        .xbar_in_src(in_src[2:0]),
        .xbar_in_data(in_data[63:0]),
        .ring_in(ring_out[159:128]),
        .ring_out(ring_out[31:0])
    );

    // Port 1
    monsoon_port u_port1 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[1]),
        .clk_half_i(clk_half_loop[1]),
        .clk_bank_o(clk_bank_loop[1]),
        .clk_bank_i(clk_bank_loop[1]),
        .sync_div_rst_n(port_div_rst_n[1]),
        .sync_rst_n(port_rst_n[1]),
        .sync_bank_rst_n(port_bank_rst_n[1]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .port_id(3'd1),
        .bank_rx_valid(bank1_rx_valid),
        .bank_rx_ready(bank1_rx_ready),
        .bank_rx_admit(bank1_rx_admit),
        .bank_rx_data(bank1_rx_data),
        .bank_tx_valid(bank1_tx_valid),
        .bank_tx_ready(bank1_tx_ready),
        .bank_tx_data(bank1_tx_data),
        .xbar_req_valid(req_valid[1]),
        .xbar_req_dest(req_dest[5:3]),
        .xbar_req_len(req_len[5:3]),
        .xbar_gnt_valid(gnt_valid[1]),
        .xbar_gnt_dest(gnt_dest[5:3]),
        .xbar_out_valid(out_valid[1]),
        .xbar_out_last(out_last[1]),
        .xbar_out_data(out_data[127:64]),
        .xbar_in_valid(in_valid[1]),
        .xbar_in_last(in_last[1]),
        .xbar_in_src(in_src[5:3]),
        .xbar_in_data(in_data[127:64]),
        .ring_in(ring_out[31:0]),
        .ring_out(ring_out[63:32])
    );

    // Port 2
    monsoon_port u_port2 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[2]),
        .clk_half_i(clk_half_loop[2]),
        .clk_bank_o(clk_bank_loop[2]),
        .clk_bank_i(clk_bank_loop[2]),
        .sync_div_rst_n(port_div_rst_n[2]),
        .sync_rst_n(port_rst_n[2]),
        .sync_bank_rst_n(port_bank_rst_n[2]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .port_id(3'd2),
        .bank_rx_valid(bank2_rx_valid),
        .bank_rx_ready(bank2_rx_ready),
        .bank_rx_admit(bank2_rx_admit),
        .bank_rx_data(bank2_rx_data),
        .bank_tx_valid(bank2_tx_valid),
        .bank_tx_ready(bank2_tx_ready),
        .bank_tx_data(bank2_tx_data),
        .xbar_req_valid(req_valid[2]),
        .xbar_req_dest(req_dest[8:6]),
        .xbar_req_len(req_len[8:6]),
        .xbar_gnt_valid(gnt_valid[2]),
        .xbar_gnt_dest(gnt_dest[8:6]),
        .xbar_out_valid(out_valid[2]),
        .xbar_out_last(out_last[2]),
        .xbar_out_data(out_data[191:128]),
        .xbar_in_valid(in_valid[2]),
        .xbar_in_last(in_last[2]),
        .xbar_in_src(in_src[8:6]),
        .xbar_in_data(in_data[191:128]),
        .ring_in(ring_out[63:32]),
        .ring_out(ring_out[95:64])
    );

    // Port 3
    monsoon_port u_port3 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[3]),
        .clk_half_i(clk_half_loop[3]),
        .clk_bank_o(clk_bank_loop[3]),
        .clk_bank_i(clk_bank_loop[3]),
        .sync_div_rst_n(port_div_rst_n[3]),
        .sync_rst_n(port_rst_n[3]),
        .sync_bank_rst_n(port_bank_rst_n[3]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .port_id(3'd3),
        .bank_rx_valid(bank3_rx_valid),
        .bank_rx_ready(bank3_rx_ready),
        .bank_rx_admit(bank3_rx_admit),
        .bank_rx_data(bank3_rx_data),
        .bank_tx_valid(bank3_tx_valid),
        .bank_tx_ready(bank3_tx_ready),
        .bank_tx_data(bank3_tx_data),
        .xbar_req_valid(req_valid[3]),
        .xbar_req_dest(req_dest[11:9]),
        .xbar_req_len(req_len[11:9]),
        .xbar_gnt_valid(gnt_valid[3]),
        .xbar_gnt_dest(gnt_dest[11:9]),
        .xbar_out_valid(out_valid[3]),
        .xbar_out_last(out_last[3]),
        .xbar_out_data(out_data[255:192]),
        .xbar_in_valid(in_valid[3]),
        .xbar_in_last(in_last[3]),
        .xbar_in_src(in_src[11:9]),
        .xbar_in_data(in_data[255:192]),
        .ring_in(ring_out[95:64]),
        .ring_out(ring_out[127:96])
    );

    // Port 4
    monsoon_port u_port4 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[4]),
        .clk_half_i(clk_half_loop[4]),
        .clk_bank_o(clk_bank_loop[4]),
        .clk_bank_i(clk_bank_loop[4]),
        .sync_div_rst_n(port_div_rst_n[4]),
        .sync_rst_n(port_rst_n[4]),
        .sync_bank_rst_n(port_bank_rst_n[4]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .port_id(3'd4),
        .bank_rx_valid(bank4_rx_valid),
        .bank_rx_ready(bank4_rx_ready),
        .bank_rx_admit(bank4_rx_admit),
        .bank_rx_data(bank4_rx_data),
        .bank_tx_valid(bank4_tx_valid),
        .bank_tx_ready(bank4_tx_ready),
        .bank_tx_data(bank4_tx_data),
        .xbar_req_valid(req_valid[4]),
        .xbar_req_dest(req_dest[14:12]),
        .xbar_req_len(req_len[14:12]),
        .xbar_gnt_valid(gnt_valid[4]),
        .xbar_gnt_dest(gnt_dest[14:12]),
        .xbar_out_valid(out_valid[4]),
        .xbar_out_last(out_last[4]),
        .xbar_out_data(out_data[319:256]),
        .xbar_in_valid(in_valid[4]),
        .xbar_in_last(in_last[4]),
        .xbar_in_src(in_src[14:12]),
        .xbar_in_data(in_data[319:256]),
        .ring_in(ring_out[191:160]),
        .ring_out(ring_out[159:128])
    );

    // Port 5
    monsoon_port u_port5 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[5]),
        .clk_half_i(clk_half_loop[5]),
        .clk_bank_o(clk_bank_loop[5]),
        .clk_bank_i(clk_bank_loop[5]),
        .sync_div_rst_n(port_div_rst_n[5]),
        .sync_rst_n(port_rst_n[5]),
        .sync_bank_rst_n(port_bank_rst_n[5]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out(scan_out[23:20]),
        .port_id(3'd5),
        .bank_rx_valid(bank5_rx_valid),
        .bank_rx_ready(bank5_rx_ready),
        .bank_rx_admit(bank5_rx_admit),
        .bank_rx_data(bank5_rx_data),
        .bank_tx_valid(bank5_tx_valid),
        .bank_tx_ready(bank5_tx_ready),
        .bank_tx_data(bank5_tx_data),
        .xbar_req_valid(req_valid[5]),
        .xbar_req_dest(req_dest[17:15]),
        .xbar_req_len(req_len[17:15]),
        .xbar_gnt_valid(gnt_valid[5]),
        .xbar_gnt_dest(gnt_dest[17:15]),
        .xbar_out_valid(out_valid[5]),
        .xbar_out_last(out_last[5]),
        .xbar_out_data(out_data[383:320]),
        .xbar_in_valid(in_valid[5]),
        .xbar_in_last(in_last[5]),
        .xbar_in_src(in_src[17:15]),
        .xbar_in_data(in_data[383:320]),
        .ring_in(top_ring_out),
        .ring_out(ring_out[191:160])
    );

    // Port 6
    monsoon_port u_port6 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[6]),
        .clk_half_i(clk_half_loop[6]),
        .clk_bank_o(clk_bank_loop[6]),
        .clk_bank_i(clk_bank_loop[6]),
        .sync_div_rst_n(port_div_rst_n[6]),
        .sync_rst_n(port_rst_n[6]),
        .sync_bank_rst_n(port_bank_rst_n[6]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[27:24]),
        .scan_out(scan_out[27:24]),
        .port_id(3'd6),
        .bank_rx_valid(bank6_rx_valid),
        .bank_rx_ready(bank6_rx_ready),
        .bank_rx_admit(bank6_rx_admit),
        .bank_rx_data(bank6_rx_data),
        .bank_tx_valid(bank6_tx_valid),
        .bank_tx_ready(bank6_tx_ready),
        .bank_tx_data(bank6_tx_data),
        .xbar_req_valid(req_valid[6]),
        .xbar_req_dest(req_dest[20:18]),
        .xbar_req_len(req_len[20:18]),
        .xbar_gnt_valid(gnt_valid[6]),
        .xbar_gnt_dest(gnt_dest[20:18]),
        .xbar_out_valid(out_valid[6]),
        .xbar_out_last(out_last[6]),
        .xbar_out_data(out_data[447:384]),
        .xbar_in_valid(in_valid[6]),
        .xbar_in_last(in_last[6]),
        .xbar_in_src(in_src[20:18]),
        .xbar_in_data(in_data[447:384]),
        .ring_in(ring_out[255:224]),
        .ring_out(ring_out[223:192])
    );

    // Port 7
    monsoon_port u_port7 (
        .clk_core(core_clk),
        .clk_half_o(clk_half_loop[7]),
        .clk_half_i(clk_half_loop[7]),
        .clk_bank_o(clk_bank_loop[7]),
        .clk_bank_i(clk_bank_loop[7]),
        .sync_div_rst_n(port_div_rst_n[7]),
        .sync_rst_n(port_rst_n[7]),
        .sync_bank_rst_n(port_bank_rst_n[7]),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[31:28]),
        .scan_out(scan_out[31:28]),
        .port_id(3'd7),
        .bank_rx_valid(bank7_rx_valid),
        .bank_rx_ready(bank7_rx_ready),
        .bank_rx_admit(bank7_rx_admit),
        .bank_rx_data(bank7_rx_data),
        .bank_tx_valid(bank7_tx_valid),
        .bank_tx_ready(bank7_tx_ready),
        .bank_tx_data(bank7_tx_data),
        .xbar_req_valid(req_valid[7]),
        .xbar_req_dest(req_dest[23:21]),
        .xbar_req_len(req_len[23:21]),
        .xbar_gnt_valid(gnt_valid[7]),
        .xbar_gnt_dest(gnt_dest[23:21]),
        .xbar_out_valid(out_valid[7]),
        .xbar_out_last(out_last[7]),
        .xbar_out_data(out_data[511:448]),
        .xbar_in_valid(in_valid[7]),
        .xbar_in_last(in_last[7]),
        .xbar_in_src(in_src[23:21]),
        .xbar_in_data(in_data[511:448]),
        .ring_in(ring_out[127:96]),
        .ring_out(ring_out[255:224])
    );

endmodule
