// Crossbar stage
module monsoon_noc_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         phase_odd,
    input  wire [7:0]   out_valid,
    input  wire [7:0]   out_last,
    input  wire [511:0] out_data,
    input  wire [7:0]   start_valid,
    input  wire [23:0]  start_src,
    input  wire [23:0]  start_len,
    output reg  [7:0]   in_valid,
    output reg  [7:0]   in_last,
    output reg  [23:0]  in_src,
    output reg  [511:0] in_data,
    output wire         mismatch
);

    wire [7:0] word_error;

    function [2:0] encode;
        input [7:0] onehot;
        integer k;
        begin
            encode = 3'd0;
            for (k = 0; k < 8; k = k + 1) begin
                encode = encode | ({3{onehot[k]}} & k[2:0]);
            end
        end
    endfunction

    genvar d;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dest
            reg        early_valid;
            reg  [2:0] early_src;
            reg  [2:0] early_len;
            reg        late_valid;
            reg  [2:0] late_src;
            reg  [2:0] late_len;
            reg  [7:0] select;
            reg  [2:0] count;
            reg        check_active;
            reg        check_last;
            reg  [63:0] selected_data;
            integer    k;

            // Carry the grant to the cycle its first word leaves the source
            always @(posedge clk) begin
                if (!rst_n) begin
                    early_valid <= 1'b0;
                    late_valid <= 1'b0;
                end else begin
                    early_valid <= start_valid[d];
                    late_valid <= early_valid;
                end
                early_src <= start_src[3*d +: 3];
                early_len <= start_len[3*d +: 3];
                late_src <= early_src;
                late_len <= early_len;
            end

            // Select and word count
            always @(posedge clk) begin
                if (!rst_n) begin
                    select <= 8'h00;
                    count <= 3'd0;
                end else if (late_valid) begin
                    select <= 8'h01 << late_src;
                    count <= late_len;
                end else begin
                    if (count < 3'd2) begin
                        select <= 8'h00;
                    end
                    if (count != 3'd0) begin
                        count <= count - 3'd1;
                    end
                end
            end

            // Source select
            always @* begin
                selected_data = 64'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    selected_data = selected_data | ({64{select[k]}} & out_data[64*k +: 64]);
                end
            end

            // Crossbar register
            always @(posedge clk) begin
                in_data[64*d +: 64] <= selected_data;
                in_valid[d] <= |(select & out_valid);
                in_last[d] <= |(select & out_last);
                in_src[3*d +: 3] <= encode(select);
            end

            // Length check one cycle behind
            always @(posedge clk) begin
                if (!rst_n) begin
                    check_active <= 1'b0;
                end else begin
                    check_active <= |select;
                end
                check_last <= count == 3'd1;
            end

            assign word_error[d] = check_active && (!in_valid[d] || in_last[d] != check_last);
        end
    endgenerate

    // Mismatch flag
    monsoon_noc_handover u_flag (
        .clk(clk),
        .rst_n(rst_n),
        .phase_odd(phase_odd),
        .event_seen(|word_error),
        .flag(mismatch)
    );

endmodule
