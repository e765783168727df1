// Distinct-host test of one bucket.
// The raw estimate 11,291,066 / Z reaches the threshold exactly when threshold x Z is at most
// 11,291,066, so we multiply instead of dividing. That bound is below 2^24, so we keep 24 bits
// of every partial product and carry-save row and fold anything above into a sticky overflow,
// which fails the test. The first stage reduces the sixteen rows to a carry-save pair and looks
// up the small-range value, and the second adds the pair and picks the result.
module cbd_rank_host (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [20:0] harmonic_sum,
    input  wire [4:0]  zero_count,
    input  wire [15:0] threshold,
    output wire        pass
);

    localparam W = 24;
    localparam [W:0] ESTIMATE_SCALE = 25'd11291066;

    // Smallest Z with 11,291,066 <= 40 Z
    localparam [20:0] SMALL_RANGE_SUM = 21'd282277;

    // Carry-save adder
    function [W-1:0] csa_sum;
        input [W-1:0] a;
        input [W-1:0] b;
        input [W-1:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [W-1:0] csa_carry;
        input [W-1:0] a;
        input [W-1:0] b;
        input [W-1:0] c;
        begin
            csa_carry = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
        end
    endfunction

    function csa_spill;
        input [W-1:0] a;
        input [W-1:0] b;
        input [W-1:0] c;
        begin
            csa_spill = (a[W-1] & b[W-1]) | (a[W-1] & c[W-1]) | (b[W-1] & c[W-1]);
        end
    endfunction

    // Partial products and their overflow
    wire [16*W-1:0] partial;
    wire [15:0]     row_overflow;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : row
            wire [W+15:0] shifted = {{(W-5){1'b0}}, harmonic_sum} << i;

            assign partial[W*i +: W] = {W{threshold[i]}} & shifted[W-1:0];
            assign row_overflow[i] = threshold[i] & (|shifted[W+15:W]);
        end
    endgenerate

    // 16 rows to 11
    wire [5*W-1:0] sum1;
    wire [5*W-1:0] carry1;
    wire [4:0]     spill1;

    generate
        for (i = 0; i < 5; i = i + 1) begin : level1
            assign sum1[W*i +: W] = csa_sum(partial[W*3*i +: W], partial[W*(3*i+1) +: W], partial[W*(3*i+2) +: W]);
            assign carry1[W*i +: W] = csa_carry(partial[W*3*i +: W], partial[W*(3*i+1) +: W], partial[W*(3*i+2) +: W]);
            assign spill1[i] = csa_spill(partial[W*3*i +: W], partial[W*(3*i+1) +: W], partial[W*(3*i+2) +: W]);
        end
    endgenerate

    // 11 rows to 8
    wire [3*W-1:0] sum2;
    wire [3*W-1:0] carry2;
    wire [2:0]     spill2;

    assign sum2[W*0 +: W] = csa_sum(sum1[W*0 +: W], carry1[W*0 +: W], sum1[W*1 +: W]);
    assign carry2[W*0 +: W] = csa_carry(sum1[W*0 +: W], carry1[W*0 +: W], sum1[W*1 +: W]);
    assign spill2[0] = csa_spill(sum1[W*0 +: W], carry1[W*0 +: W], sum1[W*1 +: W]);
    assign sum2[W*1 +: W] = csa_sum(carry1[W*1 +: W], sum1[W*2 +: W], carry1[W*2 +: W]);
    assign carry2[W*1 +: W] = csa_carry(carry1[W*1 +: W], sum1[W*2 +: W], carry1[W*2 +: W]);
    assign spill2[1] = csa_spill(carry1[W*1 +: W], sum1[W*2 +: W], carry1[W*2 +: W]);
    assign sum2[W*2 +: W] = csa_sum(sum1[W*3 +: W], carry1[W*3 +: W], sum1[W*4 +: W]);
    assign carry2[W*2 +: W] = csa_carry(sum1[W*3 +: W], carry1[W*3 +: W], sum1[W*4 +: W]);
    assign spill2[2] = csa_spill(sum1[W*3 +: W], carry1[W*3 +: W], sum1[W*4 +: W]);

    // 8 rows to 6
    wire [2*W-1:0] sum3;
    wire [2*W-1:0] carry3;
    wire [1:0]     spill3;

    assign sum3[W*0 +: W] = csa_sum(sum2[W*0 +: W], carry2[W*0 +: W], sum2[W*1 +: W]);
    assign carry3[W*0 +: W] = csa_carry(sum2[W*0 +: W], carry2[W*0 +: W], sum2[W*1 +: W]);
    assign spill3[0] = csa_spill(sum2[W*0 +: W], carry2[W*0 +: W], sum2[W*1 +: W]);
    assign sum3[W*1 +: W] = csa_sum(carry2[W*1 +: W], sum2[W*2 +: W], carry2[W*2 +: W]);
    assign carry3[W*1 +: W] = csa_carry(carry2[W*1 +: W], sum2[W*2 +: W], carry2[W*2 +: W]);
    assign spill3[1] = csa_spill(carry2[W*1 +: W], sum2[W*2 +: W], carry2[W*2 +: W]);

    // 6 rows to 4
    wire [2*W-1:0] sum4;
    wire [2*W-1:0] carry4;
    wire [1:0]     spill4;

    assign sum4[W*0 +: W] = csa_sum(sum3[W*0 +: W], carry3[W*0 +: W], sum3[W*1 +: W]);
    assign carry4[W*0 +: W] = csa_carry(sum3[W*0 +: W], carry3[W*0 +: W], sum3[W*1 +: W]);
    assign spill4[0] = csa_spill(sum3[W*0 +: W], carry3[W*0 +: W], sum3[W*1 +: W]);
    assign sum4[W*1 +: W] = csa_sum(carry3[W*1 +: W], carry1[W*4 +: W], partial[W*15 +: W]);
    assign carry4[W*1 +: W] = csa_carry(carry3[W*1 +: W], carry1[W*4 +: W], partial[W*15 +: W]);
    assign spill4[1] = csa_spill(carry3[W*1 +: W], carry1[W*4 +: W], partial[W*15 +: W]);

    // 4 rows to 2
    wire [W-1:0] sum5 = csa_sum(sum4[W*0 +: W], carry4[W*0 +: W], sum4[W*1 +: W]);
    wire [W-1:0] carry5 = csa_carry(sum4[W*0 +: W], carry4[W*0 +: W], sum4[W*1 +: W]);
    wire         spill5 = csa_spill(sum4[W*0 +: W], carry4[W*0 +: W], sum4[W*1 +: W]);
    wire [W-1:0] sum6 = csa_sum(sum5, carry5, carry4[W*1 +: W]);
    wire [W-1:0] carry6 = csa_carry(sum5, carry5, carry4[W*1 +: W]);
    wire         spill6 = csa_spill(sum5, carry5, carry4[W*1 +: W]);

    wire overflow = (|row_overflow) | (|spill1) | (|spill2) | (|spill3) | (|spill4) | spill5 | spill6;

    // Small-range estimate
    reg [5:0] small_estimate;

    always @(*) begin
        case (zero_count)
            5'd1: small_estimate = 6'd44;
            5'd2: small_estimate = 6'd33;
            5'd3: small_estimate = 6'd26;
            5'd4: small_estimate = 6'd22;
            5'd5: small_estimate = 6'd18;
            5'd6: small_estimate = 6'd15;
            5'd7: small_estimate = 6'd13;
            5'd8: small_estimate = 6'd11;
            5'd9: small_estimate = 6'd9;
            5'd10: small_estimate = 6'd7;
            5'd11: small_estimate = 6'd5;
            5'd12: small_estimate = 6'd4;
            5'd13: small_estimate = 6'd3;
            5'd14: small_estimate = 6'd2;
            5'd15: small_estimate = 6'd1;
            default: small_estimate = 6'd0;
        endcase
    end

    // First stage
    wire stage_clk;

    cbd_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (enable),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (stage_clk)
    );

    reg [W-1:0] product_sum_q;
    reg [W-1:0] product_carry_q;
    reg         overflow_q;
    reg         small_range_q;
    reg         small_pass_q;

    always @(posedge stage_clk) begin
        product_sum_q <= sum6;
        product_carry_q <= carry6;
        overflow_q <= overflow;
        small_range_q <= (harmonic_sum >= SMALL_RANGE_SUM) & (zero_count != 5'd0);
        small_pass_q <= {10'd0, small_estimate} >= threshold;
    end

    // Second stage
    wire [W+1:0] product_margin = {1'b0, ESTIMATE_SCALE} - {2'd0, product_sum_q} - {2'd0, product_carry_q};

    // A zero threshold passes both tests.
    assign pass = small_range_q ? small_pass_q : (~overflow_q & ~product_margin[W+1]);

endmodule
