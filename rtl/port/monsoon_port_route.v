// Route and tag unit
module monsoon_port_route #(
    parameter TAGS = 16
) (
    input  wire         clk,
    input  wire         logic_rst_n,
    input  wire         bank_rst_n,
    input  wire         scan_en,
    input  wire [2:0]   port_id,

    input  wire [7:0]   head_valid,
    input  wire [7:0]   head_whole,
    input  wire [7:0]   head_read,
    input  wire [7:0]   head_epoch,
    input  wire [23:0]  head_dest,
    input  wire [23:0]  head_words,
    output wire [7:0]   head_pop,
    input  wire [7:0]   completion_whole,
    input  wire [23:0]  completion_dest,
    input  wire [23:0]  completion_words,
    output wire         epoch,

    output wire         read_valid,
    output wire [6:0]   read_address,
    input  wire [63:0]  read_data,
    output wire         ingress_free,
    output wire [2:0]   ingress_free_link,
    output wire         ingress_free_completion,
    output wire [2:0]   ingress_free_words,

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

    output wire         arrival_valid,
    output wire         arrival_first,
    output wire         arrival_last,
    output wire [2:0]   arrival_src,
    output wire [63:0]  arrival_data,

    input  wire [31:0]  ring_tokens,
    input  wire         self_token,
    output wire [15:0]  excess_raised,

    output wire [7:0]   completion_ready,
    output wire [23:0]  completion_length,
    input  wire         issue_valid,
    input  wire [2:0]   issue_link,
    input  wire [7:0]   issue_grant,
    input  wire [4:0]   issue_stage,
    input  wire         issue_last,
    output wire [63:0]  issue_data
);

    localparam [2:0] TYPE_COMPLETION = 3'd2;

    genvar link;
    genvar other;
    genvar dest;
    genvar tag;
    integer index;

    // Offer registers
    reg        offer_valid;
    reg [2:0]  offer_dest;
    reg [2:0]  offer_words;
    reg [2:0]  offer_link;
    reg        offer_completion;
    reg        offer_read;
    reg        offer_tagged;
    reg [6:0]  offer_tag;

    // Per-link and per-destination state
    reg [7:0]  busy;
    reg [7:0]  completion_offered;
    reg [7:0]  older [0:7];
    reg [3:0]  offer_pointer [0:7];
    reg [15:0] credit_level [0:7];
    reg [3:0]  tokens_applied [0:7];
    reg [1:0]  excess_count [0:7];
    reg [2:0]  queue_count [0:7];
    reg [18:0] queue_entry [0:7][0:3];

    // Eligibility registers
    reg [7:0]  request_alone;
    reg [7:0]  request_after_reply;
    reg [7:0]  request_after_request;
    reg [4:0]  request_margin [0:7];
    reg [7:0]  request_tagged;
    reg [2:0]  request_dest_q [0:7];
    reg [7:0]  reply_alone;
    reg [7:0]  reply_after_offer;

    // Tag state
    reg             epoch_q;
    reg             bank_rst_last;
    reg [TAGS-1:0]  free_mask;
    reg             spare0_valid;
    reg [5:0]       spare0_tag;
    reg             spare1_valid;
    reg [5:0]       spare1_tag;
    reg [TAGS-1:0]  outstanding;
    reg [TAGS-1:0]  full;
    reg [2:0]       tag_length [0:TAGS-1];
    wire [6*TAGS-1:0] tag_next_flat;
    wire [3*TAGS-1:0] tag_length_flat;
    reg [7:0]       list_valid;
    reg [5:0]       list_head [0:7];
    reg [5:0]       list_tail [0:7];
    reg [7:0]       head_full;
    reg [2:0]       head_length [0:7];
    reg [7:0]       ready_q;

    // Register the grant at the partition input
    // The grant arrives late in the cycle from the top, so it is taken into a register here and the
    // first word's read address is driven straight from the queue entry to keep the n+3 timing.
    reg       grant_valid;
    reg [2:0] grant_dest;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            grant_valid <= 1'b0;
        end else begin
            grant_valid <= xbar_gnt_valid;
        end
        grant_dest <= xbar_gnt_dest;
    end

    // Account for the offer a cycle later
    wire offer_request = offer_valid && !offer_completion;
    wire allocate = offer_request && offer_tagged && bank_rst_n;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link_state
            assign head_pop[link] = offer_request && (offer_link == link);
        end
    endgenerate

    // Credit after the offer in flight
    // Credit is kept as a thermometer code (bit k set while at least k+1 words are held),
    // so a subtraction is a shift and every comparison against a length is one bit.
    wire [127:0] after_spend_flat;

    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : g_spend
            wire spend = offer_request && (offer_dest == dest);

            assign after_spend_flat[16*dest +: 16] = spend ? (credit_level[dest] >> offer_words) : credit_level[dest];
        end
    endgenerate

    // Queue room after the offer in flight and this cycle's grant
    wire [7:0] queue_at_most_two;
    wire [7:0] queue_at_most_three;
    wire [7:0] queue_at_most_four;

    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : g_room
            wire push = offer_valid && (offer_dest == dest);

            assign queue_at_most_two[dest] = queue_count[dest] <= (push ? 3'd1 : 3'd2);
            assign queue_at_most_three[dest] = queue_count[dest] <= (push ? 3'd2 : 3'd3);
            assign queue_at_most_four[dest] = !push || (queue_count[dest] <= 3'd3);
        end
    endgenerate

    // Leave out the link whose head is on offer now
    wire [7:0] waiting;
    wire [7:0] pending_request;
    wire [7:0] pending_reply;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_pending
            assign pending_request[link] = offer_request && (offer_link == link);
            assign pending_reply[link] = offer_valid && offer_completion && (offer_link == link);
        end
    endgenerate

    assign waiting = head_valid & head_whole & ~busy & ~pending_request;

    // Rank the waiting heads per destination
    wire [7:0] oldest;
    wire [7:0] second;
    wire [7:0] blocks [0:7];

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_rank
            for (other = 0; other < 8; other = other + 1) begin : g_other
                if (other == link) begin : g_self
                    assign blocks[link][other] = 1'b0;
                end else begin : g_pair
                    assign blocks[link][other] = waiting[other]
                        && (head_dest[3*other +: 3] == head_dest[3*link +: 3])
                        && !older[link][other];
                end
            end

            assign oldest[link] = waiting[link] && !(|blocks[link]);
        end

        // A head whose only older rival is the oldest goes next once the oldest is offered
        for (link = 0; link < 8; link = link + 1) begin : g_second
            assign second[link] = waiting[link] && (|blocks[link]) && !(|(blocks[link] & ~oldest));
        end
    endgenerate

    // Age the waiting heads
    // A head that is not waiting is kept younger than every waiting head, so a head is already
    // the youngest in the cycle that it starts to wait. Two heads that wait for nothing return
    // to link order, so heads that start waiting in the same cycle go lower link first.
    integer row;
    integer column;

    always @(posedge clk) begin
        for (row = 0; row < 8; row = row + 1) begin
            for (column = 0; column < 8; column = column + 1) begin
                if (row != column) begin
                    if (!logic_rst_n) begin
                        older[row][column] <= row < column;
                    end else if (!waiting[row] && waiting[column]) begin
                        older[row][column] <= 1'b0;
                    end else if (waiting[row] && !waiting[column]) begin
                        older[row][column] <= 1'b1;
                    end else if (!waiting[row] && !waiting[column]) begin
                        older[row][column] <= row < column;
                    end
                end
            end
        end
    end

    // Register eligibility for the next cycle's choice
    // Each head is judged twice: as it stands, and as it would stand after the offer chosen in
    // this cycle, which is known only next cycle. Both answers are registered and the choice
    // picks one, so consecutive offers to one destination need no long path.
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_eligible
            wire [2:0]  request_dest = head_dest[3*link +: 3];
            wire [2:0]  request_words = head_words[3*link +: 3];
            wire [2:0]  reply_dest = completion_dest[3*link +: 3];
            wire [12:0] avail = after_spend_flat[16*request_dest +: 13];
            wire [5:0]  margin = avail[{1'b0, request_words - 3'd1} +: 6];
            wire        request_pop = grant_valid && (grant_dest == request_dest);
            wire        reply_pop = grant_valid && (grant_dest == reply_dest);
            wire        request_room = request_pop ? queue_at_most_four[request_dest] : queue_at_most_three[request_dest];
            wire        request_room_after = request_pop ? queue_at_most_three[request_dest] : queue_at_most_two[request_dest];
            wire        reply_room = reply_pop ? queue_at_most_four[reply_dest] : queue_at_most_three[reply_dest];
            wire        reply_room_after = reply_pop ? queue_at_most_three[reply_dest] : queue_at_most_two[reply_dest];
            wire        reply_waiting = completion_whole[link] && !completion_offered[link] && !pending_reply[link];

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    request_alone[link] <= 1'b0;
                    request_after_reply[link] <= 1'b0;
                    request_after_request[link] <= 1'b0;
                    reply_alone[link] <= 1'b0;
                    reply_after_offer[link] <= 1'b0;
                end else begin
                    request_alone[link] <= oldest[link] && margin[0] && request_room;
                    request_after_reply[link] <= oldest[link] && margin[0] && request_room_after;
                    request_after_request[link] <= second[link] && request_room_after;
                    reply_alone[link] <= reply_waiting && reply_room;
                    reply_after_offer[link] <= reply_waiting && reply_room_after;
                end
                request_margin[link] <= margin[5:1];
                request_tagged[link] <= head_read[link] && (head_epoch[link] == epoch_q);
                request_dest_q[link] <= request_dest;
            end
        end
    endgenerate

    // Pick one offer per cycle
    wire        tag_ready = allocate ? spare1_valid : spare0_valid;
    wire [15:0] candidates;
    wire [15:0] grant;
    wire [2:0]  granted_link;
    wire        granted_completion;
    wire [2:0]  granted_dest;
    wire [2:0]  granted_words;
    wire        granted_read;
    wire        granted_tagged;
    wire        granted_epoch;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_mask
            wire [7:0] margin = {2'b00, request_margin[link], 1'b0};
            wire       same_request = offer_valid && (offer_dest == request_dest_q[link]);
            wire       same_reply = offer_valid && (offer_dest == completion_dest[3*link +: 3]);
            wire       after_request = request_after_request[link] && margin[offer_words];
            wire       request_ok = !same_request ? request_alone[link]
                                  : offer_completion ? request_after_reply[link]
                                  : after_request;

            assign candidates[link] = request_ok && !pending_request[link]
                && (!request_tagged[link] || tag_ready);
            assign candidates[8 + link] = (same_reply ? reply_after_offer[link] : reply_alone[link])
                && !pending_reply[link];
        end
    endgenerate

    monsoon_port_round_robin #(
        .WIDTH(16)
    ) u_offer_arbiter (
        .clk(clk),
        .rst_n(logic_rst_n),
        .request(candidates),
        .advance(1'b1),
        .grant(grant)
    );

    wire [7:0] grant_link = grant[7:0] | grant[15:8];

    assign granted_link = {|(grant_link & 8'hf0), |(grant_link & 8'hcc), |(grant_link & 8'haa)};
    assign granted_completion = |grant[15:8];

    monsoon_port_onehot_mux #(
        .WIDTH(3),
        .COUNT(16)
    ) u_dest_mux (
        .select(grant),
        .data_in({completion_dest, head_dest}),
        .data_out(granted_dest)
    );

    monsoon_port_onehot_mux #(
        .WIDTH(3),
        .COUNT(16)
    ) u_words_mux (
        .select(grant),
        .data_in({completion_words, head_words}),
        .data_out(granted_words)
    );

    assign granted_read = |(grant[7:0] & head_read);
    assign granted_tagged = |(grant[7:0] & request_tagged);
    assign granted_epoch = |(grant[7:0] & head_epoch);

    // Take the second ready tag when the offer in flight takes the first
    wire [5:0] granted_tag = allocate ? spare1_tag : spare0_tag;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            offer_valid <= 1'b0;
        end else begin
            offer_valid <= |candidates;
        end
        offer_dest <= granted_dest;
        offer_words <= granted_words;
        offer_link <= granted_link;
        offer_completion <= granted_completion;
        offer_read <= granted_read;
        offer_tagged <= granted_tagged;
        offer_tag <= {granted_epoch, granted_tagged ? granted_tag : 6'd0};
    end

    assign xbar_req_valid = offer_valid;
    assign xbar_req_dest = offer_dest;
    assign xbar_req_len = offer_words;

    wire [3:0] offer_start = offer_completion ? 4'd11 : offer_pointer[offer_link];
    wire [18:0] offer_entry = {offer_read, offer_completion, offer_words, offer_tag, offer_link, offer_start};

    // Take grants
    wire        grant_pop = grant_valid;
    wire [18:0] granted_entry = queue_entry[grant_dest][0];
    wire        granted_entry_completion = granted_entry[17];
    wire [2:0]  granted_entry_link = granted_entry[6:4];

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            busy <= 8'h00;
            completion_offered <= 8'h00;
            for (index = 0; index < 8; index = index + 1) begin
                offer_pointer[index] <= 4'd0;
            end
        end else begin
            if (offer_request) begin
                busy[offer_link] <= 1'b1;
                offer_pointer[offer_link] <= offer_pointer[offer_link] + {1'b0, offer_words}
                    - ((offer_pointer[offer_link] + {1'b0, offer_words} >= 4'd11) ? 4'd11 : 4'd0);
            end
            if (offer_valid && offer_completion) begin
                completion_offered[offer_link] <= 1'b1;
            end
            if (grant_pop && !granted_entry_completion) begin
                busy[granted_entry_link] <= 1'b0;
            end
            if (ingress_free && ingress_free_completion) begin
                completion_offered[ingress_free_link] <= 1'b0;
            end
        end
    end

    // Queue offers per destination
    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : g_queue
            wire push = offer_valid && (offer_dest == dest);
            wire pop = grant_pop && (grant_dest == dest);
            wire [2:0] count_after_pop = queue_count[dest] - {2'b00, pop};

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    queue_count[dest] <= 3'd0;
                end else begin
                    queue_count[dest] <= count_after_pop + {2'b00, push};
                end
            end

            always @(posedge clk) begin
                if (pop) begin
                    queue_entry[dest][0] <= queue_entry[dest][1];
                    queue_entry[dest][1] <= queue_entry[dest][2];
                    queue_entry[dest][2] <= queue_entry[dest][3];
                end
                if (push) begin
                    queue_entry[dest][count_after_pop[1:0]] <= offer_entry;
                end
            end
        end
    endgenerate

    // Credit counters
    // The ring stop's token counts on clk_half are compared here without a register of their
    // own, so a token reaches the counter in the core cycle after the stop takes it.
    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : g_credit
            wire [15:0] after_spend = after_spend_flat[16*dest +: 16];
            wire        ring_token = ring_tokens[4*dest +: 4] != tokens_applied[dest];
            wire        own_token = self_token && (port_id == dest);
            wire        token = ring_token || own_token;
            wire        excess = token && after_spend[8];

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    credit_level[dest] <= 16'hffff;
                    tokens_applied[dest] <= 4'd0;
                    excess_count[dest] <= 2'd0;
                end else begin
                    credit_level[dest] <= (token && !excess) ? {after_spend[7:0], 8'hff} : after_spend;
                    if (ring_token && !own_token) begin
                        tokens_applied[dest] <= tokens_applied[dest] + 4'd1;
                    end
                    if (excess) begin
                        excess_count[dest] <= excess_count[dest] + 2'd1;
                    end
                end
            end

            assign excess_raised[2*dest +: 2] = excess_count[dest];
        end
    endgenerate

    // Read granted packets
    // The first word is read in the cycle of the registered grant, the rest from these registers.
    reg        word_valid;
    reg [6:0]  word_address;
    reg [2:0]  word_remaining;
    reg        word_completion;
    reg        data_valid;
    reg        data_last;
    reg        data_read;
    reg [6:0]  data_tag;
    reg        out_valid;
    reg        out_last;
    reg [63:0] out_data;

    wire [6:0] start_address = granted_entry[6:0];
    wire [2:0] start_words = granted_entry[16:14];
    wire       start_last = start_words == 3'd1;
    wire [6:0] current_address = grant_pop ? start_address : word_address;
    wire [3:0] current_offset = current_address[3:0];
    wire [3:0] next_offset = (current_offset == 4'd10) ? 4'd0 : current_offset + 4'd1;
    wire       word_last = word_remaining == 3'd0;
    wire       current_last = grant_pop ? start_last : word_last;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            word_valid <= 1'b0;
        end else if (grant_pop) begin
            word_valid <= !start_last;
            word_remaining <= start_words - 3'd2;
            word_completion <= granted_entry[17];
        end else if (word_valid && !word_last) begin
            word_remaining <= word_remaining - 3'd1;
        end else begin
            word_valid <= 1'b0;
        end
        word_address <= {current_address[6:4], next_offset};
    end

    assign read_valid = grant_pop || word_valid;
    assign read_address = current_address;

    // Release ingress words
    // A request's words are released at its grant, a few cycles before they are all read. That is
    // safe because a word written into the freed space lands at least four cycles later and
    // behind the read of the word it replaces. A completion's slot is released after its last word.
    assign ingress_free = grant_pop ? (!granted_entry[17] || start_last) : (word_valid && word_last && word_completion);
    assign ingress_free_link = current_address[6:4];
    assign ingress_free_completion = grant_pop ? granted_entry[17] : word_completion;
    assign ingress_free_words = start_words;

    // Drive the crossbar
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            data_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            data_valid <= read_valid;
            out_valid <= data_valid;
        end
        data_last <= current_last;
        data_read <= grant_pop && granted_entry[18];
        data_tag <= granted_entry[13:7];
        out_last <= data_valid && data_last;
        out_data <= data_read ? {read_data[63:25], data_tag, read_data[17:0]} : read_data;
    end

    assign xbar_out_valid = out_valid;
    assign xbar_out_last = out_last;
    assign xbar_out_data = out_data;

    // Register arrivals and frame them
    reg        in_valid;
    reg        in_last;
    reg [2:0]  in_src;
    reg [63:0] in_data;
    reg        in_packet;
    reg        in_completion;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= xbar_in_valid;
        end
        in_last <= xbar_in_last;
        in_src <= xbar_in_src;
        in_data <= xbar_in_data;
    end

    wire in_first = in_valid && !in_packet;
    wire in_type_completion = in_data[2:0] == TYPE_COMPLETION;
    wire arrival_completion = in_first ? in_type_completion : in_completion;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            in_packet <= 1'b0;
            in_completion <= 1'b0;
        end else if (in_valid) begin
            in_packet <= !in_last;
            if (in_first) begin
                in_completion <= in_type_completion;
            end
        end
    end

    assign arrival_valid = in_valid && !arrival_completion;
    assign arrival_first = in_first;
    assign arrival_last = in_last;
    assign arrival_src = in_src;
    assign arrival_data = in_data;

    // Accept completions into their tag entries
    // Words are written from the input register, and the packet's accept and entry are kept for
    // the words after the header.
    reg             packet_accept;
    reg [TAGS-1:0]  packet_select;
    reg [5:0]       packet_tag;
    reg [2:0]       packet_count;

    wire [5:0]  arrival_tag = in_data[23:18];
    wire        arrival_epoch = in_data[24];
    wire        tag_in_range = {26'd0, arrival_tag} < TAGS;
    wire [TAGS-1:0] arrival_select = {{(TAGS-1){1'b0}}, 1'b1} << arrival_tag;
    wire        accept = tag_in_range && (arrival_epoch == epoch)
                    && (|(arrival_select & outstanding & ~full));

    wire            in_fill = in_valid && arrival_completion && bank_rst_n;
    wire            more_words = packet_accept && (packet_count != 3'd4);
    wire            fill_valid = in_fill && (in_first ? accept : more_words);
    wire [5:0]      fill_tag = in_first ? arrival_tag : packet_tag;
    wire [2:0]      fill_count = in_first ? 3'd0 : packet_count + {2'b00, packet_count != 3'd4};
    wire [TAGS-1:0] fill_select = in_first ? (arrival_select & {TAGS{accept}}) : packet_select;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            packet_accept <= 1'b0;
        end else if (in_valid && arrival_completion && in_first) begin
            packet_accept <= accept;
        end
        if (in_valid && arrival_completion) begin
            packet_select <= fill_select;
            packet_tag <= fill_tag;
            packet_count <= fill_count;
        end
    end

    wire fill_done = fill_valid && in_last;
    wire [TAGS-1:0] fill_enable = fill_valid ? fill_select : {TAGS{1'b0}};

    // Read completions and free tags
    reg        free_valid;
    reg [2:0]  free_link;
    reg [5:0]  free_tag;

    wire [5:0]      free_next;
    wire [2:0]      free_next_length;
    wire [TAGS-1:0] free_select = {{(TAGS-1){1'b0}}, 1'b1} << free_tag;
    wire [TAGS-1:0] free_next_select = {{(TAGS-1){1'b0}}, 1'b1} << free_next;

    monsoon_port_onehot_mux #(
        .WIDTH(6),
        .COUNT(TAGS)
    ) u_next_mux (
        .select(free_select),
        .data_in(tag_next_flat),
        .data_out(free_next)
    );

    monsoon_port_onehot_mux #(
        .WIDTH(3),
        .COUNT(TAGS)
    ) u_length_mux (
        .select(free_next_select),
        .data_in(tag_length_flat),
        .data_out(free_next_length)
    );
    wire       free_single = list_head[free_link] == list_tail[free_link];
    wire       next_filling = fill_done && (fill_tag == free_next);

    // Free the tag as its last word is read
    // The entry is not written again before the tag's next READ has been answered, so the tag can
    // go back to the free set while its last word is still being read.
    always @(posedge clk) begin
        if (!bank_rst_n) begin
            free_valid <= 1'b0;
        end else begin
            free_valid <= issue_valid && issue_last;
        end
        free_link <= issue_link;
        free_tag <= list_head[issue_link];
    end

    // Select the head entry of the granted link
    wire [TAGS-1:0] table_select;

    generate
        for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_select
            wire [7:0] at_head;

            for (link = 0; link < 8; link = link + 1) begin : g_link
                assign at_head[link] = list_head[link] == tag;
            end

            assign table_select[tag] = |(issue_grant & at_head);
        end
    endgenerate

    monsoon_port_tag_table #(
        .TAGS(TAGS)
    ) u_table (
        .clk(clk),
        .scan_en(scan_en),
        .epoch(epoch),
        .write_enable(fill_enable),
        .write_data(in_data),
        .read_select(table_select),
        .read_stage(issue_stage),
        .read_data(issue_data)
    );

    // Flip the epoch once per bank reset
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            epoch_q <= 1'b0;
            bank_rst_last <= 1'b0;
        end else begin
            bank_rst_last <= bank_rst_n;
            if (bank_rst_last && !bank_rst_n) begin
                epoch_q <= ~epoch_q;
            end
        end
    end

    assign epoch = epoch_q;

    // Keep two free tags ready, so that reads can be offered back to back
    reg [TAGS-1:0] lowest_free;
    reg [5:0]      lowest_index;

    always @(*) begin
        lowest_free = free_mask & ~(free_mask - {{(TAGS-1){1'b0}}, 1'b1});
        lowest_index = 6'd0;
        for (index = 0; index < TAGS; index = index + 1) begin
            lowest_index = lowest_index | (lowest_free[index] ? index[5:0] : 6'd0);
        end
    end

    wire       kept0_valid = allocate ? spare1_valid : spare0_valid;
    wire [5:0] kept0_tag = allocate ? spare1_tag : spare0_tag;
    wire       kept1_valid = !allocate && spare1_valid;
    wire       refill = (|free_mask) && !kept1_valid;

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            free_mask <= {TAGS{1'b1}};
            spare0_valid <= 1'b0;
            spare1_valid <= 1'b0;
        end else begin
            spare0_valid <= kept0_valid || refill;
            spare0_tag <= kept0_valid ? kept0_tag : lowest_index;
            spare1_valid <= kept1_valid || (kept0_valid && refill);
            if (!kept1_valid) begin
                spare1_tag <= lowest_index;
            end
            free_mask <= (free_mask & ~(refill ? lowest_free : {TAGS{1'b0}}))
                | (free_valid ? ({{(TAGS-1){1'b0}}, 1'b1} << free_tag) : {TAGS{1'b0}});
        end
    end

    // Track each tag from its read to its delivery
    generate
        for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_tag
            wire       allocated = allocate && (offer_tag[5:0] == tag);
            wire       freed = free_valid && (free_tag == tag);
            wire       filled = fill_done && (fill_tag == tag);
            wire       linked = allocate && list_valid[offer_link] && (list_tail[offer_link] == tag)
                           && !(free_valid && (free_link == offer_link) && free_single);
            wire       gated_clk;
            reg  [5:0] next_value;

            always @(posedge clk) begin
                if (!bank_rst_n) begin
                    outstanding[tag] <= 1'b0;
                    full[tag] <= 1'b0;
                end else begin
                    if (allocated) begin
                        outstanding[tag] <= 1'b1;
                        full[tag] <= 1'b0;
                    end else if (freed) begin
                        outstanding[tag] <= 1'b0;
                        full[tag] <= 1'b0;
                    end else if (filled) begin
                        full[tag] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (filled) begin
                    tag_length[tag] <= fill_count;
                end
            end

            monsoon_clock_gate u_next_gate (
                .clk(clk),
                .enable(linked),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                next_value <= offer_tag[5:0];
            end

            assign tag_next_flat[6*tag +: 6] = next_value;
            assign tag_length_flat[3*tag +: 3] = tag_length[tag];
        end
    endgenerate

    // Keep the issue-order list of each link
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_list
            wire appended = allocate && (offer_link == link);
            wire popped = free_valid && (free_link == link);
            wire emptied = popped && free_single;
            wire head_filled = fill_done && list_valid[link] && (list_head[link] == fill_tag);
            wire picked_last = issue_valid && issue_last && (issue_link == link);

            always @(posedge clk) begin
                if (!bank_rst_n) begin
                    list_valid[link] <= 1'b0;
                    head_full[link] <= 1'b0;
                    ready_q[link] <= 1'b0;
                end else begin
                    if (appended) begin
                        list_tail[link] <= offer_tag[5:0];
                    end
                    if (appended && (!list_valid[link] || emptied)) begin
                        list_valid[link] <= 1'b1;
                        list_head[link] <= offer_tag[5:0];
                        head_full[link] <= 1'b0;
                    end else if (emptied) begin
                        list_valid[link] <= 1'b0;
                        head_full[link] <= 1'b0;
                    end else if (popped) begin
                        list_head[link] <= free_next;
                        head_full[link] <= (|(free_next_select & full)) || next_filling;
                        head_length[link] <= next_filling ? fill_count : free_next_length;
                    end else if (head_filled) begin
                        head_full[link] <= 1'b1;
                        head_length[link] <= fill_count;
                    end
                    ready_q[link] <= list_valid[link] && (head_full[link] || head_filled) && !picked_last && !popped;
                end
            end

            assign completion_ready[link] = ready_q[link];
            assign completion_length[3*link +: 3] = head_length[link];
        end
    endgenerate

endmodule
