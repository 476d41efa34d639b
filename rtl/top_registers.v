module top_registers (
    input clk,
    input rst_n,
    input scan_en,
    input cfg_req,
    input cfg_write,
    input [11:0] cfg_addr,
    input [31:0] cfg_wdata,
    output reg cfg_ack,
    output reg [31:0] cfg_rdata,
    output reg enable,
    output invalidate_request,
    input invalidate_active,
    input [6:0] entries_in_use,
    input [7:0] rays_in_flight,
    input sweep_busy,
    input parked_present,
    input [3:0] line_events,
    input [3:0] hit_events,
    input [3:0] miss_events,
    input merge_event,
    input park_event,
    input [3:0] overflow_events,
    input error_event,
    input done_event,
    output table_valid,
    output table_write,
    output [6:0] table_index,
    output [63:0] table_wdata,
    input [63:0] table_rdata
);

    // pin registers
    reg req_q;
    reg write_q;
    reg [11:2] addr_q;
    reg [31:0] wdata_q;

    always @(posedge clk) begin
        req_q <= cfg_req;
        write_q <= cfg_write;
        addr_q <= cfg_addr[11:2];
        wdata_q <= cfg_wdata;
    end

    // the pin register still shows the request for two cycles after the
    // acknowledge, so a new access is taken only after that
    reg stage_valid;
    reg stage_table;
    reg stage_high;
    reg [31:0] stage_data;
    reg ack_delay;
    wire accept;

    assign accept = rst_n & req_q & ~stage_valid & ~cfg_ack & ~ack_delay;

    // decode
    wire [9:0] word;
    wire is_control;
    wire is_status;
    wire is_revision;
    wire is_counter;
    wire is_table;
    wire [2:0] counter_index;
    wire write_accept;

    assign word = addr_q[11:2];
    assign is_control = word == 10'd0;
    assign is_status = word == 10'd1;
    assign is_revision = word == 10'd2;
    assign is_counter = word >= 10'd4 && word <= 10'd11;
    assign is_table = word[9:8] == 2'b10;
    assign counter_index = word[2:0] - 3'd4;
    assign write_accept = accept & write_q;

    assign table_valid = accept & is_table & (~write_q | word[0]);
    assign table_write = write_q;
    assign table_index = word[7:1];
    assign invalidate_request = write_accept & is_control & wdata_q[1];

    // staging register for the low word of a descriptor
    wire staging_clock;
    reg [31:0] staging;

    clock_gate u_staging_gate (
        .clk(clk),
        .enable(write_accept & is_table & ~word[0]),
        .scan_en(scan_en),
        .gated_clk(staging_clock)
    );

    always @(posedge staging_clock) begin
        staging <= wdata_q;
    end

    assign table_wdata = {wdata_q, staging};

    // control: ray starts stay disabled after every reset until software,
    // having loaded the treelet table, writes bit 0
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
        end else if (write_accept & is_control) begin
            enable <= wdata_q[0];
        end
    end

    // counters
    wire [7:0] clear;
    wire [255:0] counts;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : clear_decode
            assign clear[i] = write_accept & is_counter & (counter_index == i);
        end
    endgenerate

    top_event_counter u_lines (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[0]),
        .events(line_events),
        .count(counts[31:0])
    );

    top_event_counter u_hits (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[1]),
        .events(hit_events),
        .count(counts[63:32])
    );

    top_event_counter u_misses (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[2]),
        .events(miss_events),
        .count(counts[95:64])
    );

    top_event_counter u_merges (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[3]),
        .events({3'b000, merge_event}),
        .count(counts[127:96])
    );

    top_event_counter u_parks (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[4]),
        .events({3'b000, park_event}),
        .count(counts[159:128])
    );

    top_event_counter u_overflows (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[5]),
        .events(overflow_events),
        .count(counts[191:160])
    );

    top_event_counter u_errors (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[6]),
        .events({3'b000, error_event}),
        .count(counts[223:192])
    );

    top_event_counter u_done (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[7]),
        .events({3'b000, done_event}),
        .count(counts[255:224])
    );

    // read data
    // REVISION: bits [15:8] major and [7:0] minor release. Every later change
    // of the released layout changes this value.
    localparam [31:0] REVISION = 32'h0000_0201;
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (is_control) begin
            read_value = {30'd0, invalidate_active, enable};
        end
        if (is_status) begin
            read_value = {14'd0, parked_present, sweep_busy, rays_in_flight, 1'b0, entries_in_use};
        end
        if (is_revision) begin
            read_value = REVISION;
        end
        if (is_counter) begin
            read_value = counts[32 * counter_index +: 32];
        end
    end

    // acknowledge two edges after the access is taken, with the table word
    // read in between
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_table <= 1'b0;
            cfg_ack <= 1'b0;
            ack_delay <= 1'b0;
        end else begin
            stage_valid <= accept;
            stage_table <= accept & ~write_q & is_table;
            cfg_ack <= stage_valid;
            ack_delay <= cfg_ack;
        end
    end

    always @(posedge clk) begin
        stage_high <= word[0];
        stage_data <= (accept & ~write_q) ? read_value : 32'd0;
        if (stage_table) begin
            cfg_rdata <= stage_high ? table_rdata[63:32] : table_rdata[31:0];
        end else begin
            cfg_rdata <= stage_data;
        end
    end

endmodule
