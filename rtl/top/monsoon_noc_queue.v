// Offered packet queue
module monsoon_noc_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       push,
    input  wire [2:0] push_length,
    input  wire       pop,
    input  wire       granting,
    output wire       head_valid,
    output wire [2:0] head_length
);

    wire        gated_clk;
    wire [3:0]  kept_filled;
    wire [11:0] kept_lengths;
    wire [3:0]  write_slot;
    wire [3:0]  next_filled;
    reg  [3:0]  filled;
    reg  [11:0] lengths;
    reg         head_ready;
    integer     i;

    // Clock only on a change
    monsoon_clock_gate u_gate (
        .clk(clk),
        .enable(push || pop || !rst_n),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    // Shift out the granted head
    assign kept_filled = pop ? {1'b0, filled[3:1]} : filled;
    assign kept_lengths = pop ? {lengths[11:9], lengths[11:3]} : lengths;

    // Write into the first free entry
    assign write_slot = push ? (~kept_filled & {kept_filled[2:0], 1'b1}) : 4'b0000;

    assign next_filled = kept_filled | write_slot;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            filled <= 4'b0000;
        end else begin
            filled <= next_filled;
        end
    end

    // Register the head as it will stand after the grant of this cycle is popped
    // The pop follows a grant by one cycle, so this keeps the pop off the front of the allocator.
    always @(posedge clk) begin
        if (!rst_n) begin
            head_ready <= 1'b0;
        end else begin
            head_ready <= granting ? next_filled[1] : next_filled[0];
        end
    end

    always @(posedge gated_clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            lengths[3*i +: 3] <= write_slot[i] ? push_length : kept_lengths[3*i +: 3];
        end
    end

    // Head after this cycle's pop
    assign head_valid = head_ready;
    assign head_length = kept_lengths[2:0];

endmodule
