module fakeram7_64x256 (
    input clk,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [255:0] wd_in,
    output reg [255:0] rd_out
);

    reg [255:0] mem [0:63];

    integer i;

    initial begin
        for (i = 0; i < 64; i = i + 1)
            mem[i] = {256{1'bx}};
        rd_out = {256{1'bx}};
    end

    // a write replaces the word rather than ORing into it as the kit's own model does
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
