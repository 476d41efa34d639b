module top_event_counter (
    input clk,
    input rst_n,
    input clear,
    input [3:0] events,
    output reg [31:0] count
);

    reg [2:0] event_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_count <= 3'd0;
            count <= 32'd0;
        end else begin
            event_count <= {2'b00, events[0]} + {2'b00, events[1]} + {2'b00, events[2]} + {2'b00, events[3]};
            if (clear) begin
                count <= 32'd0;
            end else begin
                count <= count + {29'd0, event_count};
            end
        end
    end

endmodule
