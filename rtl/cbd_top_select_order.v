// Pairwise order of four prefix lengths for one four-way pick
module cbd_top_select_order (
    input  wire [23:0] length,
    output wire [5:0]  order
);

    // Bit k is set when the lower input of pair k is at least as long
    assign order[0] = length[5:0] >= length[11:6];
    assign order[1] = length[5:0] >= length[17:12];
    assign order[2] = length[5:0] >= length[23:18];
    assign order[3] = length[11:6] >= length[17:12];
    assign order[4] = length[11:6] >= length[23:18];
    assign order[5] = length[17:12] >= length[23:18];

endmodule
