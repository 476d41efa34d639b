module top_fill_buffer (
    input clk,
    input rst_n,
    input beat_valid,
    input beat_good,
    input [5:0] beat_entry,
    input [511:0] beat_data,
    input read,
    input [5:0] read_entry,
    output reg stored_valid,
    output reg stored_good,
    output reg [5:0] stored_entry,
    output buffer_ce,
    output buffer_we,
    output [5:0] buffer_addr,
    output [511:0] buffer_wdata,
    input [511:0] buffer_rdata,
    output [511:0] fill_data
);

    // the beat moves one cycle on from the read data register, in step with
    // a fill-buffer read; it serves the install and deliveries taken straight
    // from the beat and is written into the fill buffer from here. It is
    // stored inverted to suit flops with an inverted output only.
    reg [511:0] beat_delay_n;

    always @(posedge clk) begin
        beat_delay_n <= ~beat_data;
        stored_entry <= beat_entry;
        stored_good <= beat_good;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            stored_valid <= 1'b0;
        end else begin
            stored_valid <= beat_valid;
        end
    end

    // one port: a good beat is written in its own cycle, reads take the others
    wire write;

    assign write = stored_valid & stored_good;
    assign buffer_ce = write | read;
    assign buffer_we = write;
    assign buffer_addr = write ? stored_entry : read_entry;
    assign buffer_wdata = ~beat_delay_n;

    assign fill_data = write ? ~beat_delay_n : buffer_rdata;

endmodule
