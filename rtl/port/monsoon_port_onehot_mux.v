// One-hot multiplexer
module monsoon_port_onehot_mux #(
    parameter WIDTH = 64,
    parameter COUNT = 8
) (
    input  wire [COUNT-1:0]       select,
    input  wire [WIDTH*COUNT-1:0] data_in,
    output wire [WIDTH-1:0]       data_out
);

    // OR together the selected inputs
    reg [WIDTH-1:0] result;
    integer index;

    always @(*) begin
        result = {WIDTH{1'b0}};
        for (index = 0; index < COUNT; index = index + 1) begin
            result = result | (data_in[WIDTH*index +: WIDTH] & {WIDTH{select[index]}});
        end
    end

    assign data_out = result;

endmodule
