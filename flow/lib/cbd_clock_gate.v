// Library clock gate for synthesis, in place of the behavioural wrapper body
module cbd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire rst,
    input  wire test_en,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable | rst),
        .SE   (test_en),
        .GCLK (gated_clk)
    );

endmodule
