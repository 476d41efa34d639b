`include "rays.vh"

module top_ray_table (
    input clk,
    input rst_n,
    input scan_en,
    input result_wait,
    input result_park,
    input [1:0] result_slice,
    input [4:0] result_slot,
    input [5:0] result_entry,
    input wake,
    output parked,
    output [1:0] parked_slice,
    output [4:0] parked_slot,
    input [5:0] lookup_entry,
    input [3:0] lookup_clear,
    output [3:0] more_waiting
);

    // every ray of the four slices has one link field: while the ray waits
    // on a fill entry it holds the entry, and while the ray is parked it
    // holds the next parked ray, so the parked rays form a list in the order
    // they were parked
    // rays are numbered {slice, slot}; codes of slots at or above RAYS name
    // no ray
    localparam RAY_COUNT = 128;

    reg [6:0] head;
    reg [6:0] tail;
    reg [7:0] count;
    wire [6:0] result_ray;
    wire [RAY_COUNT-1:0] waits;
    wire [RAY_COUNT-1:0] leaving;
    wire [6:0] link [0:RAY_COUNT-1];
    wire link_tail;

    assign result_ray = {result_slice, result_slot};
    assign parked = count != 8'd0;
    assign {parked_slice, parked_slot} = head;

    // the tail gets a link unless the list is empty or its only ray leaves
    assign link_tail = result_park & (count > {7'd0, wake});

    genvar r;
    generate
        for (r = 0; r < RAY_COUNT; r = r + 1) begin : ray
          if (r % 32 >= `RAYS) begin : none
            assign waits[r] = 1'b0;
            assign link[r] = 7'd0;
          end else begin : slot
            reg ray_waits;
            reg [6:0] field;
            wire field_clock;
            wire waited;
            wire linked;

            assign waited = result_wait & (result_ray == r);
            assign linked = link_tail & (tail == r);

            clock_gate u_gate (
                .clk(clk),
                .enable(waited | linked),
                .scan_en(scan_en),
                .gated_clk(field_clock)
            );

            always @(posedge field_clock) begin
                field <= result_park ? result_ray : {1'b0, result_entry};
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    ray_waits <= 1'b0;
                end else if (waited) begin
                    ray_waits <= 1'b1;
                end else if (leaving[r]) begin
                    ray_waits <= 1'b0;
                end
            end

            assign waits[r] = ray_waits & (field[5:0] == lookup_entry);
            assign link[r] = field;
          end
        end
    endgenerate

    // waiters of one entry, by slice; a delivery or an error releases the
    // lowest slot, as the slice does
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice
            wire [31:0] slots;
            wire [31:0] lowest;

            assign slots = waits[32 * s +: 32];

            top_lowest_one #(
                .WIDTH(32)
            ) u_lowest (
                .bits(slots),
                .lowest(lowest)
            );

            assign leaving[32 * s +: 32] = {32{lookup_clear[s]}} & lowest;
            assign more_waiting[s] = (slots & ~lowest) != 32'd0;
        end
    endgenerate

    // parked list
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 7'd0;
            tail <= 7'd0;
            count <= 8'd0;
        end else begin
            if (wake) begin
                head <= link[head];
            end
            if (result_park & (count == {7'd0, wake})) begin
                head <= result_ray;
            end
            if (result_park) begin
                tail <= result_ray;
            end
            count <= count + {7'd0, result_park} - {7'd0, wake};
        end
    end

endmodule
