`include "rays.vh"

module slice_requests (
    input clk,
    input rst_n,
    input scan_en,

    input next_valid,
    input [`SLOT_BITS-1:0] next_slot,
    input [33:0] next_base,
    input [2:0] next_offset,

    input [`RAYS-1:0] request_want,
    input [`RAYS*34-1:0] flight_line,

    output [`RAYS-1:0] line_write,
    output [33:0] line,
    output line_held,
    output [`RAYS-1:0] request_sent,

    input [3:0] req_credit,
    output reg req_valid,
    output reg [33:0] req_line,
    output reg [`SLOT_BITS-1:0] req_slot,

    input bt_line_ready,
    input miss_return,
    input wait_added,
    input wait_removed,
    input wait_failed,
    input delivery,
    output reg dlv_credit
);

    localparam RAYS = `RAYS;

    genvar slot;

    // line address of the picked child
    wire [33:0] address;

    assign address = next_base + {31'd0, next_offset};

    // credits
    reg [1:0] bank_credits [0:3];
    reg [5:0] line_credits;
    reg line_ready;
    wire [3:0] bank_open;
    wire line_open;

    // A credit is spent in the cycle it returns: with two places a bank and
    // a two-cycle credit loop, waiting a cycle more would cap a slice at two
    // requests in three cycles.
    assign bank_open[0] = (|bank_credits[0]) | req_credit[0];
    assign bank_open[1] = (|bank_credits[1]) | req_credit[1];
    assign bank_open[2] = (|bank_credits[2]) | req_credit[2];
    assign bank_open[3] = (|bank_credits[3]) | req_credit[3];
    assign line_open = |line_credits;

    // Delivery credits come out of line credits, at most two and no more
    // than the rays that wait on fills, so that the top never holds a
    // credit that no delivery or error answer can use. The count of waiting
    // rays follows the response kinds, since every delivery and error has a
    // waiter, to keep the waiter search off this path. A delivery credit
    // that is due takes the next free line credit ahead of any request, and
    // an error answer spends one as a delivery does and gives its line
    // credit back, so a waiting ray has its credit within a bounded time
    // whatever holds the lookups.
    reg [1:0] deliveries_open;
    reg [5:0] waiting_rays;
    wire dlv_room;
    wire dlv_grant;
    wire request_open;

    assign dlv_room = ~deliveries_open[1] & ({4'd0, deliveries_open} < waiting_rays);
    assign dlv_grant = dlv_room & line_open;
    assign request_open = (|line_credits[5:1]) | (line_credits[0] & ~dlv_room);

    // held request: a stalled pick or a woken ray, one at a time
    reg retry_valid;
    reg [RAYS-1:0] retry;
    reg [`SLOT_BITS-1:0] retry_slot;
    reg [33:0] retry_line;
    reg retry_turn;
    wire [1:0] pick_bank;
    wire pick_ready;
    wire retry_ready;
    wire send_retry;
    wire send_pick;
    wire send;
    wire [1:0] send_bank;

    // the bank bits are added apart, to keep the credit check off the
    // fan-out of the full sum
    assign pick_bank = next_base[1:0] + next_offset[1:0];
    assign pick_ready = next_valid & bank_open[pick_bank] & request_open;
    assign retry_ready = retry_valid & bank_open[retry_line[1:0]] & request_open;

    // once a pick has gone ahead of the held request, the held request has
    // priority until it is sent, so that it cannot be starved
    assign send_retry = retry_ready & (retry_turn | ~pick_ready);
    assign send_pick = pick_ready & ~send_retry;
    assign send = send_retry | send_pick;
    assign send_bank = send_retry ? retry_line[1:0] : pick_bank;
    assign request_sent = retry & {RAYS{send_retry}};

    // next held request, loaded in the cycle after the last one was sent
    wire load;
    wire [RAYS-1:0] retry_grant;
    wire [`SLOT_BITS-1:0] retry_grant_slot;
    reg [33:0] retry_grant_line;
    integer member;

    assign load = ~retry_valid;

    slice_arbiter #(
        .WIDTH(RAYS)
    ) u_retry (
        .clk(clk),
        .rst_n(rst_n),
        .request(request_want),
        .advance(load & (|request_want)),
        .grant(retry_grant)
    );

    slice_encode #(
        .WIDTH(RAYS),
        .BITS(`SLOT_BITS)
    ) u_retry_slot (
        .onehot(retry_grant),
        .index(retry_grant_slot)
    );

    always @(*) begin
        retry_grant_line = 34'd0;
        for (member = 0; member < RAYS; member = member + 1)
            retry_grant_line = retry_grant_line | (flight_line[member * 34 +: 34] & {34{retry_grant[member]}});
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            retry_valid <= 1'b0;
            retry_turn <= 1'b0;
        end else begin
            if (load)
                retry_valid <= |request_want;
            else if (send_retry)
                retry_valid <= 1'b0;
            retry_turn <= retry_valid & ~send_retry & (retry_turn | send_pick);
        end
    end

    wire retry_clk;

    clock_gate u_retry_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(retry_clk)
    );

    always @(posedge retry_clk) begin
        retry <= retry_grant;
        retry_slot <= retry_grant_slot;
        retry_line <= retry_grant_line;
    end

    // the line of the node in flight is written a cycle after the pick, to
    // keep the 34-bit sum off the fan-out to every slot
    reg written;
    reg [`SLOT_BITS-1:0] written_slot;
    reg [33:0] written_line;
    reg written_held;
    wire [RAYS-1:0] written_onehot;

    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_written
            assign written_onehot[slot] = written_slot == slot;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            written <= 1'b0;
        else
            written <= next_valid;
    end

    always @(posedge clk) begin
        written_slot <= next_slot;
        written_line <= address;
        written_held <= ~send_pick;
    end

    assign line_write = written_onehot & {RAYS{written}};
    assign line = written_line;
    assign line_held = written_held;

    // box-test credit returns are taken straight from the pin
    always @(posedge clk)
        line_ready <= bt_line_ready;

    // request register (edge 4)
    always @(posedge clk) begin
        if (!rst_n)
            req_valid <= 1'b0;
        else
            req_valid <= send;
    end

    always @(posedge clk) begin
        req_line <= send_retry ? retry_line : address;
        req_slot <= send_retry ? retry_slot : next_slot;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_credits[0] <= 2'd0;
            bank_credits[1] <= 2'd0;
            bank_credits[2] <= 2'd0;
            bank_credits[3] <= 2'd0;
            line_credits <= 6'd0;
            deliveries_open <= 2'd0;
            waiting_rays <= 6'd0;
            dlv_credit <= 1'b0;
        end else begin
            bank_credits[0] <= bank_credits[0] + {1'b0, req_credit[0]} - {1'b0, send && send_bank == 2'd0};
            bank_credits[1] <= bank_credits[1] + {1'b0, req_credit[1]} - {1'b0, send && send_bank == 2'd1};
            bank_credits[2] <= bank_credits[2] + {1'b0, req_credit[2]} - {1'b0, send && send_bank == 2'd2};
            bank_credits[3] <= bank_credits[3] + {1'b0, req_credit[3]} - {1'b0, send && send_bank == 2'd3};
            line_credits <= line_credits + {5'd0, line_ready} + {5'd0, miss_return} + {5'd0, wait_failed}
                - {5'd0, send} - {5'd0, dlv_grant};
            deliveries_open <= deliveries_open + {1'b0, dlv_grant} - {1'b0, delivery} - {1'b0, wait_failed};
            waiting_rays <= waiting_rays + {5'd0, wait_added} - {5'd0, wait_removed} - {5'd0, wait_failed};
            dlv_credit <= dlv_grant;
        end
    end

endmodule
