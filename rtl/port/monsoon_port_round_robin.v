// Round-robin arbiter
module monsoon_port_round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    reg [WIDTH-1:0] above_last;

    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_grant;
    wire [WIDTH-1:0] plain_grant;
    wire [WIDTH-1:0] masked_lower;
    wire [WIDTH-1:0] plain_lower;
    wire [WIDTH-1:0] grant_lower;
    wire             use_masked;

    assign masked_request = request & above_last;
    assign use_masked = |masked_request;

    // Find the lowest requests
    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : g_lower
            if (index == 0) begin : g_first
                assign masked_lower[index] = 1'b0;
                assign plain_lower[index] = 1'b0;
                assign grant_lower[index] = 1'b0;
            end else begin : g_rest
                assign masked_lower[index] = |masked_request[index-1:0];
                assign plain_lower[index] = |request[index-1:0];
                assign grant_lower[index] = |grant[index-1:0];
            end
        end
    endgenerate

    assign masked_grant = masked_request & ~masked_lower;
    assign plain_grant = request & ~plain_lower;
    assign grant = use_masked ? masked_grant : plain_grant;

    // Move the pointer past the grant
    always @(posedge clk) begin
        if (!rst_n) begin
            above_last <= {WIDTH{1'b1}};
        end else if (advance && (|request)) begin
            above_last <= grant_lower;
        end
    end

endmodule
