// Installed-prefix match table with the S3 compare and the S4 select. Each
// entry holds its prefix, the mask of its length, the length and a valid bit,
// and is written through its own clock gate in the edge that a command is
// accepted at the east pins. S3 compares the destination with every entry, and
// S4 registers each entry's match beside its length and valid bit, and the
// length order within each group of four, so the select works on the table as
// it was at the compare.
`include "cbd_defines.vh"

module cbd_top_match (
    input  wire        core_clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        write,
    input  wire [63:0] write_command,
    input  wire        compare_valid,
    input  wire [31:0] compare_dest,
    output wire        select_hit,
    output wire [5:0]  select_slot
);

    localparam DEPTH = `CBD_LIST_DEPTH;
    localparam GROUPS = (DEPTH + 3) / 4;

    wire                 install;
    wire [5:0]           command_slot;
    wire [5:0]           command_length;
    wire [31:0]          bus_prefix;
    wire [31:0]          bus_mask;
    wire [5:0]           bus_length;

    wire [DEPTH-1:0]     entry_match;
    wire [DEPTH-1:0]     entry_valid;
    wire [6*DEPTH-1:0]   entry_length;
    wire [24*GROUPS-1:0] group_length;
    wire [6*GROUPS-1:0]  group_order;

    wire                 s4_clk;
    reg  [DEPTH-1:0]     s4_match;
    reg  [DEPTH-1:0]     s4_entry_valid;
    reg  [6*DEPTH-1:0]   s4_length;
    reg  [6*GROUPS-1:0]  s4_order;

    genvar bit_index;
    genvar entry;
    genvar group;

    // Write bus shared by every entry
    // A reset writes zeros through the bus while every entry's gate is held
    // open, so the entries need no reset mux of their own. A clear writes
    // zeros the same way.
    assign install = write_command[63] & ~rst;
    assign command_slot = write_command[62:57];
    assign command_length = write_command[56:51];
    assign bus_prefix = {32{install}} & write_command[50:19];
    assign bus_length = {6{install}} & command_length;

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : mask_gen
            assign bus_mask[31-bit_index] = install & (command_length > bit_index);
        end
    endgenerate

    // Entries
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : entry_gen
            wire        entry_clk;
            reg  [31:0] prefix;
            reg  [31:0] mask;
            reg  [5:0]  length;
            reg         valid;

            cbd_clock_gate u_gate (
                .clk       (core_clk),
                .enable    (write & (command_slot == entry)),
                .rst       (rst),
                .test_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                prefix <= bus_prefix;
                mask <= bus_mask;
                length <= bus_length;
                valid <= install;
            end

            // S3 compare
            assign entry_match[entry] = ~|((compare_dest ^ prefix) & mask);
            assign entry_valid[entry] = valid;
            assign entry_length[6*entry +: 6] = length;
        end
    endgenerate

    // Length order within each group of four
    // It depends on the table alone, so we take it from the live table in S3
    // and keep the comparators out of the S4 select.
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_gen
            if (4 * group + 4 <= DEPTH) begin : full
                assign group_length[24*group +: 24] = entry_length[24*group +: 24];
            end else begin : partial
                assign group_length[24*group +: 24] = {{(24 - 6 * (DEPTH - 4 * group)){1'b0}},
                                                       entry_length[6*DEPTH-1:24*group]};
            end

            cbd_top_select_order u_order (
                .length (group_length[24*group +: 24]),
                .order  (group_order[6*group +: 6])
            );
        end
    endgenerate

    // S4 hit vector with the table state of the compare
    cbd_clock_gate u_gate_s4 (
        .clk       (core_clk),
        .enable    (compare_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (s4_clk)
    );

    always @(posedge s4_clk) begin
        s4_match <= entry_match;
        s4_entry_valid <= entry_valid;
        s4_length <= entry_length;
        s4_order <= group_order;
    end

    // S4 select
    cbd_top_select u_select (
        .entry_hit    (s4_match & s4_entry_valid),
        .entry_length (s4_length),
        .group_order  (s4_order),
        .hit          (select_hit),
        .slot         (select_slot)
    );

endmodule
