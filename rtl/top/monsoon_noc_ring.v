// Top ring stop
module monsoon_noc_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] ring_in,
    output wire [31:0] ring_out,
    input  wire        command_valid,
    input  wire [30:0] command_flit,
    output wire        command_taken,
    input  wire        token_valid,
    input  wire [6:0]  token_slot,
    output wire        token_taken,
    output reg         report_barrier,
    output reg         report_taken,
    output reg         report_error,
    output reg  [7:0]  report_fields,
    output reg  [3:0]  report_low
);

    localparam EMPTY = 3'd0;
    localparam CREDIT = 3'd1;
    localparam BARRIER = 3'd4;
    localparam TAKEN = 3'd5;
    localparam ERROR = 3'd6;
    localparam RESERVED = 3'd7;

    wire [2:0]  kind;
    wire        for_top;
    wire        free_flit;
    wire        credit_flit;
    wire [3:0]  slot_empty;
    wire [3:0]  slot_fill;
    wire        slot_free;
    wire [30:0] filled_credit;
    reg  [30:0] next_flit;
    reg  [30:0] ring_flit;

    assign kind = ring_in[31:29];
    assign for_top = kind == BARRIER || kind == TAKEN || kind == ERROR;
    assign free_flit = kind == EMPTY || kind == RESERVED || for_top;
    assign credit_flit = kind == CREDIT;

    // Empty token slots of a passing credit flit
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_slot
            assign slot_empty[j] = ring_in[7*j+5 -: 3] == ring_in[7*j+2 -: 3];
            assign filled_credit[7*j +: 7] = slot_fill[j] ? token_slot : ring_in[7*j +: 7];
        end
    endgenerate

    assign slot_fill[0] = slot_empty[0];
    assign slot_fill[1] = slot_empty[1] && !slot_empty[0];
    assign slot_fill[2] = slot_empty[2] && slot_empty[1:0] == 2'b00;
    assign slot_fill[3] = slot_empty[3] && slot_empty[2:0] == 3'b000;
    assign slot_free = |slot_empty;
    assign filled_credit[30:28] = ring_in[30:28];

    // Insert into free capacity, commands first
    assign command_taken = command_valid && free_flit;
    assign token_taken = token_valid && ((free_flit && !command_valid) || (credit_flit && slot_free));

    always @* begin
        if (free_flit) begin
            if (command_valid) begin
                next_flit = command_flit;
            end else if (token_valid) begin
                next_flit = {2'b01, 22'd0, token_slot};
            end else begin
                next_flit = 31'd0;
            end
        end else if (credit_flit && token_valid) begin
            next_flit = filled_credit;
        end else begin
            next_flit = ring_in[30:0];
        end
    end

    // Ring register
    // Flits of types 4 to 7 all end here, so bit 31 leaves as 0 and needs no register.
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_flit <= 31'd0;
        end else begin
            ring_flit <= next_flit;
        end
    end

    assign ring_out = {1'b0, ring_flit};

    // Flits for the engine
    always @(posedge clk) begin
        if (!rst_n) begin
            report_barrier <= 1'b0;
            report_taken <= 1'b0;
            report_error <= 1'b0;
        end else begin
            report_barrier <= kind == BARRIER;
            report_taken <= kind == TAKEN;
            report_error <= kind == ERROR;
        end
        report_fields <= ring_in[28:21];
        report_low <= ring_in[3:0];
    end

endmodule
