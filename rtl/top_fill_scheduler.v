module top_fill_scheduler (
    input clk,
    input rst_n,
    input [3:0] hit_for,
    input [3:0] lk_install,
    input [3:0] dlv_credit,
    input [3:0] response_taken,
    input beat_valid,
    input beat_good,
    input [5:0] beat_entry,
    input buffer_busy,
    input [63:0] valid,
    input [2175:0] line,
    input [63:0] arrived,
    input [63:0] installed,
    input [63:0] failed,
    input [255:0] waiting,
    output [5:0] lookup_entry,
    output [3:0] lookup_clear,
    output [3:0] install_go,
    output [33:2] install_line,
    output install_done,
    output [5:0] serve_entry,
    output read,
    output [5:0] read_entry,
    output read_wanted,
    output [3:0] error_send,
    output reg [3:0] fill_select,
    output reg [7:0] fill_kind,
    output reg [3:0] dlv_valid,
    output reg [23:0] dlv_entry,
    output reg [3:0] slice_hold
);

    localparam DELIVERY = 2'd1;
    localparam INSTALL = 2'd2;

    // delivery credits from each slice
    reg [1:0] credits [0:3];
    wire [3:0] credit_ok;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : credit
            assign credit_ok[s] = credits[s] != 2'd0;
        end
    endgenerate

    // entries that a fill-buffer read could serve, and failed entries with
    // waiters left to tell
    reg [5:0] candidate_pointer;
    wire [63:0] candidate_mask;
    reg candidate_valid;
    reg [5:0] candidate;
    reg error_valid;
    reg [5:0] error_candidate;
    wire [63:0] work;
    wire [63:0] work_pick;
    wire [5:0] work_entry;
    wire [63:0] failed_waiting;
    wire [63:0] failed_first;
    wire [5:0] failed_entry;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : entry_work
            assign work[e] = arrived[e] & (~installed[e] | (|(waiting[4 * e +: 4] & credit_ok)));
            assign failed_waiting[e] = failed[e] & (|waiting[4 * e +: 4]);
        end
    endgenerate

    // the round robin starts at the entry after the last one served
    generate
        for (e = 0; e < 64; e = e + 1) begin : rotation
            assign candidate_mask[e] = e >= candidate_pointer;
        end
    endgenerate

    top_round_robin #(
        .WIDTH(64)
    ) u_arbiter (
        .request(work),
        .priority_mask(candidate_mask),
        .grant(work_pick)
    );

    top_encode #(
        .WIDTH(64),
        .BITS(6)
    ) u_work_encode (
        .onehot(work_pick),
        .index(work_entry)
    );

    top_lowest_one #(
        .WIDTH(64)
    ) u_failed_pick (
        .bits(failed_waiting),
        .lowest(failed_first)
    );

    top_encode #(
        .WIDTH(64),
        .BITS(6)
    ) u_failed_encode (
        .onehot(failed_first),
        .index(failed_entry)
    );

    // errors take the waiter lookup ahead of everything else; otherwise a
    // good beat in the read data register is served straight from it, and
    // the candidate is read from the fill buffer when neither that beat nor
    // the one before it, which is being written, needs the port
    wire from_beat;
    wire from_buffer;
    wire serving;
    wire [63:0] serve_select;
    wire entry_valid;
    wire entry_ready;
    wire entry_installed;
    wire [3:0] entry_waiting;
    wire [63:0] error_select;
    wire [3:0] error_waiting;
    wire [3:0] install_bank;
    wire want_install;
    wire [3:0] want_deliver;
    wire [3:0] install_slice;
    wire [3:0] deliver;
    wire [3:0] blocked;

    assign from_beat = beat_valid & beat_good;
    assign from_buffer = ~from_beat & ~buffer_busy & candidate_valid;
    assign serving = ~error_valid & (from_beat | from_buffer);
    assign serve_entry = from_beat ? beat_entry : candidate;
    assign serve_select = {63'd0, 1'b1} << serve_entry;
    assign lookup_entry = error_valid ? error_candidate : serve_entry;

    assign entry_valid = |(serve_select & valid);
    assign entry_ready = from_beat | (|(serve_select & arrived));
    assign entry_installed = |(serve_select & installed);
    assign error_select = {63'd0, 1'b1} << error_candidate;
    assign install_line = line[34 * serve_entry + 2 +: 32];

    // home bank of the served entry, taken straight from the entry's bank
    // bits to keep the line mux off the install decision
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire [63:0] homed;

            for (e = 0; e < 64; e = e + 1) begin : entry
                assign homed[e] = line[34 * e +: 2] == b;
            end

            assign install_bank[b] = |(serve_select & homed);
        end

        // slices that still wait on the served entry and on the failed one
        for (b = 0; b < 4; b = b + 1) begin : slice_waiting
            wire [63:0] waits;

            for (e = 0; e < 64; e = e + 1) begin : entry
                assign waits[e] = waiting[4 * e + b];
            end

            assign entry_waiting[b] = |(serve_select & waits);
            assign error_waiting[b] = |(error_select & waits);
        end
    endgenerate

    assign want_install = serving & entry_valid & entry_ready & ~entry_installed;
    assign want_deliver = {4{serving & entry_valid & entry_ready}} & entry_waiting & credit_ok;
    assign install_slice = {4{want_install}} & install_bank;

    // an install needs the return register of its bank's slice and the bank's
    // lookup port, which is busy for the cycle after another install
    assign install_go = install_slice & ~hit_for & ~lk_install;
    assign install_done = |install_go;
    assign deliver = want_deliver & ~hit_for & ~install_go;

    // an error answer spends a delivery credit as a delivery does, so that no
    // credit outlives the ray it was granted for
    assign error_send = {4{error_valid}} & error_waiting & ~response_taken & credit_ok;
    assign lookup_clear = error_valid ? error_send : deliver;

    assign read = from_buffer;
    assign read_entry = candidate;
    assign read_wanted = candidate_valid;

    // a slice whose return register is taken by hits is held for one
    // allocator cycle, which frees that register three cycles later
    reg [3:0] hold_delay1;
    reg [3:0] hold_delay2;

    assign blocked = (install_slice | want_deliver) & hit_for;

    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_pointer <= 6'd0;
            error_valid <= 1'b0;
            fill_select <= 4'd0;
            dlv_valid <= 4'd0;
            slice_hold <= 4'd0;
            hold_delay1 <= 4'd0;
            hold_delay2 <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                credits[i] <= 2'd0;
            end
        end else begin
            candidate_valid <= |work;
            error_valid <= |failed_waiting;
            if (from_buffer & (install_done | (|deliver))) begin
                candidate_pointer <= serve_entry + 6'd1;
            end
            fill_select <= install_go | deliver;

            // a delivery is announced to its slice a cycle ahead of its
            // line, from a copy for each slice that is placed beside that
            // slice's return register
            dlv_valid <= deliver;

            slice_hold <= blocked & ~slice_hold & ~hold_delay1 & ~hold_delay2;
            hold_delay1 <= slice_hold;
            hold_delay2 <= hold_delay1;
            for (i = 0; i < 4; i = i + 1) begin
                credits[i] <= credits[i] + {1'b0, dlv_credit[i]} - {1'b0, deliver[i] | error_send[i]};
            end
        end
    end

    always @(posedge clk) begin
        candidate <= work_entry;
        error_candidate <= failed_entry;
        for (i = 0; i < 4; i = i + 1) begin
            fill_kind[2 * i +: 2] <= install_go[i] ? INSTALL : DELIVERY;
            dlv_entry[6 * i +: 6] <= serve_entry;
        end
    end

endmodule
