// Round-robin pick of one lane candidate per cycle, with its placement and the excess clamped at zero
module cbd_rank_arbiter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [3:0]   request,
    input  wire [283:0] candidates,
    output wire [3:0]   grant,
    output reg          candidate_valid_q,
    output reg  [71:0]  candidate_q
);

    reg [1:0] last_q;

    // Search from the lane after the last winner
    wire [7:0] doubled = {request, request};
    wire [3:0] rotated = doubled[last_q + 3'd1 +: 4];
    reg  [1:0] offset;

    always @(*) begin
        casez (rotated)
            4'b???1: offset = 2'd0;
            4'b??10: offset = 2'd1;
            4'b?100: offset = 2'd2;
            default: offset = 2'd3;
        endcase
    end

    wire       any = |request;
    wire [1:0] winner = last_q + 2'd1 + offset;

    assign grant = any ? (4'b0001 << winner) : 4'b0000;

    // Candidate register
    wire candidate_clk;

    cbd_clock_gate u_candidate_gate (
        .clk       (clk),
        .enable    (any),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (candidate_clk)
    );

    // Lane record: difference[32:0], prefix[31:0], length[5:0]
    wire [70:0] chosen = candidates[71*winner +: 71];
    wire [31:0] excess = chosen[70] ? 32'd0 : chosen[69:38];

    always @(posedge candidate_clk) begin
        candidate_q <= {excess, chosen[37:0], winner};
    end

    always @(posedge clk) begin
        if (rst) begin
            candidate_valid_q <= 1'b0;
            last_q <= 2'd0;
        end else begin
            candidate_valid_q <= any;
            last_q <= any ? winner : last_q;
        end
    end

endmodule
