`include "rays.vh"

module traversal_slice (
    input clk,
    input rst_n,
    input link_up,
    input scan_en,
    input test_mode,
    input [7:0] scan_in,
    output [7:0] scan_out,

    output bt_line_valid,
    input bt_line_ready,
    output [`SLOT_BITS-1:0] bt_line_slot,
    output [9:0] bt_line_ray,
    output [511:0] bt_line_data,
    input bt_hit_valid,
    output bt_hit_ready,
    input [`SLOT_BITS-1:0] bt_hit_slot,
    input [7:0] bt_hit_mask,
    input [2:0] bt_hit_key,
    input [79:0] bt_hit_node,

    input start_valid,
    input [9:0] start_ray,
    input [6:0] start_treelet,
    input [23:0] start_root,
    output start_credit,
    output done_valid,
    output [9:0] done_ray,
    output [1:0] done_status,
    input done_credit,
    output leaf_valid,
    output [9:0] leaf_ray,
    output [33:0] leaf_line,
    output [1:0] leaf_count,
    input leaf_credit,

    output tl_req_valid,
    output [6:0] tl_req_treelet,
    output [`SLOT_BITS-1:0] tl_req_slot,
    input tl_req_credit,
    input tl_rsp_valid,
    input [`SLOT_BITS-1:0] tl_rsp_slot,
    input [33:0] tl_rsp_base,
    input tl_rsp_ok,

    output req_valid,
    output [33:0] req_line,
    output [`SLOT_BITS-1:0] req_slot,
    input [3:0] req_credit,

    input lk_valid,
    input lk_install,
    input [33:0] lk_line,
    input [1:0] lk_src,
    input [`SLOT_BITS-1:0] lk_slot,
    output bank_hit_valid,
    output [1:0] bank_hit_src,
    output miss_valid,
    output [33:0] miss_line,
    output [1:0] miss_src,
    output [`SLOT_BITS-1:0] miss_slot,
    output bank_valid,
    output [1:0] bank_src,
    output [`SLOT_BITS-1:0] bank_slot,
    output [511:0] bank_data,

    input ret_valid,
    input [1:0] ret_kind,
    input [`SLOT_BITS-1:0] ret_slot,
    input [511:0] ret_data,
    input dlv_valid,
    input [5:0] dlv_entry,
    input mrsp_valid,
    input [1:0] mrsp_kind,
    input [`SLOT_BITS-1:0] mrsp_slot,
    input [5:0] mrsp_entry,
    output dlv_credit,

    input inv_start,
    output inv_busy,
    output overflow_event
);

    localparam RAYS = `RAYS;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // ray state
    wire [RAYS-1:0] busy;
    wire [RAYS-1:0] root;
    wire [RAYS-1:0] buffered;
    wire [RAYS-1:0] base_ok;
    wire [RAYS-1:0] lookup_want;
    wire [RAYS-1:0] failed;
    wire [RAYS-1:0] overflowed;
    wire [RAYS-1:0] refill;
    wire [RAYS-1:0] request_want;
    wire [RAYS-1:0] waiting;
    wire [RAYS-1:0] ending;
    wire [RAYS-1:0] has_leaves;
    wire [RAYS*10-1:0] ray;
    wire [RAYS*83-1:0] held_hit;
    wire [RAYS*60-1:0] group;
    wire [RAYS*4-1:0] depth;
    wire [RAYS*4-1:0] bottom;
    wire [RAYS*7-1:0] treelet;
    wire [RAYS*34-1:0] treelet_base;
    wire [RAYS*7-1:0] flight_treelet;
    wire [RAYS*34-1:0] flight_line;
    wire [RAYS*6-1:0] entry;

    // per-slot strobes
    wire [RAYS-1:0] alloc;
    wire [RAYS-1:0] free;
    wire [RAYS-1:0] hit_write;
    wire [RAYS-1:0] take;
    wire [RAYS-1:0] pick;
    wire [RAYS-1:0] line_write;
    wire [RAYS-1:0] request_sent;
    wire [RAYS-1:0] wake;
    wire [RAYS-1:0] lookup_sent;
    wire [RAYS-1:0] answer;
    wire [RAYS-1:0] change;
    wire [RAYS-1:0] wait_start;
    wire [RAYS-1:0] deliver;
    wire [RAYS-1:0] fail;
    wire [RAYS-1:0] refill_sent;
    wire [RAYS-1:0] refill_done;
    wire [RAYS-1:0] leaf_last_onehot;

    // shared write data
    wire [9:0] alloc_ray;
    wire [6:0] alloc_treelet;
    wire [23:0] alloc_root;
    wire hit_defer;
    wire [82:0] hit_data;
    wire [59:0] pick_group;
    wire [6:0] pick_treelet;
    wire [3:0] pick_depth;
    wire [3:0] pick_bottom;
    wire pick_overflow;
    wire pick_refill;
    wire pick_end;
    wire [33:0] line;
    wire line_held;
    wire [33:0] answer_base;
    wire answer_ok;
    wire [6:0] change_treelet;
    wire [63:0] stack0_rdata;
    wire [63:0] stack1_rdata;
    wire [7:0] refill_depth;
    wire leaf_add;
    wire [3:0] leaf_add_tag;
    wire leaf_last;
    wire [`SLOT_BITS-1:0] leaf_last_slot;
    wire [3:0] leaf_last_tag;

    genvar slot;
    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_ray
            assign leaf_last_onehot[slot] = leaf_last & (leaf_last_slot == slot);

            slice_ray u_ray (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .alloc(alloc[slot]),
                .start_ray(alloc_ray),
                .start_treelet(alloc_treelet),
                .start_root(alloc_root),
                .free(free[slot]),
                .hit_write(hit_write[slot]),
                .hit_defer(hit_defer),
                .hit_data(hit_data),
                .take(take[slot]),
                .pick(pick[slot]),
                .pick_group(pick_group),
                .pick_treelet(pick_treelet),
                .pick_depth(pick_depth),
                .pick_bottom(pick_bottom),
                .pick_overflow(pick_overflow),
                .pick_refill(pick_refill),
                .pick_end(pick_end),
                .line_write(line_write[slot]),
                .line(line),
                .line_held(line_held),
                .request_sent(request_sent[slot]),
                .wake(wake[slot]),
                .lookup_sent(lookup_sent[slot]),
                .answer(answer[slot]),
                .answer_base(answer_base),
                .answer_ok(answer_ok),
                .change(change[slot]),
                .change_treelet(change_treelet),
                .wait_start(wait_start[slot]),
                .wait_entry(mrsp_entry),
                .deliver(deliver[slot]),
                .fail(fail[slot]),
                .refill_sent(refill_sent[slot]),
                .refill_depth(refill_depth[(slot % 2) * 4 +: 4]),
                .refill_done(refill_done[slot]),
                .refill_group(((slot % 2) == 1) ? stack1_rdata[59:0] : stack0_rdata[59:0]),
                .leaf_add(take[slot] & leaf_add),
                .leaf_add_tag(leaf_add_tag),
                .leaf_last(leaf_last_onehot[slot]),
                .leaf_last_tag(leaf_last_tag),
                .busy(busy[slot]),
                .root(root[slot]),
                .buffered(buffered[slot]),
                .base_ok(base_ok[slot]),
                .lookup_want(lookup_want[slot]),
                .failed(failed[slot]),
                .overflowed(overflowed[slot]),
                .refill(refill[slot]),
                .request_want(request_want[slot]),
                .waiting(waiting[slot]),
                .ending(ending[slot]),
                .has_leaves(has_leaves[slot]),
                .ray(ray[slot * 10 +: 10]),
                .held_hit(held_hit[slot * 83 +: 83]),
                .group(group[slot * 60 +: 60]),
                .depth(depth[slot * 4 +: 4]),
                .bottom(bottom[slot * 4 +: 4]),
                .treelet(treelet[slot * 7 +: 7]),
                .treelet_base(treelet_base[slot * 34 +: 34]),
                .flight_treelet(flight_treelet[slot * 7 +: 7]),
                .flight_line(flight_line[slot * 34 +: 34]),
                .entry(entry[slot * 6 +: 6])
            );
        end
    endgenerate

    // hit path, edges 1 to 3
    wire hit_credit;
    wire leaf_full;
    wire leaf_offer;
    wire [9:0] leaf_add_ray;
    wire [`SLOT_BITS-1:0] leaf_add_slot;
    wire [7:0] leaf_add_mask;
    wire [2:0] leaf_add_key;
    wire [33:0] leaf_add_base;
    wire [15:0] leaf_add_lines;
    wire push;
    wire [`SLOT_BITS-1:0] push_slot;
    wire [3:0] push_position;
    wire [59:0] push_group;
    wire next_valid;
    wire [`SLOT_BITS-1:0] next_slot;
    wire [33:0] next_base;
    wire [2:0] next_offset;

    slice_hit_path u_hit_path (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .bt_hit_valid(bt_hit_valid),
        .bt_hit_slot(bt_hit_slot),
        .bt_hit_mask(bt_hit_mask),
        .bt_hit_key(bt_hit_key),
        .bt_hit_node(bt_hit_node[71:0]),
        .busy(busy),
        .root(root),
        .buffered(buffered),
        .base_ok(base_ok),
        .refill(refill),
        .failed(failed),
        .ray(ray),
        .held_hit(held_hit),
        .group(group),
        .depth(depth),
        .bottom(bottom),
        .treelet(treelet),
        .treelet_base(treelet_base),
        .leaf_full(leaf_full),
        .hit_write(hit_write),
        .hit_defer(hit_defer),
        .hit_data(hit_data),
        .take(take),
        .hit_credit(hit_credit),
        .leaf_offer(leaf_offer),
        .leaf_add(leaf_add),
        .leaf_ray(leaf_add_ray),
        .leaf_slot(leaf_add_slot),
        .leaf_mask(leaf_add_mask),
        .leaf_key(leaf_add_key),
        .leaf_base(leaf_add_base),
        .leaf_lines(leaf_add_lines),
        .pick(pick),
        .pick_group(pick_group),
        .pick_treelet(pick_treelet),
        .pick_depth(pick_depth),
        .pick_bottom(pick_bottom),
        .pick_overflow(pick_overflow),
        .pick_refill(pick_refill),
        .pick_end(pick_end),
        .push(push),
        .push_slot(push_slot),
        .push_position(push_position),
        .push_group(push_group),
        .overflow_event(overflow_event),
        .next_valid(next_valid),
        .next_slot(next_slot),
        .next_base(next_base),
        .next_offset(next_offset)
    );

    // stack
    wire [1:0] stack_ce;
    wire [1:0] stack_we;
    wire [15:0] stack_addr;
    wire [63:0] stack_wdata;

    slice_stack u_stack (
        .clk(clk),
        .rst_n(rst_n),
        .push(push),
        .push_slot(push_slot),
        .push_position(push_position),
        .push_group(push_group),
        .refill(refill),
        .depth(depth),
        .bottom(bottom),
        .stack_ce(stack_ce),
        .stack_we(stack_we),
        .stack_addr(stack_addr),
        .stack_wdata(stack_wdata),
        .refill_sent(refill_sent),
        .refill_depth(refill_depth),
        .refill_done(refill_done)
    );

    sram_256x64 u_stack0 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(stack_ce[0]),
        .we(stack_we[0]),
        .addr(stack_addr[7:0]),
        .wdata(stack_wdata),
        .rdata(stack0_rdata)
    );

    sram_256x64 u_stack1 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(stack_ce[1]),
        .we(stack_we[1]),
        .addr(stack_addr[15:8]),
        .wdata(stack_wdata),
        .rdata(stack1_rdata)
    );

    // leaf queue
    slice_leaf_queue u_leaf_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .offer(leaf_offer),
        .add(leaf_add),
        .add_ray(leaf_add_ray),
        .add_slot(leaf_add_slot),
        .add_mask(leaf_add_mask),
        .add_key(leaf_add_key),
        .add_base(leaf_add_base),
        .add_lines(leaf_add_lines),
        .full(leaf_full),
        .add_tag(leaf_add_tag),
        .leaf_credit(leaf_credit),
        .leaf_valid(leaf_valid),
        .leaf_ray(leaf_ray),
        .leaf_line(leaf_line),
        .leaf_count(leaf_count),
        .last(leaf_last),
        .last_slot(leaf_last_slot),
        .last_tag(leaf_last_tag)
    );

    // line requests, edge 4
    wire miss_return;
    wire wait_added;
    wire wait_failed;
    wire delivery;

    slice_requests u_requests (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .next_valid(next_valid),
        .next_slot(next_slot),
        .next_base(next_base),
        .next_offset(next_offset),
        .request_want(request_want),
        .flight_line(flight_line),
        .line_write(line_write),
        .line(line),
        .line_held(line_held),
        .request_sent(request_sent),
        .req_credit(req_credit),
        .req_valid(req_valid),
        .req_line(req_line),
        .req_slot(req_slot),
        .bt_line_ready(bt_line_ready),
        .miss_return(miss_return),
        .wait_added(wait_added),
        .wait_removed(delivery),
        .wait_failed(wait_failed),
        .delivery(delivery),
        .dlv_credit(dlv_credit)
    );

    // returns, edge 10
    slice_return u_return (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .ret_valid(ret_valid),
        .ret_kind(ret_kind),
        .ret_slot(ret_slot),
        .ret_data(ret_data),
        .dlv_valid(dlv_valid),
        .dlv_entry(dlv_entry),
        .waiting(waiting),
        .entry(entry),
        .ray(ray),
        .treelet(treelet),
        .flight_treelet(flight_treelet),
        .bt_line_valid(bt_line_valid),
        .bt_line_slot(bt_line_slot),
        .bt_line_ray(bt_line_ray),
        .bt_line_data(bt_line_data),
        .deliver(deliver),
        .delivery(delivery),
        .change(change),
        .change_treelet(change_treelet)
    );

    // starts, descriptors, miss responses and done records
    slice_control u_control (
        .clk(clk),
        .rst_n(rst_n),
        .link_up(link_up),
        .inv_busy(inv_busy),
        .start_valid(start_valid),
        .start_ray(start_ray),
        .start_treelet(start_treelet),
        .start_root(start_root),
        .start_credit(start_credit),
        .alloc(alloc),
        .alloc_ray(alloc_ray),
        .alloc_treelet(alloc_treelet),
        .alloc_root(alloc_root),
        .hit_credit(hit_credit),
        .bt_hit_ready(bt_hit_ready),
        .busy(busy),
        .lookup_want(lookup_want),
        .treelet(treelet),
        .tl_req_credit(tl_req_credit),
        .tl_req_valid(tl_req_valid),
        .tl_req_treelet(tl_req_treelet),
        .tl_req_slot(tl_req_slot),
        .lookup_sent(lookup_sent),
        .tl_rsp_valid(tl_rsp_valid),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .answer(answer),
        .answer_base(answer_base),
        .answer_ok(answer_ok),
        .mrsp_valid(mrsp_valid),
        .mrsp_kind(mrsp_kind),
        .mrsp_slot(mrsp_slot),
        .mrsp_entry(mrsp_entry),
        .waiting(waiting),
        .entry(entry),
        .wait_start(wait_start),
        .wake(wake),
        .fail(fail),
        .miss_return(miss_return),
        .wait_added(wait_added),
        .wait_failed(wait_failed),
        .ending(ending),
        .has_leaves(has_leaves),
        .failed(failed),
        .overflowed(overflowed),
        .ray(ray),
        .done_credit(done_credit),
        .done_valid(done_valid),
        .done_ray(done_ray),
        .done_status(done_status),
        .free(free)
    );

    // cache bank
    cache_bank u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .lk_valid(lk_valid),
        .lk_install(lk_install),
        .lk_line(lk_line),
        .lk_src(lk_src),
        .lk_slot(lk_slot),
        .ret_valid(ret_valid),
        .ret_kind(ret_kind),
        .ret_data(ret_data),
        .bank_hit_valid(bank_hit_valid),
        .bank_hit_src(bank_hit_src),
        .miss_valid(miss_valid),
        .miss_line(miss_line),
        .miss_src(miss_src),
        .miss_slot(miss_slot),
        .bank_valid(bank_valid),
        .bank_src(bank_src),
        .bank_slot(bank_slot),
        .bank_data(bank_data),
        .inv_start(inv_start),
        .inv_busy(inv_busy)
    );

endmodule
