// Port partition
module monsoon_port #(
    parameter TAGS = 16
) (
    input  wire         clk_core,
    output wire         clk_half_o,
    input  wire         clk_half_i,
    output wire         clk_bank_o,
    input  wire         clk_bank_i,
    input  wire         sync_div_rst_n,
    input  wire         sync_rst_n,
    input  wire         sync_bank_rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out,
    input  wire [2:0]   port_id,

    input  wire [7:0]   bank_rx_valid,
    output wire [7:0]   bank_rx_ready,
    output wire [7:0]   bank_rx_admit,
    input  wire [255:0] bank_rx_data,
    output wire [7:0]   bank_tx_valid,
    input  wire [7:0]   bank_tx_ready,
    output wire [255:0] bank_tx_data,

    output wire         xbar_req_valid,
    output wire [2:0]   xbar_req_dest,
    output wire [2:0]   xbar_req_len,
    input  wire         xbar_gnt_valid,
    input  wire [2:0]   xbar_gnt_dest,
    output wire         xbar_out_valid,
    output wire         xbar_out_last,
    output wire [63:0]  xbar_out_data,
    input  wire         xbar_in_valid,
    input  wire         xbar_in_last,
    input  wire [2:0]   xbar_in_src,
    input  wire [63:0]  xbar_in_data,

    input  wire [31:0]  ring_in,
    output wire [31:0]  ring_out
);

    // Clocks and resets
    wire [1:0] phase;
    wire       logic_rst_n;
    wire       bank_rst_n;

    monsoon_port_clocks u_clocks (
        .clk_core(clk_core),
        .scan_mode(scan_mode),
        .sync_div_rst_n(sync_div_rst_n),
        .sync_rst_n(sync_rst_n),
        .sync_bank_rst_n(sync_bank_rst_n),
        .clk_half_o(clk_half_o),
        .clk_bank_o(clk_bank_o),
        .phase(phase),
        .logic_rst_n(logic_rst_n),
        .bank_rst_n(bank_rst_n)
    );

    // Gearbox
    wire [7:0]   admit;
    wire [31:0]  request_room;
    wire [7:0]   reserve_valid;
    wire [23:0]  reserve_words;
    wire [7:0]   word_valid;
    wire [511:0] word_data;
    wire [7:0]   word_first;
    wire [7:0]   word_last;
    wire [7:0]   word_completion;
    wire [7:0]   word_old;
    wire [7:0]   word_pop;
    wire [7:0]   drop_request;
    wire [7:0]   drop_completion;
    wire [7:0]   release_valid;
    wire [23:0]  release_words;
    wire [7:0]   tx_write_valid;
    wire [63:0]  tx_write_data;
    wire         tx_write_first;
    wire         tx_write_last;
    wire         tx_write_command;
    wire         tx_write_buffered;
    wire [15:0]  tx_occupancy;
    wire [7:0]   barrier_served;
    wire [7:0]   barrier_raised;
    wire [31:0]  barrier_group;
    wire [7:0]   command_done;

    monsoon_port_gearbox u_gearbox (
        .clk_core(clk_core),
        .clk_bank(clk_bank_i),
        .scan_en(scan_en),
        .phase(phase),
        .logic_rst_n(logic_rst_n),
        .bank_rst_n(bank_rst_n),
        .port_id(port_id),
        .bank_rx_valid(bank_rx_valid),
        .bank_rx_ready(bank_rx_ready),
        .bank_rx_admit(bank_rx_admit),
        .bank_rx_data(bank_rx_data),
        .bank_tx_valid(bank_tx_valid),
        .bank_tx_ready(bank_tx_ready),
        .bank_tx_data(bank_tx_data),
        .admit(admit),
        .request_room(request_room),
        .reserve_valid(reserve_valid),
        .reserve_words(reserve_words),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_first(word_first),
        .word_last(word_last),
        .word_completion(word_completion),
        .word_old(word_old),
        .word_pop(word_pop),
        .drop_request(drop_request),
        .drop_completion(drop_completion),
        .release_valid(release_valid),
        .release_words(release_words),
        .tx_write_valid(tx_write_valid),
        .tx_write_data(tx_write_data),
        .tx_write_first(tx_write_first),
        .tx_write_last(tx_write_last),
        .tx_write_command(tx_write_command),
        .tx_write_buffered(tx_write_buffered),
        .tx_occupancy(tx_occupancy),
        .barrier_served(barrier_served),
        .barrier_raised(barrier_raised),
        .barrier_group(barrier_group),
        .command_done(command_done)
    );

    // Ingress buffer
    wire [7:0]  head_valid;
    wire [7:0]  head_whole;
    wire [7:0]  head_read;
    wire [7:0]  head_epoch;
    wire        epoch;
    wire [23:0] head_dest;
    wire [23:0] head_words;
    wire [7:0]  head_pop;
    wire [7:0]  completion_whole;
    wire [23:0] completion_dest;
    wire [23:0] completion_words;
    wire        read_valid;
    wire [6:0]  read_address;
    wire [63:0] read_data;
    wire        ingress_free;
    wire [2:0]  ingress_free_link;
    wire        ingress_free_completion;
    wire [2:0]  ingress_free_words;

    monsoon_port_ingress u_ingress (
        .clk(clk_core),
        .logic_rst_n(logic_rst_n),
        .bank_rst_n(bank_rst_n),
        .scan_en(scan_en),
        .phase(phase),
        .epoch(epoch),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_first(word_first),
        .word_last(word_last),
        .word_completion(word_completion),
        .word_old(word_old),
        .word_pop(word_pop),
        .drop_request(drop_request),
        .drop_completion(drop_completion),
        .release_valid(release_valid),
        .release_words(release_words),
        .reserve_valid(reserve_valid),
        .reserve_words(reserve_words),
        .admit(admit),
        .request_room(request_room),
        .head_valid(head_valid),
        .head_whole(head_whole),
        .head_read(head_read),
        .head_epoch(head_epoch),
        .head_dest(head_dest),
        .head_words(head_words),
        .head_pop(head_pop),
        .completion_whole(completion_whole),
        .completion_dest(completion_dest),
        .completion_words(completion_words),
        .read_valid(read_valid),
        .read_address(read_address),
        .read_data(read_data),
        .ingress_free(ingress_free),
        .ingress_free_link(ingress_free_link),
        .ingress_free_completion(ingress_free_completion),
        .ingress_free_words(ingress_free_words)
    );

    // Route and tag unit
    wire        arrival_valid;
    wire        arrival_first;
    wire        arrival_last;
    wire [2:0]  arrival_src;
    wire [63:0] arrival_data;
    wire [31:0] ring_tokens;
    wire        self_token;
    wire [15:0] excess_raised;
    wire [7:0]  completion_ready;
    wire [23:0] completion_length;
    wire        issue_valid;
    wire [2:0]  issue_link;
    wire [7:0]  issue_grant;
    wire [4:0]  issue_stage;
    wire        issue_last;
    wire [63:0] issue_data;

    monsoon_port_route #(
        .TAGS(TAGS)
    ) u_route (
        .clk(clk_core),
        .logic_rst_n(logic_rst_n),
        .bank_rst_n(bank_rst_n),
        .scan_en(scan_en),
        .port_id(port_id),
        .head_valid(head_valid),
        .head_whole(head_whole),
        .head_read(head_read),
        .head_epoch(head_epoch),
        .head_dest(head_dest),
        .head_words(head_words),
        .head_pop(head_pop),
        .completion_whole(completion_whole),
        .completion_dest(completion_dest),
        .completion_words(completion_words),
        .epoch(epoch),
        .read_valid(read_valid),
        .read_address(read_address),
        .read_data(read_data),
        .ingress_free(ingress_free),
        .ingress_free_link(ingress_free_link),
        .ingress_free_completion(ingress_free_completion),
        .ingress_free_words(ingress_free_words),
        .xbar_req_valid(xbar_req_valid),
        .xbar_req_dest(xbar_req_dest),
        .xbar_req_len(xbar_req_len),
        .xbar_gnt_valid(xbar_gnt_valid),
        .xbar_gnt_dest(xbar_gnt_dest),
        .xbar_out_valid(xbar_out_valid),
        .xbar_out_last(xbar_out_last),
        .xbar_out_data(xbar_out_data),
        .xbar_in_valid(xbar_in_valid),
        .xbar_in_last(xbar_in_last),
        .xbar_in_src(xbar_in_src),
        .xbar_in_data(xbar_in_data),
        .arrival_valid(arrival_valid),
        .arrival_first(arrival_first),
        .arrival_last(arrival_last),
        .arrival_src(arrival_src),
        .arrival_data(arrival_data),
        .ring_tokens(ring_tokens),
        .self_token(self_token),
        .excess_raised(excess_raised),
        .completion_ready(completion_ready),
        .completion_length(completion_length),
        .issue_valid(issue_valid),
        .issue_link(issue_link),
        .issue_grant(issue_grant),
        .issue_stage(issue_stage),
        .issue_last(issue_last),
        .issue_data(issue_data)
    );

    // Egress buffer
    wire [15:0] overflow_raised;
    wire [23:0] token_raised;
    wire        command_valid;
    wire [2:0]  command_link;
    wire [5:0]  command_dest;
    wire [3:0]  command_group;
    wire [7:0]  command_length;
    wire [23:0] command_address;

    monsoon_port_egress u_egress (
        .clk(clk_core),
        .logic_rst_n(logic_rst_n),
        .bank_rst_n(bank_rst_n),
        .scan_en(scan_en),
        .port_id(port_id),
        .arrival_valid(arrival_valid),
        .arrival_first(arrival_first),
        .arrival_last(arrival_last),
        .arrival_src(arrival_src),
        .arrival_data(arrival_data),
        .overflow_raised(overflow_raised),
        .token_raised(token_raised),
        .self_token(self_token),
        .tx_occupancy(tx_occupancy),
        .tx_write_valid(tx_write_valid),
        .tx_write_data(tx_write_data),
        .tx_write_first(tx_write_first),
        .tx_write_last(tx_write_last),
        .tx_write_command(tx_write_command),
        .tx_write_buffered(tx_write_buffered),
        .completion_ready(completion_ready),
        .completion_length(completion_length),
        .issue_valid(issue_valid),
        .issue_link(issue_link),
        .issue_grant(issue_grant),
        .issue_stage(issue_stage),
        .issue_last(issue_last),
        .issue_data(issue_data),
        .command_valid(command_valid),
        .command_link(command_link),
        .command_dest(command_dest),
        .command_group(command_group),
        .command_length(command_length),
        .command_address(command_address)
    );

    // Ring stop
    monsoon_port_ring u_ring (
        .clk_half(clk_half_i),
        .clk_core(clk_core),
        .logic_rst_n(logic_rst_n),
        .bank_rst_n(bank_rst_n),
        .port_id(port_id),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .barrier_raised(barrier_raised),
        .barrier_group(barrier_group),
        .barrier_served(barrier_served),
        .command_done(command_done),
        .token_raised(token_raised),
        .excess_raised(excess_raised),
        .overflow_raised(overflow_raised),
        .ring_tokens(ring_tokens),
        .command_valid(command_valid),
        .command_link(command_link),
        .command_dest(command_dest),
        .command_group(command_group),
        .command_length(command_length),
        .command_address(command_address)
    );

    // Scan chains are stitched in layout
    assign scan_out = 4'b0000;

endmodule
