module top_reset (
    input clk,
    input rst_n,
    output top_rst_n,
    output slice_rst_n,
    output reg link_up,
    output reg grant_init
);

    reg [3:0] reset_pipe;
    reg [3:0] cycle_count;

    always @(posedge clk) begin
        reset_pipe <= {reset_pipe[2:0], rst_n};
    end

    assign top_rst_n = reset_pipe[1];
    assign slice_rst_n = reset_pipe[3];

    // count 13 is cycle 16 at the pin, so link_up and the first grants start in cycle 17
    always @(posedge clk) begin
        if (!top_rst_n) begin
            cycle_count <= 4'd0;
            link_up <= 1'b0;
            grant_init <= 1'b0;
        end else begin
            if (cycle_count != 4'd15) begin
                cycle_count <= cycle_count + 4'd1;
            end
            if (cycle_count == 4'd13) begin
                link_up <= 1'b1;
            end
            grant_init <= (cycle_count == 4'd13) | (cycle_count == 4'd14);
        end
    end

endmodule
