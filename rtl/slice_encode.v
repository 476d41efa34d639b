module slice_encode #(
    parameter WIDTH = 32,
    parameter BITS = 5
) (
    input [WIDTH-1:0] onehot,
    output [BITS-1:0] index
);

    genvar bit_index;
    genvar member;
    generate
        for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1) begin : g_bit
            wire [WIDTH-1:0] members;
            for (member = 0; member < WIDTH; member = member + 1) begin : g_member
                if (((member >> bit_index) % 2) == 1) begin : g_set
                    assign members[member] = onehot[member];
                end else begin : g_clear
                    assign members[member] = 1'b0;
                end
            end
            assign index[bit_index] = |members;
        end
    endgenerate

endmodule
