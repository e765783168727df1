// 256x32 single-port SRAM
module cbd_sram_256x32 (
    input  wire        clk,
    input  wire        test_hold,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [7:0]  addr,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    // No macro access while scan shifts
    wire ce = enable & ~test_hold;
    wire we = write_enable & ~test_hold;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
