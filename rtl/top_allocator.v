module top_allocator (
    input clk,
    input rst_n,
    input [15:0] queued,
    input [15:0] arriving,
    input [3:0] cancel,
    output [15:0] match
);

    // bit 4 * slice + bank throughout. The first iteration matches queued
    // requests only, which come from flops; requests arriving from a slice
    // join in the second, so that the late path through the allocator is a
    // single iteration long. A request that loses is queued and takes part
    // in the first iteration of the next cycle.
    reg [3:0] grant_mask [0:3];
    reg [3:0] accept_mask [0:3];

    wire [15:0] first_grant;
    wire [15:0] first_accept;
    wire [15:0] second_request;
    wire [15:0] second_grant;
    wire [15:0] second_accept;
    wire [3:0] slice_matched;
    wire [3:0] bank_matched;

    genvar s;
    genvar b;
    generate
        // first iteration
        for (b = 0; b < 4; b = b + 1) begin : first_grant_stage
            wire [3:0] grant;

            top_round_robin #(
                .WIDTH(4)
            ) u_grant (
                .request({queued[12 + b], queued[8 + b], queued[4 + b], queued[b]}),
                .priority_mask(grant_mask[b]),
                .grant(grant)
            );

            for (s = 0; s < 4; s = s + 1) begin : spread
                assign first_grant[4 * s + b] = grant[s];
            end
        end

        for (s = 0; s < 4; s = s + 1) begin : first_accept_stage
            top_round_robin #(
                .WIDTH(4)
            ) u_accept (
                .request(first_grant[4 * s +: 4]),
                .priority_mask(accept_mask[s]),
                .grant(first_accept[4 * s +: 4])
            );

            assign slice_matched[s] = |first_accept[4 * s +: 4];
        end

        for (b = 0; b < 4; b = b + 1) begin : matched_banks
            assign bank_matched[b] = first_accept[b] | first_accept[4 + b] | first_accept[8 + b] | first_accept[12 + b];
        end

        // second iteration, with the arriving requests
        for (s = 0; s < 4; s = s + 1) begin : second_request_stage
            assign second_request[4 * s +: 4] = (queued[4 * s +: 4] | arriving[4 * s +: 4]) & ~bank_matched & {4{~slice_matched[s]}};
        end

        for (b = 0; b < 4; b = b + 1) begin : second_grant_stage
            wire [3:0] grant;

            top_round_robin #(
                .WIDTH(4)
            ) u_grant (
                .request({second_request[12 + b], second_request[8 + b], second_request[4 + b], second_request[b]}),
                .priority_mask(grant_mask[b]),
                .grant(grant)
            );

            for (s = 0; s < 4; s = s + 1) begin : spread
                assign second_grant[4 * s + b] = grant[s];
            end
        end

        for (s = 0; s < 4; s = s + 1) begin : second_accept_stage
            top_round_robin #(
                .WIDTH(4)
            ) u_accept (
                .request(second_grant[4 * s +: 4]),
                .priority_mask(accept_mask[s]),
                .grant(second_accept[4 * s +: 4])
            );
        end

        // a bank taken by an install loses its match
        for (s = 0; s < 4; s = s + 1) begin : cancel_stage
            assign match[4 * s +: 4] = (first_accept[4 * s +: 4] | second_accept[4 * s +: 4]) & ~cancel;
        end
    endgenerate

    // pointers move past every match
    integer i;
    integer j;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (!rst_n) begin
                grant_mask[i] <= 4'hf;
                accept_mask[i] <= 4'hf;
            end else begin
                if (|match[4 * i +: 4]) begin
                    accept_mask[i] <= ~(match[4 * i +: 4] | (match[4 * i +: 4] - 4'd1));
                end
                for (j = 0; j < 4; j = j + 1) begin
                    if (match[4 * j + i]) begin
                        grant_mask[i] <= ~((4'd1 << j) | ((4'd1 << j) - 4'd1));
                    end
                end
            end
        end
    end

endmodule
