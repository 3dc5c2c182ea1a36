// Granted packet tracking
module monsoon_noc_grant (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  grant,
    input  wire [23:0] head_length,
    input  wire [7:0]  head_single,
    output reg         valid,
    output reg  [2:0]  index,
    output reg  [2:0]  length,
    output reg         single,
    output reg         ending
);

    reg [2:0] left;
    reg [2:0] granted_length;
    reg       granted_single;
    integer   k;

    function [2:0] encode;
        input [7:0] onehot;
        integer bit_index;
        begin
            encode = 3'd0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                encode = encode | ({3{onehot[bit_index]}} & bit_index[2:0]);
            end
        end
    endfunction

    // Take the granted head's length
    always @* begin
        granted_length = 3'd0;
        granted_single = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
            granted_length = granted_length | ({3{grant[k]}} & head_length[3*k +: 3]);
            granted_single = granted_single | (grant[k] & head_single[k]);
        end
    end

    // Count down the words of the granted packet
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            left <= 3'd0;
            ending <= 1'b1;
        end else begin
            valid <= |grant;
            if (valid) begin
                left <= length - 3'd1;
                ending <= length <= 3'd2;
            end else begin
                if (left != 3'd0) begin
                    left <= left - 3'd1;
                end
                ending <= left <= 3'd2;
            end
        end
        index <= encode(grant);
        length <= granted_length;
        single <= granted_single;
    end

endmodule
