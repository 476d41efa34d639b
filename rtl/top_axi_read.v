module top_axi_read (
    input clk,
    input rst_n,
    input scan_en,
    output reg axi_arvalid,
    input axi_arready,
    output reg [5:0] axi_arid,
    output [39:0] axi_araddr,
    output [7:0] axi_arlen,
    output [2:0] axi_arsize,
    output [1:0] axi_arburst,
    input axi_rvalid,
    output reg axi_rready,
    input [5:0] axi_rid,
    input [511:0] axi_rdata,
    input [1:0] axi_rresp,
    input request,
    input [5:0] request_entry,
    input [33:0] request_line,
    output address_space,
    input read_wanted,
    output beat_valid,
    output beat_good,
    output [5:0] beat_entry,
    output [511:0] beat_data
);

    // read addresses: the output register and one more behind it, so that
    // an allocation needs no room check against the pin
    reg [33:0] ar_line;
    reg spare_valid;
    reg [5:0] spare_entry;
    reg [33:0] spare_line;
    wire accepted;
    wire advance;

    assign address_space = ~(axi_arvalid & spare_valid);

    // arready is used before its flop here: the address register has to
    // change at the edge that completes the handshake, or it would offer the
    // same read twice
    assign accepted = axi_arvalid & axi_arready;
    assign advance = ~axi_arvalid | accepted;

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_arvalid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (advance) begin
                axi_arvalid <= spare_valid | request;
            end
            spare_valid <= (spare_valid & ~advance) | (request & ~advance);
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            axi_arid <= spare_valid ? spare_entry : request_entry;
            ar_line <= spare_valid ? spare_line : request_line;
        end
        if (request & ~advance) begin
            spare_entry <= request_entry;
            spare_line <= request_line;
        end
    end

    assign axi_araddr = {ar_line, 6'd0};
    assign axi_arlen = 8'd0;
    assign axi_arsize = 3'd6;
    assign axi_arburst = 2'd1;

    // read data register, loaded only in cycles after rready was high. A beat
    // takes the fill-buffer port in the cycle after it arrives, so while the
    // fill buffer has reads waiting, rready is high one cycle in three to
    // leave a cycle with neither a beat nor its write.
    wire data_clock;
    reg ready_delay;
    reg rvalid_q;
    reg [5:0] rid_q;
    reg rresp_q;
    reg [511:0] rdata_q;

    clock_gate u_data_gate (
        .clk(clk),
        .enable(axi_rready),
        .scan_en(scan_en),
        .gated_clk(data_clock)
    );

    always @(posedge data_clock) begin
        rvalid_q <= axi_rvalid;
        rid_q <= axi_rid;
        rresp_q <= axi_rresp[1];
        rdata_q <= axi_rdata;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            axi_rready <= 1'b0;
            ready_delay <= 1'b0;
        end else begin
            axi_rready <= ~read_wanted | (~axi_rready & ~ready_delay);
            ready_delay <= axi_rready;
        end
    end

    assign beat_valid = rvalid_q & ready_delay;
    assign beat_good = ~rresp_q;
    assign beat_entry = rid_q;
    assign beat_data = rdata_q;

endmodule
