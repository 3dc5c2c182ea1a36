// Round-robin arbiter
module monsoon_noc_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    input  wire       advance,
    output wire [7:0] grant
);

    reg  [7:1] after_last;
    reg  [7:0] masked_below;
    reg  [7:0] plain_below;
    wire [7:0] masked;
    wire       use_masked;
    integer    i;

    // Prefer requesters after the last winner
    assign masked = request & {after_last, 1'b0};
    assign use_masked = |masked;

    // Lowest request of each set
    // Each bit is its own OR of the bits below it, so synthesis builds shallow trees, not a chain.
    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            masked_below[i] = |(masked & ~(8'hff << i));
            plain_below[i] = |(request & ~(8'hff << i));
        end
    end

    assign grant = use_masked ? (masked & ~masked_below) : (request & ~plain_below);

    // Move the priority past the winner
    // The requests below a bit are set exactly when the winner lies below it, so the new
    // pointer is ready with the grant and only the advance comes late.
    always @(posedge clk) begin
        if (!rst_n) begin
            after_last <= 7'h00;
        end else if (advance) begin
            after_last <= use_masked ? masked_below[7:1] : plain_below[7:1];
        end
    end

endmodule
