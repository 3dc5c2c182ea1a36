// Crossbar allocator
module monsoon_noc_alloc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  req_valid,
    input  wire [23:0] req_dest,
    input  wire [23:0] req_len,
    output reg  [7:0]  gnt_valid,
    output reg  [23:0] gnt_dest,
    output reg  [7:0]  start_valid,
    output reg  [23:0] start_src,
    output reg  [23:0] start_len
);

    // Matrices are indexed [8*source + destination] unless named by destination
    wire [63:0]  head_valid;
    wire [191:0] head_length;
    wire [63:0]  head_single;
    wire [63:0]  request;
    wire [63:0]  pick;
    wire [63:0]  choice;
    wire [63:0]  choice_by_dest;
    wire [63:0]  grant_by_dest;
    wire [63:0]  grant;
    wire [7:0]   source_free;
    wire [7:0]   dest_free;
    reg  [63:0]  granted;
    reg  [23:0]  gnt_len;
    reg  [23:0]  source_left;
    reg  [23:0]  dest_left;
    reg  [7:0]   gnt_single;
    reg  [7:0]   start_single;
    reg  [7:0]   source_ending;
    reg  [7:0]   dest_ending;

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

    genvar s;
    genvar d;

    // Queues and requests
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_source
            for (d = 0; d < 8; d = d + 1) begin : g_dest
                monsoon_noc_queue u_queue (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .push(req_valid[s] && req_dest[3*s +: 3] == d),
                    .push_length(req_len[3*s +: 3]),
                    .pop(granted[8*s + d]),
                    .granting(grant[8*s + d]),
                    .head_valid(head_valid[8*s + d]),
                    .head_length(head_length[3*(8*s + d) +: 3])
                );

                assign head_single[8*s + d] = head_length[3*(8*s + d) +: 3] == 3'd1;
                assign request[8*s + d] = head_valid[8*s + d] && dest_free[d];
                assign choice[8*s + d] = pick[8*s + d] && source_free[s];
                assign choice_by_dest[8*d + s] = choice[8*s + d];
                assign grant[8*s + d] = grant_by_dest[8*d + s];
            end
        end
    endgenerate

    // Free for a grant in the next cycle
    // A path granted in this cycle is free next cycle only for a one-word packet. The length
    // tests are registered flags, so that only a select stands before the arbiters.
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_free
            assign source_free[s] = gnt_valid[s] ? gnt_single[s] : source_ending[s];
            assign dest_free[s] = start_valid[s] ? start_single[s] : dest_ending[s];
        end
    endgenerate

    // Input arbiters
    // A source that is not free drops its pick after arbitration, which keeps the free
    // test off the front of the allocation loop.
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_input
            monsoon_noc_arbiter u_arbiter (
                .clk(clk),
                .rst_n(rst_n),
                .request(request[8*s +: 8]),
                .advance(|grant[8*s +: 8]),
                .grant(pick[8*s +: 8])
            );
        end
    endgenerate

    // Output arbiters
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_output
            monsoon_noc_arbiter u_arbiter (
                .clk(clk),
                .rst_n(rst_n),
                .request(choice_by_dest[8*d +: 8]),
                .advance(|choice_by_dest[8*d +: 8]),
                .grant(grant_by_dest[8*d +: 8])
            );
        end
    endgenerate

    // Grants by source
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_source_grant
            reg [2:0] length;
            reg       single;
            integer k;

            always @* begin
                length = 3'd0;
                single = 1'b0;
                for (k = 0; k < 8; k = k + 1) begin
                    length = length | ({3{grant[8*s + k]}} & head_length[3*(8*s + k) +: 3]);
                    single = single | (grant[8*s + k] & head_single[8*s + k]);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    gnt_valid[s] <= 1'b0;
                    source_left[3*s +: 3] <= 3'd0;
                    source_ending[s] <= 1'b1;
                end else begin
                    gnt_valid[s] <= |grant[8*s +: 8];
                    if (gnt_valid[s]) begin
                        source_left[3*s +: 3] <= gnt_len[3*s +: 3] - 3'd1;
                        source_ending[s] <= gnt_len[3*s +: 3] <= 3'd2;
                    end else begin
                        if (source_left[3*s +: 3] != 3'd0) begin
                            source_left[3*s +: 3] <= source_left[3*s +: 3] - 3'd1;
                        end
                        source_ending[s] <= source_left[3*s +: 3] <= 3'd2;
                    end
                end
                gnt_dest[3*s +: 3] <= encode(grant[8*s +: 8]);
                gnt_len[3*s +: 3] <= length;
                gnt_single[s] <= single;
            end
        end
    endgenerate

    // Grants by destination
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dest_grant
            reg [2:0] length;
            reg       single;
            integer k;

            always @* begin
                length = 3'd0;
                single = 1'b0;
                for (k = 0; k < 8; k = k + 1) begin
                    length = length | ({3{grant_by_dest[8*d + k]}} & head_length[3*(8*k + d) +: 3]);
                    single = single | (grant_by_dest[8*d + k] & head_single[8*k + d]);
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    start_valid[d] <= 1'b0;
                    dest_left[3*d +: 3] <= 3'd0;
                    dest_ending[d] <= 1'b1;
                end else begin
                    start_valid[d] <= |grant_by_dest[8*d +: 8];
                    if (start_valid[d]) begin
                        dest_left[3*d +: 3] <= start_len[3*d +: 3] - 3'd1;
                        dest_ending[d] <= start_len[3*d +: 3] <= 3'd2;
                    end else begin
                        if (dest_left[3*d +: 3] != 3'd0) begin
                            dest_left[3*d +: 3] <= dest_left[3*d +: 3] - 3'd1;
                        end
                        dest_ending[d] <= dest_left[3*d +: 3] <= 3'd2;
                    end
                end
                start_src[3*d +: 3] <= encode(grant_by_dest[8*d +: 8]);
                start_len[3*d +: 3] <= length;
                start_single[d] <= single;
            end
        end
    endgenerate

    // Pop the granted heads next cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            granted <= 64'd0;
        end else begin
            granted <= grant;
        end
    end

endmodule
