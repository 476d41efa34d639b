module slice_arbiter #(
    parameter WIDTH = 32
) (
    input clk,
    input rst_n,
    input [WIDTH-1:0] request,
    input advance,
    output [WIDTH-1:0] grant
);

    // requesters above the one served last go first
    reg [WIDTH-1:0] upper;
    wire [WIDTH-1:0] upper_request;
    wire [WIDTH-1:0] chosen;
    wire [WIDTH-1:0] less;

    assign upper_request = request & upper;
    assign chosen = (|upper_request) ? upper_request : request;

    // one subtraction gives both the lowest request and the bits above it
    assign less = chosen - {{(WIDTH - 1){1'b0}}, 1'b1};
    assign grant = chosen & ~less;

    always @(posedge clk) begin
        if (!rst_n)
            upper <= {WIDTH{1'b0}};
        else if (advance)
            upper <= ~(chosen ^ less);
    end

endmodule
