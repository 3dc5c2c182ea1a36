// Crossbar allocator
module monsoon_noc_alloc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  req_valid,
    input  wire [23:0] req_dest,
    input  wire [23:0] req_len,
    output wire [7:0]  gnt_valid,
    output wire [23:0] gnt_dest,
    output wire [7:0]  start_valid,
    output wire [23:0] start_src,
    output wire [23:0] start_len
);

    // Matrices are indexed [8*source + destination] unless named by destination
    wire [63:0]  head_valid;
    wire [191:0] head_length;
    wire [63:0]  head_single;
    wire [191:0] head_length_by_dest;
    wire [63:0]  head_single_by_dest;
    wire [63:0]  request;
    wire [63:0]  pick;
    wire [63:0]  choice;
    wire [63:0]  choice_by_dest;
    wire [63:0]  grant_by_dest;
    wire [63:0]  grant;
    wire [7:0]   source_free;
    wire [7:0]   dest_free;
    reg  [63:0]  granted;
    wire [23:0]  gnt_len;
    wire [7:0]   gnt_single;
    wire [7:0]   start_single;
    wire [7:0]   source_ending;
    wire [7:0]   dest_ending;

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
                assign head_length_by_dest[3*(8*d + s) +: 3] = head_length[3*(8*s + d) +: 3];
                assign head_single_by_dest[8*d + s] = head_single[8*s + d];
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
            monsoon_noc_grant u_grant (
                .clk(clk),
                .rst_n(rst_n),
                .grant(grant[8*s +: 8]),
                .head_length(head_length[24*s +: 24]),
                .head_single(head_single[8*s +: 8]),
                .valid(gnt_valid[s]),
                .index(gnt_dest[3*s +: 3]),
                .length(gnt_len[3*s +: 3]),
                .single(gnt_single[s]),
                .ending(source_ending[s])
            );
        end
    endgenerate

    // Grants by destination
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_dest_grant
            monsoon_noc_grant u_grant (
                .clk(clk),
                .rst_n(rst_n),
                .grant(grant_by_dest[8*d +: 8]),
                .head_length(head_length_by_dest[24*d +: 24]),
                .head_single(head_single_by_dest[8*d +: 8]),
                .valid(start_valid[d]),
                .index(start_src[3*d +: 3]),
                .length(start_len[3*d +: 3]),
                .single(start_single[d]),
                .ending(dest_ending[d])
            );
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
