module slice_first #(
    parameter WIDTH = 32,
    parameter BITS = 5,
    parameter DATA = 10
) (
    input [WIDTH-1:0] request,
    input [WIDTH*DATA-1:0] data,
    output found,
    output [BITS-1:0] index,
    output [DATA-1:0] value
);

    // a tree of 2:1 choices, each taking its lower half when that half has
    // a request, gives the lowest request and its data in BITS levels
    localparam SIZE = 1 << BITS;

    genvar level;
    genvar node;
    generate
        for (level = 0; level <= BITS; level = level + 1) begin : g_level
            localparam COUNT = SIZE >> level;
            wire [COUNT-1:0] found_here;
            wire [COUNT*BITS-1:0] index_here;
            wire [COUNT*DATA-1:0] value_here;

            for (node = 0; node < COUNT; node = node + 1) begin : g_node
                if (level == 0 && node < WIDTH) begin : g_request
                    assign found_here[node] = request[node];
                    assign index_here[node * BITS +: BITS] = {BITS{1'b0}};
                    assign value_here[node * DATA +: DATA] = data[node * DATA +: DATA];
                end else if (level == 0) begin : g_padding
                    assign found_here[node] = 1'b0;
                    assign index_here[node * BITS +: BITS] = {BITS{1'b0}};
                    assign value_here[node * DATA +: DATA] = {DATA{1'b0}};
                end else begin : g_choice
                    wire low_found;

                    assign low_found = g_level[level - 1].found_here[2 * node];
                    assign found_here[node] = low_found | g_level[level - 1].found_here[2 * node + 1];
                    assign index_here[node * BITS +: BITS] = low_found ?
                        g_level[level - 1].index_here[2 * node * BITS +: BITS] :
                        (g_level[level - 1].index_here[(2 * node + 1) * BITS +: BITS] | (1 << (level - 1)));
                    assign value_here[node * DATA +: DATA] = low_found ?
                        g_level[level - 1].value_here[2 * node * DATA +: DATA] :
                        g_level[level - 1].value_here[(2 * node + 1) * DATA +: DATA];
                end
            end
        end
    endgenerate

    assign found = g_level[BITS].found_here[0];
    assign index = g_level[BITS].index_here[BITS-1:0];
    assign value = g_level[BITS].value_here[DATA-1:0];

endmodule
