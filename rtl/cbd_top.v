// Poitiers-CBD top level. The top keeps the through path with its match
// table, the window timer with the configuration copies, the policer command
// buffer and the register ring node, around four counter partitions and the
// rank partition.
`include "cbd_defines.vh"

module cbd_top (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         desc_in_valid,
    input  wire [127:0] desc_in_data,
    output wire         desc_out_valid,
    output wire [127:0] desc_out_data,
    output wire         desc_out_hit,
    output wire [5:0]   desc_out_policer,
    output wire         cmd_valid,
    output wire [63:0]  cmd_data,
    input  wire         cmd_ready,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [22:0]  scan_in,
    output wire [22:0]  scan_out
);

    // Resets
    wire         core_reset;
    wire         unit_reset;
    wire [3:0]   counter_reset;
    wire         rank_reset;
    wire         command_block;
    wire         ring_reset;
    wire         ring_down;

    // Through path and match table
    wire         counter_valid;
    wire [31:0]  counter_dest;
    wire [15:0]  counter_length;
    wire [7:0]   counter_class;
    wire         compare_valid;
    wire [31:0]  compare_dest;
    wire         select_hit;
    wire [5:0]   select_slot;

    // Commands
    wire         rank_cmd_valid;
    wire         rank_cmd_ready;
    wire [63:0]  rank_cmd_data;
    wire         command_accept;

    // Sweep links and busy flags
    wire [3:0]   sweep_valid;
    wire [3:0]   sweep_ready;
    wire [191:0] sweep_data;
    wire [3:0]   sweep_last;
    wire [3:0]   counter_busy;
    wire         rank_busy;

    // Window and configuration
    wire         win_end;
    wire         cfg_valid;
    wire         load_initial;
    wire         load_window;
    wire         settled;
    wire         pending_valid;
    wire [23:0]  working_window_length;
    wire [23:0]  working_prefix_length;
    wire [31:0]  working_hash_seed;
    wire [31:0]  ranking_excess_threshold;
    wire [15:0]  ranking_host_threshold;
    wire [3:0]   ranking_shift;

    // Crossings
    wire         transfer_request;
    wire         transfer_acknowledge;
    wire         config_changed;
    wire         core_down;
    wire [23:0]  snapshot_window_length;
    wire [23:0]  snapshot_prefix_length;
    wire [31:0]  snapshot_hash_seed;
    wire [31:0]  snapshot_excess_threshold;
    wire [15:0]  snapshot_host_threshold;
    wire [3:0]   snapshot_shift;
    wire         status_request;
    wire         status_select;
    wire         status_clear;
    wire         status_acknowledge;
    wire [31:0]  status_value;

    // Ring node and its units
    wire         config_write;
    wire [6:0]   config_address;
    wire [31:0]  config_write_data;
    wire [31:0]  config_read_data;
    wire         status_start;
    wire         status_start_select;
    wire         status_start_clear;
    wire         status_done;
    wire [31:0]  status_result;
    wire         status_core_down;
    wire         core_down_sync;

    // Resets
    cbd_top_reset u_reset (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .core_reset    (core_reset),
        .unit_reset    (unit_reset),
        .counter_reset (counter_reset),
        .rank_reset    (rank_reset),
        .command_block (command_block)
    );

    cbd_ring_reset u_ring_reset (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_reset (ring_reset),
        .ring_down  (ring_down)
    );

    // Through path
    cbd_top_through u_through (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .desc_in_valid    (desc_in_valid),
        .desc_in_data     (desc_in_data),
        .cfg_valid        (cfg_valid),
        .counter_valid    (counter_valid),
        .counter_dest     (counter_dest),
        .counter_length   (counter_length),
        .counter_class    (counter_class),
        .compare_valid    (compare_valid),
        .compare_dest     (compare_dest),
        .select_hit       (select_hit),
        .select_slot      (select_slot),
        .desc_out_valid   (desc_out_valid),
        .desc_out_data    (desc_out_data),
        .desc_out_hit     (desc_out_hit),
        .desc_out_policer (desc_out_policer)
    );

    cbd_top_match u_match (
        .core_clk      (core_clk),
        .rst           (unit_reset),
        .scan_en       (scan_en),
        .write         (command_accept),
        .write_command (cmd_data),
        .compare_valid (compare_valid),
        .compare_dest  (compare_dest),
        .select_hit    (select_hit),
        .select_slot   (select_slot)
    );

    // Policer commands
    cbd_top_command u_command (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .block          (command_block),
        .rank_cmd_valid (rank_cmd_valid),
        .rank_cmd_data  (rank_cmd_data),
        .rank_cmd_ready (rank_cmd_ready),
        .cmd_valid      (cmd_valid),
        .cmd_data       (cmd_data),
        .cmd_ready      (cmd_ready),
        .accept         (command_accept)
    );

    // Window timer and configuration copies
    cbd_top_timer u_timer (
        .core_clk           (core_clk),
        .rst                (unit_reset),
        .counter_busy       (counter_busy),
        .rank_busy          (rank_busy),
        .settled            (settled),
        .pending_valid      (pending_valid),
        .window_length      (working_window_length),
        .status_request     (status_request),
        .status_select      (status_select),
        .status_clear       (status_clear),
        .win_end            (win_end),
        .cfg_valid          (cfg_valid),
        .load_initial       (load_initial),
        .load_window        (load_window),
        .status_acknowledge (status_acknowledge),
        .status_value       (status_value)
    );

    cbd_top_config u_config (
        .core_clk                 (core_clk),
        .rst                      (unit_reset),
        .ring_acknowledge         (transfer_acknowledge),
        .ring_changed             (config_changed),
        .ring_down                (ring_down),
        .ring_window_length       (snapshot_window_length),
        .ring_prefix_length       (snapshot_prefix_length),
        .ring_hash_seed           (snapshot_hash_seed),
        .ring_excess_threshold    (snapshot_excess_threshold),
        .ring_host_threshold      (snapshot_host_threshold),
        .ring_shift               (snapshot_shift),
        .load_initial             (load_initial),
        .load_window              (load_window),
        .transfer_request         (transfer_request),
        .core_down                (core_down),
        .settled                  (settled),
        .pending_valid            (pending_valid),
        .working_window_length    (working_window_length),
        .working_prefix_length    (working_prefix_length),
        .working_hash_seed        (working_hash_seed),
        .ranking_excess_threshold (ranking_excess_threshold),
        .ranking_host_threshold   (ranking_host_threshold),
        .ranking_shift            (ranking_shift)
    );

    // Counter partitions
    cbd_counter u_counter0 (
        .core_clk       (core_clk),
        .rst            (counter_reset[0]),
        .in_valid       (counter_valid),
        .in_dest        (counter_dest),
        .in_length      (counter_length),
        .in_class       (counter_class),
        .cfg_prefix_len (working_prefix_length[5:0]),
        .cfg_seed       (working_hash_seed[7:0]),
        .cfg_valid      (cfg_valid),
        .win_end        (win_end),
        .sweep_valid    (sweep_valid[0]),
        .sweep_ready    (sweep_ready[0]),
        .sweep_data     (sweep_data[47:0]),
        .sweep_last     (sweep_last[0]),
        .status_busy    (counter_busy[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    cbd_counter u_counter1 (
        .core_clk       (core_clk),
        .rst            (counter_reset[1]),
        .in_valid       (counter_valid),
        .in_dest        (counter_dest),
        .in_length      (counter_length),
        .in_class       (counter_class),
        .cfg_prefix_len (working_prefix_length[11:6]),
        .cfg_seed       (working_hash_seed[15:8]),
        .cfg_valid      (cfg_valid),
        .win_end        (win_end),
        .sweep_valid    (sweep_valid[1]),
        .sweep_ready    (sweep_ready[1]),
        .sweep_data     (sweep_data[95:48]),
        .sweep_last     (sweep_last[1]),
        .status_busy    (counter_busy[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    cbd_counter u_counter2 (
        .core_clk       (core_clk),
        .rst            (counter_reset[2]),
        .in_valid       (counter_valid),
        .in_dest        (counter_dest),
        .in_length      (counter_length),
        .in_class       (counter_class),
        .cfg_prefix_len (working_prefix_length[17:12]),
        .cfg_seed       (working_hash_seed[23:16]),
        .cfg_valid      (cfg_valid),
        .win_end        (win_end),
        .sweep_valid    (sweep_valid[2]),
        .sweep_ready    (sweep_ready[2]),
        .sweep_data     (sweep_data[143:96]),
        .sweep_last     (sweep_last[2]),
        .status_busy    (counter_busy[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    cbd_counter u_counter3 (
        .core_clk       (core_clk),
        .rst            (counter_reset[3]),
        .in_valid       (counter_valid),
        .in_dest        (counter_dest),
        .in_length      (counter_length),
        .in_class       (counter_class),
        .cfg_prefix_len (working_prefix_length[23:18]),
        .cfg_seed       (working_hash_seed[31:24]),
        .cfg_valid      (cfg_valid),
        .win_end        (win_end),
        .sweep_valid    (sweep_valid[3]),
        .sweep_ready    (sweep_ready[3]),
        .sweep_data     (sweep_data[191:144]),
        .sweep_last     (sweep_last[3]),
        .status_busy    (counter_busy[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    // Rank partition
    cbd_rank u_rank (
        .core_clk             (core_clk),
        .rst                  (rank_reset),
        .sweep0_valid         (sweep_valid[0]),
        .sweep0_ready         (sweep_ready[0]),
        .sweep0_data          (sweep_data[47:0]),
        .sweep0_last          (sweep_last[0]),
        .sweep1_valid         (sweep_valid[1]),
        .sweep1_ready         (sweep_ready[1]),
        .sweep1_data          (sweep_data[95:48]),
        .sweep1_last          (sweep_last[1]),
        .sweep2_valid         (sweep_valid[2]),
        .sweep2_ready         (sweep_ready[2]),
        .sweep2_data          (sweep_data[143:96]),
        .sweep2_last          (sweep_last[2]),
        .sweep3_valid         (sweep_valid[3]),
        .sweep3_ready         (sweep_ready[3]),
        .sweep3_data          (sweep_data[191:144]),
        .sweep3_last          (sweep_last[3]),
        .cfg_excess_threshold (ranking_excess_threshold),
        .cfg_host_threshold   (ranking_host_threshold),
        .cfg_shift            (ranking_shift),
        .cmd_valid            (rank_cmd_valid),
        .cmd_ready            (rank_cmd_ready),
        .cmd_data             (rank_cmd_data),
        .status_busy          (rank_busy),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[19:16]),
        .scan_out             (scan_out[19:16])
    );

    // Ring node
    cbd_ring_node u_ring_node (
        .ring_clk          (ring_clk),
        .ring_reset        (ring_reset),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_read_data  (config_read_data),
        .status_start      (status_start),
        .status_select     (status_start_select),
        .status_clear      (status_start_clear),
        .status_done       (status_done),
        .status_result     (status_result),
        .status_core_down  (status_core_down),
        .core_down         (core_down_sync)
    );

    cbd_ring_config u_ring_config (
        .ring_clk                  (ring_clk),
        .ring_reset                (ring_reset),
        .write                     (config_write),
        .address                   (config_address),
        .write_data                (config_write_data),
        .read_data                 (config_read_data),
        .transfer_request          (transfer_request),
        .transfer_acknowledge      (transfer_acknowledge),
        .changed                   (config_changed),
        .snapshot_window_length    (snapshot_window_length),
        .snapshot_prefix_length    (snapshot_prefix_length),
        .snapshot_hash_seed        (snapshot_hash_seed),
        .snapshot_excess_threshold (snapshot_excess_threshold),
        .snapshot_host_threshold   (snapshot_host_threshold),
        .snapshot_shift            (snapshot_shift)
    );

    cbd_ring_status u_ring_status (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .start              (status_start),
        .start_select       (status_start_select),
        .start_clear        (status_start_clear),
        .core_down          (core_down),
        .status_acknowledge (status_acknowledge),
        .status_value       (status_value),
        .status_request     (status_request),
        .status_select      (status_select),
        .status_clear       (status_clear),
        .done               (status_done),
        .result             (status_result),
        .result_core_down   (status_core_down),
        .core_down_sync     (core_down_sync)
    );

    // The top's own chains are stitched by the flow
    assign scan_out[22:20] = 3'd0;

endmodule
