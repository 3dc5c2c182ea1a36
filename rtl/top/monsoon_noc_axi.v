// Host register slave
module monsoon_noc_axi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:2] awaddr,
    input  wire        awvalid,
    output reg         awready,
    input  wire [31:0] wdata,
    input  wire        wvalid,
    output reg         wready,
    output reg         bvalid,
    input  wire        bready,
    input  wire [15:2] araddr,
    input  wire        arvalid,
    output reg         arready,
    output reg         rvalid,
    input  wire        rready,
    output reg         access_request,
    output reg         access_write,
    output reg  [15:2] access_address,
    output reg  [31:0] access_write_data,
    input  wire        access_done
);

    localparam IDLE = 3'd0;
    localparam WRITE = 3'd1;
    localparam READ = 3'd2;
    localparam ACCESS = 3'd3;
    localparam RESPOND = 3'd4;

    reg  [2:0] state;
    reg        have_address;
    reg        have_data;
    reg        read_turn;
    wire       address_fire = awready && awvalid;
    wire       data_fire = wready && wvalid;
    wire       read_fire = arready && arvalid;
    wire       pick_write = (awvalid || wvalid) && !(arvalid && read_turn);

    // Transaction sequence
    // Every output comes from a register, because the input and output delays together
    // leave no time for a path through the slave.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            awready <= 1'b0;
            wready <= 1'b0;
            arready <= 1'b0;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            have_address <= 1'b0;
            have_data <= 1'b0;
            read_turn <= 1'b0;
            access_request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (pick_write) begin
                        state <= WRITE;
                        awready <= awvalid;
                        wready <= wvalid;
                    end else if (arvalid) begin
                        state <= READ;
                        arready <= 1'b1;
                    end
                end
                WRITE: begin
                    awready <= !awready && !have_address && awvalid;
                    wready <= !wready && !have_data && wvalid;
                    if (address_fire) begin
                        have_address <= 1'b1;
                    end
                    if (data_fire) begin
                        have_data <= 1'b1;
                    end
                    if ((have_address || address_fire) && (have_data || data_fire)) begin
                        state <= ACCESS;
                        access_request <= 1'b1;
                        awready <= 1'b0;
                        wready <= 1'b0;
                    end
                end
                READ: begin
                    if (read_fire) begin
                        state <= ACCESS;
                        arready <= 1'b0;
                        access_request <= 1'b1;
                    end
                end
                ACCESS: begin
                    if (access_done) begin
                        state <= RESPOND;
                        access_request <= 1'b0;
                        bvalid <= access_write;
                        rvalid <= !access_write;
                    end
                end
                RESPOND: begin
                    if ((bvalid && bready) || (rvalid && rready)) begin
                        state <= IDLE;
                        bvalid <= 1'b0;
                        rvalid <= 1'b0;
                        have_address <= 1'b0;
                        have_data <= 1'b0;
                        read_turn <= access_write;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Captured request
    always @(posedge clk) begin
        if (state == IDLE) begin
            access_write <= pick_write;
        end
        if (address_fire) begin
            access_address <= awaddr;
        end
        if (read_fire) begin
            access_address <= araddr;
        end
        if (data_fire) begin
            access_write_data <= wdata;
        end
    end

endmodule
