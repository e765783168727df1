// Ring side of a STATUS or WINDOW_COUNT read. We raise status_request with
// the choice of register held beside it, take the core's held value when its
// acknowledge arrives, and drop the request. While the core is reported in
// reset we answer at once with value 0 and the core-reset flag.
module cbd_ring_status (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        start,
    input  wire        start_select,
    input  wire        start_clear,
    input  wire        core_down,
    input  wire        status_acknowledge,
    input  wire [31:0] status_value,
    output reg         status_request,
    output reg         status_select,
    output reg         status_clear,
    output reg         done,
    output reg  [31:0] result,
    output reg         result_core_down,
    output wire        core_down_sync
);

    reg  pending;

    wire acknowledge_sync;

    // Crossings from the core domain
    cbd_sync u_sync_core_down (
        .clk (ring_clk),
        .d   (core_down),
        .q   (core_down_sync)
    );

    cbd_sync u_sync_acknowledge (
        .clk (ring_clk),
        .d   (status_acknowledge),
        .q   (acknowledge_sync)
    );

    // Request
    // A new request waits until the acknowledge of the last one has fallen.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            pending <= 1'b0;
            status_request <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                pending <= 1'b1;
            end else if (pending & core_down_sync) begin
                pending <= 1'b0;
                status_request <= 1'b0;
                done <= 1'b1;
            end else if (pending & ~status_request & ~acknowledge_sync) begin
                status_request <= 1'b1;
            end else if (status_request & acknowledge_sync) begin
                pending <= 1'b0;
                status_request <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // Held beside the request
    always @(posedge ring_clk) begin
        if (start) begin
            status_select <= start_select;
            status_clear <= start_clear;
        end
    end

    // Result
    always @(posedge ring_clk) begin
        if (pending & core_down_sync) begin
            result <= 32'd0;
            result_core_down <= 1'b1;
        end else if (status_request & acknowledge_sync) begin
            result <= status_value;
            result_core_down <= 1'b0;
        end
    end

endmodule
