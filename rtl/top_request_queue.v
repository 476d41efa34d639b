module top_request_queue (
    input clk,
    input rst_n,
    input scan_en,
    input write,
    input push,
    input [36:0] push_data,
    input pop,
    output occupied,
    output [36:0] head
);

    reg write_pointer;
    reg read_pointer;
    reg [1:0] full;
    wire [36:0] entry [0:1];

    // an arriving request is written into the free place even when it passes
    // straight on, which keeps the allocator out of the clock gate enable;
    // only a push makes the place full
    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : slot
            wire entry_clock;
            reg [36:0] data;

            clock_gate u_gate (
                .clk(clk),
                .enable(write & (write_pointer == i)),
                .scan_en(scan_en),
                .gated_clk(entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= push_data;
            end

            assign entry[i] = data;
        end
    endgenerate

    assign occupied = |full;
    assign head = entry[read_pointer];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            full <= 2'd0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            full <= (full & ~({1'b0, pop} << read_pointer)) | ({1'b0, push} << write_pointer);
        end
    end

endmodule
