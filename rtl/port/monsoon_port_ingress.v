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
    output wire [7:0]   word_pop,
    input  wire [7:0]   reserve_valid,
    input  wire [7:0]   boundary,
    input  wire [7:0]   held,
    output wire [7:0]   admit,
    output wire [7:0]   admit_second,
    output wire [7:0]   header_room,

    output wire [7:0]   head_valid,
    output wire [39:0]  head_slot,
    output wire [87:0]  head_desc,
    output wire [7:0]   second_valid,
    output wire [39:0]  second_slot,
    output wire [87:0]  second_desc,
    output wire         third_valid,
    output wire [10:0]  third_desc,
    input  wire [7:0]   head_pop,

    output wire [7:0]   completion_whole,
    output wire [23:0]  completion_dest,
    output wire [23:0]  completion_words,
    output wire [39:0]  completion_slot,

    input  wire         read_valid,
    input  wire [6:0]   read_address,
    output wire [63:0]  read_data,
    input  wire         ingress_free,
    input  wire [4:0]   ingress_free_slot,
    input  wire [2:0]   ingress_free_link,
    input  wire         ingress_free_completion
);

    localparam        SLOTS = 25;
    localparam [2:0]  TYPE_READ = 3'd1;
    localparam [23:0] LINK_IDS = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    localparam [3:0]  LINK_SLOTS = 4'd6;

    integer index;

    // Slot accounting
    reg  [SLOTS-1:0] free_mask;
    reg  [1:0]       room [0:7];
    reg  [1:0]       pending [0:7];
    reg  [2:0]       request_slots [0:7];
    reg  [7:0]       admit_q;
    reg  [7:0]       admit_second_q;

    reg  [4:0]       free_count;
    reg  [4:0]       owed_count;
    reg  [4:0]       spare_slot;

    wire [SLOTS-1:0] lowest_free = free_mask & ~(free_mask - {{(SLOTS-1){1'b0}}, 1'b1});
    wire [6:0]       spare_base = {spare_slot, 2'b00} + {2'b00, spare_slot};
    wire [5:0]       unclaimed = {1'b0, free_count} - {1'b0, owed_count};

    // Count free and owed slots
    always @(*) begin
        free_count = 5'd0;
        spare_slot = 5'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            free_count = free_count + {4'd0, free_mask[index]};
            spare_slot = spare_slot | (lowest_free[index] ? index[4:0] : 5'd0);
        end
        owed_count = 5'd0;
        for (index = 0; index < 8; index = index + 1) begin
            owed_count = owed_count + {3'd0, room[index]} + {3'd0, pending[index]};
        end
    end

    // Pick one finished word per cycle
    // A completion header takes a slot only while one is free beyond those owed to links, and never
    // in phase 2, when slots are set aside, so that the two never meet in one cycle.
    wire       completion_room = (unclaimed != 6'd0) && !unclaimed[5] && (phase != 2'd2);
    wire [7:0] candidate;
    wire [7:0] grant;
    reg  [7:0] completion_busy;
    reg  [7:0] completion_full;

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_candidate
            assign candidate[link] = word_valid[link]
                && !(word_first[link] && word_completion[link] && (completion_busy[link] || !completion_room));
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

    assign word_pop = bank_rst_n ? grant : 8'h00;

    // Per-link state
    reg  [6:0]  next_address [0:7];
    reg  [4:0]  request_slot [0:7];
    reg  [7:0]  request_partial;
    reg  [10:0] request_desc [0:7];
    reg  [2:0]  read_count [0:7];
    reg  [2:0]  request_dest [0:7];
    reg  [4:0]  completion_slot_q [0:7];
    reg  [2:0]  completion_dest_q [0:7];
    reg  [2:0]  completion_words_q [0:7];

    wire [55:0] link_address;
    wire [7:0]  link_append;
    wire [151:0] link_append_info;
    wire [63:0] granted_data;
    wire [6:0]  granted_address;
    wire [4:0]  appended_slot;
    wire [10:0] appended_desc;
    wire [2:0]  appended_dest;
    wire        bound = |(grant & word_first) && bank_rst_n;
    wire [SLOTS-1:0] bound_mask = bound ? lowest_free : {SLOTS{1'b0}};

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

    monsoon_port_onehot_mux #(
        .WIDTH(19),
        .COUNT(8)
    ) u_append_mux (
        .select(grant),
        .data_in(link_append_info),
        .data_out({appended_dest, appended_desc, appended_slot})
    );

    // Register the write
    reg         write_valid;
    reg [6:0]   write_address;
    reg [63:0]  write_data;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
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

    // Set slots aside once per clk_bank cycle
    // Links that hold no slot are served first, in turn from a rotating first link, as many as the
    // unclaimed slots cover while one stays free for completions. A second slot lets a bank that
    // acts on the admit it sampled send one-word packets back to back. It is given only while the
    // pool keeps eight more slots unclaimed, so that it never delays another link's first slot.
    wire [7:0]  ask_first;
    wire [7:0]  ask_second;
    reg  [2:0]  ask_start;
    reg  [7:0]  ask_turn;
    reg  [7:0]  served_turn;
    reg  [7:0]  served_first;
    reg  [3:0]  ask_rank;
    reg  [3:0]  second_count;
    wire [5:0]  serve_limit = unclaimed - 6'd1;
    wire        set_aside_phase = phase == 2'd2;
    wire        pool_open = set_aside_phase && !unclaimed[5] && (unclaimed != 6'd0);
    wire [5:0]  second_need = {2'b00, ask_rank} + {2'b00, second_count} + 6'd8;
    wire        serve_second = pool_open && !serve_limit[5] && (serve_limit >= second_need);
    wire [7:0]  served = pool_open ? served_first : 8'h00;
    wire [7:0]  served_again = serve_second ? ask_second : 8'h00;

    always @(*) begin
        ask_rank = 4'd0;
        second_count = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            ask_turn[index] = ask_first[(index + ask_start) % 8];
            served_turn[index] = ask_turn[index] && ({2'b00, ask_rank} < serve_limit);
            ask_rank = ask_rank + {3'd0, ask_turn[index]};
            second_count = second_count + {3'd0, ask_second[index]};
        end
        for (index = 0; index < 8; index = index + 1) begin
            served_first[(index + ask_start) % 8] = served_turn[index];
        end
    end

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            ask_start <= 3'd0;
        end else if (set_aside_phase && (served != ask_first)) begin
            ask_start <= ask_start + 3'd1;
        end
    end

    // Keep per-link regions of the pool
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            wire [2:0]  own_type = word_data[64*link +: 3];
            wire [2:0]  own_length = word_data[64*link + 3 +: 3];
            wire [2:0]  own_port = word_data[64*link + 9 +: 3];
            wire        own_first = word_first[link];
            wire        own_last = word_last[link];
            wire        own_completion = word_completion[link];
            wire [2:0]  header_words = own_length + 3'd1;
            wire        own_read = own_type == TYPE_READ;
            wire [10:0] header_desc = {read_count[link], epoch, own_read, LINK_IDS[3*link +: 3], header_words};
            wire        written = grant[link] && bank_rst_n;
            wire        request_write = written && !own_completion;
            wire        completion_write = written && own_completion;
            wire        request_bind = request_write && own_first;
            wire        freed = ingress_free && (ingress_free_link == link);
            wire        request_freed = freed && !ingress_free_completion;
            wire        request_rollback = !bank_rst_n && request_partial[link];
            wire [3:0]  held_slots = {1'b0, request_slots[link]} + {2'b00, pending[link]} + {2'b00, room[link]};
            wire [1:0]  room_kept = room[link] - {1'b0, reserve_valid[link]};
            wire [1:0]  room_next = room_kept + {1'b0, served[link]} + {1'b0, served_again[link]};

            assign ask_first[link] = (room[link] == 2'd0) && (held[link] || boundary[link]) && (held_slots < LINK_SLOTS);
            assign ask_second[link] = (room[link] == 2'd1) && !held[link] && boundary[link] && (held_slots < LINK_SLOTS);

            // Address this link's word
            assign link_address[7*link +: 7] = own_first ? spare_base : next_address[link];

            // Append a request as its last word is written
            assign link_append[link] = request_write && own_last;
            assign link_append_info[19*link +: 19] = own_first ? {own_port, header_desc, spare_slot}
                                                   : {request_dest[link], request_desc[link], request_slot[link]};

            always @(posedge clk) begin
                if (written) begin
                    next_address[link] <= granted_address + 7'd1;
                end
                if (request_bind) begin
                    request_slot[link] <= spare_slot;
                    request_desc[link] <= header_desc;
                    request_dest[link] <= own_port;
                end
            end

            // Number each link's READs in the order they arrive
            // The route unit offers a link's READs in this order, so that completions can return in
            // the order of the bank's READs although the READs wait in different queues.
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    read_count[link] <= 3'd0;
                end else if (request_bind && own_read) begin
                    read_count[link] <= read_count[link] + 3'd1;
                end
            end

            // Track the request in assembly
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    request_partial[link] <= 1'b0;
                end else if (!bank_rst_n) begin
                    request_partial[link] <= 1'b0;
                end else if (request_write) begin
                    request_partial[link] <= !own_last;
                end
            end

            // Count the link's request slots
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    request_slots[link] <= 3'd0;
                end else begin
                    request_slots[link] <= request_slots[link] + {2'b00, request_bind}
                        - {2'b00, request_freed} - {2'b00, request_rollback};
                end
            end

            // Owe a slot from the header's first beat to its write
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    pending[link] <= 2'd0;
                end else if (!bank_rst_n) begin
                    pending[link] <= 2'd0;
                end else begin
                    pending[link] <= pending[link] + {1'b0, reserve_valid[link]} - {1'b0, request_bind};
                end
            end

            // Hold set-aside slots until request headers move
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    room[link] <= 2'd1;
                end else begin
                    room[link] <= room_next;
                end
            end

            // Show the set-aside slots on admit
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    admit_q[link] <= 1'b1;
                    admit_second_q[link] <= 1'b0;
                end else if (set_aside_phase) begin
                    admit_q[link] <= (room_next != 2'd0) && !held[link];
                    admit_second_q[link] <= (room_next == 2'd2) && !held[link];
                end
            end

            assign header_room[link] = room[link] != 2'd0;

            // Hold one completion until its read ends
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    completion_busy[link] <= 1'b0;
                    completion_full[link] <= 1'b0;
                end else if (!bank_rst_n && !completion_full[link]) begin
                    completion_busy[link] <= 1'b0;
                end else if (completion_write) begin
                    completion_busy[link] <= 1'b1;
                    completion_full[link] <= own_last;
                    if (own_first) begin
                        completion_slot_q[link] <= spare_slot;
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
            assign completion_slot[5*link +: 5] = completion_slot_q[link];
        end
    endgenerate

    // Free slots at release and at a bank reset
    // A bank reset frees the slots of packets still in assembly, so several can return at once.
    reg [SLOTS-1:0] released;

    always @(*) begin
        released = ingress_free ? ({{(SLOTS-1){1'b0}}, 1'b1} << ingress_free_slot) : {SLOTS{1'b0}};
        for (index = 0; index < 8; index = index + 1) begin
            if (!bank_rst_n && request_partial[index]) begin
                released = released | ({{(SLOTS-1){1'b0}}, 1'b1} << request_slot[index]);
            end
            if (!bank_rst_n && completion_busy[index] && !completion_full[index]) begin
                released = released | ({{(SLOTS-1){1'b0}}, 1'b1} << completion_slot_q[index]);
            end
        end
    end

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            free_mask <= {SLOTS{1'b1}};
        end else begin
            free_mask <= (free_mask & ~bound_mask) | released;
        end
    end

    // Queue whole requests by destination
    monsoon_port_dest_queue u_queues (
        .clk(clk),
        .logic_rst_n(logic_rst_n),
        .scan_en(scan_en),
        .append_valid(|link_append),
        .append_dest(appended_dest),
        .append_slot(appended_slot),
        .append_desc(appended_desc),
        .pop(head_pop),
        .head_valid(head_valid),
        .head_slot(head_slot),
        .head_desc(head_desc),
        .second_valid(second_valid),
        .second_slot(second_slot),
        .second_desc(second_desc),
        .third_valid(third_valid),
        .third_desc(third_desc)
    );

    assign admit = admit_q;
    assign admit_second = admit_second_q;

endmodule
