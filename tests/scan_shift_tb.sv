// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 34;
`else
    localparam int CHAINS = 4;
`endif
    localparam int PATTERN = 64;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] outputs [];
    logic [PATTERN-1:0] pattern [CHAINS];
    int lengths [CHAINS];
    int inverts [CHAINS];
    int longest;
    int window;
    int traced;
    int failures = 0;
    string sdf = "";
    realtime last_rise = 0;
    realtime output_delay = 0;

    always #5 clock = ~clock;

    // Measure the latest scan output change after a rising clock
    always @(posedge clock) begin
        last_rise = $realtime;
    end

    always @(scan_out) begin
        if ($realtime - last_rise > output_delay && $realtime - last_rise < 5.0) begin
            output_delay = $realtime - last_rise;
        end
    end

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
    function automatic logic expected(int chain, int cycle, int length, int invert);
        logic bit_in;
        bit_in = (cycle >= length && cycle - length < PATTERN) ? pattern[chain][cycle - length] : 1'b0;
        return bit_in ^ invert[0];
    endfunction

    // Return the first cycle that differs from a chain of the given length, or -1
    function automatic int first_mismatch(int chain, int length, int invert);
        for (int cycle = 0; cycle < length + PATTERN + 8; cycle++) begin
            if (outputs[cycle][chain] !== expected(chain, cycle, length, invert)) begin
                return cycle;
            end
        end
        return -1;
    endfunction

    // Annotate the routed delays
    initial begin
        if ($value$plusargs("sdf=%s", sdf)) begin
            $sdf_annotate(sdf, dut, , , "MAXIMUM");
        end
    end

    initial begin
        if (!$value$plusargs("chains=%d", traced) || traced != CHAINS) begin
            $display("scan_shift: the netlist has %0d chains, the bench drives %0d", traced, CHAINS);
            $display("SCAN FAIL");
            $finish;
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
                    || !$value$plusargs($sformatf("invert%0d=%%d", chain), inverts[chain])) begin
                $display("scan_shift: no traced length for chain %0d", chain);
                $display("SCAN FAIL");
                $finish;
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
            for (int index = 0; index < PATTERN; index += 32) begin
                pattern[chain][index +: 32] = $urandom;
            end
        end
        window = longest + PATTERN + 16;
        outputs = new[window];

        // Flush every chain with zeros
        $display("scan_shift: flushing %0d chains for %0d cycles", CHAINS, longest + 16);
        repeat (longest + 16) @(negedge clock);

        // Shift the pattern and record the outputs
        $display("scan_shift: shifting a %0d-bit pattern", PATTERN);
        for (int cycle = 0; cycle < window; cycle++) begin
            @(negedge clock);
            outputs[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] <= cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            end
            if (cycle % 1000 == 0) begin
                $display("scan_shift: cycle %0d of %0d", cycle, window);
            end
        end

        // Check that the delays took effect
        $display("scan_shift: scan outputs change up to %0.3f ns after the rising clock", output_delay);
        if (sdf != "" && output_delay == 0) begin
            $display("scan_shift: FAIL, %s gave no delays", sdf);
            failures++;
        end

        // Compare each chain with its traced length
        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatch;
            mismatch = first_mismatch(chain, lengths[chain], inverts[chain]);
            if (mismatch < 0) begin
                $display("scan_shift: chain %0d ok, %0d flops", chain, lengths[chain]);
            end else begin
                int found;
                found = -1;
                for (int length = 0; length <= longest && found < 0; length++) begin
                    if (first_mismatch(chain, length, 0) < 0 || first_mismatch(chain, length, 1) < 0) begin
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
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
