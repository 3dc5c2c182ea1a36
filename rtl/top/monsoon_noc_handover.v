// Flag handover to clk_half
module monsoon_noc_handover (
    input  wire clk,
    input  wire rst_n,
    input  wire phase_odd,
    input  wire event_seen,
    output reg  flag
);

    reg collected;

    // Collect events and pass them on at the end of an even-phase cycle
    // The flag then changes only on edges that begin phase 1 or 3, never on a clk_half
    // edge, so simulation and hardware agree on the cycle that clk_half samples it.
    always @(posedge clk) begin
        if (!rst_n) begin
            collected <= 1'b0;
            flag <= 1'b0;
        end else if (!phase_odd) begin
            collected <= 1'b0;
            flag <= collected || event_seen;
        end else begin
            collected <= collected || event_seen;
        end
    end

endmodule
