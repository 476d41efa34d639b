// deliberate test bug: the gate is held open in capture as well as in shift,
// as it would be with its test enable on test_mode
module clock_gate (
    input clk,
    input enable,
    input scan_en,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK(clk),
        .ENA(enable),
        .SE(1'b1),
        .GCLK(gated_clk)
    );

endmodule
