// Two-entry skid buffer between the rank partition and the command pins.
// cmd_valid and cmd_data come straight from the output entry, and the ready
// toward the rank is the emptiness of the skid entry, so cmd_ready only steers
// registers at the east edge and never reaches the partition in the same cycle.
module cbd_top_command (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        block,
    input  wire        rank_cmd_valid,
    input  wire [63:0] rank_cmd_data,
    output wire        rank_cmd_ready,
    output reg         cmd_valid,
    output reg  [63:0] cmd_data,
    input  wire        cmd_ready,
    output wire        accept
);

    reg        skid_valid;
    reg [63:0] skid_data;

    wire       take;
    wire       output_free;

    assign rank_cmd_ready = ~skid_valid & ~block;
    assign take = rank_cmd_valid & rank_cmd_ready;
    assign accept = cmd_valid & cmd_ready;
    assign output_free = ~cmd_valid | cmd_ready;

    // Output entry
    // cmd_data is reset as well, so that it is known from the first reset cycle
    always @(posedge core_clk) begin
        if (core_reset) begin
            cmd_valid <= 1'b0;
            cmd_data <= 64'd0;
        end else if (output_free) begin
            if (skid_valid) begin
                cmd_valid <= 1'b1;
                cmd_data <= skid_data;
            end else if (take) begin
                cmd_valid <= 1'b1;
                cmd_data <= rank_cmd_data;
            end else begin
                cmd_valid <= 1'b0;
            end
        end
    end

    // Skid entry
    always @(posedge core_clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else if (output_free) begin
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (take & ~output_free) begin
            skid_data <= rank_cmd_data;
        end
    end

endmodule
