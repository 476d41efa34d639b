module slice_ray (
    input clk,
    input rst_n,
    input scan_en,

    input alloc,
    input [9:0] start_ray,
    input [6:0] start_treelet,
    input [23:0] start_root,
    input free,

    input hit_write,
    input hit_defer,
    input [82:0] hit_data,
    input take,

    input pick,
    input [59:0] pick_group,
    input [6:0] pick_treelet,
    input [3:0] pick_depth,
    input [3:0] pick_bottom,
    input pick_overflow,
    input pick_refill,
    input pick_end,

    input line_write,
    input [33:0] line,
    input line_held,
    input request_sent,
    input wake,

    input lookup_sent,
    input answer,
    input [33:0] answer_base,
    input answer_ok,
    input change,
    input [6:0] change_treelet,

    input wait_start,
    input [5:0] wait_entry,
    input deliver,
    input fail,

    input refill_sent,
    input [3:0] refill_depth,
    input refill_done,
    input [59:0] refill_group,

    input leaf_add,
    input [3:0] leaf_add_tag,
    input leaf_last,
    input [3:0] leaf_last_tag,

    output reg busy,
    output reg root,
    output reg buffered,
    output reg base_ok,
    output reg lookup_want,
    output reg failed,
    output reg overflowed,
    output reg refill,
    output reg request_want,
    output reg waiting,
    output reg ending,
    output reg has_leaves,
    output reg [9:0] ray,
    output reg [82:0] held_hit,
    output reg [59:0] group,
    output reg [3:0] depth,
    output reg [3:0] bottom,
    output reg [6:0] treelet,
    output reg [33:0] treelet_base,
    output reg [6:0] flight_treelet,
    output reg [33:0] flight_line,
    output reg [5:0] entry
);

    reg [3:0] leaf_tag;

    // flags, all cleared when the slot is freed
    always @(posedge clk) begin
        if (!rst_n || free) begin
            busy <= 1'b0;
            root <= 1'b0;
            buffered <= 1'b0;
            base_ok <= 1'b0;
            lookup_want <= 1'b0;
            failed <= 1'b0;
            overflowed <= 1'b0;
            refill <= 1'b0;
            request_want <= 1'b0;
            waiting <= 1'b0;
            ending <= 1'b0;
            has_leaves <= 1'b0;
        end else begin
            if (alloc)
                busy <= 1'b1;

            if (alloc)
                root <= 1'b1;
            else if (take)
                root <= 1'b0;

            if (hit_write && hit_defer)
                buffered <= 1'b1;
            else if (take)
                buffered <= 1'b0;

            if (change)
                base_ok <= 1'b0;
            else if (answer)
                base_ok <= 1'b1;

            if (alloc || change)
                lookup_want <= 1'b1;
            else if (lookup_sent)
                lookup_want <= 1'b0;

            if ((answer && !answer_ok) || fail)
                failed <= 1'b1;

            if (pick && pick_overflow)
                overflowed <= 1'b1;

            if (pick)
                refill <= pick_refill;
            else if (refill_done)
                refill <= 1'b0;

            if ((line_write && line_held) || wake)
                request_want <= 1'b1;
            else if (request_sent)
                request_want <= 1'b0;

            if (wait_start)
                waiting <= 1'b1;
            else if (deliver || fail)
                waiting <= 1'b0;

            if ((pick && pick_end) || fail)
                ending <= 1'b1;

            if (leaf_add)
                has_leaves <= 1'b1;
            else if (leaf_last && leaf_last_tag == leaf_tag)
                has_leaves <= 1'b0;
        end
    end

    // stack pointers and leaf tag
    always @(posedge clk) begin
        if (alloc) begin
            depth <= 4'd0;
            bottom <= 4'd0;
        end else if (pick) begin
            depth <= pick_depth;
            bottom <= pick_bottom;
        end else if (refill_sent) begin
            depth <= refill_depth;
        end

        if (leaf_add)
            leaf_tag <= leaf_add_tag;
    end

    // fields on gated clocks
    wire ray_clk;
    wire hit_clk;
    wire group_clk;
    wire base_clk;
    wire line_clk;
    wire treelet_clk;
    wire flight_clk;
    wire entry_clk;

    clock_gate u_ray_gate (
        .clk(clk),
        .enable(alloc),
        .scan_en(scan_en),
        .gated_clk(ray_clk)
    );

    clock_gate u_hit_gate (
        .clk(clk),
        .enable(hit_write),
        .scan_en(scan_en),
        .gated_clk(hit_clk)
    );

    clock_gate u_group_gate (
        .clk(clk),
        .enable(alloc | pick | refill_done),
        .scan_en(scan_en),
        .gated_clk(group_clk)
    );

    clock_gate u_base_gate (
        .clk(clk),
        .enable(answer),
        .scan_en(scan_en),
        .gated_clk(base_clk)
    );

    clock_gate u_line_gate (
        .clk(clk),
        .enable(line_write),
        .scan_en(scan_en),
        .gated_clk(line_clk)
    );

    clock_gate u_treelet_gate (
        .clk(clk),
        .enable(alloc | change),
        .scan_en(scan_en),
        .gated_clk(treelet_clk)
    );

    clock_gate u_flight_gate (
        .clk(clk),
        .enable(pick),
        .scan_en(scan_en),
        .gated_clk(flight_clk)
    );

    clock_gate u_entry_gate (
        .clk(clk),
        .enable(wait_start),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
    );

    always @(posedge ray_clk)
        ray <= start_ray;

    always @(posedge treelet_clk)
        treelet <= alloc ? start_treelet : change_treelet;

    always @(posedge flight_clk)
        flight_treelet <= pick_treelet;

    always @(posedge entry_clk)
        entry <= wait_entry;

    always @(posedge hit_clk)
        held_hit <= hit_data;

    // a new ray parks its root offset in the group base until the root
    // descriptor arrives, with no children remaining. The other fields are
    // not read before the root is picked, so alloc leaves them to the
    // shared buses.
    always @(posedge group_clk) begin
        if (alloc)
            group[23:0] <= start_root;
        else if (pick)
            group[23:0] <= pick_group[23:0];
        else
            group[23:0] <= refill_group[23:0];

        if (alloc)
            group[41:34] <= 8'd0;
        else if (pick)
            group[41:34] <= pick_group[41:34];
        else
            group[41:34] <= refill_group[41:34];

        if (pick) begin
            group[33:24] <= pick_group[33:24];
            group[59:42] <= pick_group[59:42];
        end else begin
            group[33:24] <= refill_group[33:24];
            group[59:42] <= refill_group[59:42];
        end
    end

    always @(posedge base_clk)
        treelet_base <= answer_base;

    always @(posedge line_clk)
        flight_line <= line;

endmodule
