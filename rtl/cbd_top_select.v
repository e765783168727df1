// Longest-prefix select over the S4 hit vector. A tree of four-way picks
// takes 64 leaves in three levels, so every LIST_DEPTH from 16 to 48 fits, and
// leaves beyond LIST_DEPTH are tied off. The first level uses the length order
// of each group of four entries registered in S4, so it needs no comparator of
// its own. The slot is built from the winners' positions and is 0 on a miss.
`include "cbd_defines.vh"

module cbd_top_select (
    input  wire [`CBD_LIST_DEPTH-1:0]               entry_hit,
    input  wire [6*`CBD_LIST_DEPTH-1:0]             entry_length,
    input  wire [6*((`CBD_LIST_DEPTH+3)/4)-1:0]     group_order,
    output wire                                     hit,
    output wire [5:0]                               slot
);

    localparam DEPTH = `CBD_LIST_DEPTH;
    localparam GROUPS = (DEPTH + 3) / 4;

    wire [63:0]     leaf_hit;
    wire [6*64-1:0] leaf_length;
    wire [6*16-1:0] leaf_order;

    wire [15:0]     level1_hit;
    wire [6*16-1:0] level1_length;
    wire [4*16-1:0] level1_winner;
    wire [2*16-1:0] level1_index;
    wire [6*4-1:0]  level2_order;

    wire [3:0]      level2_hit;
    wire [6*4-1:0]  level2_length;
    wire [4*4-1:0]  level2_winner;
    wire [4*4-1:0]  level2_index;
    wire [5:0]      level3_order;

    wire [3:0]      level3_winner;

    genvar leaf;
    genvar node;

    // Leaves
    generate
        for (leaf = 0; leaf < 64; leaf = leaf + 1) begin : leaf_gen
            if (leaf < DEPTH) begin : used
                assign leaf_hit[leaf] = entry_hit[leaf];
                assign leaf_length[6*leaf +: 6] = entry_length[6*leaf +: 6];
            end else begin : unused
                assign leaf_hit[leaf] = 1'b0;
                assign leaf_length[6*leaf +: 6] = 6'd0;
            end
        end

        for (node = 0; node < 16; node = node + 1) begin : order_gen
            if (node < GROUPS) begin : used
                assign leaf_order[6*node +: 6] = group_order[6*node +: 6];
            end else begin : unused
                assign leaf_order[6*node +: 6] = 6'd0;
            end
        end
    endgenerate

    // First level, slot bits [1:0]
    generate
        for (node = 0; node < 16; node = node + 1) begin : level1_gen
            cbd_top_select_node u_node (
                .hit        (leaf_hit[4*node +: 4]),
                .length     (leaf_length[24*node +: 24]),
                .order      (leaf_order[6*node +: 6]),
                .winner     (level1_winner[4*node +: 4]),
                .hit_out    (level1_hit[node]),
                .length_out (level1_length[6*node +: 6])
            );

            assign level1_index[2*node+1] = level1_winner[4*node+3] | level1_winner[4*node+2];
            assign level1_index[2*node] = level1_winner[4*node+3] | level1_winner[4*node+1];
        end
    endgenerate

    // Second level, slot bits [3:0]
    generate
        for (node = 0; node < 4; node = node + 1) begin : level2_gen
            cbd_top_select_order u_order (
                .length (level1_length[24*node +: 24]),
                .order  (level2_order[6*node +: 6])
            );

            cbd_top_select_node u_node (
                .hit        (level1_hit[4*node +: 4]),
                .length     (level1_length[24*node +: 24]),
                .order      (level2_order[6*node +: 6]),
                .winner     (level2_winner[4*node +: 4]),
                .hit_out    (level2_hit[node]),
                .length_out (level2_length[6*node +: 6])
            );

            assign level2_index[4*node+3] = level2_winner[4*node+3] | level2_winner[4*node+2];
            assign level2_index[4*node+2] = level2_winner[4*node+3] | level2_winner[4*node+1];
            assign level2_index[4*node+1:4*node] = ({2{level2_winner[4*node]}}   & level1_index[8*node +: 2])
                                                 | ({2{level2_winner[4*node+1]}} & level1_index[8*node+2 +: 2])
                                                 | ({2{level2_winner[4*node+2]}} & level1_index[8*node+4 +: 2])
                                                 | ({2{level2_winner[4*node+3]}} & level1_index[8*node+6 +: 2]);
        end
    endgenerate

    // Third level, all six slot bits
    cbd_top_select_order u_root_order (
        .length (level2_length),
        .order  (level3_order)
    );

    cbd_top_select_node u_root (
        .hit        (level2_hit),
        .length     (level2_length),
        .order      (level3_order),
        .winner     (level3_winner),
        .hit_out    (hit),
        .length_out ()
    );

    assign slot[5] = level3_winner[3] | level3_winner[2];
    assign slot[4] = level3_winner[3] | level3_winner[1];
    assign slot[3:0] = ({4{level3_winner[0]}} & level2_index[3:0])
                     | ({4{level3_winner[1]}} & level2_index[7:4])
                     | ({4{level3_winner[2]}} & level2_index[11:8])
                     | ({4{level3_winner[3]}} & level2_index[15:12]);

endmodule
