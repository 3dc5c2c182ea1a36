// Gearbox receive link
module monsoon_port_rx_link #(
    parameter LINK = 0
) (
    input  wire        clk_core,
    input  wire        clk_bank,
    input  wire        scan_en,
    input  wire [1:0]  phase,
    input  wire        logic_rst_n,
    input  wire        bank_rst_n,
    input  wire [2:0]  port_id,

    input  wire        rx_valid,
    input  wire [31:0] rx_data,
    output wire        rx_ready,
    output wire        rx_admit,

    input  wire        admit,
    input  wire [3:0]  request_room,
    output wire        reserve_valid,
    output wire [2:0]  reserve_words,

    output wire        word_valid,
    output wire [63:0] word_data,
    output wire        word_first,
    output wire        word_last,
    output wire        word_completion,
    output wire        word_old,
    input  wire        word_pop,

    output wire        drop_request,
    output wire        drop_completion,
    output wire        release_valid,
    output wire [2:0]  release_words
);

    localparam [2:0] LINK_ID = LINK;
    localparam [2:0] TYPE_COMPLETION = 3'd2;

    // Bank side
    reg        beat_valid;
    reg [31:0] beat_data;
    reg        ready_bank;
    reg        admit_bank;

    // Core side
    reg        ready_core;
    reg        low_valid;
    reg [31:0] low_data;
    reg        low_header;
    reg        in_packet;
    reg        packet_completion;
    reg [2:0]  words_left;
    reg [1:0]  entry_first;
    reg [1:0]  entry_last;
    reg [1:0]  entry_completion;
    reg [1:0]  entry_held;
    reg [1:0]  entry_old;
    reg [1:0]  count;
    reg        held;
    reg [2:0]  held_words;

    wire        take_beat;
    wire        header_beat;
    wire [2:0]  length_field;
    wire [2:0]  length;
    wire        beat_completion;
    wire        request_header;
    wire        header_fits;
    wire        held_fits;
    wire        head_held;
    wire [31:0] header_low;
    wire        push;
    wire        push_last;
    wire [63:0] push_data;
    wire [1:0]  count_after_pop;
    wire        low_data_clk;
    wire        bank_reset;
    wire        drop_high;
    wire        drop_low;
    wire [1:0]  dropped;
    wire        header_kept;
    wire        open_request;
    wire        held_kept;

    // Take beats at the bank edge
    always @(posedge clk_bank) begin
        if (!bank_rst_n) begin
            beat_valid <= 1'b0;
            ready_bank <= 1'b0;
            admit_bank <= 1'b0;
        end else begin
            beat_valid <= rx_valid & ready_bank;
            ready_bank <= ready_core;
            admit_bank <= admit;
        end
        beat_data <= rx_data;
    end

    assign rx_ready = ready_bank;
    assign rx_admit = admit_bank;

    // Decode the beat in the core cycle after the bank edge
    assign take_beat = beat_valid && (phase == 2'd0);
    assign header_beat = !low_valid && !in_packet;
    assign length_field = beat_data[5:3];
    assign length = length_field[2] ? 3'd4 : length_field;
    assign beat_completion = beat_data[2:0] == TYPE_COMPLETION;
    assign header_low = {beat_data[31:18], port_id, LINK_ID, beat_data[11:6], length, beat_data[2:0]};

    // Reserve ingress words for a request header
    // A header that does not fit (sent without admit) is still framed by its clamped length, but
    // its words stay in this link's queue and ready stays low until the reservation is made.
    assign request_header = take_beat && header_beat && !beat_completion;
    assign header_fits = {1'b0, length} + 4'd1 <= request_room;
    assign held_fits = {1'b0, held_words} <= request_room;
    assign reserve_valid = ((request_header && header_fits) || (held && held_fits)) && bank_rst_n;
    assign reserve_words = held ? held_words : length + 3'd1;

    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            held <= 1'b0;
        end else if (bank_reset) begin
            held <= held_kept;
        end else if (request_header) begin
            held <= !header_fits;
            held_words <= length + 3'd1;
        end else if (held && held_fits) begin
            held <= 1'b0;
        end
    end

    // Drop the open packet on the bank reset
    // Only the packet that has not moved whole is dropped. Queued words of packets whose every
    // beat has moved go on to the ingress buffer, which rolls back the open packet's words
    // only if its header has already been written there. An open request that is not held has
    // its reservation, which is given back.
    assign bank_reset = !bank_rst_n;
    assign drop_high = in_packet && (count == 2'd2) && !entry_last[1];
    assign drop_low = in_packet && (count != 2'd0) && !entry_last[0] && !((count == 2'd2) && entry_last[1]);
    assign dropped = {1'b0, drop_high} + {1'b0, drop_low};
    assign header_kept = (low_valid && low_header) || (drop_low && entry_first[0]) || (drop_high && entry_first[1]);
    assign open_request = in_packet && !packet_completion;
    assign held_kept = held && !open_request;
    assign drop_request = bank_reset && open_request && !header_kept;
    assign drop_completion = bank_reset && in_packet && packet_completion && !header_kept;
    assign release_valid = bank_reset && open_request && !held;
    assign release_words = held_words;

    assign push = take_beat && low_valid;
    assign push_last = low_header ? (words_left == 3'd0) : (words_left == 3'd1);
    assign push_data = {beat_data, low_data};
    assign count_after_pop = count - {1'b0, word_pop};

    // Assemble words
    // Gate the clock of the low half, which loads on its own beat
    monsoon_clock_gate u_low_data_gate (
        .clk(clk_core),
        .enable(bank_rst_n && take_beat && !low_valid),
        .scan_en(scan_en),
        .gated_clk(low_data_clk)
    );

    always @(posedge low_data_clk) begin
        low_data <= header_beat ? header_low : beat_data;
    end

    always @(posedge clk_core) begin
        if (!bank_rst_n) begin
            low_valid <= 1'b0;
            low_header <= 1'b0;
            in_packet <= 1'b0;
            packet_completion <= 1'b0;
            words_left <= 3'd0;
        end else if (take_beat) begin
            if (!low_valid) begin
                low_valid <= 1'b1;
                low_header <= header_beat;
                if (header_beat) begin
                    in_packet <= 1'b1;
                    packet_completion <= beat_completion;
                    words_left <= length;
                end
            end else begin
                low_valid <= 1'b0;
                if (!low_header) begin
                    words_left <= words_left - 3'd1;
                end
                if (push_last) begin
                    in_packet <= 1'b0;
                end
            end
        end
    end

    // Queue finished words
    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            count <= 2'd0;
        end else if (bank_reset) begin
            count <= count_after_pop - dropped;
        end else begin
            count <= count_after_pop + {1'b0, push};
        end
    end

    monsoon_port_word_queue #(
        .WIDTH(64)
    ) u_words (
        .clk(clk_core),
        .scan_en(scan_en),
        .pop(word_pop),
        .push(push),
        .push_slot(count_after_pop[0]),
        .push_data(push_data),
        .head_data(word_data)
    );

    always @(posedge clk_core) begin
        if (word_pop) begin
            entry_first[0] <= entry_first[1];
            entry_last[0] <= entry_last[1];
            entry_completion[0] <= entry_completion[1];
            entry_held[0] <= entry_held[1];
            entry_old[0] <= entry_old[1];
        end
        if (push) begin
            entry_first[count_after_pop[0]] <= low_header;
            entry_last[count_after_pop[0]] <= push_last;
            entry_completion[count_after_pop[0]] <= packet_completion;
            entry_held[count_after_pop[0]] <= low_header && held;
            entry_old[count_after_pop[0]] <= 1'b0;
        end
        if (bank_reset) begin
            entry_old <= 2'b11;
        end
    end

    // Offer ready for the next bank cycle
    // Two more beats can arrive before the bank sees this value, so ready needs room for both.
    always @(posedge clk_core) begin
        if (bank_reset) begin
            ready_core <= !held_kept;
        end else if (phase == 2'd1) begin
            ready_core <= (count[1] == 1'b0) && !held;
        end
    end

    assign head_held = held && entry_held[0];
    assign word_valid = (count != 2'd0) && !head_held && logic_rst_n && !(bank_reset && drop_low);
    assign word_first = entry_first[0];
    assign word_last = entry_last[0];
    assign word_completion = entry_completion[0];
    assign word_old = entry_old[0];

endmodule
