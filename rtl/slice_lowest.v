module slice_lowest #(
    parameter WIDTH = 32
) (
    input [WIDTH-1:0] request,
    output [WIDTH-1:0] grant
);

    assign grant = request & (~request + {{(WIDTH - 1){1'b0}}, 1'b1});

endmodule
