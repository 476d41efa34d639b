module top_round_robin #(
    parameter WIDTH = 4
) (
    input [WIDTH-1:0] request,
    input [WIDTH-1:0] priority_mask,
    output [WIDTH-1:0] grant
);

    wire [WIDTH-1:0] upper;
    wire [WIDTH-1:0] first_upper;
    wire [WIDTH-1:0] first_any;

    assign upper = request & priority_mask;

    top_lowest_one #(
        .WIDTH(WIDTH)
    ) u_upper (
        .bits(upper),
        .lowest(first_upper)
    );

    top_lowest_one #(
        .WIDTH(WIDTH)
    ) u_any (
        .bits(request),
        .lowest(first_any)
    );

    assign grant = (|upper) ? first_upper : first_any;

endmodule
