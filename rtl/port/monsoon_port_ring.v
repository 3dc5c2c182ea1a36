// Ring stop
module monsoon_port_ring (
    input  wire        clk_half,
    input  wire        clk_core,
    input  wire        logic_rst_n,
    input  wire        bank_rst_n,
    input  wire [2:0]  port_id,

    input  wire [31:0] ring_in,
    output wire [31:0] ring_out,

    input  wire [7:0]  barrier_raised,
    input  wire [31:0] barrier_group,
    output wire [7:0]  barrier_served,
    input  wire [7:0]  command_done,
    input  wire [23:0] token_raised,
    input  wire [15:0] excess_raised,
    input  wire [15:0] overflow_raised,
    output wire [31:0] ring_tokens,

    output wire        command_valid,
    output wire [2:0]  command_link,
    output wire [5:0]  command_dest,
    output wire [3:0]  command_group,
    output wire [7:0]  command_length,
    output wire [23:0] command_address
);

    localparam [2:0] FLIT_EMPTY = 3'd0;
    localparam [2:0] FLIT_CREDIT = 3'd1;
    localparam [2:0] FLIT_COMMAND_A = 3'd2;
    localparam [2:0] FLIT_COMMAND_B = 3'd3;
    localparam [2:0] FLIT_BARRIER = 3'd4;
    localparam [2:0] FLIT_TAKEN = 3'd5;
    localparam [2:0] FLIT_ERROR = 3'd6;

    integer index;
    genvar slot;
    genvar port;

    // Stretch the bank reset to two core cycles, so that a half-rate edge always sees it.
    reg bank_rst_hold_n;

    always @(posedge clk_core) begin
        bank_rst_hold_n <= bank_rst_n;
    end

    wire bank_reset = !(bank_rst_n && bank_rst_hold_n);

    // Copy the core-side events
    reg [7:0]  barrier_seen;
    reg [31:0] group_seen;
    reg [7:0]  done_seen;
    reg [23:0] token_seen;
    reg [15:0] excess_seen;
    reg [15:0] overflow_seen;

    always @(posedge clk_half) begin
        if (!logic_rst_n) begin
            barrier_seen <= 8'h00;
            done_seen <= 8'h00;
            token_seen <= 24'd0;
            excess_seen <= 16'd0;
            overflow_seen <= 16'd0;
        end else begin
            barrier_seen <= barrier_raised;
            done_seen <= command_done;
            token_seen <= token_raised;
            excess_seen <= excess_raised;
            overflow_seen <= overflow_raised;
        end
        group_seen <= barrier_group;
    end

    // Served state
    reg [7:0]  served;
    reg        done_served;
    reg [2:0]  token_sent [0:7];
    reg [1:0]  excess_sent [0:7];
    reg [1:0]  overflow_sent [0:7];
    reg [3:0]  token_received [0:7];
    reg        taken_pending;
    reg        taken_dropped;
    reg        first_half;
    reg        held;
    reg [2:0]  link_q;
    reg [5:0]  dest_q;
    reg [3:0]  group_q;
    reg [7:0]  length_q;
    reg [23:0] address_q;
    reg [31:0] flit_q;

    // Take out what is addressed here
    wire [2:0] flit_type = ring_in[31:29];
    wire       for_this_port = ring_in[28:26] == port_id;
    wire       command_a = (flit_type == FLIT_COMMAND_A) && for_this_port;
    wire       command_b = (flit_type == FLIT_COMMAND_B) && for_this_port;
    wire       credit_in = flit_type == FLIT_CREDIT;
    wire [3:0] slot_mine;
    wire [3:0] slot_free;
    wire [27:0] slots_left;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            wire [6:0] value = ring_in[7*slot +: 7];

            assign slot_mine[slot] = credit_in && (value[5:3] == port_id) && (value[5:3] != value[2:0]);
            assign slots_left[7*slot +: 7] = slot_mine[slot] ? 7'd0 : value;
            assign slot_free[slot] = slots_left[7*slot+5 -: 3] == slots_left[7*slot+2 -: 3];
        end
    endgenerate

    wire credit_kept = credit_in && !(&slot_free);
    wire passing = (flit_type != FLIT_EMPTY) && (flit_type != 3'd7) && !command_a && !command_b
                   && !(credit_in && !credit_kept);

    // Count arriving tokens
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_received
            reg [3:0] arrived;

            always @(*) begin
                arrived = 4'd0;
                for (index = 0; index < 4; index = index + 1) begin
                    if (slot_mine[index] && (ring_in[7*index +: 3] == port)) begin
                        arrived = arrived + (ring_in[7*index+6] ? 4'd2 : 4'd1);
                    end
                end
            end

            always @(posedge clk_half) begin
                if (!logic_rst_n) begin
                    token_received[port] <= 4'd0;
                end else begin
                    token_received[port] <= token_received[port] + arrived;
                end
            end

            assign ring_tokens[4*port +: 4] = token_received[port];
        end
    endgenerate

    // Choose what to put in
    wire [7:0]  barrier_pending = barrier_seen ^ served;
    wire [15:0] error_pending;
    wire [7:0]  owed_any;
    wire [2:0]  owed [0:7];

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_pending
            assign error_pending[port] = excess_seen[2*port +: 2] != excess_sent[port];
            assign error_pending[8 + port] = overflow_seen[2*port +: 2] != overflow_sent[port];
            assign owed[port] = token_seen[3*port +: 3] - token_sent[port];
            assign owed_any[port] = owed[port] != 3'd0;
        end
    endgenerate

    reg [2:0] barrier_link;
    reg [3:0] error_index;
    reg [2:0] token_port;

    always @(*) begin
        barrier_link = 3'd0;
        error_index = 4'd0;
        token_port = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (barrier_pending[index]) barrier_link = index[2:0];
            if (owed_any[index]) token_port = index[2:0];
        end
        for (index = 15; index >= 0; index = index - 1) begin
            if (error_pending[index]) error_index = index[3:0];
        end
    end

    wire       two_tokens = owed[token_port][2:1] != 2'd0;
    wire [6:0] token_slot = {two_tokens, token_port, port_id};
    wire [3:0] barrier_value = group_seen[4*barrier_link +: 4];

    wire insert_taken = !passing && taken_pending;
    wire insert_barrier = !passing && !taken_pending && (|barrier_pending);
    wire insert_error = !passing && !taken_pending && !(|barrier_pending) && (|error_pending);
    wire insert_credit = !passing && !taken_pending && !(|barrier_pending) && !(|error_pending) && (|owed_any);
    wire add_token = credit_kept && (|owed_any) && (|slot_free);

    // Fill a free token slot
    reg [27:0] slots_filled;
    reg        placed;

    always @(*) begin
        slots_filled = slots_left;
        placed = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if (!placed && slot_free[index]) begin
                slots_filled[7*index +: 7] = token_slot;
                placed = 1'b1;
            end
        end
    end

    reg [31:0] flit_next;

    always @(*) begin
        if (insert_taken) begin
            flit_next = {FLIT_TAKEN, port_id, 25'd0, taken_dropped};
        end else if (insert_barrier) begin
            flit_next = {FLIT_BARRIER, port_id, 22'd0, barrier_value};
        end else if (insert_error) begin
            flit_next = {FLIT_ERROR, port_id, error_index[3] ? 2'd1 : 2'd0, error_index[2:0], 21'd0};
        end else if (insert_credit) begin
            flit_next = {FLIT_CREDIT, 22'd0, token_slot};
        end else if (!passing) begin
            flit_next = 32'd0;
        end else if (credit_in) begin
            flit_next = {FLIT_CREDIT, 1'b0, add_token ? slots_filled : slots_left};
        end else begin
            flit_next = ring_in;
        end
    end

    wire token_used = insert_credit || add_token;

    // Register the flit and the served counts
    always @(posedge clk_half) begin
        if (!logic_rst_n) begin
            flit_q <= 32'd0;
            served <= 8'h00;
            for (index = 0; index < 8; index = index + 1) begin
                token_sent[index] <= 3'd0;
                excess_sent[index] <= 2'd0;
                overflow_sent[index] <= 2'd0;
            end
        end else begin
            flit_q <= flit_next;
            if (insert_barrier) begin
                served[barrier_link] <= ~served[barrier_link];
            end
            if (insert_error) begin
                if (error_index[3]) begin
                    overflow_sent[error_index[2:0]] <= overflow_sent[error_index[2:0]] + 2'd1;
                end else begin
                    excess_sent[error_index[2:0]] <= excess_sent[error_index[2:0]] + 2'd1;
                end
            end
            if (token_used) begin
                token_sent[token_port] <= token_sent[token_port] + (two_tokens ? 3'd2 : 3'd1);
            end
        end
    end

    // Hold the port command
    wire done_parity = ^done_seen;
    wire done_new = done_parity != done_served;

    always @(posedge clk_half) begin
        if (!logic_rst_n) begin
            done_served <= 1'b0;
            taken_pending <= 1'b0;
            taken_dropped <= 1'b0;
            first_half <= 1'b0;
            held <= 1'b0;
        end else begin
            if (insert_taken) begin
                taken_pending <= 1'b0;
            end
            if (done_new) begin
                done_served <= done_parity;
            end
            if (command_a) begin
                first_half <= 1'b1;
                link_q <= ring_in[25:23];
                dest_q <= ring_in[22:17];
                group_q <= ring_in[16:13];
                length_q <= ring_in[12:5];
            end else if (command_b) begin
                first_half <= 1'b0;
                address_q <= ring_in[23:0];
            end else if (bank_reset) begin
                first_half <= 1'b0;
            end
            if (command_b) begin
                if (first_half && !bank_reset) begin
                    held <= 1'b1;
                end else begin
                    taken_pending <= 1'b1;
                    taken_dropped <= 1'b1;
                end
            end else if (held && done_new) begin
                held <= 1'b0;
                taken_pending <= 1'b1;
                taken_dropped <= 1'b0;
            end else if (held && bank_reset) begin
                held <= 1'b0;
                taken_pending <= 1'b1;
                taken_dropped <= 1'b1;
            end
        end
    end

    assign ring_out = flit_q;
    assign barrier_served = served;
    assign command_valid = held;
    assign command_link = link_q;
    assign command_dest = dest_q;
    assign command_group = group_q;
    assign command_length = length_q;
    assign command_address = address_q;

endmodule
