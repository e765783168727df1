// Window timer, first-window start and the core status registers. After a
// core reset we wait until every partition has finished its clear, one
// configuration pull has completed and a fixed start delay has passed, load the
// working copy, and raise cfg_valid in the next cycle, which starts the first
// window. A window ends when it has lasted WINDOW_LENGTH cycles, or later while
// a counter still sweeps.
module cbd_top_timer (
    input  wire        core_clk,
    input  wire        rst,
    input  wire [3:0]  counter_busy,
    input  wire        rank_busy,
    input  wire        settled,
    input  wire        pending_valid,
    input  wire [23:0] window_length,
    input  wire        status_request,
    input  wire        status_select,
    input  wire        status_clear,
    output reg         win_end,
    output reg         cfg_valid,
    output wire        load_initial,
    output wire        load_window,
    output reg         status_acknowledge,
    output reg  [31:0] status_value
);

    reg  [4:0]  busy_seen;
    reg  [8:0]  start_delay;
    reg         clear_done;
    reg         loaded;
    reg  [23:0] window_cycles;
    reg         deferred;
    reg  [31:0] window_count;
    reg         low_half_full;

    reg         request_armed;
    reg         serving;
    reg         select_held;
    reg         clear_held;

    wire        counters_idle;
    wire        window_done;
    wire        window_start;
    wire        deferral;
    wire        request_sync;
    wire        serve_start;

    // Partition busy flags, registered once since they come from far away
    always @(posedge core_clk) begin
        busy_seen <= {rank_busy, counter_busy};
    end

    assign counters_idle = ~|busy_seen[3:0];

    // First window
    always @(posedge core_clk) begin
        if (rst) begin
            clear_done <= 1'b0;
        end else if (settled & ~|busy_seen) begin
            clear_done <= 1'b1;
        end
    end

    // Start delay
    // The first counted descriptor is the one sampled at the pins 400 edges
    // after the edge that first sees rst_n high. This timer counts from the
    // third edge after that one, and the load comes one cycle ahead of
    // cfg_valid, which meets the descriptor at the counters in S2.
    always @(posedge core_clk) begin
        if (rst) begin
            start_delay <= 9'd0;
        end else if (start_delay != 9'd397) begin
            start_delay <= start_delay + 9'd1;
        end
    end

    assign load_initial = ~loaded & clear_done & pending_valid & (start_delay == 9'd397);
    assign window_start = loaded & ~cfg_valid;

    always @(posedge core_clk) begin
        if (rst) begin
            loaded <= 1'b0;
        end else if (load_initial) begin
            loaded <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            cfg_valid <= 1'b0;
        end else if (window_start) begin
            cfg_valid <= 1'b1;
        end
    end

    // Window length
    // window_cycles is 1 in the first cycle of a window, so the window is
    // complete in the cycle where it equals WINDOW_LENGTH and win_end is high
    // in the next one, the first cycle of the new window.
    assign window_done = window_cycles == window_length;
    assign load_window = cfg_valid & window_done & counters_idle;
    assign deferral = cfg_valid & window_done & ~counters_idle;

    always @(posedge core_clk) begin
        if (window_start | load_window) begin
            window_cycles <= 24'd1;
        end else if (cfg_valid & ~window_done) begin
            window_cycles <= window_cycles + 24'd1;
        end
    end

    always @(posedge core_clk) begin
        if (rst) begin
            win_end <= 1'b0;
        end else begin
            win_end <= load_window;
        end
    end

    // WINDOW_COUNT in two halves
    // The carry into the upper half comes from a flop. That is safe because
    // win_end pulses are at least 4,096 cycles apart, and it keeps a 32-bit
    // carry chain out of the cycle.
    always @(posedge core_clk) begin
        low_half_full <= &window_count[15:0];
    end

    always @(posedge core_clk) begin
        if (rst) begin
            window_count <= 32'd0;
        end else if (win_end) begin
            window_count[15:0] <= window_count[15:0] + 16'd1;
            if (low_half_full) begin
                window_count[31:16] <= window_count[31:16] + 16'd1;
            end
        end
    end

    // Status handshake with the ring
    // We serve a request only after seeing it low since our own reset, so a
    // request raised before the reset is never answered twice.
    cbd_sync u_sync_request (
        .clk (core_clk),
        .d   (status_request),
        .q   (request_sync)
    );

    assign serve_start = request_sync & request_armed & ~serving & ~status_acknowledge;

    always @(posedge core_clk) begin
        if (rst) begin
            request_armed <= 1'b0;
            serving <= 1'b0;
            status_acknowledge <= 1'b0;
        end else begin
            if (!request_sync) begin
                request_armed <= 1'b1;
            end else if (serve_start) begin
                request_armed <= 1'b0;
            end

            if (serve_start) begin
                serving <= 1'b1;
            end else if (serving) begin
                serving <= 1'b0;
                status_acknowledge <= 1'b1;
            end else if (!request_sync) begin
                status_acknowledge <= 1'b0;
            end
        end
    end

    // The choice of register crosses with the request and is taken here first
    always @(posedge core_clk) begin
        if (serve_start) begin
            select_held <= status_select;
            clear_held <= status_clear;
        end
    end

    always @(posedge core_clk) begin
        if (serving) begin
            status_value <= select_held ? window_count : {30'd0, ~clear_done, deferred};
        end
    end

    // Deferred window end, sticky until a STATUS read
    always @(posedge core_clk) begin
        if (rst) begin
            deferred <= 1'b0;
        end else if (deferral) begin
            deferred <= 1'b1;
        end else if (serving & clear_held) begin
            deferred <= 1'b0;
        end
    end

endmodule
