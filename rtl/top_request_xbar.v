module top_request_xbar (
    input clk,
    input rst_n,
    input scan_en,
    input grant_init,
    input [3:0] req_valid,
    input [135:0] req_line,
    input [19:0] req_slot,
    output reg [15:0] req_credit,
    input [3:0] bank_hold,
    input [3:0] slice_hold,
    input [3:0] install_go,
    input [33:2] install_line,
    output reg [3:0] lk_valid,
    output reg [3:0] lk_install,
    output [135:0] lk_line,
    output reg [7:0] lk_src,
    output [19:0] lk_slot,
    output [3:0] lookup_now,
    output reg [3:0] lookup_prev
);

    // bit 4 * slice + bank throughout
    wire [15:0] arrive;
    wire [15:0] occupied;
    wire [15:0] queued;
    wire [15:0] arriving;
    wire [15:0] match;
    wire [15:0] open;
    wire [36:0] head [0:15];

    genvar s;
    genvar b;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slice
            wire [36:0] incoming;

            assign incoming = {req_line[34 * s + 2 +: 32], req_slot[5 * s +: 5]};
            assign open[4 * s +: 4] = ~bank_hold & ~lk_install & {4{~slice_hold[s]}};

            for (b = 0; b < 4; b = b + 1) begin : bank
                wire [36:0] queue_head;
                wire bypass;

                assign arrive[4 * s + b] = req_valid[s] & (req_line[34 * s +: 2] == b);
                assign bypass = match[4 * s + b] & ~occupied[4 * s + b];

                top_request_queue u_queue (
                    .clk(clk),
                    .rst_n(rst_n),
                    .scan_en(scan_en),
                    .write(arrive[4 * s + b]),
                    .push(arrive[4 * s + b] & ~bypass),
                    .push_data(incoming),
                    .pop(match[4 * s + b] & occupied[4 * s + b]),
                    .occupied(occupied[4 * s + b]),
                    .head(queue_head)
                );

                // an empty queue passes the arriving request straight on
                assign head[4 * s + b] = occupied[4 * s + b] ? queue_head : incoming;
                assign queued[4 * s + b] = occupied[4 * s + b] & open[4 * s + b];
                assign arriving[4 * s + b] = arrive[4 * s + b] & ~occupied[4 * s + b] & open[4 * s + b];
            end
        end
    endgenerate

    top_allocator u_allocator (
        .clk(clk),
        .rst_n(rst_n),
        .queued(queued),
        .arriving(arriving),
        .cancel(install_go),
        .match(match)
    );

    // lookup registers, one for each bank; line and slot are stored inverted
    // to suit flops with an inverted output only
    reg [31:0] lk_line_high_n [0:3];
    reg [19:0] lk_slot_n;
    reg [36:0] chosen [0:3];
    reg [1:0] chosen_slice [0:3];
    reg [3:0] chosen_valid;
    integer i;
    integer j;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            chosen[i] = 37'd0;
            chosen_slice[i] = 2'd0;
            chosen_valid[i] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                if (match[4 * j + i]) begin
                    chosen[i] = chosen[i] | head[4 * j + i];
                    chosen_slice[i] = chosen_slice[i] | j[1:0];
                    chosen_valid[i] = 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lk_valid <= 4'd0;
            lk_install <= 4'd0;
            lookup_prev <= 4'd0;
            req_credit <= 16'd0;
        end else begin
            lk_valid <= install_go | chosen_valid;
            lk_install <= install_go;
            lookup_prev <= lookup_now;
            req_credit <= {16{grant_init}} | match;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (install_go[i]) begin
                lk_line_high_n[i] <= ~install_line;
                lk_src[2 * i +: 2] <= i[1:0];
                lk_slot_n[5 * i +: 5] <= 5'h1f;
            end else begin
                lk_line_high_n[i] <= ~chosen[i][36:5];
                lk_src[2 * i +: 2] <= chosen_slice[i];
                lk_slot_n[5 * i +: 5] <= ~chosen[i][4:0];
            end
        end
    end

    // the bank bits of a lookup are those of its port
    generate
        for (b = 0; b < 4; b = b + 1) begin : line_out
            localparam [1:0] BANK = b;

            assign lk_line[34 * b +: 34] = {~lk_line_high_n[b], BANK};
        end
    endgenerate

    assign lk_slot = ~lk_slot_n;
    assign lookup_now = lk_valid & ~lk_install;

endmodule
