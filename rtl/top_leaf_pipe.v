module top_leaf_pipe (
    input clk,
    input rst_n,
    input scan_en,
    input leaf_valid,
    input [9:0] leaf_ray,
    input [33:0] leaf_line,
    input [1:0] leaf_count,
    output reg leaf_credit,
    output reg prim_valid,
    output [9:0] prim_ray,
    output [33:0] prim_line,
    output [1:0] prim_count,
    input prim_ready
);

    // middle stage
    reg middle_valid;
    reg [45:0] middle_data;
    wire middle_clock;

    clock_gate u_middle_gate (
        .clk(clk),
        .enable(leaf_valid),
        .scan_en(scan_en),
        .gated_clk(middle_clock)
    );

    always @(posedge middle_clock) begin
        middle_data <= {leaf_ray, leaf_line, leaf_count};
    end

    // output stage at the west edge, stored inverted to suit flops with an
    // inverted output only
    reg [45:0] prim_data_n;
    wire prim_clock;

    clock_gate u_prim_gate (
        .clk(clk),
        .enable(middle_valid),
        .scan_en(scan_en),
        .gated_clk(prim_clock)
    );

    always @(posedge prim_clock) begin
        prim_data_n <= ~middle_data;
    end

    assign {prim_ray, prim_line, prim_count} = ~prim_data_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            prim_valid <= 1'b0;
        end else begin
            middle_valid <= leaf_valid;
            prim_valid <= middle_valid;
        end
    end

    // credits from the primitive unit go back to the slice unchanged
    always @(posedge clk) begin
        leaf_credit <= prim_ready;
    end

endmodule
