module top_miss_response (
    input clk,
    input rst_n,
    input result_valid,
    input [1:0] result_slice,
    input [4:0] result_slot,
    input [5:0] result_entry,
    input result_park,
    input parked,
    input [1:0] parked_slice,
    input [4:0] parked_slot,
    input entry_free,
    input [1:0] freed,
    output wake,
    output [3:0] taken,
    input [3:0] error_send,
    input [5:0] error_entry,
    output reg [3:0] mrsp_valid,
    output reg [7:0] mrsp_kind,
    output reg [19:0] mrsp_slot,
    output reg [23:0] mrsp_entry
);

    localparam WAIT = 2'd0;
    localparam PARK = 2'd1;
    localparam WAKE = 2'd2;
    localparam ERROR = 2'd3;

    // each freed entry wakes one parked ray, so that the woken ray usually
    // finds its entry still free. A woken ray whose lookup hits leaves its
    // entry unused, so a free entry also wakes a ray after 32 cycles without
    // a wake.
    reg [6:0] tokens;
    reg [4:0] idle;
    wire wake_due;

    assign wake_due = parked & entry_free & ((tokens != 7'd0) | (&idle));

    always @(posedge clk) begin
        if (!rst_n) begin
            tokens <= 7'd0;
            idle <= 5'd0;
        end else begin
            if (parked | (result_valid & result_park)) begin
                tokens <= tokens + {5'd0, freed} - {6'd0, wake & (tokens != 7'd0)};
            end else begin
                tokens <= 7'd0;
            end
            if (wake | ~parked | ~entry_free) begin
                idle <= 5'd0;
            end else if (~(&idle)) begin
                idle <= idle + 5'd1;
            end
        end
    end

    // the lookup result goes first, then a wake, then errors
    wire [3:0] result_taken;
    wire [3:0] wake_taken;

    assign result_taken = {4{result_valid}} & (4'd1 << result_slice);
    assign wake = wake_due & ~result_taken[parked_slice];
    assign wake_taken = {4{wake}} & (4'd1 << parked_slice);
    assign taken = result_taken | wake_taken;

    integer s;

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!rst_n) begin
                mrsp_valid[s] <= 1'b0;
            end else begin
                mrsp_valid[s] <= taken[s] | error_send[s];
            end
            if (result_taken[s]) begin
                mrsp_kind[2 * s +: 2] <= result_park ? PARK : WAIT;
                mrsp_slot[5 * s +: 5] <= result_slot;
                mrsp_entry[6 * s +: 6] <= result_entry;
            end else if (wake_taken[s]) begin
                mrsp_kind[2 * s +: 2] <= WAKE;
                mrsp_slot[5 * s +: 5] <= parked_slot;
                mrsp_entry[6 * s +: 6] <= result_entry;
            end else begin
                mrsp_kind[2 * s +: 2] <= ERROR;
                mrsp_slot[5 * s +: 5] <= result_slot;
                mrsp_entry[6 * s +: 6] <= error_entry;
            end
        end
    end

endmodule
