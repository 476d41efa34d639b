module fakeram_256x128 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] mem [0:255];

    integer i;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            mem[i] = {128{1'bx}};
        rd_out = {128{1'bx}};
    end

    // a write replaces the word rather than ORing into it as the kit's own model does
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
