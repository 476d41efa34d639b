`include "rays.vh"

module slice_control (
    input clk,
    input rst_n,
    input link_up,
    input inv_busy,

    input start_valid,
    input [9:0] start_ray,
    input [6:0] start_treelet,
    input [23:0] start_root,
    output reg start_credit,
    output [`RAYS-1:0] alloc,
    output reg [9:0] alloc_ray,
    output reg [6:0] alloc_treelet,
    output reg [23:0] alloc_root,

    input hit_credit,
    output reg bt_hit_ready,

    input [`RAYS-1:0] busy,
    input [`RAYS-1:0] lookup_want,
    input [`RAYS*7-1:0] treelet,
    input tl_req_credit,
    output reg tl_req_valid,
    output reg [6:0] tl_req_treelet,
    output reg [`SLOT_BITS-1:0] tl_req_slot,
    output [`RAYS-1:0] lookup_sent,

    input tl_rsp_valid,
    input [`SLOT_BITS-1:0] tl_rsp_slot,
    input [33:0] tl_rsp_base,
    input tl_rsp_ok,
    output [`RAYS-1:0] answer,
    output reg [33:0] answer_base,
    output reg answer_ok,

    input mrsp_valid,
    input [1:0] mrsp_kind,
    input [`SLOT_BITS-1:0] mrsp_slot,
    input [5:0] mrsp_entry,
    input [`RAYS-1:0] waiting,
    input [`RAYS*6-1:0] entry,
    output [`RAYS-1:0] wait_start,
    output [`RAYS-1:0] wake,
    output [`RAYS-1:0] fail,
    output miss_return,
    output wait_added,
    output wait_failed,

    input [`RAYS-1:0] ending,
    input [`RAYS-1:0] has_leaves,
    input [`RAYS-1:0] failed,
    input [`RAYS-1:0] overflowed,
    input [`RAYS*10-1:0] ray,
    input done_credit,
    output reg done_valid,
    output reg [9:0] done_ray,
    output reg [1:0] done_status,
    output [`RAYS-1:0] free
);

    localparam RAYS = `RAYS;
    localparam [5:0] SLOT_COUNT = `RAYS;
    localparam KIND_WAIT = 2'd0;
    localparam KIND_WAKE = 2'd2;
    localparam KIND_ERROR = 2'd3;

    genvar slot;

    // ray start, into the lowest free slot
    reg starting;
    wire [RAYS-1:0] free_slot;

    always @(posedge clk) begin
        if (!rst_n)
            starting <= 1'b0;
        else
            starting <= start_valid;
    end

    always @(posedge clk) begin
        alloc_ray <= start_ray;
        alloc_treelet <= start_treelet;
        alloc_root <= start_root;
    end

    slice_lowest #(
        .WIDTH(RAYS)
    ) u_free_slot (
        .request(~busy),
        .grant(free_slot)
    );

    assign alloc = free_slot & {RAYS{starting}};

    // credit grants, one a cycle
    reg start_open;
    reg [5:0] start_grants;
    reg [5:0] hit_grants;
    wire start_grant;
    wire hit_grant;

    assign start_grant = start_open & (|start_grants);
    assign hit_grant = link_up & (|hit_grants);

    always @(posedge clk) begin
        if (!rst_n) begin
            start_open <= 1'b1;  // deliberate fault: the start gate is open from reset
            start_grants <= SLOT_COUNT;
            hit_grants <= SLOT_COUNT;
            start_credit <= 1'b0;
            bt_hit_ready <= 1'b0;
        end else begin
            start_open <= start_open | (link_up & ~inv_busy);
            start_grants <= start_grants + {5'd0, |free} - {5'd0, start_grant};
            hit_grants <= hit_grants + {5'd0, hit_credit} - {5'd0, hit_grant};
            start_credit <= start_grant;
            bt_hit_ready <= hit_grant;
        end
    end

    // treelet descriptor lookups
    reg [1:0] lookup_credits;
    wire [RAYS-1:0] lookup_request;
    wire [RAYS-1:0] lookup_grant;
    wire [`SLOT_BITS-1:0] lookup_slot;
    wire lookup_send;
    reg [6:0] lookup_treelet;
    integer member;

    assign lookup_request = lookup_want & busy;
    assign lookup_send = (|lookup_request) & (|lookup_credits);
    assign lookup_sent = lookup_grant & {RAYS{lookup_send}};

    slice_arbiter #(
        .WIDTH(RAYS)
    ) u_lookup (
        .clk(clk),
        .rst_n(rst_n),
        .request(lookup_request),
        .advance(lookup_send),
        .grant(lookup_grant)
    );

    slice_encode #(
        .WIDTH(RAYS),
        .BITS(`SLOT_BITS)
    ) u_lookup_slot (
        .onehot(lookup_grant),
        .index(lookup_slot)
    );

    always @(*) begin
        lookup_treelet = 7'd0;
        for (member = 0; member < RAYS; member = member + 1)
            lookup_treelet = lookup_treelet | (treelet[member * 7 +: 7] & {7{lookup_grant[member]}});
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_credits <= 2'd0;
            tl_req_valid <= 1'b0;
        end else begin
            lookup_credits <= lookup_credits + {1'b0, tl_req_credit} - {1'b0, lookup_send};
            tl_req_valid <= lookup_send;
        end
    end

    always @(posedge clk) begin
        tl_req_treelet <= lookup_treelet;
        tl_req_slot <= lookup_slot;
    end

    // descriptor answers
    reg answering;
    reg [`SLOT_BITS-1:0] answer_slot;

    always @(posedge clk) begin
        if (!rst_n)
            answering <= 1'b0;
        else
            answering <= tl_rsp_valid;
    end

    always @(posedge clk) begin
        answer_slot <= tl_rsp_slot;
        answer_base <= tl_rsp_base;
        answer_ok <= tl_rsp_ok;
    end

    // miss responses, taken straight into the ray state so that a delivery
    // in the next cycle finds its waiter
    wire [RAYS-1:0] answer_onehot;
    wire [RAYS-1:0] mrsp_onehot;
    wire [RAYS-1:0] error_match;
    wire [RAYS-1:0] error_first;

    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_slot
            assign answer_onehot[slot] = answer_slot == slot;
            assign mrsp_onehot[slot] = mrsp_slot == slot;
            assign error_match[slot] = waiting[slot] & (entry[slot * 6 +: 6] == mrsp_entry);
        end
    endgenerate

    slice_lowest #(
        .WIDTH(RAYS)
    ) u_error_first (
        .request(error_match),
        .grant(error_first)
    );

    assign answer = answer_onehot & {RAYS{answering}};
    assign wait_start = mrsp_onehot & {RAYS{mrsp_valid && mrsp_kind == KIND_WAIT}};
    assign wake = mrsp_onehot & {RAYS{mrsp_valid && mrsp_kind == KIND_WAKE}};
    assign fail = error_first & {RAYS{mrsp_valid && mrsp_kind == KIND_ERROR}};
    assign miss_return = mrsp_valid & ~mrsp_kind[1];
    assign wait_added = mrsp_valid && mrsp_kind == KIND_WAIT;
    assign wait_failed = mrsp_valid && mrsp_kind == KIND_ERROR;

    // done records, once the last leaf request of the ray has left
    reg [1:0] done_credits;
    wire [RAYS-1:0] finished;
    wire [RAYS-1:0] done_grant;
    wire done_send;
    reg [9:0] done_ray_next;
    reg [1:0] done_status_next;
    integer done_member;

    assign finished = busy & ending & ~has_leaves;
    assign done_send = (|finished) & (|done_credits);
    assign free = done_grant & {RAYS{done_send}};

    slice_lowest #(
        .WIDTH(RAYS)
    ) u_done_first (
        .request(finished),
        .grant(done_grant)
    );

    always @(*) begin
        done_ray_next = 10'd0;
        done_status_next = 2'd0;
        for (done_member = 0; done_member < RAYS; done_member = done_member + 1) begin
            done_ray_next = done_ray_next | (ray[done_member * 10 +: 10] & {10{done_grant[done_member]}});
            done_status_next = done_status_next | ({overflowed[done_member], failed[done_member]} & {2{done_grant[done_member]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            done_credits <= 2'd0;
            done_valid <= 1'b0;
        end else begin
            done_credits <= done_credits + {1'b0, done_credit} - {1'b0, done_send};
            done_valid <= done_send;
        end
    end

    always @(posedge clk) begin
        done_ray <= done_ray_next;
        done_status <= done_status_next;
    end

endmodule
