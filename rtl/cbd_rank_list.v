// Sorted candidate list and policer command output.
// A candidate is compared against every entry in one cycle. Each entry that it beats (or that
// is empty) takes the entry above it, and the first of them takes the candidate, so the list
// stays sorted by descending excess with a newcomer behind equal ones and the last entry falls
// off a full list. To send, we move the head into the command registers and shift the whole list
// up by one, so that after DEPTH commands the list is empty again. The command leaves through an
// output register and a skid register, and cmd_ready steers only those two.
module cbd_rank_list #(
    parameter DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        withdraw,
    input  wire        scan_en,
    input  wire        candidate_valid,
    input  wire [71:0] candidate,
    input  wire        send_start,
    output wire        send_done,
    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire [63:0] cmd_data
);

    // Entry: valid, excess[31:0], prefix[31:0], length[5:0], placement[1:0]
    localparam E = 73;

    wire [31:0]        candidate_excess = candidate[71:40];
    wire [DEPTH*E-1:0] entries;
    wire [DEPTH-1:0]   beaten;
    wire               load;

    // Neighbours, with an empty entry past either end
    wire [(DEPTH+1)*E-1:0] from_below = {{E{1'b0}}, entries};
    wire [(DEPTH+1)*E-1:0] from_above = {entries, {E{1'b0}}};
    wire [DEPTH:0]         above_beaten = {beaten, 1'b0};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            reg        valid_q;
            reg [71:0] record_q;
            wire       entry_clk;

            wire [E-1:0] below = from_below[E*(i+1) +: E];
            wire [E-1:0] above = from_above[E*i +: E];
            wire         take_above = above_beaten[i];

            assign beaten[i] = ~valid_q | (candidate_excess > record_q[71:40]);

            cbd_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (load | (candidate_valid & beaten[i])),
                .rst       (rst),
                .test_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= load ? below[E-1] : (~take_above | above[E-1]);
                end
            end

            always @(posedge entry_clk) begin
                if (load) begin
                    record_q <= below[E-2:0];
                end else if (take_above) begin
                    record_q <= above[E-2:0];
                end else begin
                    record_q <= candidate;
                end
            end

            assign entries[E*i +: E] = {valid_q, record_q};
        end
    endgenerate

    // Send sequencing
    // send_done follows the acceptance of the last command by a cycle, since
    // cmd_ready only reaches the output registers.
    reg       sending_q;
    reg       loaded_all_q;
    reg [5:0] slot_q;
    reg       send_done_q;
    reg       cmd_valid_q;
    reg       cmd_last_q;
    reg       skid_valid_q;

    assign load = sending_q & ~loaded_all_q & ~skid_valid_q;
    assign send_done = send_done_q;

    always @(posedge clk) begin
        if (rst) begin
            sending_q <= 1'b0;
            loaded_all_q <= 1'b0;
            slot_q <= 6'd0;
            send_done_q <= 1'b0;
        end else begin
            sending_q <= send_start | (sending_q & ~send_done);
            loaded_all_q <= (loaded_all_q | (load & (slot_q == DEPTH - 1))) & ~send_done;
            slot_q <= send_done ? 6'd0 : slot_q + {5'd0, load};
            send_done_q <= cmd_valid_q & cmd_ready & cmd_last_q;
        end
    end

    // Next command
    wire [E-1:0] head = entries[E-1:0];
    wire [63:0]  command = head[E-1] ? {1'b1, slot_q, head[7:2], head[39:8], head[1:0], head[71:55]} : {1'b0, slot_q, 57'd0};
    wire         command_last = slot_q == DEPTH - 1;

    // Output and skid registers
    // A command goes straight to the output register when that is free, and into
    // the skid register when cmd_ready was low. The valids also clear on withdraw,
    // the partition's rst pin, which runs a cycle ahead of rst. cmd_ready comes
    // straight from the pin, so it selects the hold in the output register's data
    // path and stays off its clock gate, whose check falls a whole gated branch
    // ahead of the registers.
    reg [63:0] cmd_data_q;
    reg [63:0] skid_data_q;
    reg        skid_last_q;

    wire output_free = ~cmd_valid_q | cmd_ready;
    wire output_pending = skid_valid_q | load;

    always @(posedge clk) begin
        if (rst | withdraw) begin
            cmd_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (output_free) begin
                cmd_valid_q <= skid_valid_q | load;
            end
            skid_valid_q <= ~output_free & (skid_valid_q | load);
        end
    end

    wire skid_clk;

    cbd_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (load),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data_q <= command;
        skid_last_q <= command_last;
    end

    wire command_clk;

    cbd_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (output_pending),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        if (rst) begin
            cmd_data_q <= 64'd0;
            cmd_last_q <= 1'b0;
        end else if (output_free) begin
            cmd_data_q <= skid_valid_q ? skid_data_q : command;
            cmd_last_q <= skid_valid_q ? skid_last_q : command_last;
        end
    end

    assign cmd_valid = cmd_valid_q;
    assign cmd_data = cmd_data_q;

endmodule
