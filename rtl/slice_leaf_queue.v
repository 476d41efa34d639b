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
    reg [7:0] sent;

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

    // next leaf of the head group in near-to-far order
    wire [WIDTH-1:0] front;
    wire [15:0] front_lines;
    wire [33:0] front_base;
    wire [2:0] front_key;
    wire [7:0] front_mask;
    wire [`SLOT_BITS-1:0] front_slot;
    wire [9:0] front_ray;
    wire [7:0] left;
    wire [7:0] chosen_onehot;
    wire [7:0] below;
    wire fire;
    wire group_done;
    reg [4:0] offset;
    reg [1:0] chosen_lines;
    integer member;

    assign front = stored[head];
    assign front_lines = front[15:0];
    assign front_base = front[49:16];
    assign front_key = front[52:50];
    assign front_mask = front[60:53];
    assign front_slot = front[61 +: `SLOT_BITS];
    assign front_ray = front[WIDTH-1 -: 10];
    assign left = front_mask & ~sent;

    slice_pick u_pick (
        .mask(left),
        .key(front_key),
        .onehot(chosen_onehot)
    );

    assign below = chosen_onehot - 8'd1;

    always @(*) begin
        offset = 5'd0;
        chosen_lines = 2'd0;
        for (member = 0; member < 8; member = member + 1) begin
            offset = offset + ({3'd0, front_lines[2 * member +: 2]} & {5{below[member]}});
            chosen_lines = chosen_lines | (front_lines[2 * member +: 2] & {2{chosen_onehot[member]}});
        end
    end

    assign fire = (|count) & (|credits);
    assign group_done = ~(|(left & ~chosen_onehot));

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            count <= 5'd0;
            credits <= 6'd0;
            sent <= 8'd0;
        end else begin
            if (add)
                tail <= tail + 4'd1;

            if (fire && group_done)
                head <= head + 4'd1;

            count <= count + {4'd0, add} - {4'd0, fire & group_done};
            credits <= credits + {5'd0, leaf_credit} - {5'd0, fire};

            if (fire)
                sent <= group_done ? 8'd0 : (sent | chosen_onehot);
        end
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
