`include "rays.vh"

module slice_stack (
    input clk,
    input rst_n,

    input push,
    input [`SLOT_BITS-1:0] push_slot,
    input [3:0] push_position,
    input [59:0] push_group,

    input [`RAYS-1:0] refill,
    input [`RAYS*4-1:0] depth,
    input [`RAYS*4-1:0] bottom,

    output [1:0] stack_ce,
    output [1:0] stack_we,
    output [15:0] stack_addr,
    output [63:0] stack_wdata,

    output [`RAYS-1:0] refill_sent,
    output [7:0] refill_depth,
    output [`RAYS-1:0] refill_done
);

    localparam RAYS = `RAYS;

    genvar slot;
    genvar side;

    assign stack_wdata = {4'd0, push_group};

    // ray r owns words (r div 2) * 16 to (r div 2) * 16 + 15 of stack r mod 2
    wire [RAYS-1:0] parity;

    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_parity
            assign parity[slot] = (slot % 2) == 1;
        end
    endgenerate

    // each stack takes the push of the hit path, or else one refill read
    wire [RAYS-1:0] sent_by [0:1];
    wire [RAYS-1:0] done_by [0:1];

    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            reg reading;
            reg [`SLOT_BITS-1:0] reading_slot;
            wire [RAYS-1:0] reading_onehot;
            wire [RAYS-1:0] wanted;
            wire [RAYS-1:0] grant;
            wire [`SLOT_BITS-1:0] grant_slot;
            wire push_here;
            wire read;
            reg [3:0] grant_bottom;
            reg [3:0] grant_depth;
            wire [3:0] left;
            integer member;

            for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_reading
                assign reading_onehot[slot] = reading & (reading_slot == slot);
            end

            assign push_here = push & (push_slot[0] == side);
            assign wanted = refill & (side ? parity : ~parity) & ~reading_onehot;

            slice_lowest #(
                .WIDTH(RAYS)
            ) u_first (
                .request(wanted),
                .grant(grant)
            );

            slice_encode #(
                .WIDTH(RAYS),
                .BITS(`SLOT_BITS)
            ) u_grant_slot (
                .onehot(grant),
                .index(grant_slot)
            );

            always @(*) begin
                grant_bottom = 4'd0;
                grant_depth = 4'd0;
                for (member = 0; member < RAYS; member = member + 1) begin
                    grant_bottom = grant_bottom | (bottom[member * 4 +: 4] & {4{grant[member]}});
                    grant_depth = grant_depth | (depth[member * 4 +: 4] & {4{grant[member]}});
                end
            end

            // a refill reads the newest entry, and the ray keeps one fewer
            assign left = grant_depth - 4'd1;
            assign refill_depth[side * 4 +: 4] = left;

            assign read = (|wanted) & ~push_here;
            assign stack_ce[side] = push_here | read;
            assign stack_we[side] = push_here;
            assign stack_addr[side * 8 +: 8] = push_here ? {push_slot[`SLOT_BITS-1:1], push_position} : {grant_slot[`SLOT_BITS-1:1], grant_bottom + left};

            always @(posedge clk) begin
                if (!rst_n)
                    reading <= 1'b0;
                else
                    reading <= read;
            end

            always @(posedge clk)
                reading_slot <= grant_slot;

            assign sent_by[side] = grant & {RAYS{read}};
            assign done_by[side] = reading_onehot;
        end
    endgenerate

    assign refill_sent = sent_by[0] | sent_by[1];
    assign refill_done = done_by[0] | done_by[1];

endmodule
