module top_invalidate (
    input clk,
    input rst_n,
    input link_up,
    input request,
    input drained,
    input [3:0] inv_busy,
    output reg inv_start,
    output active,
    output reg swept,
    output hold_lookups
);

    localparam IDLE = 2'd0;
    localparam DRAIN = 2'd1;
    localparam START = 2'd2;
    localparam SWEEP = 2'd3;

    reg [1:0] state;
    reg [3:0] busy_q;
    reg [3:0] seen_busy;
    reg drained_q;

    assign active = state != IDLE;
    assign hold_lookups = active | (|busy_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q <= 4'hf;
            drained_q <= 1'b0;
            swept <= 1'b0;
        end else begin
            busy_q <= inv_busy;
            drained_q <= drained;
            if (link_up & (busy_q == 4'd0)) begin
                swept <= 1'b1;
            end
        end
    end

    // every bank must be seen busy before the sweep counts as finished,
    // because inv_busy rises a few cycles after inv_start
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            inv_start <= 1'b0;
            seen_busy <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drained_q & (busy_q == 4'd0)) begin
                        state <= START;
                        inv_start <= 1'b1;
                    end
                end
                START: begin
                    state <= SWEEP;
                    inv_start <= 1'b0;
                    seen_busy <= 4'd0;
                end
                default: begin
                    seen_busy <= seen_busy | busy_q;
                    if ((&seen_busy) & (busy_q == 4'd0)) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
