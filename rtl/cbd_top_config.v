// Core side of the configuration transfer, and the pending, working and
// ranking copies. We pull a snapshot from the ring domain with a four-phase
// handshake: raise transfer_request, wait for the ring's acknowledge, take the
// held snapshot into the pending copy, drop the request and wait for the
// acknowledge to fall. A pull starts after every core reset and whenever the
// ring reports a change that we have not taken.
module cbd_top_config (
    input  wire        core_clk,
    input  wire        rst,
    input  wire        ring_acknowledge,
    input  wire        ring_changed,
    input  wire        ring_down,
    input  wire [23:0] ring_window_length,
    input  wire [23:0] ring_prefix_length,
    input  wire [31:0] ring_hash_seed,
    input  wire [31:0] ring_excess_threshold,
    input  wire [15:0] ring_host_threshold,
    input  wire [3:0]  ring_shift,
    input  wire        load_initial,
    input  wire        load_window,
    output reg         transfer_request,
    output reg         core_down,
    output wire        settled,
    output reg         pending_valid,
    output reg  [23:0] working_window_length,
    output reg  [23:0] working_prefix_length,
    output reg  [31:0] working_hash_seed,
    output reg  [31:0] ranking_excess_threshold,
    output reg  [15:0] ranking_host_threshold,
    output reg  [3:0]  ranking_shift
);

    localparam PULL_IDLE    = 2'd0;
    localparam PULL_REQUEST = 2'd1;
    localparam PULL_RELEASE = 2'd2;

    reg  [1:0]  pull_state;
    reg         pull_owed;
    reg  [4:0]  settle_count;

    reg  [23:0] pending_window_length;
    reg  [23:0] pending_prefix_length;
    reg  [31:0] pending_hash_seed;
    reg  [31:0] pending_excess_threshold;
    reg  [15:0] pending_host_threshold;
    reg  [3:0]  pending_shift;
    reg  [31:0] working_excess_threshold;
    reg  [15:0] working_host_threshold;
    reg  [3:0]  working_shift;

    wire        acknowledge_sync;
    wire        changed_sync;
    wire        ring_down_sync;
    wire        pull_start;
    wire        pull_abort;
    wire        pull_take;

    // Crossings from the ring domain
    cbd_sync u_sync_acknowledge (
        .clk (core_clk),
        .d   (ring_acknowledge),
        .q   (acknowledge_sync)
    );

    cbd_sync u_sync_changed (
        .clk (core_clk),
        .d   (ring_changed),
        .q   (changed_sync)
    );

    cbd_sync u_sync_ring_down (
        .clk (core_clk),
        .d   (ring_down),
        .q   (ring_down_sync)
    );

    // Settle time after a core reset
    // A request cut short by the reset may still be caught by the ring and
    // answered up to about 20 ns later. We wait 32 cycles before the first
    // pull, so that such an acknowledge has arrived and is waited out like any
    // other.
    assign settled = &settle_count;

    always @(posedge core_clk) begin
        if (rst) begin
            settle_count <= 5'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 5'd1;
        end
    end

    // Core reset as the ring sees it
    // Held for 16 cycles after the reset, longer than a ring cycle, so that
    // the ring catches even a one-cycle reset.
    always @(posedge core_clk) begin
        core_down <= rst | ~settle_count[4];
    end

    // Pull handshake
    // A ring reset during a request abandons it. The ring answers only a
    // request it has seen rise after its own reset, and its reset marks the
    // configuration as changed, so the next pull follows by itself.
    assign pull_start = (pull_state == PULL_IDLE) & settled & ~acknowledge_sync & ~ring_down_sync
                      & (pull_owed | changed_sync);
    assign pull_abort = (pull_state == PULL_REQUEST) & ring_down_sync;
    assign pull_take = (pull_state == PULL_REQUEST) & ~ring_down_sync & acknowledge_sync;

    always @(posedge core_clk) begin
        if (rst) begin
            pull_state <= PULL_IDLE;
            transfer_request <= 1'b0;
        end else begin
            case (pull_state)
                PULL_IDLE: begin
                    if (pull_start) begin
                        pull_state <= PULL_REQUEST;
                        transfer_request <= 1'b1;
                    end
                end
                PULL_REQUEST: begin
                    if (pull_abort | pull_take) begin
                        pull_state <= PULL_RELEASE;
                        transfer_request <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        pull_state <= PULL_IDLE;
                    end
                end
            endcase
        end
    end

    // A full transfer is owed after every core reset
    always @(posedge core_clk) begin
        if (rst) begin
            pull_owed <= 1'b1;
            pending_valid <= 1'b0;
        end else if (pull_take) begin
            pull_owed <= 1'b0;
            pending_valid <= 1'b1;
        end
    end

    // Pending copy, taken from the held snapshot
    always @(posedge core_clk) begin
        if (pull_take) begin
            pending_window_length <= ring_window_length;
            pending_prefix_length <= ring_prefix_length;
            pending_hash_seed <= ring_hash_seed;
            pending_excess_threshold <= ring_excess_threshold;
            pending_host_threshold <= ring_host_threshold;
            pending_shift <= ring_shift;
        end
    end

    // Working copy
    always @(posedge core_clk) begin
        if (load_initial | load_window) begin
            working_window_length <= pending_window_length;
            working_prefix_length <= pending_prefix_length;
            working_hash_seed <= pending_hash_seed;
            working_excess_threshold <= pending_excess_threshold;
            working_host_threshold <= pending_host_threshold;
            working_shift <= pending_shift;
        end
    end

    // Ranking copy
    // At a window end it takes the working copy of the window that closes.
    // The first load after a core reset fills it from the pending copy as
    // well, so the rank partition never sees an unknown setting.
    always @(posedge core_clk) begin
        if (load_initial) begin
            ranking_excess_threshold <= pending_excess_threshold;
            ranking_host_threshold <= pending_host_threshold;
            ranking_shift <= pending_shift;
        end else if (load_window) begin
            ranking_excess_threshold <= working_excess_threshold;
            ranking_host_threshold <= working_host_threshold;
            ranking_shift <= working_shift;
        end
    end

endmodule
