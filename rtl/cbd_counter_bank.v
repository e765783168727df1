// One ping-pong bank of the byte and host arrays, each array split at bucket bit 7
// A descriptor of this bank reads both arrays in C3 and writes them back from the two
// loops in C4. The init clear and the sweep read and write the same ports while no
// descriptor of the bank is in flight, and a sweep read clears its word in the same
// edge, since a read of the word being written returns the old data.
module cbd_counter_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        test_hold,
    input  wire        load,
    input  wire        forward,
    input  wire [7:0]  bucket,
    input  wire [6:0]  write_address,
    input  wire [15:0] length,
    input  wire [31:0] prefix,
    input  wire [3:0]  host_index,
    input  wire [3:0]  host_rank,
    input  wire        clear,
    input  wire [6:0]  clear_address,
    input  wire        sweep_read,
    input  wire [7:0]  sweep_bucket,
    output wire [63:0] byte_lower_data,
    output wire [63:0] byte_upper_data,
    output wire [63:0] host_lower_data,
    output wire [63:0] host_upper_data
);

    wire        read_lower;
    wire        read_upper;
    wire [6:0]  read_address;
    wire        zero_lower;
    wire        zero_upper;
    wire [6:0]  zero_address;

    wire        byte_write_lower;
    wire        byte_write_upper;
    wire [63:0] byte_write_data;
    wire        host_write_lower;
    wire        host_write_upper;
    wire [63:0] host_write_data;

    // Read port, shared by both arrays
    assign read_lower = (load & ~bucket[7]) | (sweep_read & ~sweep_bucket[7]);
    assign read_upper = (load & bucket[7]) | (sweep_read & sweep_bucket[7]);
    assign read_address = load ? bucket[6:0] : sweep_bucket[6:0];

    // Zero writes of the clear and the sweep
    assign zero_lower = clear | (sweep_read & ~sweep_bucket[7]);
    assign zero_upper = clear | (sweep_read & sweep_bucket[7]);
    assign zero_address = clear ? clear_address : sweep_bucket[6:0];

    // Byte array
    cbd_counter_byte_loop u_byte_loop (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (load),
        .forward     (forward),
        .upper       (bucket[7]),
        .length      (length),
        .prefix      (prefix),
        .lower_count (byte_lower_data[31:0]),
        .upper_count (byte_upper_data[31:0]),
        .write_lower (byte_write_lower),
        .write_upper (byte_write_upper),
        .write_data  (byte_write_data)
    );

    cbd_regfile_128x64 u_byte_lower (
        .clk          (clk),
        .test_hold    (test_hold),
        .read_enable  (read_lower),
        .read_addr    (read_address),
        .read_data    (byte_lower_data),
        .write_enable (byte_write_lower | zero_lower),
        .write_addr   (byte_write_lower ? write_address : zero_address),
        .write_data   (byte_write_data)
    );

    cbd_regfile_128x64 u_byte_upper (
        .clk          (clk),
        .test_hold    (test_hold),
        .read_enable  (read_upper),
        .read_addr    (read_address),
        .read_data    (byte_upper_data),
        .write_enable (byte_write_upper | zero_upper),
        .write_addr   (byte_write_upper ? write_address : zero_address),
        .write_data   (byte_write_data)
    );

    // Host array
    cbd_counter_host_loop u_host_loop (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .load        (load),
        .forward     (forward),
        .upper       (bucket[7]),
        .index       (host_index),
        .rank        (host_rank),
        .lower_word  (host_lower_data),
        .upper_word  (host_upper_data),
        .write_lower (host_write_lower),
        .write_upper (host_write_upper),
        .write_data  (host_write_data)
    );

    cbd_regfile_128x64 u_host_lower (
        .clk          (clk),
        .test_hold    (test_hold),
        .read_enable  (read_lower),
        .read_addr    (read_address),
        .read_data    (host_lower_data),
        .write_enable (host_write_lower | zero_lower),
        .write_addr   (host_write_lower ? write_address : zero_address),
        .write_data   (host_write_data)
    );

    cbd_regfile_128x64 u_host_upper (
        .clk          (clk),
        .test_hold    (test_hold),
        .read_enable  (read_upper),
        .read_addr    (read_address),
        .read_data    (host_upper_data),
        .write_enable (host_write_upper | zero_upper),
        .write_addr   (host_write_upper ? write_address : zero_address),
        .write_data   (host_write_data)
    );

endmodule
