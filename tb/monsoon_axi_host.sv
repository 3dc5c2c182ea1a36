// AXI4-Lite host
module monsoon_axi_host (
    input  logic        bench_clock,
    input  logic        half_edge_next,
    input  logic        half_edge_done,

    output logic [15:0] awaddr,
    output logic [2:0]  awprot,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [15:0] araddr,
    output logic [2:0]  arprot,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  event tick;
  int response_ticks;
  int errors;
  string first_error;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = 4'hF;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arprot = '0;
    arvalid = 0;
    rready = 0;
  end

  // Sample before each clk_half edge, act after it
  always @(negedge bench_clock) begin
    if (half_edge_next) begin
      seen_awready = awready;
      seen_wready = wready;
      seen_bvalid = bvalid;
      seen_bresp = bresp;
      seen_arready = arready;
      seen_rvalid = rvalid;
      seen_rdata = rdata;
      seen_rresp = rresp;
    end
    if (half_edge_done) ->tick;
  end

  function void fail(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 10) $display("ERROR: %s", text);
  endfunction

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(tick);
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wvalid = 1;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      @(tick);
      if (awvalid && seen_awready) begin
        address_done = 1;
        awvalid = 0;
      end
      if (wvalid && seen_wready) begin
        data_done = 1;
        wvalid = 0;
      end
    end
    bready = 1;
    response_ticks = 0;
    do begin
      @(tick);
      response_ticks++;
    end while (!seen_bvalid);
    bready = 0;
    if (seen_bresp != 2'b00) fail($sformatf("write of %h answered %0d", address, seen_bresp));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    @(tick);
    araddr = address;
    arvalid = 1;
    do @(tick); while (!seen_arready);
    arvalid = 0;
    rready = 1;
    do @(tick); while (!seen_rvalid);
    rready = 0;
    data = seen_rdata;
    if (seen_rresp != 2'b00) fail($sformatf("read of %h answered %0d", address, seen_rresp));
  endtask

  // Read a register and compare it under a mask
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read(address, data);
    $display("register %s = %h", name, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", name, data, expected, mask));
  endtask

  // Drop the master's side of a transaction at a slave reset
  task automatic release_all();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

endmodule
