// Rank partition: baselines, candidate selection, sorted list and policer commands.
// Four lanes, one per counter placement, test every swept bucket against its baseline and the
// thresholds and buffer the candidates, which a round-robin arbiter feeds into the sorted list
// at one per cycle. When all four sweeps are over and every candidate is placed, the list goes
// out as LIST_DEPTH commands while all sweep links are held. After a reset we clear the
// baselines and send LIST_DEPTH clear commands before anything else. No input passes more
// than a gate or two before its first flop, and every output comes straight from a flop.
`include "cbd_defines.vh"

module cbd_rank (
    input  wire        core_clk,
    input  wire        rst,
    input  wire        sweep0_valid,
    input  wire        sweep1_valid,
    input  wire        sweep2_valid,
    input  wire        sweep3_valid,
    output wire        sweep0_ready,
    output wire        sweep1_ready,
    output wire        sweep2_ready,
    output wire        sweep3_ready,
    input  wire [47:0] sweep0_data,
    input  wire [47:0] sweep1_data,
    input  wire [47:0] sweep2_data,
    input  wire [47:0] sweep3_data,
    input  wire        sweep0_last,
    input  wire        sweep1_last,
    input  wire        sweep2_last,
    input  wire        sweep3_last,
    input  wire [31:0] cfg_excess_threshold,
    input  wire [15:0] cfg_host_threshold,
    input  wire [3:0]  cfg_shift,
    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire [63:0] cmd_data,
    output wire        status_busy,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam LIST_DEPTH = `CBD_LIST_DEPTH;

    wire test_hold = test_mode & scan_en;

    // Local reset
    // Everything runs on this copy of rst except the command valid flops, which clear
    // on the pin as well. The top stops blocking our command as soon as the pin falls,
    // a cycle before this copy does.
    reg reset_q;

    always @(posedge core_clk) begin
        reset_q <= rst;
    end

    // Chains are stitched by the flow.
    assign scan_out = 4'd0;

    // Ranking configuration
    reg [31:0] excess_threshold_q;
    reg        excess_threshold_zero_q;
    reg [15:0] host_threshold_q;
    reg [3:0]  shift_q;

    // The zero flag lags the threshold by a cycle. A new ranking copy reaches these
    // flops three cycles after the last beat of a sweep is accepted at the earliest,
    // when the compares of that bucket have already used the old one.
    always @(posedge core_clk) begin
        excess_threshold_q <= cfg_excess_threshold;
        excess_threshold_zero_q <= excess_threshold_q == 32'd0;
        host_threshold_q <= cfg_host_threshold;
        shift_q <= cfg_shift;
    end

    // Clear, collect and send
    reg       clearing_q;
    reg       running_q;
    reg [7:0] clear_address_q;

    wire [3:0] lane_idle;
    wire       candidate_valid;
    wire       send_done;

    wire clear_done = clearing_q & (clear_address_q == 8'd255);

    // A lane is idle only once the arbiter has taken its last candidate, and the list places
    // that candidate at the edge that starts the send, so the first load sees it.
    wire window_done = running_q & (&lane_idle);
    wire send_start = clear_done | window_done;

    always @(posedge core_clk) begin
        if (reset_q) begin
            clearing_q <= 1'b1;
            running_q <= 1'b0;
            clear_address_q <= 8'd0;
        end else begin
            clearing_q <= clearing_q & ~clear_done;
            running_q <= (running_q & ~window_done) | send_done;
            clear_address_q <= clear_address_q + {7'd0, clearing_q};
        end
    end

    assign status_busy = clearing_q;

    // Lanes
    wire [3:0]   sweep_valid = {sweep3_valid, sweep2_valid, sweep1_valid, sweep0_valid};
    wire [3:0]   sweep_last = {sweep3_last, sweep2_last, sweep1_last, sweep0_last};
    wire [191:0] sweep_data = {sweep3_data, sweep2_data, sweep1_data, sweep0_data};
    wire [3:0]   sweep_ready;
    wire [3:0]   grant;
    wire [3:0]   has_candidate;
    wire [283:0] lane_candidate;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            cbd_rank_lane u_lane (
                .clk                   (core_clk),
                .rst                   (reset_q),
                .scan_en               (scan_en),
                .test_hold             (test_hold),
                .running               (running_q),
                .clearing              (clearing_q),
                .list_sent             (send_done),
                .excess_threshold      (excess_threshold_q),
                .excess_threshold_zero (excess_threshold_zero_q),
                .host_threshold        (host_threshold_q),
                .shift                 (shift_q),
                .sweep_valid           (sweep_valid[k]),
                .sweep_ready           (sweep_ready[k]),
                .sweep_data            (sweep_data[48*k +: 48]),
                .sweep_last            (sweep_last[k]),
                .pop                   (grant[k]),
                .has_candidate         (has_candidate[k]),
                .candidate             (lane_candidate[71*k +: 71]),
                .idle                  (lane_idle[k])
            );
        end
    endgenerate

    assign sweep0_ready = sweep_ready[0];
    assign sweep1_ready = sweep_ready[1];
    assign sweep2_ready = sweep_ready[2];
    assign sweep3_ready = sweep_ready[3];

    // Arbiter
    wire [71:0] candidate;

    cbd_rank_arbiter u_arbiter (
        .clk               (core_clk),
        .rst               (reset_q),
        .scan_en           (scan_en),
        .request           (has_candidate),
        .candidates        (lane_candidate),
        .grant             (grant),
        .candidate_valid_q (candidate_valid),
        .candidate_q       (candidate)
    );

    // Sorted list and commands
    cbd_rank_list #(
        .DEPTH (LIST_DEPTH)
    ) u_list (
        .clk             (core_clk),
        .rst             (reset_q),
        .withdraw        (rst),
        .scan_en         (scan_en),
        .candidate_valid (candidate_valid),
        .candidate       (candidate),
        .send_start      (send_start),
        .send_done       (send_done),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data)
    );

endmodule
