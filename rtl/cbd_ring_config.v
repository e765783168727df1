// Configuration registers of the ring domain and the ring side of their
// transfer to the core. When the core's request rises we freeze a snapshot of
// the registers and raise the acknowledge, and we hold both until the request
// falls. A register write or a ring reset marks the configuration as changed,
// which the core sees and answers with a new request.
module cbd_ring_config (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        write,
    input  wire [6:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,
    input  wire        transfer_request,
    output reg         transfer_acknowledge,
    output reg         changed,
    output reg  [23:0] snapshot_window_length,
    output reg  [23:0] snapshot_prefix_length,
    output reg  [31:0] snapshot_hash_seed,
    output reg  [31:0] snapshot_excess_threshold,
    output reg  [15:0] snapshot_host_threshold,
    output reg  [3:0]  snapshot_shift
);

    reg  [23:0] window_length;
    reg  [23:0] prefix_length;
    reg  [31:0] hash_seed;
    reg  [31:0] excess_threshold;
    reg  [15:0] host_threshold;
    reg  [3:0]  shift;

    reg         request_armed;

    wire        request_sync;
    wire        snapshot_start;
    wire [23:0] window_written;
    wire [23:0] prefix_written;

    // Prefix lengths above 32 are stored as 32
    function [5:0] limit_length;
        input [5:0] value;
        begin
            limit_length = (value > 6'd32) ? 6'd32 : value;
        end
    endfunction

    // Write values
    assign window_written = (write_data[23:12] == 12'd0) ? 24'd4096 : write_data[23:0];
    assign prefix_written = {limit_length(write_data[29:24]), limit_length(write_data[21:16]),
                             limit_length(write_data[13:8]), limit_length(write_data[5:0])};

    // Registers
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            window_length <= 24'h100000;
            prefix_length <= {6'd16, 6'd20, 6'd22, 6'd24};
            hash_seed <= 32'hC33CA55A;
            excess_threshold <= 32'h000186A0;
            host_threshold <= 16'h0040;
            shift <= 4'h4;
        end else if (write) begin
            case (address)
                7'h01: window_length <= window_written;
                7'h02: prefix_length <= prefix_written;
                7'h03: hash_seed <= write_data;
                7'h04: excess_threshold <= write_data;
                7'h05: host_threshold <= write_data[15:0];
                7'h06: shift <= write_data[3:0];
                default: begin
                end
            endcase
        end
    end

    // Read values
    always @(*) begin
        case (address)
            7'h01: read_data = {8'd0, window_length};
            7'h02: read_data = {2'd0, prefix_length[23:18], 2'd0, prefix_length[17:12],
                                2'd0, prefix_length[11:6], 2'd0, prefix_length[5:0]};
            7'h03: read_data = hash_seed;
            7'h04: read_data = excess_threshold;
            7'h05: read_data = {16'd0, host_threshold};
            7'h06: read_data = {28'd0, shift};
            default: read_data = 32'd0;
        endcase
    end

    // Transfer handshake
    // After a ring reset we wait to see the request low before answering it:
    // a request still high from before the reset may already have been taken
    // by the core, which would then never look at a second snapshot.
    cbd_sync u_sync_request (
        .clk (ring_clk),
        .d   (transfer_request),
        .q   (request_sync)
    );

    assign snapshot_start = request_sync & request_armed & ~transfer_acknowledge;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            request_armed <= 1'b0;
            transfer_acknowledge <= 1'b0;
        end else begin
            if (!request_sync) begin
                request_armed <= 1'b1;
            end else if (snapshot_start) begin
                request_armed <= 1'b0;
            end

            if (snapshot_start) begin
                transfer_acknowledge <= 1'b1;
            end else if (!request_sync) begin
                transfer_acknowledge <= 1'b0;
            end
        end
    end

    // A write in the snapshot cycle is not in the snapshot and stays changed
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            changed <= 1'b1;
        end else if (write) begin
            changed <= 1'b1;
        end else if (snapshot_start) begin
            changed <= 1'b0;
        end
    end

    // Snapshot, held while the acknowledge is high
    always @(posedge ring_clk) begin
        if (snapshot_start) begin
            snapshot_window_length <= window_length;
            snapshot_prefix_length <= prefix_length;
            snapshot_hash_seed <= hash_seed;
            snapshot_excess_threshold <= excess_threshold;
            snapshot_host_threshold <= host_threshold;
            snapshot_shift <= shift;
        end
    end

endmodule
