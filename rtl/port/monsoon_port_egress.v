// Egress buffer and transmit scheduling
module monsoon_port_egress (
    input  wire         clk,
    input  wire         logic_rst_n,
    input  wire         bank_rst_n,
    input  wire         scan_en,
    input  wire [2:0]   port_id,

    input  wire         arrival_valid,
    input  wire         arrival_first,
    input  wire         arrival_last,
    input  wire [2:0]   arrival_src,
    input  wire [63:0]  arrival_data,

    output wire [15:0]  overflow_raised,
    output wire [23:0]  token_raised,
    output wire         self_token,

    input  wire [15:0]  tx_occupancy,
    output wire [7:0]   tx_write_valid,
    output wire [63:0]  tx_write_data,
    output wire         tx_write_first,
    output wire         tx_write_last,
    output wire         tx_write_command,
    output wire         tx_write_buffered,

    input  wire [7:0]   completion_ready,
    input  wire [23:0]  completion_length,
    output wire         issue_valid,
    output wire [2:0]   issue_link,
    output wire [7:0]   issue_grant,
    output wire [4:0]   issue_stage,
    output wire         issue_last,
    input  wire [63:0]  issue_data,

    input  wire         command_valid,
    input  wire [2:0]   command_link,
    input  wire [5:0]   command_dest,
    input  wire [3:0]   command_group,
    input  wire [7:0]   command_length,
    input  wire [23:0]  command_address
);

    localparam [2:0] MODE_IDLE = 3'd0;
    localparam [2:0] MODE_EGRESS = 3'd1;
    localparam [2:0] MODE_COMPLETION = 3'd2;
    localparam [2:0] MODE_COMMAND = 3'd3;

    localparam [1:0] SOURCE_EGRESS = 2'd0;
    localparam [1:0] SOURCE_COMPLETION = 2'd1;
    localparam [1:0] SOURCE_COMMAND = 2'd2;

    integer index;
    genvar link;
    genvar share;
    genvar entry;

    // Check each arriving packet against its share
    reg [4:0]   share_count [0:7];
    reg [1:0]   overflow_count [0:7];
    reg         packet_accept;
    reg [2:0]   packet_link;

    wire [2:0] length_field = arrival_data[5:3];
    wire [4:0] arrival_words = length_field[2] ? 5'd5 : {2'b00, length_field} + 5'd1;
    wire       fits = share_count[arrival_src] + arrival_words <= 5'd16;
    wire       header = arrival_valid && arrival_first;
    wire       arrival_accept = arrival_first ? fits : packet_accept;

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            packet_accept <= 1'b0;
        end else if (header) begin
            packet_accept <= fits;
            packet_link <= arrival_data[8:6];
        end
    end

    // Place each word in the cycle that it arrives
    wire        place_valid = arrival_valid && arrival_accept && logic_rst_n;
    wire        place_last = arrival_last;
    wire [2:0]  place_share = arrival_src;
    wire [2:0]  place_link = arrival_first ? arrival_data[8:6] : packet_link;
    wire [63:0] place_data = arrival_data;

    // Place words and link them per tx link
    reg [127:0] free_mask;
    reg [7:0]   queue_count [0:7];
    reg [6:0]   queue_head [0:7];
    reg         queue_head_last [0:7];
    reg [6:0]   queue_tail [0:7];
    reg         write_valid;
    reg [6:0]   write_address;
    reg [63:0]  write_data;
    reg         write_linked;
    reg         write_last;
    reg [6:0]   write_prev_tail;
    wire [7:0]  next_word [0:127];

    wire [15:0] share_free = free_mask[16*place_share +: 16];
    reg  [3:0]  slot;

    always @(*) begin
        slot = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (share_free[index]) begin
                slot = index[3:0];
            end
        end
    end

    wire [6:0] place_address = {place_share, slot};

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= place_valid;
        end
        write_address <= place_address;
        write_data <= place_data;
        write_last <= place_last;
        write_linked <= queue_count[place_link] != 8'd0;
        write_prev_tail <= queue_tail[place_link];
    end

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_next
            wire       gated_clk;
            reg  [7:0] value;

            monsoon_clock_gate u_gate (
                .clk(clk),
                .enable(write_valid && write_linked && (write_prev_tail == entry)),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= {write_last, write_address};
            end

            assign next_word[entry] = value;
        end
    endgenerate

    // Read port and its pipeline
    reg         read_valid;
    reg [2:0]   read_link;
    reg [1:0]   read_source;
    reg [6:0]   read_address;
    reg [2:0]   read_stage;
    reg         read_first;
    reg         read_last;
    reg         read_follow;
    reg         data_valid;
    reg [2:0]   data_link;
    reg [1:0]   data_source;
    reg [2:0]   data_stage;
    reg         data_first;
    reg         data_last;
    wire [63:0] buffer_data;

    monsoon_regfile_128x64 u_buffer (
        .clk(clk),
        .read_enable(read_valid && (read_source == SOURCE_EGRESS)),
        .read_address(read_address),
        .read_data(buffer_data),
        .write_enable(write_valid),
        .write_address(write_address),
        .write_data(write_data)
    );

    // Choose tx sources at packet boundaries
    reg [2:0] mode [0:7];
    reg [1:0] last_source [0:7];
    reg [2:0] stage [0:7];
    reg [1:0] in_flight [0:7];
    reg       command_issued;
    reg [7:0] read_last_word;

    wire [7:0] request;
    wire [7:0] grant;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            wire       has_egress = queue_count[link] != 8'd0;
            wire       blocked = read_valid && (read_source == SOURCE_EGRESS) && (read_link == link);
            wire       has_completion = completion_ready[link];
            wire       has_command = command_valid && !command_issued && (command_link == link);
            wire [2:0] filled = {1'b0, tx_occupancy[2*link +: 2]} + {1'b0, in_flight[link]};
            wire       room = filled < 3'd2;
            wire       granted = grant[link];
            wire       finishing = granted && (
                           ((mode[link] == MODE_EGRESS) && queue_head_last[link])
                           || ((mode[link] != MODE_EGRESS) && (stage[link] == 3'd0)));
            wire       landing = data_valid && (data_link == link);
            reg  [1:0] choice;
            reg        choose;

            assign request[link] = ((mode[link] == MODE_EGRESS) && has_egress && !blocked && room)
                || ((mode[link] == MODE_COMPLETION || mode[link] == MODE_COMMAND) && room);

            // Rotate among the three sources
            always @(*) begin
                choose = 1'b1;
                choice = SOURCE_EGRESS;
                case (last_source[link])
                    SOURCE_EGRESS: begin
                        if (has_completion) choice = SOURCE_COMPLETION;
                        else if (has_command) choice = SOURCE_COMMAND;
                        else if (has_egress) choice = SOURCE_EGRESS;
                        else choose = 1'b0;
                    end
                    SOURCE_COMPLETION: begin
                        if (has_command) choice = SOURCE_COMMAND;
                        else if (has_egress) choice = SOURCE_EGRESS;
                        else if (has_completion) choice = SOURCE_COMPLETION;
                        else choose = 1'b0;
                    end
                    default: begin
                        if (has_egress) choice = SOURCE_EGRESS;
                        else if (has_completion) choice = SOURCE_COMPLETION;
                        else if (has_command) choice = SOURCE_COMMAND;
                        else choose = 1'b0;
                    end
                endcase
            end

            // Keep reading an egress packet through the bank reset
            // The tx link drops the words of a packet cut on its pins and keeps the rest, so
            // the buffer's packets stay whole. Completions and commands end at the reset.
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    mode[link] <= MODE_IDLE;
                    last_source[link] <= SOURCE_EGRESS;
                end else if (!bank_rst_n) begin
                    if ((mode[link] != MODE_EGRESS) || finishing) begin
                        mode[link] <= MODE_IDLE;
                    end
                end else if (mode[link] == MODE_IDLE) begin
                    if (choose) begin
                        last_source[link] <= choice;
                        case (choice)
                            SOURCE_COMPLETION: mode[link] <= MODE_COMPLETION;
                            SOURCE_COMMAND: mode[link] <= MODE_COMMAND;
                            default: mode[link] <= MODE_EGRESS;
                        endcase
                    end
                end else if (finishing) begin
                    mode[link] <= MODE_IDLE;
                end
            end

            // Count packet words down
            always @(posedge clk) begin
                if (mode[link] == MODE_IDLE) begin
                    stage[link] <= (choice == SOURCE_COMMAND) ? 3'd1 : completion_length[3*link +: 3];
                end else if (granted) begin
                    stage[link] <= stage[link] - 3'd1;
                end
            end

            // Count words on their way to the tx buffer
            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    in_flight[link] <= 2'd0;
                end else begin
                    in_flight[link] <= in_flight[link] + {1'b0, granted} - {1'b0, landing};
                end
            end
        end
    endgenerate

    monsoon_port_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(logic_rst_n),
        .request(request),
        .advance(1'b1),
        .grant(grant)
    );

    // Describe the granted word
    wire [2:0] granted_link = {|(grant & 8'hf0), |(grant & 8'hcc), |(grant & 8'haa)};
    wire       granted_any = |grant;
    wire [2:0] granted_mode = mode[granted_link];
    wire [2:0] granted_stage = stage[granted_link];
    wire       granted_egress = granted_mode == MODE_EGRESS;
    wire [1:0] granted_source = granted_egress ? SOURCE_EGRESS
                              : (granted_mode == MODE_COMPLETION) ? SOURCE_COMPLETION : SOURCE_COMMAND;
    wire       granted_last = granted_egress ? queue_head_last[granted_link] : (granted_stage == 3'd0);
    wire       granted_first = granted_egress ? (read_last_word[granted_link])
                             : (granted_stage == ((granted_mode == MODE_COMMAND) ? 3'd1 : completion_length[3*granted_link +: 3]));

    assign issue_valid = granted_any && (granted_mode == MODE_COMPLETION) && bank_rst_n;
    assign issue_link = granted_link;
    assign issue_last = granted_last;

    // Select the table read straight from the grant
    // The table registers these selects in the grant cycle, so a completion word reaches the tx
    // link as soon as a buffer word does.
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_issue
            assign issue_grant[link] = grant[link] && (mode[link] == MODE_COMPLETION) && bank_rst_n;
        end

        for (entry = 0; entry < 5; entry = entry + 1) begin : g_issue_stage
            wire [7:0] at_stage;

            for (link = 0; link < 8; link = link + 1) begin : g_link
                assign at_stage[link] = stage[link] == entry;
            end

            assign issue_stage[entry] = |(grant & at_stage);
        end
    endgenerate

    // Track egress packet boundaries
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            read_last_word <= 8'hff;
        end else if (granted_any && granted_egress) begin
            read_last_word[granted_link] <= queue_head_last[granted_link];
        end
    end

    always @(posedge clk) begin
        if (!bank_rst_n) begin
            command_issued <= 1'b0;
        end else if (!command_valid) begin
            command_issued <= 1'b0;
        end else if (granted_any && (granted_mode == MODE_COMMAND)) begin
            command_issued <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= granted_any;
        end
        read_link <= granted_link;
        read_source <= granted_source;
        read_address <= queue_head[granted_link];
        read_stage <= granted_stage;
        read_first <= granted_first;
        read_last <= granted_last;
        read_follow <= queue_count[granted_link] > 8'd1;
    end

    // Release slots and owe tokens
    wire [2:0] read_share = read_address[6:4];
    wire       word_left = read_valid && (read_source == SOURCE_EGRESS);
    reg  [2:0] leaving_count [0:7];
    reg  [2:0] token_count [0:7];
    reg        self_token_q;

    generate
        for (share = 0; share < 8; share = share + 1) begin : g_share
            wire leaving = word_left && (read_share == share);
            wire accepted = header && fits && (arrival_src == share);
            wire rejected = header && !fits && (arrival_src == share);
            wire owes = leaving && (leaving_count[share] == 3'd7);

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    share_count[share] <= 5'd0;
                    leaving_count[share] <= 3'd0;
                    token_count[share] <= 3'd0;
                    overflow_count[share] <= 2'd0;
                end else begin
                    share_count[share] <= share_count[share]
                        + (accepted ? arrival_words : 5'd0) - {4'd0, leaving};
                    if (leaving) begin
                        leaving_count[share] <= leaving_count[share] + 3'd1;
                    end
                    if (owes && (port_id != share)) begin
                        token_count[share] <= token_count[share] + 3'd1;
                    end
                    if (rejected) begin
                        overflow_count[share] <= overflow_count[share] + 2'd1;
                    end
                end
            end

            assign token_raised[3*share +: 3] = token_count[share];
            assign overflow_raised[2*share +: 2] = overflow_count[share];
        end
    endgenerate

    always @(posedge clk) begin
        if (!logic_rst_n) begin
            self_token_q <= 1'b0;
        end else begin
            self_token_q <= word_left && (leaving_count[read_share] == 3'd7) && (read_share == port_id);
        end
    end

    assign self_token = self_token_q;

    // Update the free mask, queue heads and tails
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            free_mask <= {128{1'b1}};
        end else begin
            free_mask <= (free_mask & ~(place_valid ? (128'd1 << place_address) : 128'd0))
                | (word_left ? (128'd1 << read_address) : 128'd0);
        end
    end

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_queue
            wire appended = place_valid && (place_link == link);
            wire picked = grant[link] && (mode[link] == MODE_EGRESS);
            wire followed = word_left && read_follow && (read_link == link);

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    queue_count[link] <= 8'd0;
                end else begin
                    queue_count[link] <= queue_count[link] + {7'd0, appended} - {7'd0, picked};
                end
            end

            always @(posedge clk) begin
                if (appended) begin
                    queue_tail[link] <= place_address;
                end
                if (appended && ((queue_count[link] == 8'd0) || ((queue_count[link] == 8'd1) && picked))) begin
                    queue_head[link] <= place_address;
                    queue_head_last[link] <= place_last;
                end else if (followed) begin
                    queue_head[link] <= next_word[read_address][6:0];
                    queue_head_last[link] <= next_word[read_address][7];
                end
            end
        end
    endgenerate

    // Carry the words to the tx links
    always @(posedge clk) begin
        if (!logic_rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= read_valid;
        end
        data_link <= read_link;
        data_source <= read_source;
        data_stage <= read_stage;
        data_first <= read_first;
        data_last <= read_last;
    end

    // Build the command packet
    wire [63:0] command_header = {52'd0, port_id, command_link, 3'd1, 3'd3};
    wire [63:0] command_word = {22'd0, command_group, command_dest, command_length, command_address};

    reg [63:0] outgoing;

    always @(*) begin
        case (data_source)
            SOURCE_COMPLETION: outgoing = issue_data;
            SOURCE_COMMAND: outgoing = (data_stage == 3'd1) ? command_header : command_word;
            default: outgoing = buffer_data;
        endcase
    end

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_write
            assign tx_write_valid[link] = data_valid && (data_link == link);
        end
    endgenerate

    assign tx_write_data = outgoing;
    assign tx_write_first = data_first;
    assign tx_write_last = data_last;
    assign tx_write_command = data_source == SOURCE_COMMAND;
    assign tx_write_buffered = data_source == SOURCE_EGRESS;

endmodule
