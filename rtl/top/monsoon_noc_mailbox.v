// Mailbox and barrier engine
module monsoon_noc_mailbox (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access_request,
    input  wire        access_write,
    input  wire [15:2] access_address,
    input  wire [31:0] access_write_data,
    output reg         access_done,
    output reg  [31:0] access_read_data,
    output wire        command_valid,
    output wire [30:0] command_flit,
    input  wire        command_taken,
    output reg         token_valid,
    output reg  [6:0]  token_slot,
    input  wire        token_taken,
    input  wire        report_barrier,
    input  wire        report_taken,
    input  wire        report_error,
    input  wire [7:0]  report_fields,
    input  wire [3:0]  report_low,
    input  wire        align_mismatch,
    input  wire        xbar_mismatch,
    output reg         irq
);

    localparam IDLE = 3'd0;
    localparam READ = 3'd1;
    localparam LOAD = 3'd2;
    localparam SEND_A = 3'd3;
    localparam SEND_B = 3'd4;

    localparam START = 6'd0;
    localparam STATUS = 6'd1;
    localparam IRQ_STATUS = 6'd2;
    localparam IRQ_ENABLE = 6'd3;
    localparam LOG_HEAD = 6'd4;
    localparam ERROR_COUNT = 6'd5;
    localparam ERROR_LAST = 6'd6;
    localparam TOKEN_INJECT = 6'd7;
    localparam COMMANDS = 6'd8;

    // Address decode
    wire       descriptor_space = access_address[15:12] == 4'h0;
    wire       log_space = access_address[15:10] == 6'b001000;
    wire       register_space = access_address[15:8] == 8'h10;
    wire [5:0] register_index = access_address[7:2];
    wire       expect_space = register_space && register_index[5:4] == 2'b01;
    wire       count_space = register_space && register_index[5:4] == 2'b10;
    wire [8:0] descriptor_index = access_address[11:3];
    wire [7:0] log_index = access_address[9:2];
    wire [3:0] group_index = access_address[5:2];

    // Report fields
    wire [2:0] report_port = report_fields[7:5];
    wire [1:0] report_kind = report_fields[4:3];
    wire [2:0] report_other = report_fields[2:0];
    wire [3:0] arrival_group = report_low;
    wire       report_dropped = report_low[0];

    reg  [2:0]   engine_state;
    reg  [8:0]   engine_index;
    reg  [8:0]   engine_left;
    reg  [47:0]  descriptor;
    reg  [7:0]   in_flight;
    reg  [31:0]  staging;
    reg          reading_ram;
    reg          read_log;
    reg          read_upper_bank;
    reg          read_high;
    reg  [5:0]   status;
    reg  [15:0]  irq_status;
    reg  [15:0]  irq_enable;
    reg  [23:0]  log_entries;
    reg  [15:0]  excess_grants;
    reg  [15:0]  share_overflows;
    reg  [2:0]   error_port;
    reg  [1:0]   error_kind;
    reg  [2:0]   error_other;
    reg  [15:0]  commands_taken;
    reg  [15:0]  commands_dropped;
    reg  [159:0] barrier_expect;
    reg  [159:0] barrier_count;
    reg  [31:0]  register_data;
    reg  [15:0]  irq_status_next;
    reg  [15:0]  irq_enable_next;
    reg  [5:0]   status_next;
    wire [63:0]  lower_read_data;
    wire [63:0]  upper_read_data;
    wire [31:0]  log_read_data;
    wire [63:0]  descriptor_read_data;
    wire [31:0]  ram_word;

    // Engine state
    wire       engine_read = engine_state == READ;
    wire       engine_busy = engine_left != 9'd0;
    wire [2:0] command_port = descriptor[5:3];

    // Barrier arrival
    wire [9:0]  arrival_count = barrier_count[10*arrival_group +: 10] + 10'd1;
    wire [9:0]  arrival_expect = barrier_expect[10*arrival_group +: 10];
    wire        group_done = report_barrier && arrival_expect != 10'd0 && arrival_count == arrival_expect;
    wire [15:0] group_done_bits = group_done ? (16'h0001 << arrival_group) : 16'h0000;

    // Host access
    // The engine has the descriptor memories and the log write has the log memory first,
    // so a host access that meets either waits a cycle.
    wire access_new = access_request && !access_done && !reading_ram;
    wire register_write = access_new && access_write && register_space;
    wire token_write = register_write && register_index == TOKEN_INJECT;
    wire ram_wait = (descriptor_space && engine_read && (!access_write || access_address[2])) ||
                    (log_space && !access_write && group_done);
    wire token_wait = token_write && token_valid && !token_taken;
    wire ram_read = access_new && !access_write && (descriptor_space || log_space) && !ram_wait;
    wire access_now = access_new && !ram_wait && !token_wait && !ram_read;
    wire write_now = access_now && access_write;
    wire descriptor_write = write_now && descriptor_space && access_address[2];
    wire register_now = write_now && register_space;
    wire start_write = register_now && register_index == START;

    // Descriptor memories
    wire lower_enable = (engine_read && !engine_index[8]) ||
                        ((descriptor_write || (ram_read && descriptor_space)) && !descriptor_index[8]);
    wire upper_enable = (engine_read && engine_index[8]) ||
                        ((descriptor_write || (ram_read && descriptor_space)) && descriptor_index[8]);
    wire [7:0] descriptor_address = engine_read ? engine_index[7:0] : descriptor_index[7:0];

    monsoon_ram_256x64 u_lower (
        .clk(clk),
        .enable(lower_enable),
        .write_enable(descriptor_write),
        .address(descriptor_address),
        .write_data({access_write_data, staging}),
        .read_data(lower_read_data)
    );

    monsoon_ram_256x64 u_upper (
        .clk(clk),
        .enable(upper_enable),
        .write_enable(descriptor_write),
        .address(descriptor_address),
        .write_data({access_write_data, staging}),
        .read_data(upper_read_data)
    );

    // Log memory
    monsoon_ram_256x32 u_log (
        .clk(clk),
        .enable(group_done || (ram_read && log_space)),
        .write_enable(group_done),
        .address(group_done ? log_entries[7:0] : log_index),
        .write_data({log_entries[17:0], arrival_count, arrival_group}),
        .read_data(log_read_data)
    );

    // Memory read return
    always @(posedge clk) begin
        if (!rst_n) begin
            reading_ram <= 1'b0;
        end else begin
            reading_ram <= ram_read;
        end
        if (ram_read) begin
            read_log <= log_space;
            read_upper_bank <= descriptor_index[8];
            read_high <= access_address[2];
        end
    end

    assign descriptor_read_data = read_upper_bank ? upper_read_data : lower_read_data;
    assign ram_word = read_log ? log_read_data : (read_high ? descriptor_read_data[63:32] : descriptor_read_data[31:0]);

    // Register read
    always @* begin
        register_data = 32'd0;
        if (expect_space) begin
            register_data[9:0] = barrier_expect[10*group_index +: 10];
        end else if (count_space) begin
            register_data[9:0] = barrier_count[10*group_index +: 10];
        end else if (register_space) begin
            case (register_index)
                START: register_data = {7'd0, engine_left, 15'd0, engine_busy};
                STATUS: register_data = {26'd0, status};
                IRQ_STATUS: register_data = {16'd0, irq_status};
                IRQ_ENABLE: register_data = {16'd0, irq_enable};
                LOG_HEAD: register_data = {log_entries, log_entries[7:0]};
                ERROR_COUNT: register_data = {share_overflows, excess_grants};
                ERROR_LAST: register_data = {21'd0, error_other, 2'd0, error_kind, 1'b0, error_port};
                COMMANDS: register_data = {commands_dropped, commands_taken};
                default: register_data = 32'd0;
            endcase
        end
    end

    // Access completion
    always @(posedge clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
        end else begin
            access_done <= access_now || reading_ram;
        end
        if (reading_ram) begin
            access_read_data <= ram_word;
        end else if (access_now && !access_write) begin
            access_read_data <= register_data;
        end
    end

    // Descriptor staging
    always @(posedge clk) begin
        if (write_now && descriptor_space && !access_address[2]) begin
            staging <= access_write_data;
        end
    end

    // Command engine
    // Bit 31 of both command types is 0 and is not carried.
    assign command_valid = (engine_state == SEND_A && !in_flight[command_port]) || engine_state == SEND_B;
    assign command_flit = engine_state == SEND_B ?
                          {2'd3, command_port, 2'd0, descriptor[47:24]} :
                          {2'd2, command_port, descriptor[2:0], descriptor[11:6], descriptor[15:12], descriptor[23:16], 5'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_state <= IDLE;
            engine_left <= 9'd0;
        end else begin
            case (engine_state)
                IDLE: begin
                    if (engine_busy) begin
                        engine_state <= READ;
                    end
                end
                READ: begin
                    engine_state <= LOAD;
                end
                LOAD: begin
                    engine_state <= SEND_A;
                end
                SEND_A: begin
                    if (command_taken) begin
                        engine_state <= SEND_B;
                    end
                end
                SEND_B: begin
                    if (command_taken) begin
                        engine_state <= IDLE;
                        engine_left <= engine_left - 9'd1;
                    end
                end
                default: begin
                    engine_state <= IDLE;
                end
            endcase
            if (start_write && !engine_busy) begin
                engine_left <= access_write_data[24:16];
            end
        end
    end

    always @(posedge clk) begin
        if (start_write && !engine_busy) begin
            engine_index <= access_write_data[8:0];
        end else if (engine_state == SEND_B && command_taken) begin
            engine_index <= engine_index + 9'd1;
        end
        if (engine_state == LOAD) begin
            descriptor <= engine_index[8] ? upper_read_data[47:0] : lower_read_data[47:0];
        end
    end

    // Commands in flight
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            always @(posedge clk) begin
                if (!rst_n) begin
                    in_flight[p] <= 1'b0;
                end else if (engine_state == SEND_B && command_taken && command_port == p) begin
                    in_flight[p] <= 1'b1;
                end else if (report_taken && report_port == p) begin
                    in_flight[p] <= 1'b0;
                end
            end
        end
    endgenerate

    // Token injection
    // A second injection waits for the first to find a slot on the ring.
    always @(posedge clk) begin
        if (!rst_n) begin
            token_valid <= 1'b0;
        end else if (write_now && token_write && access_write_data[2:0] != access_write_data[6:4]) begin
            token_valid <= 1'b1;
        end else if (token_taken) begin
            token_valid <= 1'b0;
        end
        if (write_now && token_write) begin
            token_slot <= {access_write_data[8], access_write_data[2:0], access_write_data[6:4]};
        end
    end

    // Barrier groups
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            always @(posedge clk) begin
                if (!rst_n) begin
                    barrier_expect[10*g +: 10] <= 10'd0;
                    barrier_count[10*g +: 10] <= 10'd0;
                end else begin
                    if (register_now && expect_space && group_index == g) begin
                        barrier_expect[10*g +: 10] <= access_write_data[9:0];
                    end

                    // Restart the count on a new expectation
                    // An arrival in the same cycle that does not complete the group becomes the
                    // first of the new count.
                    if (register_now && expect_space && group_index == g) begin
                        barrier_count[10*g +: 10] <= {9'd0, report_barrier && arrival_group == g && !group_done};
                    end else if (report_barrier && arrival_group == g) begin
                        barrier_count[10*g +: 10] <= group_done ? 10'd0 : arrival_count;
                    end
                end
            end
        end
    endgenerate

    // Log head
    always @(posedge clk) begin
        if (!rst_n) begin
            log_entries <= 24'd0;
        end else if (group_done) begin
            log_entries <= log_entries + 24'd1;
        end
    end

    // Status and interrupt bits
    // A set and a host clear of one bit in the same cycle leave it set.
    always @* begin
        status_next = status;
        irq_status_next = irq_status;
        irq_enable_next = irq_enable;
        if (register_now && register_index == STATUS) begin
            status_next = status & ~access_write_data[5:0];
        end
        if (register_now && register_index == IRQ_STATUS) begin
            irq_status_next = irq_status & ~access_write_data[15:0];
        end
        if (register_now && register_index == IRQ_ENABLE) begin
            irq_enable_next = access_write_data[15:0];
        end
        status_next[0] = status_next[0] || (report_error && report_kind == 2'd0);
        status_next[1] = status_next[1] || (report_error && report_kind == 2'd1);
        status_next[2] = status_next[2] || align_mismatch;
        status_next[3] = status_next[3] || (report_taken && report_dropped);
        status_next[4] = status_next[4] || (start_write && engine_busy);
        status_next[5] = status_next[5] || xbar_mismatch;
        irq_status_next = irq_status_next | group_done_bits;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            status <= 6'd0;
            irq_status <= 16'd0;
            irq_enable <= 16'd0;
            irq <= 1'b0;
        end else begin
            status <= status_next;
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

    // Error and command counters
    always @(posedge clk) begin
        if (!rst_n) begin
            excess_grants <= 16'd0;
            share_overflows <= 16'd0;
            error_port <= 3'd0;
            error_kind <= 2'd0;
            error_other <= 3'd0;
            commands_taken <= 16'd0;
            commands_dropped <= 16'd0;
        end else begin
            if (report_error && report_kind == 2'd0 && excess_grants != 16'hFFFF) begin
                excess_grants <= excess_grants + 16'd1;
            end
            if (report_error && report_kind == 2'd1 && share_overflows != 16'hFFFF) begin
                share_overflows <= share_overflows + 16'd1;
            end
            if (report_error) begin
                error_port <= report_port;
                error_kind <= report_kind;
                error_other <= report_other;
            end
            if (report_taken && !report_dropped && commands_taken != 16'hFFFF) begin
                commands_taken <= commands_taken + 16'd1;
            end
            if (report_taken && report_dropped && commands_dropped != 16'hFFFF) begin
                commands_dropped <= commands_dropped + 16'd1;
            end
        end
    end

endmodule
