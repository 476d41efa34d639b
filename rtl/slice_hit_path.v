`include "rays.vh"

module slice_hit_path (
    input clk,
    input rst_n,
    input scan_en,

    input bt_hit_valid,
    input [`SLOT_BITS-1:0] bt_hit_slot,
    input [7:0] bt_hit_mask,
    input [2:0] bt_hit_key,
    input [71:0] bt_hit_node,

    input [`RAYS-1:0] busy,
    input [`RAYS-1:0] root,
    input [`RAYS-1:0] buffered,
    input [`RAYS-1:0] base_ok,
    input [`RAYS-1:0] refill,
    input [`RAYS-1:0] failed,
    input [`RAYS*10-1:0] ray,
    input [`RAYS*83-1:0] held_hit,
    input [`RAYS*60-1:0] group,
    input [`RAYS*4-1:0] depth,
    input [`RAYS*4-1:0] bottom,
    input [`RAYS*7-1:0] treelet,
    input [`RAYS*34-1:0] treelet_base,
    input leaf_full,

    output [`RAYS-1:0] hit_write,
    output hit_defer,
    output [82:0] hit_data,
    output [`RAYS-1:0] take,
    output hit_credit,

    output leaf_offer,
    output leaf_add,
    output [9:0] leaf_ray,
    output [`SLOT_BITS-1:0] leaf_slot,
    output [7:0] leaf_mask,
    output [2:0] leaf_key,
    output [33:0] leaf_base,
    output [15:0] leaf_lines,

    output [`RAYS-1:0] pick,
    output [59:0] pick_group,
    output [6:0] pick_treelet,
    output [3:0] pick_depth,
    output [3:0] pick_bottom,
    output pick_overflow,
    output pick_refill,
    output pick_end,

    output push,
    output [`SLOT_BITS-1:0] push_slot,
    output [3:0] push_position,
    output [59:0] push_group,
    output reg overflow_event,

    output reg next_valid,
    output reg [`SLOT_BITS-1:0] next_slot,
    output reg [33:0] next_base,
    output reg [2:0] next_offset
);

    localparam RAYS = `RAYS;

    integer leaf_index;
    integer count_index;
    genvar slot;

    // per-slot views of the ray state
    // The views span every slot code, those at or above RAYS reading 0, so
    // that no read by a slot register can pass the end of an array.
    localparam CODES = 1 << `SLOT_BITS;

    wire [9:0] ray_of [0:CODES-1];
    wire [82:0] held_of [0:CODES-1];
    wire [59:0] group_of [0:CODES-1];
    wire [3:0] depth_of [0:CODES-1];
    wire [3:0] bottom_of [0:CODES-1];
    wire [6:0] treelet_of [0:CODES-1];
    wire [33:0] base_of [0:CODES-1];
    wire [CODES-1:0] base_ok_of;
    wire [CODES-1:0] refill_of;
    wire [CODES-1:0] failed_of;

    generate
        for (slot = 0; slot < CODES; slot = slot + 1) begin : g_view
            if (slot < RAYS) begin : g_ray
                assign ray_of[slot] = ray[slot * 10 +: 10];
                assign held_of[slot] = held_hit[slot * 83 +: 83];
                assign group_of[slot] = group[slot * 60 +: 60];
                assign depth_of[slot] = depth[slot * 4 +: 4];
                assign bottom_of[slot] = bottom[slot * 4 +: 4];
                assign treelet_of[slot] = treelet[slot * 7 +: 7];
                assign base_of[slot] = treelet_base[slot * 34 +: 34];
                assign base_ok_of[slot] = base_ok[slot];
                assign refill_of[slot] = refill[slot];
                assign failed_of[slot] = failed[slot];
            end else begin : g_none
                assign ray_of[slot] = 10'd0;
                assign held_of[slot] = 83'd0;
                assign group_of[slot] = 60'd0;
                assign depth_of[slot] = 4'd0;
                assign bottom_of[slot] = 4'd0;
                assign treelet_of[slot] = 7'd0;
                assign base_of[slot] = 34'd0;
                assign base_ok_of[slot] = 1'b0;
                assign refill_of[slot] = 1'b0;
                assign failed_of[slot] = 1'b0;
            end
        end
    endgenerate

    // hit-result input register (edge 1)
    reg arrival_valid;
    reg [`SLOT_BITS-1:0] arrival_slot;
    reg [82:0] arrival_hit;

    // no reset here, because only buffers may stand between pin and flop,
    // and the box-test unit holds valid low through reset
    always @(posedge clk) begin
        arrival_valid <= bt_hit_valid;
        arrival_slot <= bt_hit_slot;
        arrival_hit <= {bt_hit_key, bt_hit_mask, bt_hit_node};
    end

    // buffered candidate, chosen a cycle ahead and held until used
    reg candidate_valid;
    reg [RAYS-1:0] candidate;
    reg [`SLOT_BITS-1:0] candidate_slot;
    reg candidate_root;
    reg turn;
    wire use_candidate;
    wire load_candidate;
    wire [RAYS-1:0] eligible;
    wire [RAYS-1:0] candidate_grant;
    wire [`SLOT_BITS-1:0] candidate_grant_slot;

    // the buffer gets every other turn while fresh results keep arriving,
    // so that a waiting ray cannot be starved
    assign use_candidate = candidate_valid & (~arrival_valid | turn);
    assign load_candidate = ~candidate_valid | use_candidate;
    assign eligible = (buffered | root) & base_ok & ~refill & busy & ~(candidate & {RAYS{candidate_valid}});

    slice_arbiter #(
        .WIDTH(RAYS)
    ) u_candidate (
        .clk(clk),
        .rst_n(rst_n),
        .request(eligible),
        .advance(load_candidate & (|eligible)),
        .grant(candidate_grant)
    );

    slice_encode #(
        .WIDTH(RAYS),
        .BITS(`SLOT_BITS)
    ) u_candidate_slot (
        .onehot(candidate_grant),
        .index(candidate_grant_slot)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            turn <= 1'b0;
        end else begin
            if (load_candidate)
                candidate_valid <= |eligible;
            turn <= candidate_valid & arrival_valid & ~turn;
        end
    end

    wire candidate_clk;

    clock_gate u_candidate_gate (
        .clk(clk),
        .enable(load_candidate),
        .scan_en(scan_en),
        .gated_clk(candidate_clk)
    );

    always @(posedge candidate_clk) begin
        candidate <= candidate_grant;
        candidate_slot <= candidate_grant_slot;
        candidate_root <= |(candidate_grant & root);
    end

    // ray state read
    wire select_valid;
    wire [`SLOT_BITS-1:0] select_slot;
    wire [59:0] old_group;
    wire [33:0] select_base;
    wire [3:0] select_depth;
    wire [3:0] select_bottom;
    wire select_ready;
    wire kill;

    assign select_valid = use_candidate | arrival_valid;
    assign select_slot = use_candidate ? candidate_slot : arrival_slot;
    assign old_group = group_of[select_slot];
    assign select_base = base_of[select_slot];
    assign select_depth = depth_of[select_slot];
    assign select_bottom = bottom_of[select_slot];
    assign select_ready = base_ok_of[select_slot] & ~refill_of[select_slot];
    assign kill = failed_of[select_slot];

    // a root start runs as a hit on slot 0 of a one-child node whose child
    // base is the root offset
    wire [82:0] root_hit;
    wire [82:0] hit;

    assign root_hit = {3'd0, 8'h01, 16'd0, 8'h01, 24'd0, old_group[23:0]};
    assign hit = use_candidate ? (candidate_root ? root_hit : held_of[candidate_slot]) : arrival_hit;

    wire [7:0] hit_mask;
    wire [2:0] hit_key;
    wire [7:0] internal;
    wire [15:0] lines;

    assign hit_key = hit[82:80];
    assign hit_mask = hit[79:72];
    assign internal = hit[55:48];
    assign lines = hit[71:56];

    // leaf hits
    reg [15:0] leaf_lines_masked;
    reg [7:0] leaf_hits;

    always @(*) begin
        for (leaf_index = 0; leaf_index < 8; leaf_index = leaf_index + 1) begin
            leaf_lines_masked[2 * leaf_index +: 2] = internal[leaf_index] ? 2'd0 : lines[2 * leaf_index +: 2];
            leaf_hits[leaf_index] = hit_mask[leaf_index] & ~internal[leaf_index] & (|lines[2 * leaf_index +: 2]) & ~kill;
        end
    end

    // new group and push decision
    wire [7:0] new_remaining;
    wire new_valid;
    wire [59:0] new_group;
    wire push_now;
    wire overflow_now;
    wire [3:0] depth_after;
    wire [3:0] bottom_after;

    assign new_remaining = hit_mask & internal;
    assign new_valid = (|new_remaining) & ~kill;
    assign new_group[33:0] = select_base + {10'd0, hit[23:0]};
    assign new_group[41:34] = new_remaining;
    assign new_group[49:42] = internal;
    assign new_group[56:50] = treelet_of[select_slot];
    assign new_group[59:57] = hit_key;
    assign push_now = new_valid & (|old_group[41:34]);
    assign overflow_now = push_now & (&select_depth);
    assign depth_after = (push_now & ~overflow_now) ? select_depth + 4'd1 : select_depth;
    assign bottom_after = overflow_now ? select_bottom + 4'd1 : select_bottom;

    // a result waits in the buffer while its ray waits for a descriptor or
    // a refill, or while its leaf hits find the leaf queue full
    wire proceed;
    wire [RAYS-1:0] arrival_onehot;
    wire [RAYS-1:0] select_onehot;

    assign proceed = select_valid & select_ready & (~(|leaf_hits) | ~leaf_full);

    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_onehot
            assign arrival_onehot[slot] = arrival_slot == slot;
            assign select_onehot[slot] = select_slot == slot;
        end
    endgenerate

    assign hit_write = arrival_onehot & {RAYS{arrival_valid}};
    assign hit_defer = use_candidate | ~proceed;
    assign hit_data = arrival_hit;
    assign take = select_onehot & {RAYS{proceed}};
    assign hit_credit = proceed & ~(use_candidate & candidate_root);

    // leaf hits to the leaf queue (edge 2)
    assign leaf_offer = select_valid;
    assign leaf_add = proceed & (|leaf_hits);
    assign leaf_ray = ray_of[select_slot];
    assign leaf_slot = select_slot;
    assign leaf_mask = leaf_hits;
    assign leaf_key = hit_key;
    assign leaf_base = select_base + {10'd0, hit[47:24]};
    assign leaf_lines = leaf_lines_masked;

    // groups formed (edge 2)
    reg formed_valid;
    reg [`SLOT_BITS-1:0] formed_slot;
    reg formed_kill;
    reg formed_new;
    reg [59:0] formed_new_group;
    reg [59:0] formed_old_group;
    reg formed_push;
    reg formed_overflow;
    reg [3:0] formed_position;
    reg [3:0] formed_depth;
    reg [3:0] formed_bottom;

    always @(posedge clk) begin
        if (!rst_n)
            formed_valid <= 1'b0;
        else
            formed_valid <= proceed;
    end

    always @(posedge clk) begin
        formed_slot <= select_slot;
        formed_kill <= kill;
        formed_new <= new_valid;
        formed_new_group <= new_group;
        formed_old_group <= old_group;
        formed_push <= push_now;
        formed_overflow <= overflow_now;
        formed_position <= select_bottom + select_depth;
        formed_depth <= depth_after;
        formed_bottom <= bottom_after;
    end

    // child pick and offset
    wire [59:0] chosen;
    wire found;
    wire [7:0] picked_onehot;
    wire [7:0] remaining_after;
    wire [7:0] below;
    wire ends;
    reg [2:0] offset;

    assign chosen = formed_new ? formed_new_group : formed_old_group;

    slice_pick u_pick (
        .mask(chosen[41:34]),
        .key(chosen[59:57]),
        .onehot(picked_onehot)
    );

    assign found = |chosen[41:34];
    assign remaining_after = chosen[41:34] & ~picked_onehot;
    assign below = picked_onehot - 8'd1;
    assign ends = formed_kill | ~found;

    always @(*) begin
        offset = 3'd0;
        for (count_index = 0; count_index < 8; count_index = count_index + 1)
            offset = offset + {2'd0, chosen[42 + count_index] & below[count_index]};
    end

    // state written back at edge 3
    wire [RAYS-1:0] formed_onehot;

    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_formed
            assign formed_onehot[slot] = formed_slot == slot;
        end
    endgenerate

    assign pick = formed_onehot & {RAYS{formed_valid}};
    assign pick_group = {chosen[59:42], remaining_after, chosen[33:0]};
    assign pick_treelet = chosen[56:50];
    assign pick_depth = formed_depth;
    assign pick_bottom = formed_bottom;
    assign pick_overflow = formed_overflow;
    assign pick_refill = ~ends & ~(|remaining_after) & (|formed_depth);
    assign pick_end = ends;

    // push of the old group
    assign push = formed_valid & formed_push;
    assign push_slot = formed_slot;
    assign push_position = formed_position;
    assign push_group = formed_old_group;

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow_event <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            overflow_event <= formed_valid & formed_overflow;
            next_valid <= formed_valid & ~ends;
        end
    end

    // picked child (edge 3)
    always @(posedge clk) begin
        next_slot <= formed_slot;
        next_base <= chosen[33:0];
        next_offset <= offset;
    end

endmodule
