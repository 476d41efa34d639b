module top_miss_cam (
    input clk,
    input rst_n,
    input scan_en,
    input advance,
    input [3:0] head_valid,
    input [127:0] head_line,
    input [7:0] head_src,
    input [19:0] head_slot,
    output [3:0] pop,
    input [63:0] entry_valid,
    input [63:0] entry_open,
    input [2175:0] entry_line,
    output busy,
    output result_valid,
    output [1:0] result_slice,
    output [4:0] result_slot,
    output [5:0] result_entry,
    output result_park,
    output alloc_valid,
    output [33:0] alloc_line,
    output add_valid,
    output [63:0] held
);

    // the pipeline waits while the read address queue is full, so that every
    // allocation can queue its read at once
    reg [3:0] bank_mask;
    wire [3:0] pick;
    wire [1:0] pick_bank;

    top_round_robin #(
        .WIDTH(4)
    ) u_arbiter (
        .request(head_valid),
        .priority_mask(bank_mask),
        .grant(pick)
    );

    top_encode #(
        .WIDTH(4),
        .BITS(2)
    ) u_bank_encode (
        .onehot(pick),
        .index(pick_bank)
    );

    assign pop = {4{advance}} & pick;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_mask <= 4'hf;
        end else if (|pop) begin
            bank_mask <= ~(pick | (pick - 4'd1));
        end
    end

    // stage 1: compare with every open entry
    reg first_valid;
    reg [33:0] first_line;
    reg [1:0] first_src;
    reg [4:0] first_slot;
    wire [63:0] stage_one_match;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else if (advance) begin
            first_valid <= |pick;
        end
    end

    wire stage_clock;

    clock_gate u_stage_gate (
        .clk(clk),
        .enable(advance),
        .scan_en(scan_en),
        .gated_clk(stage_clock)
    );

    always @(posedge stage_clock) begin
        first_line <= {head_line[32 * pick_bank +: 32], pick_bank};
        first_src <= head_src[2 * pick_bank +: 2];
        first_slot <= head_slot[5 * pick_bank +: 5];
    end

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : compare
            assign stage_one_match[e] = entry_open[e] & (entry_line[34 * e +: 34] == first_line);
        end
    endgenerate

    // free entry for the next allocation, picked a cycle ahead, once with and
    // once without the entry that stage 3 takes in this cycle
    reg [5:0] free_entry;
    reg free_any;
    wire [63:0] free_now;
    wire [63:0] free_later;
    wire [63:0] first_now;
    wire [63:0] first_later;
    wire [5:0] entry_now;
    wire [5:0] entry_later;

    assign free_now = ~entry_valid;
    assign free_later = ~entry_valid & ~({63'd0, 1'b1} << free_entry);

    top_lowest_one #(
        .WIDTH(64)
    ) u_free_now (
        .bits(free_now),
        .lowest(first_now)
    );

    top_lowest_one #(
        .WIDTH(64)
    ) u_free_later (
        .bits(free_later),
        .lowest(first_later)
    );

    top_encode #(
        .WIDTH(64),
        .BITS(6)
    ) u_now_encode (
        .onehot(first_now),
        .index(entry_now)
    );

    top_encode #(
        .WIDTH(64),
        .BITS(6)
    ) u_later_encode (
        .onehot(first_later),
        .index(entry_later)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            free_any <= 1'b0;
            free_entry <= 6'd0;
        end else if (alloc_valid) begin
            free_any <= |free_later;
            free_entry <= entry_later;
        end else begin
            free_any <= |free_now;
            free_entry <= entry_now;
        end
    end

    // stage 2: requalify against the open bits and the allocations in flight
    reg second_valid;
    reg [33:0] second_line;
    reg [1:0] second_src;
    reg [4:0] second_slot;
    reg [63:0] second_match;
    reg second_as_third;
    reg second_after_last;
    reg [5:0] last_alloc_entry;
    wire [63:0] still_open;
    wire [5:0] open_entry;
    wire join_now;
    wire join_last;

    // stage 3: add a waiter, allocate or park
    reg third_valid;
    reg [33:0] third_line;
    reg [1:0] third_src;
    reg [4:0] third_slot;
    reg third_matched;
    reg [5:0] third_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
            second_as_third <= 1'b0;
            second_after_last <= 1'b0;
            third_valid <= 1'b0;
        end else if (advance) begin
            second_valid <= first_valid;
            second_as_third <= first_valid & second_valid & (first_line == second_line);
            second_after_last <= first_valid & alloc_valid & (first_line == third_line);
            third_valid <= second_valid;
        end
    end

    always @(posedge stage_clock) begin
        second_line <= first_line;
        second_src <= first_src;
        second_slot <= first_slot;
        second_match <= stage_one_match;
        last_alloc_entry <= free_entry;
        third_line <= second_line;
        third_src <= second_src;
        third_slot <= second_slot;
        third_matched <= (|still_open) | join_now | join_last;
        third_entry <= join_last ? last_alloc_entry : (join_now ? free_entry : open_entry);
    end

    // The line compares with the two allocations in flight are made a stage
    // early, between the registers that meet in stage 2 at the next advance,
    // so that stage 2 starts from flops.
    assign still_open = second_match & entry_open;
    assign join_now = second_as_third & alloc_valid;
    assign join_last = second_after_last;

    top_encode #(
        .WIDTH(64),
        .BITS(6)
    ) u_match_encode (
        .onehot(still_open),
        .index(open_entry)
    );

    // entries that stage 2 or 3 will join stay allocated until the join
    wire [63:0] third_onehot;
    wire [63:0] last_onehot;

    assign third_onehot = {63'd0, third_valid & third_matched} << third_entry;
    assign last_onehot = {63'd0, second_valid & join_last} << last_alloc_entry;
    assign held = ({64{second_valid}} & still_open) | last_onehot | third_onehot;

    assign result_valid = advance & third_valid;
    assign add_valid = result_valid & third_matched;
    assign alloc_valid = result_valid & ~third_matched & free_any;
    assign alloc_line = third_line;

    assign result_slice = third_src;
    assign result_slot = third_slot;
    assign result_park = ~third_matched & ~free_any;
    assign result_entry = third_matched ? third_entry : free_entry;

    assign busy = first_valid | second_valid | third_valid;

endmodule
