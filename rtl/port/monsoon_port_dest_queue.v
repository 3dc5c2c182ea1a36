// Whole requests queued by destination port
module monsoon_port_dest_queue (
    input  wire         clk,
    input  wire         logic_rst_n,
    input  wire         scan_en,

    input  wire         append_valid,
    input  wire [2:0]   append_dest,
    input  wire [4:0]   append_slot,
    input  wire [10:0]  append_desc,
    input  wire [7:0]   pop,

    output wire [7:0]   head_valid,
    output wire [39:0]  head_slot,
    output wire [87:0]  head_desc,
    output wire [7:0]   second_valid,
    output wire [39:0]  second_slot,
    output wire [87:0]  second_desc,
    output wire         third_valid,
    output wire [10:0]  third_desc
);

    localparam SLOTS = 25;

    // Links through the slots
    wire [5*SLOTS-1:0] next_flat;
    wire [11*SLOTS-1:0] desc_flat;

    // Head, second entry and tail of each queue
    reg  [4:0]  count [0:7];
    reg  [4:0]  head_slot_q [0:7];
    reg  [10:0] head_desc_q [0:7];
    reg  [4:0]  second_slot_q [0:7];
    reg  [10:0] second_desc_q [0:7];
    reg  [4:0]  tail_slot [0:7];

    // Find the entry behind the second one of the popped queue
    // At most one queue pops in a cycle, so one lookup serves all eight. The route unit judges it
    // too, so that one destination can take an offer in every cycle.
    wire [2:0]  pop_dest = {|(pop & 8'hf0), |(pop & 8'hcc), |(pop & 8'haa)};
    wire [4:0]  popped_second = second_slot_q[pop_dest];
    wire [4:0]  third_slot = next_flat[5*popped_second +: 5];
    wire [10:0] third_entry = desc_flat[11*third_slot +: 11];

    assign third_valid = (|pop) && (count[pop_dest] >= 5'd3);
    assign third_desc = third_entry;

    // Record each appended slot
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            wire written = append_valid && (append_slot == slot);
            wire linked = append_valid && (tail_slot[append_dest] == slot) && (count[append_dest] != 5'd0);
            wire       desc_clk;
            wire       next_clk;
            reg  [10:0] desc_value;
            reg  [4:0] next_value;

            monsoon_clock_gate u_desc_gate (
                .clk(clk),
                .enable(written),
                .scan_en(scan_en),
                .gated_clk(desc_clk)
            );

            always @(posedge desc_clk) begin
                desc_value <= append_desc;
            end

            monsoon_clock_gate u_next_gate (
                .clk(clk),
                .enable(linked),
                .scan_en(scan_en),
                .gated_clk(next_clk)
            );

            always @(posedge next_clk) begin
                next_value <= append_slot;
            end

            assign desc_flat[11*slot +: 11] = desc_value;
            assign next_flat[5*slot +: 5] = next_value;
        end
    endgenerate

    // Update each queue
    genvar dest;
    generate
        for (dest = 0; dest < 8; dest = dest + 1) begin : g_dest
            wire added = append_valid && (append_dest == dest);
            wire taken = pop[dest];

            always @(posedge clk) begin
                if (!logic_rst_n) begin
                    count[dest] <= 5'd0;
                end else begin
                    count[dest] <= count[dest] + {4'd0, added} - {4'd0, taken};
                end
            end

            always @(posedge clk) begin
                if (added) begin
                    tail_slot[dest] <= append_slot;
                end
                if (taken) begin
                    if (count[dest] >= 5'd2) begin
                        head_slot_q[dest] <= second_slot_q[dest];
                        head_desc_q[dest] <= second_desc_q[dest];
                    end else begin
                        head_slot_q[dest] <= append_slot;
                        head_desc_q[dest] <= append_desc;
                    end
                    if (count[dest] >= 5'd3) begin
                        second_slot_q[dest] <= third_slot;
                        second_desc_q[dest] <= third_entry;
                    end else begin
                        second_slot_q[dest] <= append_slot;
                        second_desc_q[dest] <= append_desc;
                    end
                end else if (added) begin
                    if (count[dest] == 5'd0) begin
                        head_slot_q[dest] <= append_slot;
                        head_desc_q[dest] <= append_desc;
                    end
                    if (count[dest] == 5'd1) begin
                        second_slot_q[dest] <= append_slot;
                        second_desc_q[dest] <= append_desc;
                    end
                end
            end

            assign head_valid[dest] = count[dest] != 5'd0;
            assign second_valid[dest] = count[dest] >= 5'd2;
            assign head_slot[5*dest +: 5] = head_slot_q[dest];
            assign head_desc[11*dest +: 11] = head_desc_q[dest];
            assign second_slot[5*dest +: 5] = second_slot_q[dest];
            assign second_desc[11*dest +: 11] = second_desc_q[dest];
        end
    endgenerate

endmodule
