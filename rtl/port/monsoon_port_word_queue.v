// Two-word queue with gated entries
module monsoon_port_word_queue #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             pop,
    input  wire             push,
    input  wire             push_slot,
    input  wire [WIDTH-1:0] push_data,
    output wire [WIDTH-1:0] head_data
);

    reg  [WIDTH-1:0] head;
    reg  [WIDTH-1:0] second;
    wire             push_head;
    wire             head_clk;
    wire             second_clk;

    // Gate the clock of each entry
    // An entry loads only on a pop or on a push into its slot, and a gate in place of a hold
    // multiplexer on every bit saves the area of both.
    assign push_head = push && !push_slot;

    monsoon_clock_gate u_head_gate (
        .clk(clk),
        .enable(pop || push_head),
        .scan_en(scan_en),
        .gated_clk(head_clk)
    );

    monsoon_clock_gate u_second_gate (
        .clk(clk),
        .enable(push && push_slot),
        .scan_en(scan_en),
        .gated_clk(second_clk)
    );

    always @(posedge head_clk) begin
        head <= push_head ? push_data : second;
    end

    always @(posedge second_clk) begin
        second <= push_data;
    end

    assign head_data = head;

endmodule
