// Ring reset synchronizer
module cbd_ring_reset (
    input  wire ring_clk,
    input  wire ring_rst_n,
    output wire ring_reset,
    output reg  ring_down
);

    wire ring_rst_n_sync;

    cbd_sync u_sync (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_sync)
    );

    // Ring logic leaves reset exactly two cycles after ring_rst_n rises
    assign ring_reset = ~ring_rst_n_sync;

    // Registered copy for the core, which must see every ring reset
    always @(posedge ring_clk) begin
        ring_down <= ring_reset;
    end

endmodule
