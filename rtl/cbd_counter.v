// Counter partition
// Every valid descriptor adds its bytes to one bucket of the active bank and raises
// one HyperLogLog register of the same bucket. All inputs but sweep_ready are
// registered at the pins first, so the partition runs one cycle behind its ports.
// C0 to C2 then register, mask and hash the descriptor, C3 reads its bank, and C4
// writes the update back in one cycle, with a forward path for hits one cycle apart.
// At win_end the banks swap, and the closed bank is read out and cleared over the
// sweep link once its last descriptor has written.
module cbd_counter (
    input  wire        core_clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_dest,
    input  wire [15:0] in_length,
    input  wire [7:0]  in_class,
    input  wire [5:0]  cfg_prefix_len,
    input  wire [7:0]  cfg_seed,
    input  wire        cfg_valid,
    input  wire        win_end,
    output wire        sweep_valid,
    input  wire        sweep_ready,
    output wire [47:0] sweep_data,
    output wire        sweep_last,
    output reg         status_busy,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    reg         local_reset;
    reg         pin_valid;
    reg  [31:0] pin_dest;
    reg  [15:0] pin_length;
    reg  [5:0]  pin_prefix_len;
    reg  [7:0]  pin_seed;
    reg         pin_cfg_valid;
    reg         pin_win_end;

    reg         active_bank;
    reg         clearing;
    reg  [6:0]  clear_address;

    reg         c3_valid;
    reg         c3_bank;
    reg  [7:0]  c3_bucket;
    reg  [31:0] c3_prefix;
    reg  [15:0] c3_length;
    reg  [3:0]  c3_host_index;
    reg  [3:0]  c3_host_rank;

    wire        test_hold;
    wire        count_enable;
    wire [5:0]  idle_prefix_length;
    wire        idle_bank_pending;
    wire        sweep_hold;
    wire        clearing_next;
    wire        sweep_busy_next;
    wire        sweep_issue;
    wire [7:0]  sweep_bucket;

    wire        c2_valid;
    wire        c2_bank;
    wire [7:0]  c2_bucket;
    wire [31:0] c2_prefix;
    wire [15:0] c2_length;
    wire [3:0]  c2_host_index;
    wire [3:0]  c2_host_rank;
    wire        forward;
    wire        c3_clk;

    wire [63:0] bank0_byte_lower;
    wire [63:0] bank0_byte_upper;
    wire [63:0] bank0_host_lower;
    wire [63:0] bank0_host_upper;
    wire [63:0] bank1_byte_lower;
    wire [63:0] bank1_byte_upper;
    wire [63:0] bank1_host_lower;
    wire [63:0] bank1_host_upper;

    assign test_hold = test_mode & scan_en;

    // Chains are stitched by the flow
    assign scan_out = 4'b0000;

    // Pin registers
    // The reset is registered here as well and drives everything below, so the
    // rst pin sees a single flop instead of every clock gate and reset mux.
    always @(posedge core_clk) begin
        local_reset <= rst;
    end

    always @(posedge core_clk) begin
        if (local_reset) begin
            pin_valid <= 1'b0;
            pin_cfg_valid <= 1'b0;
            pin_win_end <= 1'b0;
        end else begin
            pin_valid <= in_valid;
            pin_cfg_valid <= cfg_valid;
            pin_win_end <= win_end;
        end
    end

    always @(posedge core_clk) begin
        pin_dest <= in_dest;
        pin_length <= in_length;
        pin_prefix_len <= cfg_prefix_len;
        pin_seed <= cfg_seed;
    end

    // Active bank
    always @(posedge core_clk) begin
        if (local_reset) begin
            active_bank <= 1'b0;
        end else if (pin_win_end) begin
            active_bank <= ~active_bank;
        end
    end

    // Init clear, one word of every macro per cycle
    assign clearing_next = local_reset | (clearing & (clear_address != 7'd127));

    always @(posedge core_clk) begin
        clearing <= clearing_next;
    end

    always @(posedge core_clk) begin
        if (local_reset) begin
            clear_address <= 7'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 7'd1;
        end
    end

    assign count_enable = pin_cfg_valid & ~clearing;

    // Status register
    // It is formed from the next states, and win_end comes straight from the pin,
    // so that the flag still rises in the cycle after win_end and falls right
    // after the last beat is accepted.
    always @(posedge core_clk) begin
        status_busy <= clearing_next | sweep_busy_next | win_end;
    end

    // C0 to C2
    cbd_counter_front u_front (
        .clk                (core_clk),
        .rst                (local_reset),
        .scan_en            (scan_en),
        .count_enable       (count_enable),
        .in_valid           (pin_valid),
        .in_dest            (pin_dest),
        .in_length          (pin_length),
        .cfg_valid          (pin_cfg_valid),
        .cfg_prefix_len     (pin_prefix_len),
        .cfg_seed           (pin_seed),
        .win_end            (pin_win_end),
        .active_bank        (active_bank),
        .idle_prefix_length (idle_prefix_length),
        .idle_bank_pending  (idle_bank_pending),
        .c2_valid           (c2_valid),
        .c2_bank            (c2_bank),
        .c2_bucket          (c2_bucket),
        .c2_prefix          (c2_prefix),
        .c2_length          (c2_length),
        .c2_host_index      (c2_host_index),
        .c2_host_rank       (c2_host_rank)
    );

    // C3 register
    cbd_clock_gate u_c3_gate (
        .clk       (core_clk),
        .enable    (c2_valid),
        .rst       (local_reset),
        .test_en   (scan_en),
        .gated_clk (c3_clk)
    );

    always @(posedge core_clk) begin
        if (local_reset) begin
            c3_valid <= 1'b0;
        end else begin
            c3_valid <= c2_valid;
        end
    end

    always @(posedge c3_clk) begin
        c3_bank <= c2_bank;
        c3_bucket <= c2_bucket;
        c3_prefix <= c2_prefix;
        c3_length <= c2_length;
        c3_host_index <= c2_host_index;
        c3_host_rank <= c2_host_rank;
    end

    // Forward select
    // The descriptor one stage ahead must be valid. Its data on an idle cycle is
    // whatever the bus carried, and a match on it would add stale bytes.
    assign forward = c3_valid & (c3_bank == c2_bank) & (c3_bucket == c2_bucket);

    // Banks
    cbd_counter_bank u_bank0 (
        .clk             (core_clk),
        .rst             (local_reset),
        .scan_en         (scan_en),
        .test_hold       (test_hold),
        .load            (c2_valid & ~c2_bank),
        .forward         (forward),
        .bucket          (c2_bucket),
        .write_address   (c3_bucket[6:0]),
        .length          (c3_length),
        .prefix          (c3_prefix),
        .host_index      (c3_host_index),
        .host_rank       (c3_host_rank),
        .clear           (clearing),
        .clear_address   (clear_address),
        .sweep_read      (sweep_issue & active_bank),
        .sweep_bucket    (sweep_bucket),
        .byte_lower_data (bank0_byte_lower),
        .byte_upper_data (bank0_byte_upper),
        .host_lower_data (bank0_host_lower),
        .host_upper_data (bank0_host_upper)
    );

    cbd_counter_bank u_bank1 (
        .clk             (core_clk),
        .rst             (local_reset),
        .scan_en         (scan_en),
        .test_hold       (test_hold),
        .load            (c2_valid & c2_bank),
        .forward         (forward),
        .bucket          (c2_bucket),
        .write_address   (c3_bucket[6:0]),
        .length          (c3_length),
        .prefix          (c3_prefix),
        .host_index      (c3_host_index),
        .host_rank       (c3_host_rank),
        .clear           (clearing),
        .clear_address   (clear_address),
        .sweep_read      (sweep_issue & ~active_bank),
        .sweep_bucket    (sweep_bucket),
        .byte_lower_data (bank1_byte_lower),
        .byte_upper_data (bank1_byte_upper),
        .host_lower_data (bank1_host_lower),
        .host_upper_data (bank1_host_upper)
    );

    // Sweep of the idle bank
    assign sweep_hold = idle_bank_pending | (c3_valid & (c3_bank != active_bank));

    cbd_counter_sweep u_sweep (
        .clk           (core_clk),
        .rst           (local_reset),
        .scan_en       (scan_en),
        .win_end       (pin_win_end),
        .hold          (sweep_hold),
        .prefix_length (idle_prefix_length),
        .byte_lower    (active_bank ? bank0_byte_lower : bank1_byte_lower),
        .byte_upper    (active_bank ? bank0_byte_upper : bank1_byte_upper),
        .host_lower    (active_bank ? bank0_host_lower : bank1_host_lower),
        .host_upper    (active_bank ? bank0_host_upper : bank1_host_upper),
        .issue         (sweep_issue),
        .issue_bucket  (sweep_bucket),
        .busy_next     (sweep_busy_next),
        .sweep_valid   (sweep_valid),
        .sweep_ready   (sweep_ready),
        .sweep_data    (sweep_data),
        .sweep_last    (sweep_last)
    );

endmodule
