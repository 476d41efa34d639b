`include "rays.vh"

module slice_leaf_queue (
    input clk,
    input rst_n,
    input scan_en,

    input offer,
    input add,
    input [9:0] add_ray,
    input [`SLOT_BITS-1:0] add_slot,
    input [7:0] add_mask,
    input [2:0] add_key,
    input [33:0] add_base,
    input [15:0] add_lines,
    output full,
    output [3:0] add_tag,

    input leaf_credit,
    output reg leaf_valid,
    output reg [9:0] leaf_ray,
    output reg [33:0] leaf_line,
    output reg [1:0] leaf_count,

    output last,
    output [`SLOT_BITS-1:0] last_slot,
    output [3:0] last_tag
);

    // group fields: lines [15:0], base [49:16], key [52:50], mask [60:53],
    // slot, ray
    localparam WIDTH = 71 + `SLOT_BITS;

    reg [3:0] head;
    reg [3:0] tail;
    reg [4:0] count;
    reg [5:0] credits;

    assign full = count[4];
    assign add_tag = tail;

    // group storage, written at the tail whenever the hit path offers a
    // result so that the late decision to add only moves the tail
    wire [WIDTH-1:0] stored [0:15];

    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : g_entry
            wire entry_clk;
            reg [WIDTH-1:0] data;

            clock_gate u_gate (
                .clk(clk),
                .enable(offer & ~full & (tail == position)),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk)
                data <= {add_ray, add_slot, add_mask, add_key, add_base, add_lines};

            assign stored[position] = data;
        end
    endgenerate

    // front register
    // The head group is copied here a cycle before its first pick and keeps
    // its place in the queue until its last leaf is picked, so a ray's leaf
    // tag never names a place that a newer group has taken.
    reg front_valid;
    reg [7:0] remaining;
    reg [WIDTH-1:0] front;
    wire [WIDTH-1:0] front_next;
    wire [15:0] front_lines;
    wire [33:0] front_base;
    wire [2:0] front_key;
    wire [`SLOT_BITS-1:0] front_slot;
    wire [9:0] front_ray;
    wire front_clk;
    wire fire;
    wire group_done;
    wire front_free;
    wire others;

    // next group, from the add bus when the queue holds no other
    assign others = |count[4:1];
    assign front_next = others ? stored[head + 4'd1]
                               : {add_ray, add_slot, add_mask, add_key, add_base, add_lines};
    assign front_free = ~front_valid | (fire & group_done);

    clock_gate u_front_gate (
        .clk(clk),
        .enable(front_free & (others | offer)),
        .scan_en(scan_en),
        .gated_clk(front_clk)
    );

    always @(posedge front_clk)
        front <= front_next;

    assign front_lines = front[15:0];
    assign front_base = front[49:16];
    assign front_key = front[52:50];
    assign front_slot = front[61 +: `SLOT_BITS];
    assign front_ray = front[WIDTH-1 -: 10];

    // next leaf in near-to-far order
    wire [7:0] chosen_onehot;

    slice_pick u_pick (
        .mask(remaining),
        .key(front_key),
        .onehot(chosen_onehot)
    );

    // lines below each leaf, summed beside the pick
    wire [1:0] lines [0:7];
    wire [4:0] below [0:7];
    wire [3:0] pair_low;
    wire [3:0] pair_high;
    reg [4:0] offset;
    reg [1:0] chosen_lines;
    integer member;

    genvar leaf;
    generate
        for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : g_lines
            assign lines[leaf] = front_lines[2 * leaf +: 2];
        end
    endgenerate

    assign pair_low = {2'd0, lines[0]} + {2'd0, lines[1]};
    assign pair_high = {2'd0, lines[2]} + {2'd0, lines[3]};

    assign below[0] = 5'd0;
    assign below[1] = {3'd0, lines[0]};
    assign below[2] = {1'b0, pair_low};
    assign below[3] = {1'b0, pair_low} + {3'd0, lines[2]};
    assign below[4] = {1'b0, pair_low} + {1'b0, pair_high};
    assign below[5] = below[4] + {3'd0, lines[4]};
    assign below[6] = below[4] + {3'd0, lines[4]} + {3'd0, lines[5]};
    assign below[7] = below[4] + {3'd0, lines[4]} + {3'd0, lines[5]} + {3'd0, lines[6]};

    always @(*) begin
        offset = 5'd0;
        chosen_lines = 2'd0;
        for (member = 0; member < 8; member = member + 1) begin
            offset = offset | (below[member] & {5{chosen_onehot[member]}});
            chosen_lines = chosen_lines | (lines[member] & {2{chosen_onehot[member]}});
        end
    end

    assign fire = front_valid & (|credits);
    assign group_done = ~(|(remaining & ~chosen_onehot));

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
            credits <= 6'd0;
            front_valid <= 1'b0;
        end else begin
            if (add)
                tail <= tail + 4'd1;

            if (fire && group_done)
                head <= head + 4'd1;

            count <= count + {4'd0, add} - {4'd0, fire & group_done};
            credits <= credits + {5'd0, leaf_credit} - {5'd0, fire};

            if (front_free)
                front_valid <= others | add;
        end
    end

    always @(posedge clk) begin
        if (front_free)
            remaining <= front_next[60:53];
        else if (fire)
            remaining <= remaining & ~chosen_onehot;
    end

    // leaf being sent
    reg sending;
    reg [9:0] sending_ray;
    reg [33:0] sending_base;
    reg [4:0] sending_offset;
    reg [1:0] sending_count;
    reg sending_last;
    reg [`SLOT_BITS-1:0] sending_slot;
    reg [3:0] sending_tag;

    always @(posedge clk) begin
        if (!rst_n)
            sending <= 1'b0;
        else
            sending <= fire;
    end

    always @(posedge clk) begin
        sending_ray <= front_ray;
        sending_base <= front_base;
        sending_offset <= offset;
        sending_count <= chosen_lines;
        sending_last <= group_done;
        sending_slot <= front_slot;
        sending_tag <= head;
    end

    // leaf request register
    always @(posedge clk) begin
        if (!rst_n)
            leaf_valid <= 1'b0;
        else
            leaf_valid <= sending;
    end

    always @(posedge clk) begin
        leaf_ray <= sending_ray;
        leaf_line <= sending_base + {29'd0, sending_offset};
        leaf_count <= sending_count;
    end

    // the ray's leaf flag drops as its last leaf leaves
    assign last = sending & sending_last;
    assign last_slot = sending_slot;
    assign last_tag = sending_tag;

endmodule
