// Four-way longest-prefix pick; of equal lengths the lower input wins
module cbd_top_select_node (
    input  wire [3:0]  hit,
    input  wire [23:0] length,
    input  wire [5:0]  order,
    output wire [3:0]  winner,
    output wire        hit_out,
    output wire [5:0]  length_out
);

    // Pairs 01, 02, 03, 12, 13, 23
    assign winner[0] = hit[0] & (~hit[1] | order[0]) & (~hit[2] | order[1]) & (~hit[3] | order[2]);
    assign winner[1] = hit[1] & (~hit[0] | ~order[0]) & (~hit[2] | order[3]) & (~hit[3] | order[4]);
    assign winner[2] = hit[2] & (~hit[0] | ~order[1]) & (~hit[1] | ~order[3]) & (~hit[3] | order[5]);
    assign winner[3] = hit[3] & (~hit[0] | ~order[2]) & (~hit[1] | ~order[4]) & (~hit[2] | ~order[5]);

    assign hit_out = |hit;
    assign length_out = ({6{winner[0]}} & length[5:0])
                      | ({6{winner[1]}} & length[11:6])
                      | ({6{winner[2]}} & length[17:12])
                      | ({6{winner[3]}} & length[23:18]);

endmodule
