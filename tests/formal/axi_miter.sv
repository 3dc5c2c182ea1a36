// AXI slave mutant miter
module axi_miter (
    input wire        clk,
    input wire        rst_n,
    input wire [15:2] awaddr,
    input wire        awvalid,
    input wire [31:0] wdata,
    input wire        wvalid,
    input wire        bready,
    input wire [15:2] araddr,
    input wire        arvalid,
    input wire        rready,
    input wire        access_done
);

    wire [54:0] original_outputs;
    wire [54:0] mutant_outputs;

    monsoon_noc_axi original (
        .clk(clk),
        .rst_n(rst_n),
        .awaddr(awaddr),
        .awvalid(awvalid),
        .awready(original_outputs[0]),
        .wdata(wdata),
        .wvalid(wvalid),
        .wready(original_outputs[1]),
        .bvalid(original_outputs[2]),
        .bready(bready),
        .araddr(araddr),
        .arvalid(arvalid),
        .arready(original_outputs[3]),
        .rvalid(original_outputs[4]),
        .rready(rready),
        .access_request(original_outputs[5]),
        .access_write(original_outputs[6]),
        .access_address(original_outputs[20:7]),
        .access_write_data(original_outputs[52:21]),
        .access_done(access_done)
    );

    monsoon_noc_axi_mutant mutant (
        .clk(clk),
        .rst_n(rst_n),
        .awaddr(awaddr),
        .awvalid(awvalid),
        .awready(mutant_outputs[0]),
        .wdata(wdata),
        .wvalid(wvalid),
        .wready(mutant_outputs[1]),
        .bvalid(mutant_outputs[2]),
        .bready(bready),
        .araddr(araddr),
        .arvalid(arvalid),
        .arready(mutant_outputs[3]),
        .rvalid(mutant_outputs[4]),
        .rready(rready),
        .access_request(mutant_outputs[5]),
        .access_write(mutant_outputs[6]),
        .access_address(mutant_outputs[20:7]),
        .access_write_data(mutant_outputs[52:21]),
        .access_done(access_done)
    );

    assign original_outputs[54:53] = 2'b00;
    assign mutant_outputs[54:53] = 2'b00;

    // Registers of one copy, in one vector
    wire [61:0] original_state = {original.state, original.have_address, original.have_data, original.read_turn,
                                  original_outputs[52:0]};
    wire [61:0] mutant_state = {mutant.state, mutant.have_address, mutant.have_data, mutant.read_turn,
                                mutant_outputs[52:0]};

    // Start both copies from one power-up state, in reset
    // The request registers have no reset, so the copies must share their power-up values as one chip would.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (original_state == mutant_state);
            assume (!rst_n);
        end
    end

    // Compare every output in every cycle
    always @(*) begin
        assert (original_outputs == mutant_outputs);
    end

    // State the invariant that the induction rests on
    // Only the RESPOND state holds a response, and never both, so the changed term cannot act.
    always @(*) begin
        if (started) begin
            assert (original_state == mutant_state);
            assert (!(original.bvalid && original.rvalid));
            assert (original.state == 3'd4 || (!original.bvalid && !original.rvalid));
        end
    end

endmodule
