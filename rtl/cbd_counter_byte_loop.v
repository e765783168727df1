// Byte-array read-modify-write loop of one bank (C4)
// The count of the bucket comes from one 3:1 mux of the two halves' read data and
// the forward register, gets the descriptor's length added with saturation, and goes
// to both write ports with the descriptor's prefix as the new key. The mux selects
// are registered in C3, so only the macro read data arrives late in this cycle.
// We add the low half with a Kogge-Stone carry tree and select the high half between
// the count and its increment, because a plain + maps to a ripple chain here.
module cbd_counter_byte_loop (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load,
    input  wire        forward,
    input  wire        upper,
    input  wire [15:0] length,
    input  wire [31:0] prefix,
    input  wire [31:0] lower_count,
    input  wire [31:0] upper_count,
    output wire        write_lower,
    output wire        write_upper,
    output wire [63:0] write_data
);

    reg         loop_valid;
    reg         loop_upper;
    reg         take_forward;
    reg         take_lower;
    reg         take_upper;
    reg  [31:0] forward_count;

    genvar level;
    genvar bit_index;

    wire [31:0] old_count;
    wire [15:0] addend;
    wire [79:0] propagate;
    wire [79:0] generate_carry;
    wire [15:0] low_sum;
    wire        low_carry;
    wire [15:0] high_count;
    wire [15:0] high_all_ones;
    wire [15:0] high_increment;
    wire        saturate;
    wire [31:0] new_count;
    wire        forward_clk;

    // Selects, registered in C3
    always @(posedge clk) begin
        if (rst) begin
            loop_valid <= 1'b0;
            take_forward <= 1'b0;
            take_lower <= 1'b0;
            take_upper <= 1'b0;
        end else begin
            loop_valid <= load;
            take_forward <= load & forward;
            take_lower <= load & ~forward & ~upper;
            take_upper <= load & ~forward & upper;
        end
    end

    always @(posedge clk) begin
        loop_upper <= upper;
    end

    // Operand mux and saturating add
    // With no descriptor in C4 every select and operand is zero, so the loop drives
    // zero data. The clear and the sweep write their zeros through the same ports,
    // which they only use while this bank has no descriptor in flight.
    assign old_count = ({32{take_forward}} & forward_count)
                     | ({32{take_lower}} & lower_count)
                     | ({32{take_upper}} & upper_count);
    assign addend = {16{loop_valid}} & length;

    // Low half, Kogge-Stone
    // Level k of the tree sits at bits 16k to 16k+15 of propagate and generate_carry.
    assign propagate[15:0] = old_count[15:0] ^ addend;
    assign generate_carry[15:0] = old_count[15:0] & addend;

    generate
        for (level = 0; level < 4; level = level + 1) begin : prefix_levels
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : prefix_bits
                if (bit_index >= (1 << level)) begin : combine
                    assign generate_carry[16*level+16+bit_index] = generate_carry[16*level+bit_index]
                        | (propagate[16*level+bit_index] & generate_carry[16*level+bit_index-(1 << level)]);
                    assign propagate[16*level+16+bit_index] = propagate[16*level+bit_index]
                        & propagate[16*level+bit_index-(1 << level)];
                end else begin : pass
                    assign generate_carry[16*level+16+bit_index] = generate_carry[16*level+bit_index];
                    assign propagate[16*level+16+bit_index] = propagate[16*level+bit_index];
                end
            end
        end
    endgenerate

    assign low_sum = propagate[15:0] ^ {generate_carry[78:64], 1'b0};
    assign low_carry = generate_carry[79];

    // High half, increment select
    // high_all_ones[i] is set when count bits 16 to 16+i are all ones.
    assign high_count = old_count[31:16];
    assign high_all_ones[0] = high_count[0];

    generate
        for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin : ones_prefix
            assign high_all_ones[bit_index] = high_all_ones[bit_index-1] & high_count[bit_index];
        end
    endgenerate

    assign high_increment = high_count ^ {high_all_ones[14:0], 1'b1};

    // Saturation
    assign saturate = low_carry & high_all_ones[15];
    assign new_count[15:0] = low_sum | {16{saturate}};
    assign new_count[31:16] = low_carry ? (high_increment | {16{high_all_ones[15]}}) : high_count;

    assign write_lower = loop_valid & ~loop_upper;
    assign write_upper = loop_valid & loop_upper;
    assign write_data = {{32{loop_valid}} & prefix, new_count};

    // Forward register
    cbd_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (loop_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (forward_clk)
    );

    always @(posedge forward_clk) begin
        forward_count <= new_count;
    end

endmodule
