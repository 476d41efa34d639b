module top_fill_table (
    input clk,
    input rst_n,
    input scan_en,
    input alloc_valid,
    input add_valid,
    input [5:0] result_entry,
    input [63:0] held,
    input [1:0] result_slice,
    input [33:0] alloc_line,
    input beat_valid,
    input beat_good,
    input [5:0] beat_entry,
    input install_done,
    input [5:0] install_entry,
    input [5:0] lookup_entry,
    input [3:0] lookup_clear,
    input [3:0] more_waiting,
    output [63:0] valid,
    output [2175:0] line,
    output [63:0] open,
    output [63:0] arrived,
    output [63:0] installed,
    output [63:0] failed,
    output [255:0] waiting,
    output reg [1:0] freed,
    output reg [6:0] in_use
);

    wire joined;
    wire [63:0] finishing;

    // a miss that allocates an entry or joins it becomes one of its waiters
    assign joined = alloc_valid | add_valid;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : entry
            reg entry_valid;
            reg entry_arrived;
            reg entry_installed;
            reg entry_failed;
            reg [3:0] entry_waiting;
            reg [33:0] entry_line;
            wire line_clock;
            wire allocated;
            wire added;
            wire looked_up;
            wire finished;

            assign allocated = alloc_valid & (result_entry == e);
            assign added = joined & (result_entry == e);
            assign looked_up = lookup_entry == e;

            // A slice stops waiting on the entry when the last of its rays
            // is served. The finish waits while a miss in the CAM's stage 2
            // or 3 holds a match on the entry, and comes in a later cycle
            // because it is a level, not an event.
            assign finished = entry_valid & (entry_failed | (entry_arrived & entry_installed)) & (entry_waiting == 4'd0) & ~held[e];

            always @(posedge clk) begin
                if (!rst_n) begin
                    entry_valid <= 1'b0;
                    entry_arrived <= 1'b0;
                    entry_installed <= 1'b0;
                    entry_failed <= 1'b0;
                    entry_waiting <= 4'd0;
                end else if (allocated) begin
                    entry_valid <= 1'b1;
                    entry_arrived <= 1'b0;
                    entry_installed <= 1'b0;
                    entry_failed <= 1'b0;
                    entry_waiting <= 4'd1 << result_slice;
                end else begin
                    if (finished) begin
                        entry_valid <= 1'b0;
                    end
                    if (beat_valid & (beat_entry == e)) begin
                        entry_arrived <= beat_good;
                        entry_failed <= ~beat_good;
                    end
                    if (install_done & (install_entry == e)) begin
                        entry_installed <= 1'b1;
                    end
                    entry_waiting <= (entry_waiting & ~({4{looked_up}} & lookup_clear & ~more_waiting)) | ({4{added}} & (4'd1 << result_slice));
                end
            end

            clock_gate u_line_gate (
                .clk(clk),
                .enable(allocated),
                .scan_en(scan_en),
                .gated_clk(line_clock)
            );

            always @(posedge line_clock) begin
                entry_line <= alloc_line;
            end

            assign finishing[e] = finished;
            assign valid[e] = entry_valid;
            assign line[34 * e +: 34] = entry_line;
            assign open[e] = entry_valid & ~entry_failed;
            assign arrived[e] = entry_valid & entry_arrived;
            assign installed[e] = entry_installed;
            assign failed[e] = entry_valid & entry_failed;
            assign waiting[4 * e +: 4] = entry_waiting;
        end
    endgenerate

    // entries in use, for the status register, and entries freed in this
    // cycle, for the wakes. Entries finish through a delivery, an error or
    // a beat, so at most three finish in one cycle.
    integer i;
    reg [6:0] total;
    reg [1:0] leaving;

    always @(*) begin
        total = 7'd0;
        leaving = 2'd0;
        for (i = 0; i < 64; i = i + 1) begin
            total = total + {6'd0, valid[i]};
            leaving = leaving + {1'b0, finishing[i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_use <= 7'd0;
            freed <= 2'd0;
        end else begin
            in_use <= total;
            freed <= leaving;
        end
    end

endmodule
