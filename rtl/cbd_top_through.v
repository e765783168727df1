// Five-stage descriptor path from the west pins to the east pins
module cbd_top_through (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         desc_in_valid,
    input  wire [127:0] desc_in_data,
    input  wire         cfg_valid,
    output wire         counter_valid,
    output wire [31:0]  counter_dest,
    output wire [15:0]  counter_length,
    output wire [7:0]   counter_class,
    output wire         compare_valid,
    output wire [31:0]  compare_dest,
    input  wire         select_hit,
    input  wire [5:0]   select_slot,
    output reg          desc_out_valid,
    output reg  [127:0] desc_out_data,
    output reg          desc_out_hit,
    output reg  [5:0]   desc_out_policer
);

    reg         s1_valid;
    reg         s2_valid;
    reg         s3_valid;
    reg         s4_valid;
    reg [127:0] s1_data;
    reg [127:0] s2_data;
    reg [127:0] s3_data;
    reg [127:0] s4_data;

    wire        s2_clk;
    wire        s3_clk;
    wire        s4_clk;
    wire        s4_hit;

    // Valid chain
    always @(posedge core_clk) begin
        if (core_reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            desc_out_valid <= 1'b0;
        end else begin
            s1_valid <= desc_in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            desc_out_valid <= s4_valid;
        end
    end

    // S1 at the west edge
    always @(posedge core_clk) begin
        s1_data <= desc_in_data;
    end

    // S2 to S4 along the spine, loaded only behind a valid descriptor
    cbd_clock_gate u_gate_s2 (
        .clk       (core_clk),
        .enable    (s1_valid),
        .rst       (core_reset),
        .test_en   (scan_en),
        .gated_clk (s2_clk)
    );

    cbd_clock_gate u_gate_s3 (
        .clk       (core_clk),
        .enable    (s2_valid),
        .rst       (core_reset),
        .test_en   (scan_en),
        .gated_clk (s3_clk)
    );

    cbd_clock_gate u_gate_s4 (
        .clk       (core_clk),
        .enable    (s3_valid),
        .rst       (core_reset),
        .test_en   (scan_en),
        .gated_clk (s4_clk)
    );

    always @(posedge s2_clk) begin
        s2_data <= s1_data;
    end

    always @(posedge s3_clk) begin
        s3_data <= s2_data;
    end

    always @(posedge s4_clk) begin
        s4_data <= s3_data;
    end

    // Counters take the descriptor from S2
    assign counter_valid = s2_valid & cfg_valid;
    assign counter_dest = s2_data[31:0];
    assign counter_length = s2_data[79:64];
    assign counter_class = s2_data[87:80];

    // Match table compares in S3
    assign compare_valid = s3_valid;
    assign compare_dest = s3_data[31:0];

    // S5 at the east edge
    assign s4_hit = s4_valid & select_hit;

    always @(posedge core_clk) begin
        desc_out_data <= s4_data;
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            desc_out_hit <= 1'b0;
            desc_out_policer <= 6'd0;
        end else begin
            desc_out_hit <= s4_hit;
            desc_out_policer <= s4_hit ? select_slot : 6'd0;
        end
    end

endmodule
