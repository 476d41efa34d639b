`include "rays.vh"

// The leaf queue and the slots' leaf flags, wired as traversal_slice wires
// them. What the hit path decides is left free, with only the structure of
// its leaf_add and take signals kept, so the check holds for any hit path.
module leaf_tag_proof (
    input clk,
    input rst_n,
    input scan_en,
    input [`RAYS-1:0] free,
    input select_valid,
    input select_ready,
    input [`SLOT_BITS-1:0] select_slot,
    input [7:0] leaf_hits,
    input [9:0] add_ray,
    input [2:0] add_key,
    input [33:0] add_base,
    input [15:0] add_lines,
    input leaf_credit
);

    localparam RAYS = `RAYS;

    wire leaf_full;
    wire [3:0] leaf_add_tag;
    wire leaf_last;
    wire [`SLOT_BITS-1:0] leaf_last_slot;
    wire [3:0] leaf_last_tag;
    wire [RAYS-1:0] has_leaves;

    // hit path outputs
    wire proceed;
    wire leaf_add;
    wire [RAYS-1:0] take;

    assign proceed = select_valid & select_ready & (~(|leaf_hits) | ~leaf_full);
    assign leaf_add = proceed & (|leaf_hits);

    slice_leaf_queue u_leaf_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .offer(select_valid),
        .add(leaf_add),
        .add_ray(add_ray),
`ifdef WRONG_SLOT
        .add_slot(select_slot + 5'd1),
`else
        .add_slot(select_slot),
`endif
        .add_mask(leaf_hits),
        .add_key(add_key),
        .add_base(add_base),
        .add_lines(add_lines),
        .full(leaf_full),
        .add_tag(leaf_add_tag),
        .leaf_credit(leaf_credit),
        .leaf_valid(),
        .leaf_ray(),
        .leaf_line(),
        .leaf_count(),
        .last(leaf_last),
        .last_slot(leaf_last_slot),
        .last_tag(leaf_last_tag)
    );

    genvar slot;
    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_ray
            wire leaf_last_onehot;

            assign take[slot] = (select_slot == slot) & proceed;
            assign leaf_last_onehot = leaf_last & (leaf_last_slot == slot);

            slice_ray u_ray (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .free(free[slot]),
                .leaf_add(take[slot] & leaf_add),
                .leaf_add_tag(leaf_add_tag),
                .leaf_last(leaf_last_onehot),
                .leaf_last_tag(leaf_last_tag),
                .has_leaves(has_leaves[slot])
            );
        end
    endgenerate

    // functional mode only, because scan_en opens every clock gate
    always @(*)
        assume (!scan_en);

    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    // queue bookkeeping
    wire [3:0] head = u_leaf_queue.head;
    wire [3:0] tail = u_leaf_queue.tail;
    wire [4:0] count = u_leaf_queue.count;
    wire sending = u_leaf_queue.sending;
    wire sending_last = u_leaf_queue.sending_last;
    wire [3:0] sending_tag = u_leaf_queue.sending_tag;
    wire [`SLOT_BITS-1:0] sending_slot = u_leaf_queue.sending_slot;
    wire front_valid = u_leaf_queue.front_valid;
    wire [`SLOT_BITS-1:0] front_slot = u_leaf_queue.front_slot;

    always @(*) begin
        if (reset_seen) begin
            assert (count <= 5'd16);
            assert (tail == head + count[3:0]);
            assert (front_valid == (count != 5'd0));
            if (sending && sending_last)
                assert (sending_tag == head - 4'd1 && count <= 5'd15);
        end
    end

    // A slot that waits for its last leaf group owns the queue position that
    // its leaf tag names, until the last leaf of that group has left. The
    // second assertion is the case in which a slot compare stuck at 1 would
    // clear the flag of another slot. The first is written once for every
    // position rather than with the tag as an index, because the solver does
    // not close the induction step in the indexed form.
    wire [`SLOT_BITS-1:0] owner [16];
    wire [15:0] held;

    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : g_position
            assign owner[position] = u_leaf_queue.g_entry[position].data[61 +: `SLOT_BITS];
            assign held[position] = {1'b0, position[3:0] - head} < count;

            // the front register is a copy of the group at the head
            always @(*)
                if (reset_seen && front_valid && head == position)
                    assert (front_slot == owner[position]);
        end

        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_check
            wire [3:0] tag = g_ray[slot].u_ray.leaf_tag;

            for (position = 0; position < 16; position = position + 1) begin : g_tag
                always @(*)
                    if (reset_seen && has_leaves[slot] && tag == position)
                        assert ((held[position] && owner[position] == slot)
                                || (sending && sending_last && sending_tag == position && sending_slot == slot));
            end

            always @(*)
                if (reset_seen && has_leaves[slot] && leaf_last && leaf_last_tag == tag)
                    assert (leaf_last_slot == slot);
        end
    endgenerate

    // slot 20 with its slot compare stuck at 1
    wire mutant_has_leaves;

    slice_ray u_mutant (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .free(free[20]),
        .leaf_add(take[20] & leaf_add),
        .leaf_add_tag(leaf_add_tag),
        .leaf_last(leaf_last),
        .leaf_last_tag(leaf_last_tag),
        .has_leaves(mutant_has_leaves)
    );

    always @(*) begin
        if (reset_seen) begin
            assert (mutant_has_leaves == has_leaves[20]);
            if (has_leaves[20])
                assert (u_mutant.leaf_tag == g_ray[20].u_ray.leaf_tag);
        end
    end

endmodule
