// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 34;
`else
    localparam int CHAINS = 4;
`endif
    localparam int PATTERN = 64;
    localparam int LONGEST = 4096;
    localparam int WINDOW = LONGEST + PATTERN + 16;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] outputs [WINDOW];
    logic [PATTERN-1:0] pattern [CHAINS];
    int lengths [CHAINS];
    int flush;
    int failures = 0;

    always #5 clock = ~clock;

`ifdef SCAN_TOP
    monsoon_noc dut (
        .clk_core(1'b0),
        .clk_scan(clock),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    wire clk_half;
    wire clk_bank;

    // Return the divided clocks as the top does
    monsoon_port dut (
        .clk_core(clock),
        .clk_half_o(clk_half),
        .clk_half_i(clk_half),
        .clk_bank_o(clk_bank),
        .clk_bank_i(clk_bank),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`endif

    // Return the value expected at a chain's output in a cycle
    function automatic logic expected(int chain, int cycle, int length);
        logic bit_in;
        bit_in = (cycle >= length && cycle - length < PATTERN) ? pattern[chain][cycle - length] : 1'b0;
        return bit_in ^ length[0];
    endfunction

    // Return the first cycle that differs from a chain of the given length, or -1
    function automatic int first_mismatch(int chain, int length);
        for (int cycle = 0; cycle < length + PATTERN + 8; cycle++) begin
            if (outputs[cycle][chain] !== expected(chain, cycle, length)) begin
                return cycle;
            end
        end
        return -1;
    endfunction

    initial begin
        flush = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, lengths[chain])) begin
                $display("scan_shift: no expected length for chain %0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            if (lengths[chain] > LONGEST) begin
                $display("scan_shift: chain %0d is longer than the bench allows (%0d)", chain, lengths[chain]);
                $display("SCAN FAIL");
                $finish;
            end
            flush = lengths[chain] > flush ? lengths[chain] : flush;
            for (int index = 0; index < PATTERN; index += 32) begin
                pattern[chain][index +: 32] = $urandom;
            end
        end

        // Flush every chain with zeros
        $display("scan_shift: flushing %0d chains for %0d cycles", CHAINS, flush + 16);
        repeat (flush + 16) @(negedge clock);

        // Shift the pattern and record the outputs
        $display("scan_shift: shifting a %0d-bit pattern", PATTERN);
        for (int cycle = 0; cycle < WINDOW; cycle++) begin
            @(negedge clock);
            outputs[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] <= cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            end
            if (cycle % 1000 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, WINDOW);
            end
        end

        // Compare each chain with its length
        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatch;
            mismatch = first_mismatch(chain, lengths[chain]);
            if (mismatch < 0) begin
                $display("scan_shift: chain %0d ok, %0d flops", chain, lengths[chain]);
            end else begin
                int found;
                found = -1;
                for (int length = 0; length <= LONGEST && found < 0; length++) begin
                    if (first_mismatch(chain, length) < 0) begin
                        found = length;
                    end
                end
                failures++;
                if (found >= 0) begin
                    $display("scan_shift: chain %0d FAIL, shifts through %0d flops, expected %0d",
                             chain, found, lengths[chain]);
                end else begin
                    $display("scan_shift: chain %0d FAIL, output differs from cycle %0d on and never carries the pattern (out %b)",
                             chain, mismatch, outputs[mismatch][chain]);
                end
            end
        end
        $display(failures == 0 ? "SCAN PASS" : "SCAN FAIL");
        $finish;
    end

endmodule
