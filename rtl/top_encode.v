module top_encode #(
    parameter WIDTH = 64,
    parameter BITS = 6
) (
    input [WIDTH-1:0] onehot,
    output reg [BITS-1:0] index
);

    integer i;

    always @(*) begin
        index = {BITS{1'b0}};
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (onehot[i]) begin
                index = index | i[BITS-1:0];
            end
        end
    end

endmodule
