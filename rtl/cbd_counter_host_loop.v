// Host-array read-modify-write loop of one bank (C4)
// The sixteen HyperLogLog registers of the bucket come from one 3:1 mux of the two
// halves' read data and the forward register. Register index takes the larger of its
// value and the rank, and the whole word goes to both write ports.
module cbd_counter_host_loop (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        load,
    input  wire        forward,
    input  wire        upper,
    input  wire [3:0]  index,
    input  wire [3:0]  rank,
    input  wire [63:0] lower_word,
    input  wire [63:0] upper_word,
    output wire        write_lower,
    output wire        write_upper,
    output wire [63:0] write_data
);

    reg         loop_valid;
    reg         loop_upper;
    reg         take_forward;
    reg         take_lower;
    reg         take_upper;
    reg  [63:0] forward_word;

    wire [63:0] old_word;
    wire [3:0]  new_rank;
    wire        forward_clk;

    genvar register_index;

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

    // Operand mux
    // As in the byte loop, a zero rank and zero selects give zero data when no
    // descriptor is in C4, for the clear and the sweep.
    assign old_word = ({64{take_forward}} & forward_word)
                    | ({64{take_lower}} & lower_word)
                    | ({64{take_upper}} & upper_word);
    assign new_rank = {4{loop_valid}} & rank;

    // Register maximum
    generate
        for (register_index = 0; register_index < 16; register_index = register_index + 1) begin : registers
            wire [3:0] old_value = old_word[4*register_index +: 4];
            wire       raise = (index == register_index) && (new_rank > old_value);

            assign write_data[4*register_index +: 4] = raise ? new_rank : old_value;
        end
    endgenerate

    assign write_lower = loop_valid & ~loop_upper;
    assign write_upper = loop_valid & loop_upper;

    // Forward register
    cbd_clock_gate u_forward_gate (
        .clk       (clk),
        .enable    (loop_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (forward_clk)
    );

    always @(posedge forward_clk) begin
        forward_word <= write_data;
    end

endmodule
