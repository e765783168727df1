// Core reset synchronizer and its registered distribution
module cbd_top_reset (
    input  wire       core_clk,
    input  wire       rst_n,
    output wire       core_reset,
    output reg        unit_reset,
    output wire [3:0] counter_reset,
    output wire       rank_reset,
    output wire       command_block
);

    wire rst_n_sync;

    reg  counter0_reset;
    reg  counter1_reset;
    reg  counter2_reset;
    reg  counter3_reset;
    reg  rank_reset_stage;

    // Synchronizer
    cbd_sync u_sync (
        .clk (core_clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    // The through path and the command pins take the synchronizer output
    // directly, so that the first descriptor after a reset is taken exactly two
    // cycles after rst_n rises.
    assign core_reset = ~rst_n_sync;

    // Top units
    always @(posedge core_clk) begin
        unit_reset <= core_reset;
    end

    // Partitions
    // One flop each, kept apart in synthesis so that placement can put each
    // one beside its partition
    (* keep *) always @(posedge core_clk) begin
        counter0_reset <= unit_reset;
    end

    (* keep *) always @(posedge core_clk) begin
        counter1_reset <= unit_reset;
    end

    (* keep *) always @(posedge core_clk) begin
        counter2_reset <= unit_reset;
    end

    (* keep *) always @(posedge core_clk) begin
        counter3_reset <= unit_reset;
    end

    (* keep *) always @(posedge core_clk) begin
        rank_reset_stage <= unit_reset;
    end

    assign counter_reset = {counter3_reset, counter2_reset, counter1_reset, counter0_reset};
    assign rank_reset = rank_reset_stage;

    // The rank partition leaves reset two cycles after the pins do. Until then
    // it may still offer a command from before the reset, which must not reach
    // the policer.
    assign command_block = core_reset | unit_reset | rank_reset;

endmodule
