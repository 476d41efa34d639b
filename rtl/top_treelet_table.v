module top_treelet_table (
    input clk,
    input rst_n,
    input scan_en,
    input grant_init,
    input [3:0] tl_req_valid,
    input [27:0] tl_req_treelet,
    input [19:0] tl_req_slot,
    output reg [3:0] tl_req_credit,
    output reg [3:0] tl_rsp_valid,
    output reg [4:0] tl_rsp_slot,
    output [33:0] tl_rsp_base,
    output tl_rsp_ok,
    input cfg_valid,
    input cfg_write,
    input [6:0] cfg_index,
    input [63:0] cfg_wdata,
    output table_ce,
    output table_we,
    output [6:0] table_addr,
    output [63:0] table_wdata,
    input [63:0] table_rdata
);

    // lookup queues, two entries for each slice
    wire [11:0] queue_entry [0:7];
    reg [3:0] queue_write;
    reg [3:0] queue_read;
    reg [1:0] queue_count [0:3];
    reg [3:0] lookup_mask;
    wire [3:0] occupied;
    wire [3:0] pick;
    wire [1:0] pick_slice;
    wire lookup;
    wire [11:0] lookup_entry;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : queue_state
            assign occupied[i] = queue_count[i] != 2'd0;
        end
    endgenerate

    top_round_robin #(
        .WIDTH(4)
    ) u_arbiter (
        .request(occupied),
        .priority_mask(lookup_mask),
        .grant(pick)
    );

    top_encode #(
        .WIDTH(4),
        .BITS(2)
    ) u_encode (
        .onehot(pick),
        .index(pick_slice)
    );

    // register port accesses take the table ahead of the slices
    assign lookup = (|occupied) & ~cfg_valid;
    assign lookup_entry = queue_entry[2 * pick_slice + queue_read[pick_slice]];

    integer s;

    generate
        for (i = 0; i < 8; i = i + 1) begin : queue_slot
            localparam SLICE = i / 2;
            localparam [0:0] PLACE = (i % 2 == 1);
            wire entry_clock;
            reg [11:0] entry;

            clock_gate u_gate (
                .clk(clk),
                .enable(tl_req_valid[SLICE] & (queue_write[SLICE] == PLACE)),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= {tl_req_treelet[7 * SLICE +: 7], tl_req_slot[5 * SLICE +: 5]};
            end

            assign queue_entry[i] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            lookup_mask <= 4'hf;
            tl_req_credit <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                queue_count[s] <= 2'd0;
            end
        end else begin
            queue_write <= queue_write ^ tl_req_valid;
            queue_read <= queue_read ^ ({4{lookup}} & pick);
            for (s = 0; s < 4; s = s + 1) begin
                queue_count[s] <= queue_count[s] + {1'b0, tl_req_valid[s]} - {1'b0, lookup & pick[s]};
            end
            if (lookup) begin
                lookup_mask <= ~(pick | (pick - 4'd1));
            end
            tl_req_credit <= {4{grant_init}} | ({4{lookup}} & pick);
        end
    end

    // table
    assign table_ce = cfg_valid | lookup;
    assign table_we = cfg_valid & cfg_write;
    assign table_addr = cfg_valid ? cfg_index : lookup_entry[11:5];
    assign table_wdata = cfg_wdata;

    // response
    reg read_valid;
    reg [1:0] read_slice;
    reg [4:0] read_slot;
    reg [34:0] descriptor;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            tl_rsp_valid <= 4'd0;
        end else begin
            read_valid <= lookup;
            tl_rsp_valid <= {4{read_valid}} & (4'd1 << read_slice);
        end
    end

    always @(posedge clk) begin
        read_slice <= pick_slice;
        read_slot <= lookup_entry[4:0];
        tl_rsp_slot <= read_slot;
        descriptor <= {table_rdata[63], table_rdata[33:0]};
    end

    assign tl_rsp_ok = descriptor[34];
    assign tl_rsp_base = descriptor[33:0];

endmodule
