module top_dispatch (
    input clk,
    input rst_n,
    input scan_en,
    input grant_init,
    input enable,
    input swept,
    input disp_start_valid,
    input [9:0] disp_start_ray,
    input [6:0] disp_start_treelet,
    input [23:0] disp_start_root,
    output reg disp_start_ready,
    output reg disp_done_valid,
    output reg [9:0] disp_done_ray,
    output reg [1:0] disp_done_status,
    input disp_done_ready,
    output reg [3:0] start_valid,
    output reg [9:0] start_ray,
    output reg [6:0] start_treelet,
    output reg [23:0] start_root,
    input [3:0] start_credit,
    input [3:0] done_valid,
    input [39:0] done_ray,
    input [7:0] done_status,
    output reg [3:0] done_credit,
    output reg [7:0] rays_in_flight
);

    // pin registers
    reg start_valid_q;
    reg [40:0] start_data_q;
    reg done_ready_q;

    always @(posedge clk) begin
        start_valid_q <= disp_start_valid;
        start_data_q <= {disp_start_ray, disp_start_treelet, disp_start_root};
        done_ready_q <= disp_done_ready;
    end

    // start queue
    reg [1:0] start_write;
    reg [1:0] start_read;
    reg [2:0] start_count;
    wire [40:0] start_entry [0:3];
    wire start_push;
    wire start_pop;

    assign start_push = start_valid_q;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : start_slot
            wire entry_clock;
            reg [40:0] entry;

            clock_gate u_gate (
                .clk(clk),
                .enable(start_push & (start_write == i)),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= start_data_q;
            end

            assign start_entry[i] = entry;
        end
    endgenerate

    // free slots of each slice, from its start credits
    reg [5:0] free_slots [0:3];
    wire [1:0] best_low;
    wire [1:0] best_high;
    wire [1:0] best;
    wire [5:0] best_low_count;
    wire [5:0] best_high_count;
    wire [5:0] best_count;

    assign best_low = (free_slots[1] > free_slots[0]) ? 2'd1 : 2'd0;
    assign best_high = (free_slots[3] > free_slots[2]) ? 2'd3 : 2'd2;
    assign best_low_count = free_slots[best_low];
    assign best_high_count = free_slots[best_high];
    assign best = (best_high_count > best_low_count) ? best_high : best_low;
    assign best_count = free_slots[best];
    assign start_pop = (start_count != 3'd0) & (best_count != 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            start_write <= 2'd0;
            start_read <= 2'd0;
            start_count <= 3'd0;
            start_valid <= 4'd0;
        end else begin
            if (start_push) begin
                start_write <= start_write + 2'd1;
            end
            if (start_pop) begin
                start_read <= start_read + 2'd1;
            end
            start_count <= start_count + {2'd0, start_push} - {2'd0, start_pop};
            start_valid <= {4{start_pop}} & (4'd1 << best);
        end
    end

    always @(posedge clk) begin
        {start_ray, start_treelet, start_root} <= start_entry[start_read];
    end

    integer s;

    always @(posedge clk) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (!rst_n) begin
                free_slots[s] <= 6'd0;
            end else begin
                free_slots[s] <= free_slots[s] + {5'd0, start_credit[s]} - {5'd0, start_pop && best == s[1:0]};
            end
        end
    end

    // start credits to the dispatcher, one back for each start sent on
    reg [2:0] start_owed;
    wire start_grant;

    assign start_grant = (start_owed != 3'd0) & swept & enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_owed <= 3'd4;
            disp_start_ready <= 1'b0;
        end else begin
            start_owed <= start_owed + {2'd0, start_pop} - {2'd0, start_grant};
            disp_start_ready <= start_grant;
        end
    end

    // done queues, two entries for each slice
    wire [11:0] done_entry [0:7];
    reg [3:0] done_write;
    reg [3:0] done_read;
    reg [1:0] done_count [0:3];
    reg [5:0] done_credits;
    reg [3:0] done_mask;
    wire [3:0] done_occupied;
    wire [3:0] done_pick;
    wire done_send;
    wire [1:0] done_slice;

    generate
        for (i = 0; i < 4; i = i + 1) begin : done_state
            assign done_occupied[i] = done_count[i] != 2'd0;
        end
    endgenerate

    top_round_robin #(
        .WIDTH(4)
    ) u_done_arbiter (
        .request(done_occupied),
        .priority_mask(done_mask),
        .grant(done_pick)
    );

    top_encode #(
        .WIDTH(4),
        .BITS(2)
    ) u_done_encode (
        .onehot(done_pick),
        .index(done_slice)
    );

    assign done_send = (|done_occupied) & (done_credits != 6'd0);

    generate
        for (i = 0; i < 8; i = i + 1) begin : done_slot
            localparam SLICE = i / 2;
            localparam [0:0] PLACE = (i % 2 == 1);
            wire entry_clock;
            reg [11:0] entry;

            clock_gate u_gate (
                .clk(clk),
                .enable(done_valid[SLICE] & (done_write[SLICE] == PLACE)),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= {done_ray[10 * SLICE +: 10], done_status[2 * SLICE +: 2]};
            end

            assign done_entry[i] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            done_write <= 4'd0;
            done_read <= 4'd0;
            done_credits <= 6'd0;
            done_mask <= 4'hf;
            done_credit <= 4'd0;
            disp_done_valid <= 1'b0;
            disp_done_ray <= 10'd0;
            disp_done_status <= 2'd0;
            rays_in_flight <= 8'd0;
            for (s = 0; s < 4; s = s + 1) begin
                done_count[s] <= 2'd0;
            end
        end else begin
            done_write <= done_write ^ done_valid;
            done_read <= done_read ^ ({4{done_send}} & done_pick);
            for (s = 0; s < 4; s = s + 1) begin
                done_count[s] <= done_count[s] + {1'b0, done_valid[s]} - {1'b0, done_send & done_pick[s]};
            end
            done_credits <= done_credits + {5'd0, done_ready_q} - {5'd0, done_send};
            if (done_send) begin
                done_mask <= ~(done_pick | (done_pick - 4'd1));
                {disp_done_ray, disp_done_status} <= done_entry[2 * done_slice + done_read[done_slice]];
            end
            done_credit <= {4{grant_init}} | ({4{done_send}} & done_pick);
            disp_done_valid <= done_send;
            rays_in_flight <= rays_in_flight + {7'd0, start_valid_q} - {7'd0, disp_done_valid};
        end
    end

endmodule
