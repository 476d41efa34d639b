`include "rays.vh"

// Every input of the slice control is free, so the check holds for any top
// and any slot state. Only the first cycle is constrained, to reset.
module start_gate_proof (
    input clk,
    input rst_n,
    input link_up,
    input inv_busy,
    input start_valid,
    input [9:0] start_ray,
    input [6:0] start_treelet,
    input [23:0] start_root,
    input hit_credit,
    input [`RAYS-1:0] busy,
    input [`RAYS-1:0] lookup_want,
    input [`RAYS*7-1:0] treelet,
    input tl_req_credit,
    input tl_rsp_valid,
    input [`SLOT_BITS-1:0] tl_rsp_slot,
    input [33:0] tl_rsp_base,
    input tl_rsp_ok,
    input mrsp_valid,
    input [1:0] mrsp_kind,
    input [`SLOT_BITS-1:0] mrsp_slot,
    input [5:0] mrsp_entry,
    input [`RAYS-1:0] waiting,
    input [`RAYS*6-1:0] entry,
    input [`RAYS-1:0] ending,
    input [`RAYS-1:0] has_leaves,
    input [`RAYS-1:0] failed,
    input [`RAYS-1:0] overflowed,
    input [`RAYS*10-1:0] ray,
    input done_credit
);

    wire start_credit;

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
        .alloc(),
        .alloc_ray(),
        .alloc_treelet(),
        .alloc_root(),
        .hit_credit(hit_credit),
        .bt_hit_ready(),
        .busy(busy),
        .lookup_want(lookup_want),
        .treelet(treelet),
        .tl_req_credit(tl_req_credit),
        .tl_req_valid(),
        .tl_req_treelet(),
        .tl_req_slot(),
        .lookup_sent(),
        .tl_rsp_valid(tl_rsp_valid),
        .tl_rsp_slot(tl_rsp_slot),
        .tl_rsp_base(tl_rsp_base),
        .tl_rsp_ok(tl_rsp_ok),
        .answer(),
        .answer_base(),
        .answer_ok(),
        .mrsp_valid(mrsp_valid),
        .mrsp_kind(mrsp_kind),
        .mrsp_slot(mrsp_slot),
        .mrsp_entry(mrsp_entry),
        .waiting(waiting),
        .entry(entry),
        .wait_start(),
        .wake(),
        .fail(),
        .miss_return(),
        .wait_added(),
        .wait_failed(),
        .ending(ending),
        .has_leaves(has_leaves),
        .failed(failed),
        .overflowed(overflowed),
        .ray(ray),
        .done_credit(done_credit),
        .done_valid(),
        .done_ray(),
        .done_status(),
        .free()
    );

    // reset first
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            reset_seen <= 1'b1;

    always @(*)
        if (!reset_seen)
            assume (!rst_n);

    // link up with the sweep ended, since the last reset
    reg link_ready;

    initial link_ready = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            link_ready <= 1'b0;
        else if (link_up && !inv_busy)
            link_ready <= 1'b1;

    // A later reset clears link_ready in the same cycle in which it forces
    // start_credit low, so the check covers every reset, not only the first.
    always @(*)
        if (reset_seen && start_credit)
            assert (link_ready);

endmodule
