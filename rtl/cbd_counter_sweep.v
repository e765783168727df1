// Sweep of the closed bank
// Each issue reads one bucket from both arrays of the idle bank and clears it in the
// same edge. The data is registered, its host registers are tallied by value, and the
// harmonic sum is formed on the way into a three-slot buffer. A slot is reserved at
// issue, so the pipeline never stalls. Three slots cover the round trip from a pop to
// the arrival of the bucket it frees, which keeps one beat per cycle while sweep_ready
// stays high. The beats leave through an output register and a skid register, and
// sweep_ready steers only those two, so the buffer sees a ready that is a flop.
module cbd_counter_sweep (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        win_end,
    input  wire        hold,
    input  wire [5:0]  prefix_length,
    input  wire [63:0] byte_lower,
    input  wire [63:0] byte_upper,
    input  wire [63:0] host_lower,
    input  wire [63:0] host_upper,
    output wire        issue,
    output wire [7:0]  issue_bucket,
    output wire        busy_next,
    output reg         sweep_valid,
    input  wire        sweep_ready,
    output reg  [47:0] sweep_data,
    output reg         sweep_last
);

    reg  [8:0]  issue_count;

    reg         read_valid;
    reg         read_upper;
    reg         read_last;

    reg         fetch_valid;
    reg         fetch_last;
    reg  [31:0] fetch_bytes;
    reg  [31:0] fetch_key;
    reg  [63:0] fetch_host;

    reg         tally_valid;
    reg         tally_last;
    reg  [31:0] tally_bytes;
    reg  [31:0] tally_key;
    reg  [79:0] tally_columns;

    reg  [90:0] slot0;
    reg  [90:0] slot1;
    reg  [90:0] slot2;
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [1:0]  stored;
    reg         beat;
    reg         busy;

    reg         skid_valid;
    reg         skid_last;
    reg  [47:0] skid_data;

    wire [2:0]  reserved;
    wire [63:0] byte_word;
    wire [63:0] host_word;
    wire [79:0] column_counts;
    wire        push;
    wire [90:0] push_entry;
    wire [90:0] head;
    wire        has_entry;
    wire        advance;
    wire        pop;
    wire [47:0] beat_data;
    wire        beat_last;
    wire        out_free;
    wire        out_pending;

    wire        fetch_clk;
    wire        tally_clk;
    wire        slot0_clk;
    wire        slot1_clk;
    wire        slot2_clk;
    wire        skid_clk;
    wire        data_clk;

    genvar value;
    genvar register_index;

    // Ones in 16 bits, as a tree
    function [4:0] count_ones;
        input [15:0] bits;
        integer pair;
        reg [15:0] level1;
        reg [11:0] level2;
        reg [7:0]  level3;
        begin
            for (pair = 0; pair < 8; pair = pair + 1) begin
                level1[2*pair +: 2] = bits[2*pair] + bits[2*pair+1];
            end
            for (pair = 0; pair < 4; pair = pair + 1) begin
                level2[3*pair +: 3] = level1[4*pair +: 2] + level1[4*pair+2 +: 2];
            end
            for (pair = 0; pair < 2; pair = pair + 1) begin
                level3[4*pair +: 4] = level2[6*pair +: 3] + level2[6*pair+3 +: 3];
            end
            count_ones = level3[3:0] + level3[7:4];
        end
    endfunction

    // Harmonic sum from the column counts
    // Column k counts the registers equal to k and weighs 2^(16-k). We add
    // neighbouring columns in a tree, the heavier one shifted, and the lightest
    // (k = 15) carries the final weight of 2.
    function [20:0] harmonic_sum;
        input [79:0] columns;
        integer pair;
        reg [47:0] level1;
        reg [31:0] level2;
        reg [23:0] level3;
        reg [19:0] level4;
        begin
            for (pair = 0; pair < 8; pair = pair + 1) begin
                level1[6*pair +: 6] = {columns[10*pair +: 5], 1'b0} + columns[10*pair+5 +: 5];
            end
            for (pair = 0; pair < 4; pair = pair + 1) begin
                level2[8*pair +: 8] = {level1[12*pair +: 6], 2'b00} + {2'b00, level1[12*pair+6 +: 6]};
            end
            for (pair = 0; pair < 2; pair = pair + 1) begin
                level3[12*pair +: 12] = {level2[16*pair +: 8], 4'h0} + {4'h0, level2[16*pair+8 +: 8]};
            end
            level4 = {level3[11:0], 8'h00} + {8'h00, level3[23:12]};
            harmonic_sum = {level4, 1'b0};
        end
    endfunction

    // Sweep state
    assign busy_next = ~rst & (win_end | (busy & ~(sweep_valid & sweep_ready & sweep_last)));

    always @(posedge clk) begin
        busy <= busy_next;
    end

    // Issue
    // Hold keeps the reads off the bank until the closing window's last descriptor
    // has written it.
    assign reserved = {1'b0, stored} + read_valid + fetch_valid + tally_valid;
    assign issue = busy & ~issue_count[8] & ~hold & (reserved < 3'd3);
    assign issue_bucket = issue_count[7:0];

    always @(posedge clk) begin
        if (win_end) begin
            issue_count <= 9'd0;
        end else if (issue) begin
            issue_count <= issue_count + 9'd1;
        end
    end

    // Read data arrives
    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always @(posedge clk) begin
        read_upper <= issue_bucket[7];
        read_last <= &issue_bucket;
    end

    // Fetch
    // The read data only passes the half select before it is registered, because
    // the macro's clock-to-output leaves too little of the cycle for the sums.
    assign byte_word = read_upper ? byte_upper : byte_lower;
    assign host_word = read_upper ? host_upper : host_lower;

    cbd_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (read_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= read_valid;
        end
    end

    always @(posedge fetch_clk) begin
        fetch_last <= read_last;
        fetch_bytes <= byte_word[31:0];
        fetch_key <= byte_word[63:32];
        fetch_host <= host_word;
    end

    // Column counts, registers of each value
    generate
        for (value = 0; value < 16; value = value + 1) begin : columns
            wire [15:0] equal;

            for (register_index = 0; register_index < 16; register_index = register_index + 1) begin : registers
                assign equal[register_index] = (fetch_host[4*register_index +: 4] == value);
            end

            assign column_counts[5*value +: 5] = count_ones(equal);
        end
    endgenerate

    cbd_clock_gate u_tally_gate (
        .clk       (clk),
        .enable    (fetch_valid),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (tally_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            tally_valid <= 1'b0;
        end else begin
            tally_valid <= fetch_valid;
        end
    end

    always @(posedge tally_clk) begin
        tally_last <= fetch_last;
        tally_bytes <= fetch_bytes;
        tally_key <= fetch_key;
        tally_columns <= column_counts;
    end

    // Buffer slots
    // Entry: last, zero count, harmonic sum, key, byte count
    assign push = tally_valid;
    assign push_entry = {tally_last, tally_columns[4:0], harmonic_sum(tally_columns), tally_key, tally_bytes};

    cbd_clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (push & (write_pointer == 2'd0)),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    cbd_clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (push & (write_pointer == 2'd1)),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    cbd_clock_gate u_slot2_gate (
        .clk       (clk),
        .enable    (push & (write_pointer == 2'd2)),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (slot2_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= push_entry;
    end

    always @(posedge slot1_clk) begin
        slot1 <= push_entry;
    end

    always @(posedge slot2_clk) begin
        slot2 <= push_entry;
    end

    assign head = (read_pointer == 2'd0) ? slot0 :
                  (read_pointer == 2'd1) ? slot1 : slot2;

    // Beat select, two beats per bucket
    // The buffer moves on whenever the skid register is empty.
    assign has_entry = (stored != 2'd0);
    assign advance = has_entry & ~skid_valid;
    assign pop = advance & beat;
    assign beat_data = beat ? {prefix_length, head[89:85], head[84:80], head[63:32]} : {head[79:64], head[31:0]};
    assign beat_last = beat & head[90];

    always @(posedge clk) begin
        if (rst) begin
            beat <= 1'b0;
            stored <= 2'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            if (advance) begin
                beat <= ~beat;
            end
            stored <= stored + push - pop;
            if (push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
        end
    end

    // Output and skid registers
    // A beat goes straight to the output register when that is free, and into the
    // skid register when sweep_ready was low. The data and last flag load through
    // one clock gate, also when an accepted beat leaves nothing behind, so that
    // sweep_last never outlives sweep_valid. sweep_ready comes straight from the
    // pin, so it selects the hold in the output register's data path and stays
    // off its clock gate, whose check falls a whole gated branch ahead of the
    // registers. The data register then takes the reset, without which
    // synthesis would stack a second gate on that enable.
    assign out_free = ~sweep_valid | sweep_ready;
    assign out_pending = sweep_valid | skid_valid | advance;

    always @(posedge clk) begin
        if (rst) begin
            sweep_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_free) begin
                sweep_valid <= skid_valid | advance;
            end
            skid_valid <= ~out_free & (skid_valid | advance);
        end
    end

    cbd_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (advance),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_last <= beat_last;
        skid_data <= beat_data;
    end

    cbd_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (out_pending),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        if (rst) begin
            sweep_last <= 1'b0;
            sweep_data <= 48'd0;
        end else if (out_free) begin
            sweep_last <= skid_valid ? skid_last : (advance & beat_last);
            sweep_data <= skid_valid ? skid_data : beat_data;
        end
    end

endmodule
