// Clocks, resets and align
module monsoon_noc_clocks (
    input  wire       clk_core,
    input  wire       clk_scan,
    input  wire       scan_mode,
    input  wire       align,
    input  wire       rst_n,
    input  wire       rst_bank_n,
    input  wire       rst_axi_n,
    output wire       core_clk,
    output wire       half_clk,
    output reg  [7:0] port_div_rst_n,
    output reg  [7:0] port_rst_n,
    output reg  [7:0] port_bank_rst_n,
    output reg        top_rst_n,
    output reg        half_rst_n,
    output reg        axi_rst_n,
    output wire       phase_odd,
    output wire       align_mismatch
);

    wire       rst_sync_n;
    wire       bank_sync_n;
    wire       axi_sync_n;
    wire       half_divided;
    reg        align_seen;
    reg  [1:0] phase;
    reg        div_release;
    reg        logic_release;
    reg  [2:0] release_count;
    reg  [7:0] logic_history;
    wire       align_in_reset;
    reg        restart_pending;
    reg        top_div_pipe_n;
    reg        top_rst_pipe_n;
    reg        axi_pipe_n;
    reg        bank_aligned_n;
    reg        top_div_rst_n;
    reg        half_divider;

    // Core clock mux
    monsoon_clock_mux u_core_mux (
        .clk_a(clk_core),
        .clk_b(clk_scan),
        .select_b(scan_mode),
        .clk_out(core_clk)
    );

    // Reset synchronizers
    monsoon_sync u_rst_sync (
        .clk(core_clk),
        .data_in(rst_n),
        .data_out(rst_sync_n)
    );

    monsoon_sync u_bank_sync (
        .clk(core_clk),
        .data_in(rst_bank_n),
        .data_out(bank_sync_n)
    );

    monsoon_sync u_axi_sync (
        .clk(core_clk),
        .data_in(rst_axi_n),
        .data_out(axi_sync_n)
    );

    // Sample align
    always @(posedge core_clk) begin
        align_seen <= align;
    end

    // Record the logic reset
    // An align pulse in reset is recorded like a release, so the dividers that it starts run
    // for 8 cycles before they stop again.
    always @(posedge core_clk) begin
        logic_history <= {logic_history[6:0], logic_release || align_in_reset};
    end

    // Hold a restart until the logic has been in reset for 8 cycles
    // The clk_bank and clk_half registers must take their reset before their clocks stop.
    assign align_in_reset = align_seen && !logic_release;

    always @(posedge core_clk) begin
        if (align_in_reset) begin
            restart_pending <= 1'b1;
        end else if (!logic_release && logic_history == 8'd0) begin
            restart_pending <= 1'b0;
        end
    end

    // Phase counter
    // Loading 1 one cycle after the sampling edge makes the count read 0 eight cycles after it.
    always @(posedge core_clk) begin
        if (align_in_reset) begin
            phase <= 2'd1;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign phase_odd = phase[0];

    // Release sequence
    // The dividers are released here in a phase-1 cycle. Two registers later, in the
    // partitions and the top, that is a phase-3 cycle, so the first divided edge begins
    // phase 0. The logic follows 8 cycles later and leaves reset on a phase-0 edge too.
    // On assertion the dividers stop only after the logic has been held for 8 cycles, so
    // every link output has been cleared by a clk_bank edge before its clock stops.
    // At power-up the dividers may start stopped, so an align pulse in reset starts them in a
    // phase-1 cycle, and the link outputs are cleared before rst_n first rises.
    always @(posedge core_clk) begin
        if (!rst_sync_n || restart_pending) begin
            logic_release <= 1'b0;
            release_count <= 3'd0;
            if (align_in_reset) begin
                div_release <= 1'b1;
            end else if (logic_history == 8'd0) begin
                div_release <= 1'b0;
            end
        end else begin
            if (!div_release && phase == 2'd0) begin
                div_release <= 1'b1;
            end
            if (div_release && !logic_release && release_count != 3'd7) begin
                release_count <= release_count + 3'd1;
            end
            if (div_release && release_count == 3'd7 && phase == 2'd0) begin
                logic_release <= 1'b1;
            end
        end
    end

    // Collect the bank reset over a clk_bank cycle
    // A pulse of two cycles can fall between two phase-0 samples, so every low cycle is kept
    // until the next phase-1 cycle, where the partition copies take it.
    always @(posedge core_clk) begin
        if (phase == 2'd1) begin
            bank_aligned_n <= bank_sync_n;
        end else begin
            bank_aligned_n <= bank_aligned_n && bank_sync_n;
        end
    end

    // Partition reset pipelines
    // Taking the bank reset in phase 1 makes the partitions' own copy change on an edge that
    // begins phase 3, which is no divided-clock edge, and holds it for a whole clk_bank cycle.
    always @(posedge core_clk) begin
        port_div_rst_n <= {8{div_release}};
        port_rst_n <= {8{logic_release}};
        if (phase == 2'd1) begin
            port_bank_rst_n <= {8{bank_aligned_n}};
        end
    end

    // Top reset pipelines
    // The top takes one more register, matching the one inside each partition.
    always @(posedge core_clk) begin
        top_div_pipe_n <= div_release;
        top_rst_pipe_n <= logic_release;
        top_div_rst_n <= top_div_pipe_n;
        top_rst_n <= top_rst_pipe_n;
    end

    // Collect the AXI reset over a clk_half cycle
    // A pulse of two cycles can leave the synchronizer low for one cycle only, so the low of
    // an even-phase cycle is kept through the odd-phase cycle that the copy below reads.
    always @(posedge core_clk) begin
        if (phase[0]) begin
            axi_pipe_n <= axi_pipe_n && axi_sync_n;
        end else begin
            axi_pipe_n <= axi_sync_n;
        end
    end

    // Resets of the clk_half logic
    // These change only on edges that begin phase 1 or 3. A register that changed on a
    // clk_half edge would be seen a cycle early by simulation, though not by the cells.
    always @(posedge core_clk) begin
        if (!phase[0]) begin
            half_rst_n <= top_rst_pipe_n;
            axi_rst_n <= axi_pipe_n && top_rst_pipe_n;
        end
    end

    // Align check
    monsoon_noc_handover u_align_flag (
        .clk(core_clk),
        .rst_n(logic_release),
        .phase_odd(phase[0]),
        .event_seen(align_seen && phase != 2'd0),
        .flag(align_mismatch)
    );

    // Half-rate divider
    always @(posedge core_clk) begin
        if (!top_div_rst_n) begin
            half_divider <= 1'b0;
        end else begin
            half_divider <= !half_divider;
        end
    end

    monsoon_clock_buffer u_half_buffer (
        .clk_in(half_divider),
        .clk_out(half_divided)
    );

    // Divider bypass in scan
    monsoon_clock_mux u_half_mux (
        .clk_a(half_divided),
        .clk_b(core_clk),
        .select_b(scan_mode),
        .clk_out(half_clk)
    );

endmodule
