module ICGx1_ASAP7_75t_R (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    reg latched;

    initial latched = 1'b0;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK)
            latched = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & latched;

endmodule
