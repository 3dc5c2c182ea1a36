// Stage trace testbench
module stage_trace_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STAGES = 24;
  localparam int STOPS = 9;
  localparam int KIND_REQUEST = 0;
  localparam int KIND_COMPLETION = 1;
  localparam int KIND_LOOP = 2;
  localparam int KIND_STREAM = 3;
  localparam int TYPE_WRITE = 0;
  localparam int TYPE_READ = 1;
  localparam int TYPE_COMPLETION = 2;
  localparam logic [2:0] MODE_EGRESS = 3'd1;
  localparam logic [2:0] MODE_COMPLETION = 3'd2;
  localparam int RING_ORDER[STOPS] = '{0, 1, 2, 3, 7, 6, 8, 5, 4};

  logic clk_core;
  logic clk_scan;
  logic align;
  logic rst_n;
  logic [7:0] rx_valid [8];
  logic [255:0] rx_data [8];
  logic [7:0] all_ready;
  wire [7:0] rx_ready [8];
  wire [7:0] rx_admit [8];
  wire [7:0] tx_valid [8];
  wire [255:0] tx_data [8];
  longint edge_count;
  int errors;

  initial clk_core = 0;
  always #0.5 clk_core = ~clk_core;
  initial clk_scan = 0;
  always @(posedge clk_core) edge_count++;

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
      .bank0_rx_valid(rx_valid[0]), .bank0_rx_data(rx_data[0]), .bank0_rx_ready(rx_ready[0]), .bank0_rx_admit(rx_admit[0]),
      .bank0_tx_valid(tx_valid[0]), .bank0_tx_data(tx_data[0]), .bank0_tx_ready(all_ready),
      .bank1_rx_valid(rx_valid[1]), .bank1_rx_data(rx_data[1]), .bank1_rx_ready(rx_ready[1]), .bank1_rx_admit(rx_admit[1]),
      .bank1_tx_valid(tx_valid[1]), .bank1_tx_data(tx_data[1]), .bank1_tx_ready(all_ready),
      .bank2_rx_valid(rx_valid[2]), .bank2_rx_data(rx_data[2]), .bank2_rx_ready(rx_ready[2]), .bank2_rx_admit(rx_admit[2]),
      .bank2_tx_valid(tx_valid[2]), .bank2_tx_data(tx_data[2]), .bank2_tx_ready(all_ready),
      .bank3_rx_valid(rx_valid[3]), .bank3_rx_data(rx_data[3]), .bank3_rx_ready(rx_ready[3]), .bank3_rx_admit(rx_admit[3]),
      .bank3_tx_valid(tx_valid[3]), .bank3_tx_data(tx_data[3]), .bank3_tx_ready(all_ready),
      .bank4_rx_valid(rx_valid[4]), .bank4_rx_data(rx_data[4]), .bank4_rx_ready(rx_ready[4]), .bank4_rx_admit(rx_admit[4]),
      .bank4_tx_valid(tx_valid[4]), .bank4_tx_data(tx_data[4]), .bank4_tx_ready(all_ready),
      .bank5_rx_valid(rx_valid[5]), .bank5_rx_data(rx_data[5]), .bank5_rx_ready(rx_ready[5]), .bank5_rx_admit(rx_admit[5]),
      .bank5_tx_valid(tx_valid[5]), .bank5_tx_data(tx_data[5]), .bank5_tx_ready(all_ready),
      .bank6_rx_valid(rx_valid[6]), .bank6_rx_data(rx_data[6]), .bank6_rx_ready(rx_ready[6]), .bank6_rx_admit(rx_admit[6]),
      .bank6_tx_valid(tx_valid[6]), .bank6_tx_data(tx_data[6]), .bank6_tx_ready(all_ready),
      .bank7_rx_valid(rx_valid[7]), .bank7_rx_data(rx_data[7]), .bank7_rx_ready(rx_ready[7]), .bank7_rx_admit(rx_admit[7]),
      .bank7_tx_valid(tx_valid[7]), .bank7_tx_data(tx_data[7]), .bank7_tx_ready(all_ready),
      .axi_awaddr(16'h0), .axi_awprot(3'h0), .axi_awvalid(1'b0), .axi_awready(),
      .axi_wdata(32'h0), .axi_wstrb(4'h0), .axi_wvalid(1'b0), .axi_wready(),
      .axi_bresp(), .axi_bvalid(), .axi_bready(1'b0),
      .axi_araddr(16'h0), .axi_arprot(3'h0), .axi_arvalid(1'b0), .axi_arready(),
      .axi_rdata(), .axi_rresp(), .axi_rvalid(), .axi_rready(1'b0),
      .irq()
  );

  // Internal taps, indexed by port and link
  wire [1:0] phase [8];
  wire rx_beat [8][8];
  wire rx_word_last [8][8];
  wire ingress_write [8];
  wire [31:0] ingress_write_high [8];
  wire [7:0] head_whole [8];
  wire [7:0] completion_whole [8];
  wire [7:0] request_alone [8];
  wire [7:0] reply_alone [8];
  wire offer_valid [8];
  wire [2:0] offer_link [8];
  wire [2:0] offer_dest [8];
  wire offer_completion [8];
  wire grant_valid [8];
  wire [2:0] grant_dest [8];
  wire read_data_valid [8];
  wire [31:0] read_high [8];
  wire input_valid [8];
  wire [2:0] input_src [8];
  wire [31:0] input_high [8];
  wire egress_write [8];
  wire [31:0] egress_write_high [8];
  wire [2:0] egress_write_share [8];
  wire [2:0] egress_mode [8][8];
  wire egress_read [8];
  wire [2:0] egress_read_link [8];
  wire [1:0] egress_read_source [8];
  wire [2:0] egress_read_share [8];
  wire egress_data [8];
  wire [2:0] egress_data_link [8];
  wire [31:0] egress_data_high [8];
  wire [2:0] token_count [8][8];
  wire [2:0] leaving_count [8][8];
  wire self_token [8];
  wire [23:0] token_seen [8];
  wire [31:0] stop_flit [STOPS];
  wire [31:0] ring_tokens [8];
  wire [15:0] credit_level [8][8];
  wire [15:0] tag_full [8];
  wire [7:0] completion_ready [8];
  wire tx_queued [8][8];
  wire tx_next [8][8];
  wire head_ready [8][8];

  `define STAGE_TAPS(P) \
    assign phase[P] = dut.u_port``P.u_clocks.phase_count; \
    assign ingress_write[P] = dut.u_port``P.u_ingress.write_valid; \
    assign ingress_write_high[P] = dut.u_port``P.u_ingress.write_data[63:32]; \
    assign head_whole[P] = dut.u_port``P.head_whole; \
    assign completion_whole[P] = dut.u_port``P.completion_whole; \
    assign request_alone[P] = dut.u_port``P.u_route.request_alone; \
    assign reply_alone[P] = dut.u_port``P.u_route.reply_alone; \
    assign offer_valid[P] = dut.u_port``P.u_route.offer_valid; \
    assign offer_link[P] = dut.u_port``P.u_route.offer_link; \
    assign offer_dest[P] = dut.u_port``P.u_route.offer_dest; \
    assign offer_completion[P] = dut.u_port``P.u_route.offer_completion; \
    assign grant_valid[P] = dut.u_port``P.u_route.grant_valid; \
    assign grant_dest[P] = dut.u_port``P.u_route.grant_dest; \
    assign read_data_valid[P] = dut.u_port``P.u_route.data_valid; \
    assign read_high[P] = dut.u_port``P.read_data[63:32]; \
    assign input_valid[P] = dut.u_port``P.u_route.in_valid; \
    assign input_src[P] = dut.u_port``P.u_route.in_src; \
    assign input_high[P] = dut.u_port``P.u_route.in_data[63:32]; \
    assign egress_write[P] = dut.u_port``P.u_egress.write_valid; \
    assign egress_write_high[P] = dut.u_port``P.u_egress.write_data[63:32]; \
    assign egress_write_share[P] = dut.u_port``P.u_egress.write_address[6:4]; \
    assign egress_read[P] = dut.u_port``P.u_egress.read_valid; \
    assign egress_read_link[P] = dut.u_port``P.u_egress.read_link; \
    assign egress_read_source[P] = dut.u_port``P.u_egress.read_source; \
    assign egress_read_share[P] = dut.u_port``P.u_egress.read_address[6:4]; \
    assign egress_data[P] = dut.u_port``P.u_egress.data_valid; \
    assign egress_data_link[P] = dut.u_port``P.u_egress.data_link; \
    assign egress_data_high[P] = dut.u_port``P.tx_write_data[63:32]; \
    assign self_token[P] = dut.u_port``P.u_egress.self_token_q; \
    assign token_seen[P] = dut.u_port``P.u_ring.token_seen; \
    assign ring_tokens[P] = dut.u_port``P.ring_tokens; \
    assign tag_full[P] = dut.u_port``P.u_route.full; \
    assign completion_ready[P] = dut.u_port``P.u_route.ready_q; \
    for (genvar l = 0; l < 8; l++) begin : g_port``P``_link \
      assign rx_beat[P][l] = dut.u_port``P.u_gearbox.g_link[l].u_rx.beat_valid; \
      assign rx_word_last[P][l] = dut.u_port``P.word_valid[l] && dut.u_port``P.word_last[l]; \
      assign egress_mode[P][l] = dut.u_port``P.u_egress.mode[l]; \
      assign token_count[P][l] = dut.u_port``P.u_egress.token_count[l]; \
      assign leaving_count[P][l] = dut.u_port``P.u_egress.leaving_count[l]; \
      assign credit_level[P][l] = dut.u_port``P.u_route.credit_level[l]; \
      assign tx_queued[P][l] = dut.u_port``P.u_gearbox.g_link[l].u_tx.count != 2'd0; \
      assign tx_next[P][l] = dut.u_port``P.u_gearbox.g_link[l].u_tx.next_valid; \
    end

  `STAGE_TAPS(0)
  `STAGE_TAPS(1)
  `STAGE_TAPS(2)
  `STAGE_TAPS(3)
  `STAGE_TAPS(4)
  `STAGE_TAPS(5)
  `STAGE_TAPS(6)
  `STAGE_TAPS(7)

  assign stop_flit[0] = dut.u_port0.u_ring.flit_q;
  assign stop_flit[1] = dut.u_port1.u_ring.flit_q;
  assign stop_flit[2] = dut.u_port2.u_ring.flit_q;
  assign stop_flit[3] = dut.u_port3.u_ring.flit_q;
  assign stop_flit[4] = dut.u_port4.u_ring.flit_q;
  assign stop_flit[5] = dut.u_port5.u_ring.flit_q;
  assign stop_flit[6] = dut.u_port6.u_ring.flit_q;
  assign stop_flit[7] = dut.u_port7.u_ring.flit_q;
  assign stop_flit[8] = {1'b0, dut.u_ring.ring_flit};

  for (genvar s = 0; s < 8; s++) begin : g_alloc_source
    for (genvar d = 0; d < 8; d++) begin : g_alloc_dest
      assign head_ready[s][d] = dut.u_alloc.g_source[s].g_dest[d].u_queue.head_ready;
    end
  end

  // Stage names and the registers that hold them
  string stage_name [KIND_COMPLETION + 1][STAGES];
  string stage_register [KIND_COMPLETION + 1][STAGES];
  int stage_expected [KIND_COMPLETION + 1][STAGES];
  int stage_count [KIND_COMPLETION + 1];

  task automatic name_stage(int kind, int offset, string name, string register);
    stage_expected[kind][stage_count[kind]] = offset;
    stage_name[kind][stage_count[kind]] = name;
    stage_register[kind][stage_count[kind]] = register;
    stage_count[kind]++;
  endtask

  initial begin
    name_stage(KIND_REQUEST, 0, "last beat in the gearbox's bank-side register", "rx_link.v beat_valid");
    name_stage(KIND_REQUEST, 1, "word in the gearbox's core-side register", "rx_link.v count, word_queue.v head");
    name_stage(KIND_REQUEST, 2, "word in the ingress write register", "ingress.v write_valid, write_data");
    name_stage(KIND_REQUEST, 2, "packet whole", "ingress.v desc_whole");
    name_stage(KIND_REQUEST, 3, "word written into the ingress buffer", "fakeregfile_128x64.v memory");
    name_stage(KIND_REQUEST, 3, "eligibility registered", "route.v request_alone");
    name_stage(KIND_REQUEST, 4, "offer on xbar_req_valid", "route.v offer_valid");
    name_stage(KIND_REQUEST, 5, "offer registered at the top", "noc_queue.v head_ready");
    name_stage(KIND_REQUEST, 6, "grant at the port", "noc_grant.v valid (gnt_valid)");
    name_stage(KIND_REQUEST, 7, "grant registered in the port", "route.v grant_valid");
    name_stage(KIND_REQUEST, 8, "first word read from the ingress buffer", "fakeregfile_128x64.v rdata_out, route.v data_valid");
    name_stage(KIND_REQUEST, 9, "first word on xbar_out", "route.v out_valid, out_data");
    name_stage(KIND_REQUEST, 10, "top register", "noc_xbar.v in_data, in_valid");
    name_stage(KIND_REQUEST, 11, "destination input register", "route.v in_valid, in_data");
    name_stage(KIND_REQUEST, 12, "word in the egress write register", "egress.v write_valid, write_data");
    name_stage(KIND_REQUEST, 13, "word written into the egress buffer", "fakeregfile_128x64.v memory");
    name_stage(KIND_REQUEST, 13, "tx link's egress mode set", "egress.v mode");
    name_stage(KIND_REQUEST, 14, "egress read register", "egress.v read_valid, read_address");
    name_stage(KIND_REQUEST, 15, "word read out towards the tx link, counted for credit", "egress.v data_valid, leaving_count");
    name_stage(KIND_REQUEST, 16, "word in the tx core-side register", "tx_link.v count, word_queue.v head");
    name_stage(KIND_REQUEST, 17, "tx beat register loaded", "tx_link.v next_data, next_valid");
    name_stage(KIND_REQUEST, 20, "first beat presented on the tx link", "tx_link.v valid_bank, data_bank");

    name_stage(KIND_COMPLETION, 0, "tenth beat in the gearbox's bank-side register", "rx_link.v beat_valid");
    name_stage(KIND_COMPLETION, 1, "last word in the gearbox's core-side register", "rx_link.v count, word_queue.v head");
    name_stage(KIND_COMPLETION, 2, "last word in the ingress write register", "ingress.v write_valid, write_data");
    name_stage(KIND_COMPLETION, 2, "completion whole", "ingress.v completion_full");
    name_stage(KIND_COMPLETION, 3, "last word written into the ingress buffer", "fakeregfile_128x64.v memory");
    name_stage(KIND_COMPLETION, 3, "eligibility registered", "route.v reply_alone");
    name_stage(KIND_COMPLETION, 4, "offer on xbar_req_valid", "route.v offer_valid");
    name_stage(KIND_COMPLETION, 5, "offer registered at the top", "noc_queue.v head_ready");
    name_stage(KIND_COMPLETION, 6, "grant at the port", "noc_grant.v valid (gnt_valid)");
    name_stage(KIND_COMPLETION, 7, "grant registered in the port", "route.v grant_valid");
    name_stage(KIND_COMPLETION, 8, "header read from the ingress buffer", "fakeregfile_128x64.v rdata_out, route.v data_valid");
    name_stage(KIND_COMPLETION, 9, "header on xbar_out", "route.v out_valid, out_data");
    name_stage(KIND_COMPLETION, 10, "top register", "noc_xbar.v in_data, in_valid");
    name_stage(KIND_COMPLETION, 11, "header in the requester's input register", "route.v in_valid, in_data");
    name_stage(KIND_COMPLETION, 12, "header written into the tag table", "tag_table.v word0_n");
    name_stage(KIND_COMPLETION, 15, "last word in the requester's input register", "route.v in_valid, in_data");
    name_stage(KIND_COMPLETION, 16, "completion whole in the tag table", "route.v full, tag_table.v");
    name_stage(KIND_COMPLETION, 16, "completion ready to the egress", "route.v ready_q");
    name_stage(KIND_COMPLETION, 17, "tx link's completion mode set", "egress.v mode");
    name_stage(KIND_COMPLETION, 18, "egress read register, table select", "egress.v read_valid, tag_table.v tag_select");
    name_stage(KIND_COMPLETION, 19, "header read out of the tag table", "tag_table.v group_data, egress.v data_valid");
    name_stage(KIND_COMPLETION, 20, "header in the tx core-side register", "tx_link.v count, word_queue.v head");
    name_stage(KIND_COMPLETION, 21, "tx beat register loaded", "tx_link.v next_data, next_valid");
    name_stage(KIND_COMPLETION, 24, "first beat presented on the tx link", "tx_link.v valid_bank, data_bank");
  end

  // Trace state
  int kind;
  bit armed;
  int source_port;
  int source_link;
  int dest_port;
  int dest_link;
  logic [31:0] first_high;
  logic [31:0] last_high;
  longint seen [STAGES];

  function automatic bit has_token(logic [31:0] flit, int owner, int sender);
    bit found = 0;
    if (flit[31:29] != 3'd1) return 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (flit[7 * slot + 3 +: 3] == owner[2:0] && flit[7 * slot +: 3] == sender[2:0]
          && flit[7 * slot + 3 +: 3] != flit[7 * slot +: 3]) found = 1;
    end
    return found;
  endfunction

  // Test each stage in the current cycle
  // A memory write is registered one cycle ahead, so the write lands on the edge after the one
  // that shows its write register.
  function automatic bit request_stage(int index);
    int s = source_port;
    int d = dest_port;
    case (index)
      1: return rx_word_last[s][source_link];
      2, 4: return ingress_write[s] && ingress_write_high[s] == last_high;
      3: return head_whole[s][source_link];
      5: return request_alone[s][source_link];
      6: return offer_valid[s] && offer_link[s] == source_link && !offer_completion[s];
      7: return head_ready[s][d];
      8: return dut.gnt_valid[s] && dut.gnt_dest[3 * s +: 3] == d;
      9: return grant_valid[s] && grant_dest[s] == d;
      10: return read_data_valid[s] && read_high[s] == first_high;
      11: return dut.out_valid[s] && dut.out_data[64 * s + 32 +: 32] == first_high;
      12: return dut.in_valid[d] && dut.in_data[64 * d + 32 +: 32] == first_high;
      13: return input_valid[d] && input_high[d] == first_high;
      14, 15: return egress_write[d] && egress_write_high[d] == first_high;
      16: return egress_mode[d][dest_link] == MODE_EGRESS;
      17: return egress_read[d] && egress_read_link[d] == dest_link && egress_read_source[d] == 2'd0;
      18: return egress_data[d] && egress_data_link[d] == dest_link && egress_data_high[d] == first_high;
      19: return tx_queued[d][dest_link];
      20: return tx_next[d][dest_link];
      21: return tx_valid[d][dest_link];
      default: return 0;
    endcase
  endfunction

  // Share the request's stages up to the destination input register
  function automatic bit completion_stage(int index);
    int s = source_port;
    int d = dest_port;
    case (index)
      1, 2, 4, 7, 8, 9, 10, 11, 12: return request_stage(index);
      3: return completion_whole[s][source_link];
      5: return reply_alone[s][source_link];
      6: return offer_valid[s] && offer_link[s] == source_link && offer_completion[s];
      13, 14: return input_valid[d] && input_high[d] == first_high;
      15: return input_valid[d] && input_high[d] == last_high;
      16: return tag_full[d] != 16'd0;
      17: return completion_ready[d][dest_link];
      18: return egress_mode[d][dest_link] == MODE_COMPLETION;
      19: return egress_read[d] && egress_read_link[d] == dest_link && egress_read_source[d] == 2'd1;
      20: return egress_data[d] && egress_data_link[d] == dest_link && egress_data_high[d] == first_high;
      21: return tx_queued[d][dest_link];
      22: return tx_next[d][dest_link];
      23: return tx_valid[d][dest_link];
      default: return 0;
    endcase
  endfunction

  function automatic bit lands_next(int index);
    if (kind == KIND_REQUEST) return index == 4 || index == 15;
    return index == 4 || index == 14;
  endfunction

  // Loop state
  longint offer_edges [$];
  longint grant_edges [$];
  longint port_grant_edges [$];
  longint out_edges [$];
  longint top_edges [$];
  longint input_edges [$];
  longint write_edges [$];
  longint read_edges [$];
  longint count_edges [$];
  longint token_edge;
  longint seen_edge;
  longint stop_edges [STOPS];
  longint received_edge;
  longint credit_edge;
  longint eligible_edge;
  logic [2:0] token_before;
  logic [2:0] seen_before;
  logic [3:0] received_before;
  bit read_before;
  bit credit_emptied;
  longint stream_words;
  bit stream_counting;

  // Record what each register holds after the edge
  always @(negedge clk_core) begin
    for (int p = 1; p < 8; p++) begin
      if (phase[p] !== phase[0]) begin
        errors++;
        $display("ERROR: port %0d reads phase %0d where port 0 reads %0d at edge %0d", p, phase[p], phase[0], edge_count);
      end
    end
    if (armed && (kind == KIND_REQUEST || kind == KIND_COMPLETION)) begin
      for (int index = 1; index < stage_count[kind]; index++) begin
        bit now;
        now = kind == KIND_REQUEST ? request_stage(index) : completion_stage(index);
        if (seen[index] < 0 && now) seen[index] = edge_count + (lands_next(index) ? 1 : 0);
      end
    end
    if (armed && kind == KIND_LOOP) trace_loop_cycle();
    if (stream_counting && input_valid[dest_port] && input_src[dest_port] == source_port) stream_words++;
    if (stream_counting && source_port != dest_port) note_token_copy();
  end

  task automatic trace_loop_cycle();
    int s = source_port;
    int d = dest_port;
    if (offer_valid[s] && offer_dest[s] == d && !offer_completion[s]) offer_edges.push_back(edge_count);
    if (dut.gnt_valid[s] && dut.gnt_dest[3 * s +: 3] == d) grant_edges.push_back(edge_count);
    if (grant_valid[s] && grant_dest[s] == d) port_grant_edges.push_back(edge_count);
    if (dut.out_valid[s]) out_edges.push_back(edge_count);
    if (dut.in_valid[d] && dut.in_src[3 * d +: 3] == s) top_edges.push_back(edge_count);
    if (input_valid[d] && input_src[d] == s) input_edges.push_back(edge_count);
    if (egress_write[d] && egress_write_share[d] == s) write_edges.push_back(edge_count);
    if (egress_read[d] && egress_read_source[d] == 2'd0 && egress_read_share[d] == s) read_edges.push_back(edge_count);
    if (read_before && egress_data[d]) count_edges.push_back(edge_count);
    read_before = egress_read[d] && egress_read_source[d] == 2'd0 && egress_read_share[d] == s;
    if (token_edge < 0) begin
      if (s == d ? self_token[d] : token_count[d][s] != token_before) token_edge = edge_count;
    end
    if (s != d && seen_edge < 0 && token_seen[d][3 * s +: 3] != seen_before) seen_edge = edge_count;
    for (int stop = 0; stop < STOPS; stop++) begin
      if (stop_edges[stop] < 0 && has_token(stop_flit[stop], s, d)) stop_edges[stop] = edge_count;
    end
    if (s != d && received_edge < 0 && ring_tokens[s][4 * d +: 4] != received_before) received_edge = edge_count;
    if (offer_edges.size() >= 16 && credit_level[s][d] == 16'd0) credit_emptied = 1;
    if (credit_edge < 0 && credit_emptied && credit_level[s][d] != 16'd0) credit_edge = edge_count;
    if (eligible_edge < 0 && credit_edge >= 0 && request_alone[s] != 8'd0) eligible_edge = edge_count;
  endtask

  // Build headers and beats
  function automatic logic [63:0] header(int packet_type, int length, int dest_bank, logic [6:0] tag, logic [31:0] address);
    logic [63:0] value = '0;
    value[2:0] = packet_type[2:0];
    value[5:3] = length[2:0];
    value[11:6] = dest_bank[5:0];
    value[24:18] = tag;
    value[63:32] = address;
    return value;
  endfunction

  function automatic void add_word(ref logic [31:0] beats[$], input logic [63:0] word);
    beats.push_back(word[31:0]);
    beats.push_back(word[63:32]);
  endfunction

  // Drive a link as a bank would
  // Beats change only in the cycle after a clk_bank edge, and a beat has moved when rx_ready
  // was high before that edge.
  task automatic wait_bank_edge(int port);
    do @(negedge clk_core); while (phase[port] != 2'd0);
  endtask

  task automatic send_beats(int port, int link, logic [31:0] beats[$], bit request, output longint last_edge);
    bit ready_before;
    if (request) begin
      while (!rx_admit[port][link]) wait_bank_edge(port);
    end
    foreach (beats[i]) begin
      rx_valid[port][link] = 1'b1;
      rx_data[port][32 * link +: 32] = beats[i];
      ready_before = 0;
      forever begin
        @(negedge clk_core);
        if (phase[port] == 2'd3) ready_before = rx_ready[port][link];
        if (phase[port] == 2'd0 && ready_before) break;
      end
      last_edge = edge_count;
    end
    rx_valid[port][link] = 1'b0;
  endtask

  // Take a packet off a tx link
  task automatic take_packet(int port, int link, output logic [63:0] words[$]);
    logic [31:0] low;
    int beat = 0;
    int length = 0;
    words.delete();
    forever begin
      @(negedge clk_core);
      if (phase[port] == 2'd3 && tx_valid[port][link]) begin
        if (beat % 2 == 0) begin
          low = tx_data[port][32 * link +: 32];
          if (beat == 0) length = low[5] ? 4 : int'(low[4:3]);
        end else begin
          words.push_back({tx_data[port][32 * link +: 32], low});
        end
        beat++;
        if (beat == 2 * (length + 1)) break;
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Results kept for the comparison and summary
  string run_label [$];
  int run_kind [$];
  int run_offsets [$][STAGES];

  task automatic arm(int trace_kind, int s, int ls, int d, int ld, logic [31:0] first, logic [31:0] last);
    kind = trace_kind;
    source_port = s;
    source_link = ls;
    dest_port = d;
    dest_link = ld;
    first_high = first;
    last_high = last;
    foreach (seen[i]) seen[i] = -1;
    armed = 1;
  endtask

  task automatic report_trace(string label, longint t);
    int offsets [STAGES];
    int waited = 0;
    while (waited < 300) begin
      bit all_seen = 1;
      for (int index = 1; index < stage_count[kind]; index++) if (seen[index] < 0) all_seen = 0;
      if (all_seen) break;
      wait_cycles(1);
      waited++;
    end
    armed = 0;
    seen[0] = t;
    for (int index = 0; index < stage_count[kind]; index++) begin
      if (seen[index] < 0) begin
        errors++;
        offsets[index] = -1;
        $display("ERROR: %s: stage never seen: %s", label, stage_name[kind][index]);
      end else begin
        offsets[index] = int'(seen[index] - t);
        $display("TRACE %s t+%0d %s (%s)", label, offsets[index], stage_name[kind][index], stage_register[kind][index]);
        if (offsets[index] != stage_expected[kind][index]) begin
          errors++;
          $display("ERROR: %s puts '%s' at t+%0d, the specification gives t+%0d", label,
                   stage_name[kind][index], offsets[index], stage_expected[kind][index]);
        end
      end
    end
    run_label.push_back(label);
    run_kind.push_back(kind);
    run_offsets.push_back(offsets);
  endtask

  // Trace one WRITE on an idle network
  task automatic trace_request(string label, int s, int ls, int d, int ld, int data_words, logic [31:0] address);
    logic [31:0] beats[$];
    logic [63:0] last_word;
    longint t;
    last_word = header(TYPE_WRITE, data_words, 8 * d + ld, 7'd0, address);
    add_word(beats, last_word);
    for (int i = 0; i < data_words; i++) begin
      last_word = {address ^ 32'h8000_0000 ^ (32'(i) << 24), address + 32'(i)};
      add_word(beats, last_word);
    end
    $display("stage_trace: %s, WRITE of %0d data words, bank %0d to bank %0d", label, data_words, 8 * s + ls, 8 * d + ld);
    wait_bank_edge(s);
    arm(KIND_REQUEST, s, ls, d, ld, address, last_word[63:32]);
    send_beats(s, ls, beats, 1, t);
    report_trace(label, t);
    wait_cycles(100);
  endtask

  // Trace a READ's completion from the answering bank's tenth beat
  task automatic trace_completion(string label, int s, int ls, int d, int ld, logic [31:0] address);
    logic [31:0] beats[$];
    logic [63:0] read_words[$];
    logic [63:0] reply;
    logic [63:0] last_word;
    longint t;
    $display("stage_trace: %s, READ from bank %0d to bank %0d and its completion", label, 8 * s + ls, 8 * d + ld);
    wait_bank_edge(s);
    add_word(beats, header(TYPE_READ, 0, 8 * d + ld, 7'd0, address));
    fork
      send_beats(s, ls, beats, 1, t);
      take_packet(d, ld, read_words);
    join
    reply = header(TYPE_COMPLETION, 4, int'(read_words[0][17:12]), read_words[0][24:18], read_words[0][63:32]);
    beats.delete();
    add_word(beats, reply);
    for (int i = 0; i < 4; i++) begin
      last_word = {address ^ 32'h4000_0000 ^ (32'(i) << 20), address + 32'(i)};
      add_word(beats, last_word);
    end
    wait_bank_edge(d);
    arm(KIND_COMPLETION, d, ld, s, ls, address, last_word[63:32]);
    send_beats(d, ld, beats, 0, t);
    report_trace(label, t);
    wait_cycles(150);
  endtask

  // Send three one-word WRITEs from every link of a port and follow the credit loop
  task automatic trace_loop(string label, int s, int d, int hops, int expected, output int loop);
    longint first;
    int path [$];
    int position;
    loop = -1;
    $display("stage_trace: %s, 24 one-word WRITEs from port %0d to port %0d, tokens return over %0d ring hops", label, s, d,
             hops);
    offer_edges.delete();
    grant_edges.delete();
    port_grant_edges.delete();
    out_edges.delete();
    top_edges.delete();
    input_edges.delete();
    write_edges.delete();
    read_edges.delete();
    count_edges.delete();
    token_edge = -1;
    seen_edge = -1;
    received_edge = -1;
    credit_edge = -1;
    eligible_edge = -1;
    read_before = 0;
    credit_emptied = 0;
    foreach (stop_edges[i]) stop_edges[i] = -1;
    token_before = token_count[d][s];
    seen_before = token_seen[d][3 * s +: 3];
    received_before = ring_tokens[s][4 * d +: 4];
    if (leaving_count[d][s] != 3'd0 || credit_level[s][d] != 16'hFFFF) begin
      errors++;
      $display("ERROR: %s: the share has %0d words towards its next token and the credit reads %h, not a fresh loop",
               label, leaving_count[d][s], credit_level[s][d]);
    end
    wait_bank_edge(s);
    kind = KIND_LOOP;
    source_port = s;
    dest_port = d;
    armed = 1;
    for (int k = 0; k < 8; k++) begin
      fork
        automatic int link = k;
        begin
          longint last_edge;
          for (int j = 0; j < 3; j++) begin
            logic [31:0] beats[$];
            add_word(beats, header(TYPE_WRITE, 0, 8 * d + (link + j) % 8, 7'd0, 32'h5000_0000 + 32'(16 * link + j)));
            send_beats(s, link, beats, 1, last_edge);
          end
        end
      join_none
    end
    wait fork;
    for (int waited = 0; waited < 400 && offer_edges.size() < 17; waited++) wait_cycles(1);
    armed = 0;
    if (offer_edges.size() < 17 || token_edge < 0 || credit_edge < 0 || eligible_edge < 0 || write_edges.size() < 8
        || count_edges.size() < 8 || (s != d && (seen_edge < 0 || received_edge < 0))) begin
      errors++;
      $display("ERROR: %s: the loop was not seen whole (%0d offers, token %0d, stop %0d, received %0d, credit %0d)", label,
               offer_edges.size(), token_edge, seen_edge, received_edge, credit_edge);
        wait_cycles(600);
      return;
    end
    first = offer_edges[0];
    $display("LOOP %s o+0 offer of the first word (route.v offer_valid)", label);
    $display("LOOP %s o+%0d offer of the eighth word (route.v offer_valid)", label, offer_edges[7] - first);
    $display("LOOP %s o+%0d offer of the sixteenth word (route.v offer_valid)", label, offer_edges[15] - first);
    $display("LOOP %s o+%0d grant of the eighth word at the port (noc_grant.v valid)", label, grant_edges[7] - first);
    $display("LOOP %s o+%0d grant registered in the port (route.v grant_valid)", label, port_grant_edges[7] - first);
    $display("LOOP %s o+%0d word on xbar_out (route.v out_valid)", label, out_edges[7] - first);
    $display("LOOP %s o+%0d top register (noc_xbar.v in_valid)", label, top_edges[7] - first);
    $display("LOOP %s o+%0d destination input register (route.v in_valid)", label, input_edges[7] - first);
    $display("LOOP %s o+%0d egress write register (egress.v write_valid)", label, write_edges[7] - first);
    $display("LOOP %s o+%0d egress read register (egress.v read_valid)", label, read_edges[7] - first);
    $display("LOOP %s o+%0d word read out, counted for credit (egress.v data_valid, leaving_count)", label,
             count_edges[7] - first);
    if (s == d) begin
      $display("LOOP %s o+%0d token counted (egress.v self_token_q)", label, token_edge - first);
    end else begin
      $display("LOOP %s o+%0d token counted (egress.v token_count)", label, token_edge - first);
      $display("LOOP %s o+%0d token copied by the destination stop (ring.v token_seen, clk_half)", label, seen_edge - first);
      position = 0;
      for (int i = 0; i < STOPS; i++) if (RING_ORDER[i] == d) position = i;
      for (int hop = 0; hop < hops; hop++) begin
        int stop = RING_ORDER[(position + hop) % STOPS];
        $display("LOOP %s o+%0d token in the ring register of stop %s (%s)", label, stop_edges[stop] - first,
                 stop == 8 ? "top" : $sformatf("%0d", stop), stop == 8 ? "noc_ring.v ring_flit" : "ring.v flit_q");
      end
      $display("LOOP %s o+%0d token taken out by the source stop (ring.v token_received)", label, received_edge - first);
    end
    $display("LOOP %s o+%0d token in the credit counter (route.v credit_level)", label, credit_edge - first);
    $display("LOOP %s o+%0d eligibility registered (route.v request_alone)", label, eligible_edge - first);
    $display("LOOP %s o+%0d offer of the seventeenth word (route.v offer_valid)", label, offer_edges[16] - first);
    loop = int'(offer_edges[16] - first);
    $display("LOOP %s total %0d core cycles", label, loop);
    if (loop != expected) begin
      errors++;
      $display("ERROR: %s takes %0d core cycles, the specification's credit loop gives %0d", label, loop, expected);
    end
    wait_cycles(600);
  endtask

  // Count when the destination stop copies each token count
  // The stop's register runs on clk_half, which the dividers make in the same time step as every
  // clk_core register, so a count that changes on a clk_half edge is copied on that same edge here.
  longint count_changed;
  int copy_delays [3];
  logic [2:0] count_last;
  logic [2:0] seen_last;

  task automatic note_token_copy();
    logic [2:0] count_now = token_count[dest_port][source_port];
    logic [2:0] seen_now = token_seen[dest_port][3 * source_port +: 3];
    if (count_now != count_last) count_changed = edge_count;
    if (seen_now != seen_last && count_changed >= 0 && edge_count - count_changed < 3) begin
      copy_delays[edge_count - count_changed]++;
    end
    count_last = count_now;
    seen_last = seen_now;
  endtask

  // Ring position of a port's stop
  function automatic int position_of(int port);
    for (int i = 0; i < STOPS; i++) if (RING_ORDER[i] == port) return i;
    return -1;
  endfunction

  // Measure a stream's rate with every link of the source port sending
  bit streaming;

  task automatic measure_stream(string label, int s, int d, int data_words, int window, output real rate);
    $display("stage_trace: %s, stream of %0d-word WRITEs from port %0d to port %0d, %0d core cycles counted", label,
             data_words + 1, s, d, window);
    streaming = 1;
    source_port = s;
    dest_port = d;
    wait_bank_edge(s);
    for (int k = 0; k < 8; k++) begin
      fork
        automatic int link = k;
        begin
          longint last_edge;
          int sent = 0;
          while (streaming) begin
            logic [31:0] beats[$];
            logic [31:0] address = 32'h6000_0000 + 32'(256 * link + sent);
            add_word(beats, header(TYPE_WRITE, data_words, 8 * d + (link + sent) % 8, 7'd0, address));
            for (int i = 0; i < data_words; i++) add_word(beats, {address, address + 32'(i)});
            send_beats(s, link, beats, 1, last_edge);
            sent++;
          end
        end
      join_none
    end
    wait_cycles(400);
    stream_words = 0;
    count_changed = -1;
    copy_delays = '{0, 0, 0};
    count_last = token_count[d][s];
    seen_last = token_seen[d][3 * s +: 3];
    stream_counting = 1;
    wait_cycles(window);
    stream_counting = 0;
    streaming = 0;
    wait fork;
    rate = real'(stream_words) / real'(window);
    $display("STREAM %s %0d words in %0d core cycles, %.3f words per core cycle", label, stream_words, window, rate);
    if (s != d) begin
      $display("stage_trace: %s, token counts copied by the destination stop 0, 1 and 2 core cycles after they change: %0d, %0d, %0d",
               label, copy_delays[0], copy_delays[1], copy_delays[2]);
    end
    wait_cycles(1500);
  endtask

  // Compare runs of one kind
  task automatic compare_runs();
    for (int run = 1; run < run_label.size(); run++) begin
      for (int first = 0; first < run; first++) begin
        if (run_kind[first] != run_kind[run]) continue;
        for (int index = 0; index < stage_count[run_kind[run]]; index++) begin
          if (run_offsets[run][index] != run_offsets[first][index]) begin
            errors++;
            $display("ERROR: %s puts '%s' at t+%0d, %s at t+%0d", run_label[run], stage_name[run_kind[run]][index],
                     run_offsets[run][index], run_label[first], run_offsets[first][index]);
          end
        end
        break;
      end
    end
  endtask

  initial begin
    int loops [3];
    real rates [2 * STOPS];
    errors = 0;
    armed = 0;
    stream_counting = 0;
    foreach (rx_valid[p]) begin
      rx_valid[p] = '0;
      rx_data[p] = '0;
    end

    // Align the phase counter and release the resets
    align = 0;
    rst_n = 0;
    repeat (5) @(negedge clk_core);
    align = 1;
    @(negedge clk_core);
    align = 0;
    repeat (30) @(negedge clk_core);
    rst_n = 1;
    $display("stage_trace: reset released");
    for (int waited = 0; waited < 200; waited++) begin
      bit all_ready_seen = 1;
      foreach (rx_ready[p]) if (rx_ready[p] != 8'hFF) all_ready_seen = 0;
      if (all_ready_seen) break;
      wait_cycles(1);
    end
    wait_cycles(20);

    // Credit loops, first while every share and counter is as reset left it
    // A loop from a fresh share changes the destination's token count between clk_half edges, so
    // it takes the shorter of the two loops, 25 + 2h.
    trace_loop("loop_0hop_port0_to_port0", 0, 0, 0, 22, loops[0]);
    trace_loop("loop_1hop_port0_to_port4", 0, 4, 1, 27, loops[1]);
    trace_loop("loop_8hop_port0_to_port1", 0, 1, 8, 41, loops[2]);

    // Requests to another port and inside one port
    trace_request("write0_port0_to_port4", 0, 0, 4, 2, 0, 32'h1000_0000);
    trace_request("write0_port3_to_port6", 3, 5, 6, 7, 0, 32'h1000_0100);
    trace_request("write0_port7_to_port1", 7, 2, 1, 0, 0, 32'h1000_0200);
    trace_request("write0_port0_to_port0", 0, 1, 0, 3, 0, 32'h1000_0300);
    trace_request("write0_port5_to_port5", 5, 6, 5, 6, 0, 32'h1000_0400);
    trace_request("write4_port0_to_port4", 0, 0, 4, 2, 4, 32'h2000_0000);
    trace_request("write4_port2_to_port7", 2, 4, 7, 1, 4, 32'h2000_0100);
    trace_request("write4_port0_to_port0", 0, 1, 0, 3, 4, 32'h2000_0200);

    // Completions
    trace_completion("completion_port4_to_port0", 0, 0, 4, 2, 32'h3000_0000);
    trace_completion("completion_port6_to_port3", 3, 5, 6, 7, 32'h3000_0100);
    trace_completion("completion_port0_to_port0", 0, 1, 0, 3, 32'h3000_0200);
    compare_runs();

    // Stream rates at every ring distance
    // Port 0 reaches every distance but 3, where the top's stop lies, so that one runs from port 5 to port 7.
    for (int hops = 0; hops < STOPS; hops++) begin
      int source = hops == 3 ? 5 : 0;
      int destination = source;
      for (int i = 0; i < STOPS; i++) begin
        int stop = RING_ORDER[i];
        if (stop != 8 && (position_of(source) - i + STOPS) % STOPS == hops) destination = stop;
      end
      measure_stream($sformatf("stream1_%0dhop", hops), source, destination, 0, 2000, rates[hops]);
      measure_stream($sformatf("stream5_%0dhop", hops), source, destination, 4, 2000, rates[STOPS + hops]);

      // Judge the one-word stream against 16 words a loop
      // The simulation copies a token count on the clk_half edge that changes it, so its loop is
      // 24 + 2h, two cycles under the silicon's.
      begin
        real loop = hops == 0 ? 22.0 : 24.0 + 2.0 * hops;
        real expected = 16.0 / loop;
        if (rates[hops] < 0.99 * expected || rates[hops] > 1.01 * expected) begin
          errors++;
          $display("ERROR: the one-word stream at %0d hops moves %.3f words per core cycle, 16 over %.0f cycles gives %.3f",
                   hops, rates[hops], loop, expected);
        end
      end
    end

    // Summary
    $display("SUMMARY request stages, core cycles after t:");
    for (int index = 0; index < stage_count[KIND_REQUEST]; index++) begin
      $display("SUMMARY t+%0d %s", run_offsets[0][index], stage_name[KIND_REQUEST][index]);
    end
    foreach (run_label[run]) begin
      if (run_kind[run] == KIND_COMPLETION) begin
        $display("SUMMARY completion stages, core cycles after the tenth beat:");
        for (int index = 0; index < stage_count[KIND_COMPLETION]; index++) begin
          $display("SUMMARY t+%0d %s", run_offsets[run][index], stage_name[KIND_COMPLETION][index]);
        end
        break;
      end
    end
    $display("SUMMARY credit loop %0d, %0d and %0d core cycles at 0, 1 and 8 hops", loops[0], loops[1], loops[2]);
    for (int hops = 0; hops < STOPS; hops++) begin
      $display("SUMMARY streams at %0d hops, %.3f one-word and %.3f five-word words per core cycle", hops, rates[hops],
               rates[STOPS + hops]);
    end
    if (errors == 0) $display("STAGE TRACE PASS, %0d traces, 3 loops, 18 streams", run_label.size());
    else $display("STAGE TRACE FAIL, %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #400000;
    $display("ERROR: watchdog at %0d core cycles", edge_count);
    $display("STAGE TRACE FAIL, watchdog");
    $finish;
  end

endmodule
