// Port dividers and resets
module monsoon_port_clocks (
    input  wire       clk_core,
    input  wire       scan_mode,
    input  wire       sync_div_rst_n,
    input  wire       sync_rst_n,
    input  wire       sync_bank_rst_n,
    output wire       clk_half_o,
    output wire       clk_bank_o,
    output wire [1:0] phase,
    output wire       logic_rst_n,
    output wire       bank_rst_n
);

    reg       divider_rst_n;
    reg       half_divider;
    reg [1:0] phase_count;
    reg       bank_divider;
    reg       logic_rst_q;
    reg       bank_rst_q;

    wire half_clock;
    wire bank_clock;

    // Register the resets
    // The bank-path reset also follows the logic reset, so bank-path registers need one reset only.
    always @(posedge clk_core) begin
        divider_rst_n <= sync_div_rst_n;
        logic_rst_q <= sync_rst_n;
        bank_rst_q <= sync_rst_n & sync_bank_rst_n;
    end

    // Divide by two and four
    // The count rests at 3 in reset, so both clocks rise on the first edge after it and that cycle reads phase 0.
    always @(posedge clk_core) begin
        if (!divider_rst_n) begin
            half_divider <= 1'b0;
            phase_count <= 2'd3;
            bank_divider <= 1'b0;
        end else begin
            half_divider <= ~half_divider;
            phase_count <= phase_count + 2'd1;
            bank_divider <= ~(phase_count[1] ^ phase_count[0]);
        end
    end

    // Buffer the divided clocks
    monsoon_clock_buffer u_half_buffer (
        .clk_in(half_divider),
        .clk_out(half_clock)
    );

    monsoon_clock_buffer u_bank_buffer (
        .clk_in(bank_divider),
        .clk_out(bank_clock)
    );

    // Bypass the dividers in scan
    monsoon_clock_mux u_half_mux (
        .clk_a(half_clock),
        .clk_b(clk_core),
        .select_b(scan_mode),
        .clk_out(clk_half_o)
    );

    monsoon_clock_mux u_bank_mux (
        .clk_a(bank_clock),
        .clk_b(clk_core),
        .select_b(scan_mode),
        .clk_out(clk_bank_o)
    );

    assign phase = phase_count;
    assign logic_rst_n = logic_rst_q;
    assign bank_rst_n = bank_rst_q;

endmodule
