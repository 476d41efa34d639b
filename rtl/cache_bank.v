`include "rays.vh"

module cache_bank (
    input clk,
    input rst_n,
    input scan_en,

    input lk_valid,
    input lk_install,
    input [33:0] lk_line,
    input [1:0] lk_src,
    input [`SLOT_BITS-1:0] lk_slot,

    input ret_valid,
    input [1:0] ret_kind,
    input [511:0] ret_data,

    output reg bank_hit_valid,
    output [1:0] bank_hit_src,
    output reg miss_valid,
    output [33:0] miss_line,
    output [1:0] miss_src,
    output [`SLOT_BITS-1:0] miss_slot,

    output reg bank_valid,
    output reg [1:0] bank_src,
    output reg [`SLOT_BITS-1:0] bank_slot,
    output reg [511:0] bank_data,

    input inv_start,
    output inv_busy
);

    localparam KIND_INSTALL = 2'd2;

    // invalidate sweep
    reg sweep_active;
    reg [6:0] sweep_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_set <= 7'd0;
        end else if (sweep_active) begin
            sweep_set <= sweep_set + 7'd1;
            if (sweep_set == 7'd127)
                sweep_active <= 1'b0;
        end else if (inv_start) begin
            sweep_active <= 1'b1;
        end
    end

    assign inv_busy = sweep_active;

    // tag check stage (edge 6)
    reg check_lookup;
    reg check_install;
    reg [33:0] check_line;
    reg [1:0] check_src;
    reg [`SLOT_BITS-1:0] check_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_lookup <= 1'b0;
            check_install <= 1'b0;
        end else begin
            check_lookup <= lk_valid & ~lk_install;
            check_install <= lk_valid & lk_install;
        end
    end

    always @(posedge clk) begin
        check_line <= lk_line;
        check_src <= lk_src;
        check_slot <= lk_slot;
    end

    wire [6:0] check_set;
    wire [24:0] check_tag;

    assign check_set = check_line[8:2];
    assign check_tag = check_line[33:9];

    // way compare
    wire [63:0] tag_rdata;
    wire [25:0] way0_entry;
    wire [25:0] way1_entry;
    wire way0_hit;
    wire way1_hit;
    wire hit;

    assign way0_entry = tag_rdata[25:0];
    assign way1_entry = tag_rdata[51:26];
    assign way0_hit = way0_entry[25] & (way0_entry[24:0] == check_tag);
    assign way1_hit = way1_entry[25] & (way1_entry[24:0] == check_tag);
    assign hit = way0_hit | way1_hit;

    // replacement
    reg [127:0] lru;
    reg lru_write;
    reg lru_way;
    wire [6:0] result_set;
    wire lru_bypass;
    wire victim_way;
    wire fill_way;
    wire fill_write;

    // lru bits are written a cycle after the access to keep the late hit off
    // their 128 loads, and the next check takes the pending bit by a bypass
    assign lru_bypass = lru_write & (result_set == check_set);
    assign victim_way = lru_bypass ? ~lru_way : lru[check_set];
    assign fill_way = way0_entry[25] & (~way1_entry[25] | victim_way);

    // an install writes only while the return port carries its line, to
    // avoid a valid tag over stale data
    assign fill_write = check_install & ~hit & ret_valid & (ret_kind == KIND_INSTALL);

    // tag sram
    wire tag_local;
    wire [6:0] local_set;
    wire tag_ce;
    wire tag_we;
    wire [6:0] tag_addr;
    wire [25:0] fill_entry;
    wire [63:0] tag_wdata;

    assign tag_local = sweep_active | check_install;
    assign local_set = sweep_active ? sweep_set : check_set;
    assign tag_addr = tag_local ? local_set : lk_line[8:2];
    assign tag_ce = lk_valid | sweep_active | fill_write;
    assign tag_we = sweep_active | fill_write;
    assign fill_entry = {1'b1, check_tag};
    assign tag_wdata[63:52] = 12'd0;
    assign tag_wdata[51:26] = sweep_active ? 26'd0 : (fill_way ? fill_entry : way1_entry);
    assign tag_wdata[25:0] = sweep_active ? 26'd0 : (fill_way ? way0_entry : fill_entry);

    sram_128x64 u_tags (
        .clk(clk),
        .scan_en(scan_en),
        .ce(tag_ce),
        .we(tag_we),
        .addr(tag_addr),
        .wdata(tag_wdata),
        .rdata(tag_rdata)
    );

    // data srams at {way, set}
    wire data_way;
    wire data_ce;
    wire [7:0] data_addr;
    wire [511:0] data_rdata;

    assign data_way = check_install ? fill_way : way1_hit;
    assign data_ce = (check_lookup & hit) | fill_write;
    assign data_addr = {data_way, check_set};

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_data
            sram_256x128 u_data (
                .clk(clk),
                .scan_en(scan_en),
                .ce(data_ce),
                .we(fill_write),
                .addr(data_addr),
                .wdata(ret_data[128 * part + 127:128 * part]),
                .rdata(data_rdata[128 * part + 127:128 * part])
            );
        end
    endgenerate

    // hit and miss registers (edge 7)
    reg [33:0] result_line;
    reg [1:0] result_src;
    reg [`SLOT_BITS-1:0] result_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_hit_valid <= 1'b0;
            miss_valid <= 1'b0;
        end else begin
            bank_hit_valid <= check_lookup & hit;
            miss_valid <= check_lookup & ~hit;
        end
    end

    always @(posedge clk) begin
        result_line <= check_line;
        result_src <= check_src;
        result_slot <= check_slot;
    end

    // lru update on a hit or a fill
    assign result_set = result_line[8:2];

    always @(posedge clk) begin
        lru_write <= data_ce;
        lru_way <= data_way;
    end

    always @(posedge clk) begin
        if (lru_write)
            lru[result_set] <= ~lru_way;
    end

    assign bank_hit_src = result_src;
    assign miss_line = result_line;
    assign miss_src = result_src;
    assign miss_slot = result_slot;

    // bank output register (edge 8)
    wire output_clk;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(bank_hit_valid),
        .scan_en(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            bank_valid <= 1'b0;
        else
            bank_valid <= bank_hit_valid;
    end

    always @(posedge output_clk) begin
        bank_src <= result_src;
        bank_slot <= result_slot;
        bank_data <= data_rdata;
    end

endmodule
