// Ingress buffer
module monsoon_port_ingress (
    input  wire         clk,
    input  wire         logic_rst_n,
    input  wire         bank_rst_n,
    input  wire         scan_en,
    input  wire [1:0]   phase,
    input  wire         epoch,

    input  wire [7:0]   word_valid,
    input  wire [511:0] word_data,
    input  wire [7:0]   word_first,
    input  wire [7:0]   word_last,
    input  wire [7:0]   word_completion,
    input  wire [7:0]   word_old,
    output wire [7:0]   word_pop,
    input  wire [7:0]   drop_request,
    input  wire [7:0]   drop_completion,
    input  wire [7:0]   release_valid,
    input  wire [23:0]  release_words,
    input  wire [7:0]   reserve_valid,
    input  wire [23:0]  reserve_words,
    output wire [7:0]   admit,
    output wire [31:0]  request_room,

    output wire [7:0]   head_valid,
    output wire [7:0]   head_whole,
    output wire [7:0]   head_read,
    output wire [7:0]   head_epoch,
    output wire [23:0]  head_dest,
    output wire [23:0]  head_words,
    input  wire [7:0]   head_pop,

    output wire [7:0]   completion_whole,
    output wire [23:0]  completion_dest,
    output wire [23:0]  completion_words,

    input  wire         read_valid,
    input  wire [6:0]   read_address,
    output wire [63:0]  read_data,
    input  wire         ingress_free,
    input  wire [2:0]   ingress_free_link,
    input  wire         ingress_free_completion,
    input  wire [2:0]   ingress_free_words
);

    localparam [2:0]  TYPE_READ = 3'd1;
    localparam [23:0] LINK_IDS = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

    // Write stage
    reg         write_valid;
    reg [6:0]   write_address;
    reg [63:0]  write_data;
    reg [7:0]   admit_q;
    reg [3:0]   room_q [0:7];

    wire [7:0]  candidate;
    wire [7:0]  grant;
    wire [63:0] granted_data;
    wire [6:0]  granted_address;
    wire [55:0] link_address;

    // Per-link state
    reg [3:0]  write_pointer [0:7];
    reg [3:0]  start_pointer [0:7];
    reg [3:0]  pending_words [0:7];
    reg [2:0]  pending_packets [0:7];
    reg [3:0]  whole_words [0:7];
    reg [2:0]  whole_packets [0:7];
    reg [2:0]  desc_count [0:7];
    reg [3:0]  desc_whole [0:7];
    reg [2:0]  desc_last_words [0:7];
    reg [7:0]  completion_busy;
    reg [7:0]  completion_full;
    reg [2:0]  completion_offset [0:7];
    reg [2:0]  completion_dest_q [0:7];
    reg [2:0]  completion_words_q [0:7];

    // Pick one finished word per cycle
    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_candidate
            assign candidate[link] = word_valid[link]
                && !(word_first[link] && word_completion[link] && completion_busy[link]);
        end
    endgenerate

    monsoon_port_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(bank_rst_n),
        .request(candidate),
        .advance(1'b1),
        .grant(grant)
    );

    assign word_pop = grant;

    monsoon_port_onehot_mux #(
        .WIDTH(64),
        .COUNT(8)
    ) u_data_mux (
        .select(grant),
        .data_in(word_data),
        .data_out(granted_data)
    );

    monsoon_port_onehot_mux #(
        .WIDTH(7),
        .COUNT(8)
    ) u_address_mux (
        .select(grant),
        .data_in(link_address),
        .data_out(granted_address)
    );

    // Register the write
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= |grant;
        end
        write_data <= granted_data;
        write_address <= granted_address;
    end

    monsoon_regfile_128x64 u_buffer (
        .clk(clk),
        .read_enable(read_valid),
        .read_address(read_address),
        .read_data(read_data),
        .write_enable(write_valid),
        .write_address(write_address),
        .write_data(write_data)
    );

    // Keep per-link regions
    // Each link's descriptor and address come from its own head word, so the grant only
    // enables them and the wide select stays off the descriptor registers.
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            wire [2:0]  own_type = word_data[64*link +: 3];
            wire [2:0]  own_length = word_data[64*link + 3 +: 3];
            wire [2:0]  own_port = word_data[64*link + 9 +: 3];
            wire        own_first = word_first[link];
            wire        own_last = word_last[link];
            wire        own_completion = word_completion[link];
            wire [2:0]  header_words = own_length + 3'd1;
            // Give a request taken before the bank reset the epoch that it was taken in
            wire        own_epoch = epoch ^ word_old[link];
            wire [7:0]  desc_value = {own_epoch, own_type == TYPE_READ, own_port, header_words};
            wire        written = grant[link];
            wire        request_write = written && !own_completion;
            wire        completion_write = written && own_completion;
            wire        desc_push = request_write && own_first;
            wire        packet_whole = request_write && own_last;
            wire        freed = ingress_free && (ingress_free_link == link);
            wire        request_freed = freed && !ingress_free_completion;
            wire [2:0]  whole_words_added = own_first ? header_words : desc_last_words[link];
            wire        rollback = drop_request[link];
            wire [2:0]  released_words = release_valid[link] ? release_words[3*link +: 3] : 3'd0;
            wire [3:0]  reserved_words = pending_words[link] + whole_words[link];
            wire [2:0]  reserved_packets = pending_packets[link] + whole_packets[link];
            wire        pop = head_pop[link];
            wire [2:0]  count_after_pop = desc_count[link] - {2'b00, pop};
            wire [1:0]  whole_index = count_after_pop[1:0] - 2'd1;
            wire [3:0]  entry_write;
            wire [3:0]  entry_enable;
            wire [7:0]  entry_value [0:4];
            wire [3:0]  whole_kept = pop ? {1'b0, desc_whole[link][3:1]} : desc_whole[link];

            // Address of this link's word
            assign link_address[7*link +: 7] = own_completion
                ? {LINK_IDS[3*link +: 3], 1'b1, (own_first ? 3'd0 : completion_offset[link]) + 3'd3}
                : {LINK_IDS[3*link +: 3], write_pointer[link]};

            // Count reserved words and packets
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    whole_words[link] <= 4'd0;
                    whole_packets[link] <= 3'd0;
                end else begin
                    whole_words[link] <= whole_words[link]
                        + (packet_whole ? {1'b0, whole_words_added} : 4'd0)
                        - (request_freed ? {1'b0, ingress_free_words} : 4'd0);
                    whole_packets[link] <= whole_packets[link]
                        + {2'b00, packet_whole} - {2'b00, request_freed};
                end
            end

            // Give back the reservation of a request dropped by the bank reset
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    pending_words[link] <= 4'd0;
                    pending_packets[link] <= 3'd0;
                end else begin
                    pending_words[link] <= pending_words[link]
                        + (reserve_valid[link] ? {1'b0, reserve_words[3*link +: 3]} : 4'd0)
                        - (packet_whole ? {1'b0, whole_words_added} : 4'd0)
                        - {1'b0, released_words};
                    pending_packets[link] <= pending_packets[link]
                        + {2'b00, reserve_valid[link]} - {2'b00, packet_whole} - {2'b00, release_valid[link]};
                end
            end

            // Admit a five-word request
            // Register admit at the end of phase 2, the last edge before the bank edge that no divided
            // clock shares, to give the bank the latest count.
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    admit_q[link] <= 1'b1;
                end else if (phase == 2'd2) begin
                    admit_q[link] <= (reserved_words <= 4'd6) && (reserved_packets < 3'd4);
                end
            end

            // Count the free request words for the fit check of each header
            always @(posedge clk) begin
                if (!bank_rst_n || (reserved_packets >= 3'd4)) begin
                    room_q[link] <= 4'd0;
                end else begin
                    room_q[link] <= 4'd11 - reserved_words;
                end
            end

            assign request_room[4*link +: 4] = room_q[link];

            // Move the request write pointer
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    write_pointer[link] <= 4'd0;
                    start_pointer[link] <= 4'd0;
                end else if (rollback) begin
                    write_pointer[link] <= start_pointer[link];
                end else if (request_write) begin
                    write_pointer[link] <= (write_pointer[link] == 4'd10) ? 4'd0 : write_pointer[link] + 4'd1;
                    if (own_first) begin
                        start_pointer[link] <= write_pointer[link];
                    end
                end
            end

            // Push, complete and pop descriptors
            // The queue shifts on a pop, so the head is always entry 0 and needs no read pointer.
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    desc_count[link] <= 3'd0;
                    desc_whole[link] <= 4'd0;
                end else begin
                    desc_whole[link] <= whole_kept;
                    if (desc_push) begin
                        desc_whole[link][count_after_pop[1:0]] <= own_last;
                        desc_last_words[link] <= header_words;
                    end else if (packet_whole) begin
                        desc_whole[link][whole_index] <= 1'b1;
                    end
                    desc_count[link] <= count_after_pop + {2'b00, desc_push} - {2'b00, rollback};
                end
            end

            genvar entry;
            for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
                wire       gated_clk;
                reg  [7:0] value;

                assign entry_write[entry] = desc_push && (count_after_pop == entry);
                assign entry_enable[entry] = entry_write[entry] || pop;

                monsoon_clock_gate u_gate (
                    .clk(clk),
                    .enable(entry_enable[entry]),
                    .scan_en(scan_en),
                    .gated_clk(gated_clk)
                );

                always @(posedge gated_clk) begin
                    value <= entry_write[entry] ? desc_value : entry_value[entry + 1];
                end

                assign entry_value[entry] = value;
            end

            assign entry_value[4] = 8'd0;

            assign head_valid[link] = desc_count[link] != 3'd0;
            assign head_whole[link] = desc_whole[link][0];
            assign head_read[link] = entry_value[0][6];
            assign head_epoch[link] = entry_value[0][7];
            assign head_dest[3*link +: 3] = entry_value[0][5:3];
            assign head_words[3*link +: 3] = entry_value[0][2:0];

            // Hold one completion until its read ends
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    completion_busy[link] <= 1'b0;
                    completion_full[link] <= 1'b0;
                    completion_offset[link] <= 3'd0;
                end else if (drop_completion[link]) begin
                    completion_busy[link] <= 1'b0;
                end else if (completion_write) begin
                    completion_busy[link] <= 1'b1;
                    completion_full[link] <= own_last;
                    completion_offset[link] <= own_first ? 3'd1 : completion_offset[link] + 3'd1;
                    if (own_first) begin
                        completion_dest_q[link] <= own_port;
                        completion_words_q[link] <= header_words;
                    end
                end else if (freed && ingress_free_completion) begin
                    completion_busy[link] <= 1'b0;
                    completion_full[link] <= 1'b0;
                end
            end

            assign completion_whole[link] = completion_full[link];
            assign completion_dest[3*link +: 3] = completion_dest_q[link];
            assign completion_words[3*link +: 3] = completion_words_q[link];
        end
    endgenerate

    assign admit = admit_q;

endmodule
