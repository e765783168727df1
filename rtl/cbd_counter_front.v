// Counter front end, C0 to C2
// We register the descriptor at the pins together with the bank it is counted in,
// mask the destination in C1 and hash it in C2. Each bank keeps its own prefix length
// and seed, and a descriptor always reads those of its own bank, so the settings
// loaded at a window end never reach a descriptor of the closing window.
module cbd_counter_front (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        count_enable,
    input  wire        in_valid,
    input  wire [31:0] in_dest,
    input  wire [15:0] in_length,
    input  wire        cfg_valid,
    input  wire [5:0]  cfg_prefix_len,
    input  wire [7:0]  cfg_seed,
    input  wire        win_end,
    input  wire        active_bank,
    output wire [5:0]  idle_prefix_length,
    output wire        idle_bank_pending,
    output reg         c2_valid,
    output reg         c2_bank,
    output reg  [7:0]  c2_bucket,
    output reg  [31:0] c2_prefix,
    output reg  [15:0] c2_length,
    output reg  [3:0]  c2_host_index,
    output reg  [3:0]  c2_host_rank
);

    reg         cfg_valid_delayed;
    reg  [5:0]  bank0_prefix_length;
    reg  [5:0]  bank1_prefix_length;
    reg  [7:0]  bank0_seed;
    reg  [7:0]  bank1_seed;

    reg         c0_valid;
    reg         c0_bank;
    reg  [31:0] c0_dest;
    reg  [15:0] c0_length;

    reg         c1_valid;
    reg         c1_bank;
    reg  [31:0] c1_prefix;
    reg  [15:0] c1_length;
    reg  [3:0]  c1_host_index;
    reg  [13:0] c1_host_top;

    wire        follow_config;
    wire        load_bank0;
    wire        load_bank1;
    wire        capture;
    wire [5:0]  c0_prefix_length;
    wire [31:0] prefix_mask;
    wire [31:0] c0_host_hash;
    wire [7:0]  c1_seed;
    wire        c0_clk;
    wire        c1_clk;
    wire        c2_clk;

    // Bucket hash, CRC-8 0x07 seeded, MSB first
    function [7:0] bucket_hash;
        input [31:0] prefix;
        input [7:0]  seed;
        integer bit_index;
        reg [7:0] crc;
        begin
            crc = seed;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ prefix[bit_index]}} & 8'h07);
            end
            bucket_hash = crc;
        end
    endfunction

    // Host hash, CRC-32 0x04C11DB7 from all ones, MSB first
    function [31:0] host_hash;
        input [31:0] dest;
        integer bit_index;
        reg [31:0] crc;
        begin
            crc = 32'hFFFF_FFFF;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ dest[bit_index]}} & 32'h04C1_1DB7);
            end
            host_hash = crc;
        end
    endfunction

    // Rank from hash bits 31 to 18, capped at 15
    function [3:0] host_rank;
        input [13:0] top;
        integer bit_index;
        begin
            host_rank = 4'd15;
            for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin
                if (top[bit_index]) begin
                    host_rank = 4'd14 - bit_index[3:0];
                end
            end
        end
    endfunction

    // Bank settings
    // While cfg_valid is low the active bank follows the working copy. We follow it
    // for one more cycle after cfg_valid rises, so that a working copy loaded in the
    // same edge as cfg_valid still sets the first window.
    always @(posedge clk) begin
        cfg_valid_delayed <= cfg_valid;
    end

    assign follow_config = ~(cfg_valid & cfg_valid_delayed);
    assign load_bank0 = (follow_config & ~active_bank) | (win_end & active_bank);
    assign load_bank1 = (follow_config & active_bank) | (win_end & ~active_bank);

    always @(posedge clk) begin
        if (load_bank0) begin
            bank0_prefix_length <= cfg_prefix_len;
            bank0_seed <= cfg_seed;
        end
        if (load_bank1) begin
            bank1_prefix_length <= cfg_prefix_len;
            bank1_seed <= cfg_seed;
        end
    end

    assign idle_prefix_length = active_bank ? bank0_prefix_length : bank1_prefix_length;

    // C0 input register
    // A descriptor in the win_end cycle is the first of the new window, so it takes
    // the bank that becomes active.
    assign capture = in_valid & count_enable;

    cbd_clock_gate u_c0_gate (
        .clk       (clk),
        .enable    (capture),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (c0_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            c0_valid <= 1'b0;
        end else begin
            c0_valid <= capture;
        end
    end

    always @(posedge c0_clk) begin
        c0_bank <= active_bank ^ win_end;
        c0_dest <= in_dest;
        c0_length <= in_length;
    end

    // C1 mask and host hash
    // Only hash bits 3:0 (index) and 31:18 (rank) are kept, since the rank saturates
    // at 15.
    assign c0_prefix_length = c0_bank ? bank1_prefix_length : bank0_prefix_length;
    assign prefix_mask = ~(32'hFFFF_FFFF >> c0_prefix_length);
    assign c0_host_hash = host_hash(c0_dest);

    cbd_clock_gate u_c1_gate (
        .clk       (clk),
        .enable    (c0_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (c1_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            c1_valid <= 1'b0;
        end else begin
            c1_valid <= c0_valid;
        end
    end

    always @(posedge c1_clk) begin
        c1_bank <= c0_bank;
        c1_prefix <= c0_dest & prefix_mask;
        c1_length <= c0_length;
        c1_host_index <= c0_host_hash[3:0];
        c1_host_top <= c0_host_hash[31:18];
    end

    // C2 bucket hash and rank
    assign c1_seed = c1_bank ? bank1_seed : bank0_seed;

    cbd_clock_gate u_c2_gate (
        .clk       (clk),
        .enable    (c1_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (c2_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            c2_valid <= 1'b0;
        end else begin
            c2_valid <= c1_valid;
        end
    end

    always @(posedge c2_clk) begin
        c2_bank <= c1_bank;
        c2_bucket <= bucket_hash(c1_prefix, c1_seed);
        c2_prefix <= c1_prefix;
        c2_length <= c1_length;
        c2_host_index <= c1_host_index;
        c2_host_rank <= host_rank(c1_host_top);
    end

    // Closing-bank descriptors still in C0 to C2
    assign idle_bank_pending = (c0_valid & (c0_bank != active_bank))
                             | (c1_valid & (c1_bank != active_bank))
                             | (c2_valid & (c2_bank != active_bank));

endmodule
