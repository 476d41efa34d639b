module top_miss_queue (
    input clk,
    input rst_n,
    input scan_en,
    input miss_valid,
    input [33:2] miss_line,
    input [1:0] miss_src,
    input [4:0] miss_slot,
    input pop,
    input lookup_now,
    input lookup_prev,
    output occupied,
    output [33:2] head_line,
    output [1:0] head_src,
    output [4:0] head_slot,
    output reg hold
);

    localparam DEPTH = 5;

    reg [DEPTH-1:0] write_place;
    reg [DEPTH-1:0] read_place;
    reg [2:0] count;
    reg [38:0] head;
    wire [38:0] entry [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            wire entry_clock;
            reg [38:0] data;

            clock_gate u_gate (
                .clk(clk),
                .enable(miss_valid & write_place[i]),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= {miss_line, miss_src, miss_slot};
            end

            assign entry[i] = data;
        end
    endgenerate

    integer k;

    always @(*) begin
        head = 39'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            head = head | ({39{read_place[k]}} & entry[k]);
        end
    end

    assign occupied = count != 3'd0;
    assign {head_line, head_src, head_slot} = head;

    // the hold is registered, so it must leave room for the lookup that the
    // allocator grants in this cycle as well as those still in the bank
    wire [3:0] committed;

    assign committed = {1'b0, count} + {3'd0, miss_valid} - {3'd0, pop} + {3'd0, lookup_now} + {3'd0, lookup_prev};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_place <= {{DEPTH-1{1'b0}}, 1'b1};
            read_place <= {{DEPTH-1{1'b0}}, 1'b1};
            count <= 3'd0;
            hold <= 1'b0;
        end else begin
            if (miss_valid) begin
                write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
            end
            if (pop) begin
                read_place <= {read_place[DEPTH-2:0], read_place[DEPTH-1]};
            end
            count <= count + {2'd0, miss_valid} - {2'd0, pop};
            hold <= committed + 4'd2 > DEPTH;
        end
    end

endmodule
