// Receive link drop check
module rx_drop_check (
    input wire        clk_core,
    input wire        sync_rst_n,
    input wire        sync_bank_rst_n,
    input wire        rx_valid,
    input wire [31:0] rx_data,
    input wire        admit,
    input wire [3:0]  request_room,
    input wire        word_pop,
    input wire [2:0]  port_id
);

    // Divide as the port's clock unit does, from a count that starts at 3
    reg [1:0] phase_count = 2'd3;
    reg       clk_bank = 1'b0;
    always @(posedge clk_core) begin
        phase_count <= phase_count + 2'd1;
        clk_bank <= ~(phase_count[1] ^ phase_count[0]);
    end

    // Register the resets as the clock unit does, low from the start
    reg logic_rst_n = 1'b0;
    reg bank_rst_n = 1'b0;
    reg [3:0] reset_cycles = 4'd0;
    always @(posedge clk_core) begin
        logic_rst_n <= sync_rst_n;
        bank_rst_n <= sync_rst_n & sync_bank_rst_n;
        if (reset_cycles != 4'd15) reset_cycles <= reset_cycles + 4'd1;
    end

    wire word_valid;
    wire word_first;
    wire word_last;
    wire word_completion;
    wire word_old;
    wire drop_request;
    wire drop_completion;

    monsoon_port_rx_link #(.LINK(0)) dut (
        .clk_core(clk_core), .clk_bank(clk_bank), .scan_en(1'b0), .phase(phase_count),
        .logic_rst_n(logic_rst_n), .bank_rst_n(bank_rst_n), .port_id(port_id),
        .rx_valid(rx_valid), .rx_data(rx_data), .rx_ready(), .rx_admit(),
        .admit(admit), .request_room(request_room), .reserve_valid(), .reserve_words(),
        .word_valid(word_valid), .word_data(), .word_first(word_first), .word_last(word_last),
        .word_completion(word_completion), .word_old(word_old), .word_pop(word_pop),
        .drop_request(drop_request), .drop_completion(drop_completion),
        .release_valid(), .release_words()
    );

    // Track the reset inputs as the partition samples them
    reg       bank_sample_n = 1'b0;
    reg [2:0] bank_hold = 3'd0;
    reg       logic_sample_n = 1'b0;
    reg [3:0] logic_low_cycles = 4'd0;
    always @(posedge clk_core) begin
        bank_sample_n <= sync_bank_rst_n;
        bank_hold <= (sync_bank_rst_n != bank_sample_n) ? 3'd1 : (bank_hold == 3'd7 ? 3'd7 : bank_hold + 3'd1);
        logic_sample_n <= sync_rst_n;
        logic_low_cycles <= sync_rst_n ? 4'd0 : (logic_low_cycles == 4'd15 ? 4'd15 : logic_low_cycles + 4'd1);
    end

    always @(*) begin
        // Hold the resets low for the first 12 core cycles
        if (reset_cycles < 4'd12) assume(!sync_rst_n);

        // Hold each value of the bank reset input for a clk_bank cycle (4 core cycles)
        // The top's clock unit changes it only every fourth edge, so a low of one core cycle
        // never reaches a partition; the phase is left free.
        if (bank_hold < 3'd4) assume(sync_bank_rst_n == bank_sample_n);

        // The logic reset stays low for at least 8 core cycles, as the top's release count holds it
        if (!logic_sample_n && logic_low_cycles < 4'd8) assume(!sync_rst_n);

        // The ingress pops only a word that the link offers
        assume(!word_pop || word_valid);
    end



    // Never offer a completion word while dropping the open completion
    always @(*) begin
        if (reset_cycles == 4'd15) begin
            assert(!(drop_completion && word_valid && word_completion));
        end
    end

    // Reach both halves of the claim
    always @(*) begin
        if (reset_cycles == 4'd15) begin
            cover(drop_completion && dut.count != 2'd0);
            cover(!bank_rst_n && word_valid && word_completion);
        end
    end

endmodule

// Clock gate cell, a latch open while the clock is low
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(*) if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
