// Completion tag table
module monsoon_port_tag_table #(
    parameter TAGS = 16
) (
    input  wire            clk,
    input  wire            scan_en,
    input  wire            epoch,

    input  wire [TAGS-1:0] write_enable,
    input  wire [63:0]     write_data,

    input  wire [TAGS-1:0] read_select,
    input  wire [4:0]      read_stage,
    output wire [63:0]     read_data
);

    localparam GROUPS = (TAGS + 15) / 16;

    // Shift a completion in word by word, so that its header ends in the stage given by its length.
    wire [64*5*TAGS-1:0] stages;

    genvar tag;
    generate
        for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_entry
            wire        gated_clk;
            reg  [63:0] word0_n;
            reg  [63:0] word1;
            reg  [63:0] word2_n;
            reg  [63:0] word3;
            reg  [38:0] header_high_n;
            reg  [14:0] header_low_n;
            wire [5:0]  index = tag;

            monsoon_clock_gate u_gate (
                .clk(clk),
                .enable(write_enable[tag]),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            // Hold every other stage inverted
            // The kit's scan flops have only an inverted output, so a shift between stages of
            // one polarity needs an inverter on every bit.
            always @(posedge gated_clk) begin
                word0_n <= ~write_data;
                word1 <= ~word0_n;
                word2_n <= ~word1;
                word3 <= ~word2_n;
                header_high_n <= ~word3[63:25];
                header_low_n <= ~word3[17:3];
            end

            // Rebuild the header type and tag
            assign stages[64*(5*tag+0) +: 64] = ~word0_n;
            assign stages[64*(5*tag+1) +: 64] = word1;
            assign stages[64*(5*tag+2) +: 64] = ~word2_n;
            assign stages[64*(5*tag+3) +: 64] = word3;
            assign stages[64*(5*tag+4) +: 64] = {~header_high_n, epoch, index, ~header_low_n, 3'd2};
        end
    endgenerate

    // Register the read selects
    reg [TAGS-1:0] tag_select;
    reg [4:0]      stage_select;

    always @(posedge clk) begin
        tag_select <= read_select;
        stage_select <= read_stage;
    end

    // Select within groups of sixteen tags
    reg [63:0] group_data [0:GROUPS-1];

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam FIRST = 16 * group;
            localparam LAST = (FIRST + 16 > TAGS) ? TAGS : FIRST + 16;
            localparam SIZE = LAST - FIRST;
            wire [5*SIZE-1:0] word_select;
            wire [63:0]       selected;

            genvar member;
            for (member = 0; member < 5 * SIZE; member = member + 1) begin : g_select
                assign word_select[member] = tag_select[FIRST + member / 5] && stage_select[member % 5];
            end

            monsoon_port_onehot_mux #(
                .WIDTH(64),
                .COUNT(5 * SIZE)
            ) u_mux (
                .select(word_select),
                .data_in(stages[64*5*FIRST +: 64*5*SIZE]),
                .data_out(selected)
            );

            always @(posedge clk) begin
                group_data[group] <= selected;
            end
        end
    endgenerate

    // Combine the groups
    reg [63:0] combined;
    integer index_group;

    always @(*) begin
        combined = 64'd0;
        for (index_group = 0; index_group < GROUPS; index_group = index_group + 1) begin
            combined = combined | group_data[index_group];
        end
    end

    assign read_data = combined;

endmodule
