module slice_pick (
    input [7:0] mask,
    input [2:0] key,
    output [7:0] onehot
);

    // near-to-far position p holds slot p xor key
    wire [7:0] by_position;
    wire [7:0] first_position;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_position
            assign by_position[index] = mask[index ^ key];
            assign onehot[index] = first_position[index ^ key];
        end
    endgenerate

    slice_lowest #(
        .WIDTH(8)
    ) u_first (
        .request(by_position),
        .grant(first_position)
    );

endmodule
