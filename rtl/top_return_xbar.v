module top_return_xbar (
    input clk,
    input rst_n,
    input [3:0] bank_hit_valid,
    input [7:0] bank_hit_src,
    input [19:0] bank_slot,
    input [2047:0] bank_data,
    input [3:0] fill_select,
    input [7:0] fill_kind,
    input [511:0] fill_data,
    output [3:0] hit_for,
    output reg [3:0] ret_valid,
    output reg [7:0] ret_kind,
    output reg [19:0] ret_slot,
    output [2047:0] ret_data
);

    // a hit flag now means the bank output holds that hit in the next cycle
    reg [3:0] hit_select [0:3];
    reg [2047:0] ret_data_n;
    wire [15:0] hit_from;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : decode
            assign hit_from[4 * s] = bank_hit_valid[0] & (bank_hit_src[1:0] == s);
            assign hit_from[4 * s + 1] = bank_hit_valid[1] & (bank_hit_src[3:2] == s);
            assign hit_from[4 * s + 2] = bank_hit_valid[2] & (bank_hit_src[5:4] == s);
            assign hit_from[4 * s + 3] = bank_hit_valid[3] & (bank_hit_src[7:6] == s);
            assign hit_for[s] = |hit_from[4 * s +: 4];
        end
    endgenerate

    integer i;
    integer k;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (!rst_n) begin
                hit_select[i] <= 4'd0;
            end else begin
                hit_select[i] <= hit_from[4 * i +: 4];
            end
        end
    end

    // return registers
    reg [511:0] data_next [0:3];
    reg [4:0] slot_next [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            data_next[i] = {512{fill_select[i]}} & fill_data;
            slot_next[i] = 5'd0;
            for (k = 0; k < 4; k = k + 1) begin
                data_next[i] = data_next[i] | ({512{hit_select[i][k]}} & bank_data[512 * k +: 512]);
                slot_next[i] = slot_next[i] | ({5{hit_select[i][k]}} & bank_slot[5 * k +: 5]);
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (!rst_n) begin
                ret_valid[i] <= 1'b0;
            end else begin
                ret_valid[i] <= (|hit_select[i]) | fill_select[i];
            end
            ret_kind[2 * i +: 2] <= (|hit_select[i]) ? 2'd0 : fill_kind[2 * i +: 2];
            ret_slot[5 * i +: 5] <= slot_next[i];
            ret_data_n[512 * i +: 512] <= ~data_next[i];
        end
    end

    // the library's flops have only an inverted output, so the data are
    // stored inverted and no inverter sits between flop and slice pin
    assign ret_data = ~ret_data_n;

endmodule
