// Gearbox between bank links and core words
module monsoon_port_gearbox (
    input  wire         clk_core,
    input  wire         clk_bank,
    input  wire         scan_en,
    input  wire [1:0]   phase,
    input  wire         logic_rst_n,
    input  wire         bank_rst_n,
    input  wire [2:0]   port_id,

    input  wire [7:0]   bank_rx_valid,
    output wire [7:0]   bank_rx_ready,
    output wire [7:0]   bank_rx_admit,
    input  wire [255:0] bank_rx_data,
    output wire [7:0]   bank_tx_valid,
    input  wire [7:0]   bank_tx_ready,
    output wire [255:0] bank_tx_data,

    input  wire [7:0]   admit,
    input  wire [31:0]  request_room,
    output wire [7:0]   reserve_valid,
    output wire [23:0]  reserve_words,
    output wire [7:0]   word_valid,
    output wire [511:0] word_data,
    output wire [7:0]   word_first,
    output wire [7:0]   word_last,
    output wire [7:0]   word_completion,
    output wire [7:0]   word_old,
    input  wire [7:0]   word_pop,
    output wire [7:0]   drop_request,
    output wire [7:0]   drop_completion,
    output wire [7:0]   release_valid,
    output wire [23:0]  release_words,

    input  wire [7:0]   tx_write_valid,
    input  wire [63:0]  tx_write_data,
    input  wire         tx_write_first,
    input  wire         tx_write_last,
    input  wire         tx_write_command,
    input  wire         tx_write_buffered,
    output wire [15:0]  tx_occupancy,

    input  wire [7:0]   barrier_served,
    output wire [7:0]   barrier_raised,
    output wire [31:0]  barrier_group,
    output wire [7:0]   command_done
);

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            monsoon_port_rx_link #(
                .LINK(link)
            ) u_rx (
                .clk_core(clk_core),
                .clk_bank(clk_bank),
                .scan_en(scan_en),
                .phase(phase),
                .logic_rst_n(logic_rst_n),
                .bank_rst_n(bank_rst_n),
                .port_id(port_id),
                .rx_valid(bank_rx_valid[link]),
                .rx_data(bank_rx_data[32*link +: 32]),
                .rx_ready(bank_rx_ready[link]),
                .rx_admit(bank_rx_admit[link]),
                .admit(admit[link]),
                .request_room(request_room[4*link +: 4]),
                .reserve_valid(reserve_valid[link]),
                .reserve_words(reserve_words[3*link +: 3]),
                .word_valid(word_valid[link]),
                .word_data(word_data[64*link +: 64]),
                .word_first(word_first[link]),
                .word_last(word_last[link]),
                .word_completion(word_completion[link]),
                .word_old(word_old[link]),
                .word_pop(word_pop[link]),
                .drop_request(drop_request[link]),
                .drop_completion(drop_completion[link]),
                .release_valid(release_valid[link]),
                .release_words(release_words[3*link +: 3])
            );

            monsoon_port_tx_link u_tx (
                .clk_core(clk_core),
                .clk_bank(clk_bank),
                .scan_en(scan_en),
                .phase(phase),
                .bank_rst_n(bank_rst_n),
                .logic_rst_n(logic_rst_n),
                .tx_valid(bank_tx_valid[link]),
                .tx_data(bank_tx_data[32*link +: 32]),
                .tx_ready(bank_tx_ready[link]),
                .write_valid(tx_write_valid[link]),
                .write_data(tx_write_data),
                .write_first(tx_write_first),
                .write_last(tx_write_last),
                .write_command(tx_write_command),
                .write_buffered(tx_write_buffered),
                .occupancy(tx_occupancy[2*link +: 2]),
                .barrier_served(barrier_served[link]),
                .barrier_raised(barrier_raised[link]),
                .barrier_group(barrier_group[4*link +: 4]),
                .command_done(command_done[link])
            );
        end
    endgenerate

endmodule
