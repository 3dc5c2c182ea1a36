// Gearbox transmit link
module monsoon_port_tx_link (
    input  wire        clk_core,
    input  wire        clk_bank,
    input  wire        scan_en,
    input  wire [1:0]  phase,
    input  wire        bank_rst_n,
    input  wire        logic_rst_n,

    output wire        tx_valid,
    output wire [31:0] tx_data,
    input  wire        tx_ready,

    input  wire        write_valid,
    input  wire [63:0] write_data,
    input  wire        write_first,
    input  wire        write_last,
    input  wire        write_command,
    input  wire        write_buffered,
    output wire [1:0]  occupancy,

    input  wire        barrier_served,
    output wire        barrier_raised,
    output wire [3:0]  barrier_group,
    output wire        command_done
);

    // Bank side
    reg        valid_bank;
    reg [31:0] data_bank;
    reg        loaded_bank;
    reg        moved_bank;

    // Core side
    reg [1:0]  entry_first;
    reg [1:0]  entry_last;
    reg [1:0]  entry_command;
    reg [1:0]  entry_buffered;
    reg [1:0]  count;
    reg        send_high;
    reg        next_valid;
    reg [31:0] next_data;
    reg        next_last;
    reg        next_command;
    reg        next_final;
    reg        next_buffered;
    reg        shown_buffered;
    reg        shown_last;
    reg        shown_command;
    reg        shown_final;
    reg        packet_final;
    reg        final_in_flight;
    reg [3:0]  final_group;
    reg        barrier_toggle;
    reg [3:0]  barrier_group_q;
    reg        command_toggle;
    reg        cutting;

    wire       bank_load;
    wire       bank_moved;
    wire       step;
    wire       refill;
    wire       head_final;
    wire       hold_final;
    wire       take_low;
    wire       take_high;
    wire       pop;
    wire [1:0] count_after_pop;
    wire       finished;
    wire [63:0] head_data;
    wire       next_data_clk;
    wire       bank_reset;
    wire       cut;
    wire       drop_next;
    wire       drop_head;
    wire       drop_tail;
    wire       head_sendable;
    wire       push;

    // Present beats at the bank edge
    assign bank_moved = valid_bank & tx_ready;
    assign bank_load = bank_moved | ~valid_bank;

    always @(posedge clk_bank) begin
        if (!bank_rst_n) begin
            valid_bank <= 1'b0;
            loaded_bank <= 1'b0;
            moved_bank <= 1'b0;
        end else begin
            if (bank_load) begin
                valid_bank <= next_valid;
            end
            loaded_bank <= bank_load & next_valid;
            moved_bank <= bank_moved;
        end
        if (bank_load) begin
            data_bank <= next_data;
        end
    end

    assign tx_valid = valid_bank;
    assign tx_data = data_bank;

    // Drop what the bank reset cuts
    // A packet whose first beat is on the pins loses its remaining words, which are dropped
    // here as they come, and completion and command words are dropped whole. Egress packets
    // behind the cut one stay queued and are presented after the reset.
    assign bank_reset = !bank_rst_n;
    assign cut = bank_reset && valid_bank && !shown_last;
    assign drop_next = bank_reset && next_valid && (cut || !next_buffered);
    assign drop_head = (count != 2'd0) && (cutting || (bank_reset && !entry_buffered[0]));
    assign drop_tail = bank_reset && (count == 2'd2) && entry_buffered[0] && !entry_buffered[1];
    assign head_sendable = bank_rst_n && !cutting;
    assign push = write_valid && !(bank_reset && !write_buffered);

    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            cutting <= 1'b0;
        end else if (cut && shown_buffered && !(next_valid && next_last)) begin
            cutting <= 1'b1;
        end else if (drop_head && cutting && entry_last[0]) begin
            cutting <= 1'b0;
        end
    end

    // Step after each bank edge
    assign step = phase == 2'd0;
    assign refill = step && (loaded_bank || !next_valid);
    assign head_final = entry_first[0] && head_data[29];
    assign hold_final = head_final && (final_in_flight || (barrier_toggle != barrier_served));
    assign take_low = refill && (count != 2'd0) && !send_high && !hold_final && head_sendable;
    assign take_high = refill && (count != 2'd0) && send_high && head_sendable;
    assign pop = take_high || drop_head;
    assign count_after_pop = count - {1'b0, pop};
    assign finished = step && moved_bank && shown_last;

    // Queue words from the egress side
    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_after_pop - {1'b0, drop_tail} + {1'b0, push};
        end
    end

    monsoon_port_word_queue #(
        .WIDTH(64)
    ) u_words (
        .clk(clk_core),
        .scan_en(scan_en),
        .pop(pop),
        .push(push),
        .push_slot(count_after_pop[0]),
        .push_data(write_data),
        .head_data(head_data)
    );

    always @(posedge clk_core) begin
        if (pop) begin
            entry_first[0] <= entry_first[1];
            entry_last[0] <= entry_last[1];
            entry_command[0] <= entry_command[1];
            entry_buffered[0] <= entry_buffered[1];
        end
        if (push) begin
            entry_first[count_after_pop[0]] <= write_first;
            entry_last[count_after_pop[0]] <= write_last;
            entry_command[count_after_pop[0]] <= write_command;
            entry_buffered[count_after_pop[0]] <= write_buffered;
        end
    end

    // Prepare the next beat
    monsoon_clock_gate u_next_data_gate (
        .clk(clk_core),
        .enable(bank_rst_n && (take_low || take_high)),
        .scan_en(scan_en),
        .gated_clk(next_data_clk)
    );

    always @(posedge next_data_clk) begin
        next_data <= take_low ? head_data[31:0] : head_data[63:32];
    end

    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            send_high <= 1'b0;
            next_valid <= 1'b0;
            next_last <= 1'b0;
            next_command <= 1'b0;
            next_final <= 1'b0;
            packet_final <= 1'b0;
        end else if (bank_reset) begin
            if (drop_next) begin
                next_valid <= 1'b0;
            end
            if (drop_head) begin
                send_high <= 1'b0;
            end
        end else begin
            if (drop_head) begin
                send_high <= 1'b0;
            end
            if (refill) begin
                next_valid <= take_low || take_high;
                if (take_low) begin
                    send_high <= 1'b1;
                    next_last <= 1'b0;
                    next_command <= entry_command[0];
                    next_final <= head_final || (packet_final && !entry_first[0]);
                    next_buffered <= entry_buffered[0];
                    if (entry_first[0]) begin
                        packet_final <= head_final;
                    end
                end else if (take_high) begin
                    send_high <= 1'b0;
                    next_last <= entry_last[0];
                    next_command <= entry_command[0];
                    next_final <= packet_final;
                    next_buffered <= entry_buffered[0];
                end
            end
        end
    end

    // Track the beat on the pins
    always @(posedge clk_core) begin
        if (!bank_rst_n) begin
            shown_last <= 1'b0;
            shown_command <= 1'b0;
            shown_final <= 1'b0;
        end else if (step) begin
            if (loaded_bank) begin
                shown_buffered <= next_buffered;
                shown_last <= next_last;
                shown_command <= next_command;
                shown_final <= next_final;
            end else if (moved_bank) begin
                shown_last <= 1'b0;
            end
        end
    end

    // Send one final packet at a time
    // A final packet that the bank reset cuts on the pins is no longer in flight.
    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            final_in_flight <= 1'b0;
        end else if (bank_reset) begin
            if (valid_bank && shown_final) begin
                final_in_flight <= 1'b0;
            end
        end else if (take_low && head_final) begin
            final_in_flight <= 1'b1;
            final_group <= head_data[28:25];
        end else if (finished && shown_final) begin
            final_in_flight <= 1'b0;
        end
    end

    // Raise barrier and command events
    always @(posedge clk_core) begin
        if (!logic_rst_n) begin
            barrier_toggle <= 1'b0;
            command_toggle <= 1'b0;
        end else if (finished && bank_rst_n) begin
            if (shown_final) begin
                barrier_toggle <= ~barrier_toggle;
                barrier_group_q <= final_group;
            end
            if (shown_command) begin
                command_toggle <= ~command_toggle;
            end
        end
    end

    assign occupancy = count;
    assign barrier_raised = barrier_toggle;
    assign barrier_group = barrier_group_q;
    assign command_done = command_toggle;

endmodule
