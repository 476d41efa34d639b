module top_lowest_one #(
    parameter WIDTH = 64
) (
    input [WIDTH-1:0] bits,
    output [WIDTH-1:0] lowest
);

    assign lowest = bits & (~bits + 1'b1);

endmodule
