// Integrated clock gate. Synthesis replaces the body with the library ICG.
// The gate is forced open while rst is high, so that registers behind it
// take their synchronous reset; test_en opens it during scan shift.
module cbd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire rst,
    input  wire test_en,
    output wire gated_clk
);

    reg enable_latched;

    always @(*) begin
        if (!clk) begin
            enable_latched = enable | rst | test_en;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
