`include "rays.vh"

module slice_return (
    input clk,
    input rst_n,
    input scan_en,

    input ret_valid,
    input [1:0] ret_kind,
    input [`SLOT_BITS-1:0] ret_slot,
    input [511:0] ret_data,
    input dlv_valid,
    input [5:0] dlv_entry,

    input [`RAYS-1:0] waiting,
    input [`RAYS*6-1:0] entry,
    input [`RAYS*10-1:0] ray,
    input [`RAYS*7-1:0] treelet,
    input [`RAYS*7-1:0] flight_treelet,

    output reg bt_line_valid,
    output reg [`SLOT_BITS-1:0] bt_line_slot,
    output reg [9:0] bt_line_ray,
    output reg [511:0] bt_line_data,

    output [`RAYS-1:0] deliver,
    output delivery,

    output [`RAYS-1:0] change,
    output [6:0] change_treelet
);

    localparam RAYS = `RAYS;
    localparam KIND_HIT = 2'd0;
    localparam KIND_DELIVERY = 2'd1;

    genvar slot;

    // views over every slot code, those at or above RAYS reading 0, so that
    // no read by a slot can pass the end of an array
    localparam CODES = 1 << `SLOT_BITS;

    wire [9:0] ray_of [0:CODES-1];
    wire [6:0] treelet_of [0:CODES-1];
    wire [6:0] flight_treelet_of [0:CODES-1];
    wire [RAYS-1:0] line_onehot;
    wire [RAYS-1:0] match;
    reg [RAYS-1:0] matched;
    reg [RAYS-1:0] taken;
    wire [RAYS-1:0] candidates;
    wire [RAYS-1:0] first;
    wire first_found;
    wire [`SLOT_BITS-1:0] first_slot;
    wire [9:0] first_ray;

    generate
        for (slot = 0; slot < CODES; slot = slot + 1) begin : g_code
            if (slot < RAYS) begin : g_ray
                assign ray_of[slot] = ray[slot * 10 +: 10];
                assign treelet_of[slot] = treelet[slot * 7 +: 7];
                assign flight_treelet_of[slot] = flight_treelet[slot * 7 +: 7];
            end else begin : g_none
                assign ray_of[slot] = 10'd0;
                assign treelet_of[slot] = 7'd0;
                assign flight_treelet_of[slot] = 7'd0;
            end
        end
    endgenerate

    generate
        for (slot = 0; slot < RAYS; slot = slot + 1) begin : g_view
            assign match[slot] = dlv_valid & waiting[slot] & (entry[slot * 6 +: 6] == dlv_entry);
            assign line_onehot[slot] = bt_line_slot == slot;
        end
    endgenerate

    // delivery lookup, a cycle ahead of the line
    // The match register has no reset and loads in every cycle, so a lookup
    // whose line never comes is dropped a cycle later.
    always @(posedge clk) begin
        matched <= match;
        taken <= deliver;
    end

    // the ray served by the previous line still waited when the match was
    // taken, so it is left out
    assign candidates = matched & ~taken;

    // a delivery goes to the lowest slot waiting on its entry
    slice_lowest #(
        .WIDTH(RAYS)
    ) u_lowest (
        .request(candidates),
        .grant(first)
    );

    slice_first #(
        .WIDTH(RAYS),
        .BITS(`SLOT_BITS),
        .DATA(10)
    ) u_first (
        .request(candidates),
        .data(ray),
        .found(first_found),
        .index(first_slot),
        .value(first_ray)
    );

    wire hit_return;
    wire delivered;

    assign hit_return = ret_valid & (ret_kind == KIND_HIT);
    assign delivery = ret_valid & (ret_kind == KIND_DELIVERY);
    assign delivered = delivery & first_found;
    assign deliver = first & {RAYS{delivery}};

    // node-line output register (edge 10)
    wire data_clk;

    clock_gate u_data_gate (
        .clk(clk),
        .enable(ret_valid & ~ret_kind[1]),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            bt_line_valid <= 1'b0;
        else
            bt_line_valid <= hit_return | delivered;
    end

    always @(posedge clk) begin
        bt_line_slot <= hit_return ? ret_slot : first_slot;
        bt_line_ray <= hit_return ? ray_of[ret_slot] : first_ray;
    end

    always @(posedge data_clk)
        bt_line_data <= ret_data;

    // treelet of the children of the line that left
    wire [7:0] child_field;
    wire [6:0] children;

    assign child_field = bt_line_data[79:72];
    assign children = child_field[7] ? child_field[6:0] : flight_treelet_of[bt_line_slot];
    assign change = line_onehot & {RAYS{bt_line_valid && children != treelet_of[bt_line_slot]}};
    assign change_treelet = children;

endmodule
