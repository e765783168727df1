// 128x64 two-port register file: one read and one write port on one clock
module cbd_regfile_128x64 (
    input  wire        clk,
    input  wire        test_hold,
    input  wire        read_enable,
    input  wire [6:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data
);

    // No macro access while scan shifts
    wire ren = read_enable & ~test_hold;
    wire wen = write_enable & ~test_hold;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
