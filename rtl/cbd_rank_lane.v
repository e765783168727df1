// Rank lane of one placement: baseline memory, bucket tests and candidate buffer.
// Every beat is registered at the pins before the lane looks at it. Beat 0 of a bucket
// then starts the read of its baseline, and we register the read data untouched
// in the next cycle. The tests and a carry-save form of the update follow in one cycle, the
// final add and keep select in another, and the new baseline is written in the next cycle
// that is not a read. Every bucket's record goes into the candidate buffer and is kept only if
// it passed, and we hold sweep_ready low whenever one more bucket could find the buffer full.
module cbd_rank_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        test_hold,
    input  wire        running,
    input  wire        clearing,
    input  wire        list_sent,
    input  wire [31:0] excess_threshold,
    input  wire        excess_threshold_zero,
    input  wire [15:0] host_threshold,
    input  wire [3:0]  shift,
    input  wire        sweep_valid,
    output wire        sweep_ready,
    input  wire [47:0] sweep_data,
    input  wire        sweep_last,
    input  wire        pop,
    output wire        has_candidate,
    output wire [70:0] candidate,
    output wire        idle
);

    localparam BUFFER_DEPTH = 4;

    // Link register
    // It takes a beat whenever ready is high, and the valid records whether one came.
    reg        ready_q;
    reg        link_valid_q;
    reg        link_last_q;
    reg [47:0] link_data_q;
    wire       link_clk;

    always @(posedge clk) begin
        if (rst) begin
            link_valid_q <= 1'b0;
        end else begin
            link_valid_q <= sweep_valid & ready_q;
        end
    end

    cbd_clock_gate u_link_gate (
        .clk       (clk),
        .enable    (ready_q),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (link_clk)
    );

    always @(posedge link_clk) begin
        link_last_q <= sweep_last;
        link_data_q <= sweep_data;
    end

    // Handshake and credits
    // A beat may be on its way into the link register whenever ready is high, and
    // the lane learns of it a cycle later. So while ready is high it is kept only
    // if one more bucket fits, whatever the phase. The last beat of a sweep drops
    // ready straight from the pins, so that a following sweep waits for the list.
    reg       phase_q;
    reg       finished_q;
    reg       primed_q;
    reg [7:0] bucket_q;
    reg [2:0] outstanding_q;

    wire flagged;
    wire dropped;

    wire accept = link_valid_q;
    wire accept_count = accept & ~phase_q;
    wire accept_key = accept & phase_q;
    wire accept_last = accept_key & link_last_q;

    wire       phase_next = phase_q ^ accept;
    wire       finished_next = (finished_q | accept_last) & ~list_sent;
    wire [2:0] outstanding_next = outstanding_q + {2'd0, accept_count} - {2'd0, dropped} - {2'd0, pop};
    wire       ready_next = running & ~finished_next & ((phase_next & ~ready_q) | (outstanding_next < BUFFER_DEPTH));
    wire       last_arriving = sweep_valid & sweep_last & ready_q;

    always @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            phase_q <= 1'b0;
            finished_q <= 1'b0;
            primed_q <= 1'b0;
            bucket_q <= 8'd0;
            outstanding_q <= 3'd0;
        end else begin
            ready_q <= ready_next & ~last_arriving;
            phase_q <= phase_next;
            finished_q <= finished_next;
            primed_q <= primed_q | accept_last;
            bucket_q <= accept_last ? 8'd0 : bucket_q + {7'd0, accept_key};
            outstanding_q <= outstanding_next;
        end
    end

    assign sweep_ready = ready_q;

    // Beat 0
    wire count_clk;

    cbd_clock_gate u_count_gate (
        .clk       (clk),
        .enable    (accept_count),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (count_clk)
    );

    reg [31:0] byte_count_q;
    reg [15:0] harmonic_low_q;

    always @(posedge count_clk) begin
        byte_count_q <= link_data_q[31:0];
        harmonic_low_q <= link_data_q[47:32];
    end

    // Beat 1
    wire key_clk;

    cbd_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (accept_key),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (key_clk)
    );

    reg [31:0] key_q;
    reg [4:0]  harmonic_high_q;
    reg [4:0]  zero_count_q;
    reg [5:0]  length_q;
    reg        first_q;
    reg        last_q;
    reg [3:0]  shift_q;

    // A first sweep takes B as the baseline, which is the update with shift 0.
    always @(posedge key_clk) begin
        key_q <= link_data_q[31:0];
        harmonic_high_q <= link_data_q[36:32];
        zero_count_q <= link_data_q[41:37];
        length_q <= link_data_q[47:42];
        first_q <= ~primed_q;
        last_q <= link_last_q;
        shift_q <= primed_q ? shift : 4'd0;
    end

    // Stage valids
    reg read_cycle_q;
    reg read_done_q;
    reg host_stage_q;
    reg decide_q;
    reg commit_q;

    always @(posedge clk) begin
        if (rst) begin
            read_cycle_q <= 1'b0;
            read_done_q <= 1'b0;
            host_stage_q <= 1'b0;
            decide_q <= 1'b0;
            commit_q <= 1'b0;
        end else begin
            read_cycle_q <= accept_count;
            read_done_q <= read_cycle_q;
            host_stage_q <= accept_key;
            decide_q <= host_stage_q;
            commit_q <= decide_q;
        end
    end

    // Read data capture
    // We take the read data in the cycle right after the read, whatever beat 1 does, so that
    // nothing depends on the macro holding rd_out while it is idle. Beat 0 of the next bucket
    // can overwrite the byte count at that edge, so it is copied too, together with B less the
    // excess threshold, which leaves the decision a single compare against the baseline.
    wire [31:0] read_data;
    wire        sample_clk;

    cbd_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (read_done_q),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (sample_clk)
    );

    reg [31:0] baseline_q;
    reg [31:0] count_q;
    reg [32:0] count_margin_q;

    always @(posedge sample_clk) begin
        baseline_q <= read_data;
        count_q <= byte_count_q;
        count_margin_q <= {1'b0, byte_count_q} - {1'b0, excess_threshold};
    end

    // Distinct-host test
    wire host_pass;

    cbd_rank_host u_host (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .enable         (host_stage_q),
        .harmonic_sum   ({harmonic_high_q, harmonic_low_q}),
        .zero_count     (zero_count_q),
        .threshold      (host_threshold),
        .pass           (host_pass)
    );

    // Excess and thresholds
    wire [32:0] difference = {1'b0, count_q} - {1'b0, baseline_q};
    wire [33:0] threshold_margin = {count_margin_q[32], count_margin_q} - {2'd0, baseline_q};
    wire        excess_pass = excess_threshold_zero | ~threshold_margin[33];
    wire        pass = ~first_q & excess_pass & host_pass;

    // New baseline
    // A + ((B - A) >>> s) equals A + (B >> s) - (A >> s) - borrow, where borrow is set when the
    // low s bits of B are below those of A. In that form the shifts run beside the borrow
    // compare and leave a carry-save pair, with the carry in riding in carry bit 0.
    wire [31:0] low_mask = ~(32'hffffffff << shift_q);
    wire        borrow = (count_q & low_mask) < (baseline_q & low_mask);
    wire [31:0] count_shifted = count_q >> shift_q;
    wire [31:0] baseline_shifted = ~(baseline_q >> shift_q);
    wire [31:0] update_sum = baseline_q ^ count_shifted ^ baseline_shifted;
    wire [31:0] update_carry = {(baseline_q[30:0] & count_shifted[30:0]) | (baseline_q[30:0] & baseline_shifted[30:0]) | (count_shifted[30:0] & baseline_shifted[30:0]), ~borrow};

    wire decide_clk;

    cbd_clock_gate u_decide_gate (
        .clk       (clk),
        .enable    (decide_q),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (decide_clk)
    );

    reg        flagged_q;
    reg        decided_last_q;
    reg [31:0] update_sum_q;
    reg [31:0] update_carry_q;

    always @(posedge decide_clk) begin
        if (rst) begin
            flagged_q <= 1'b0;
        end else begin
            flagged_q <= pass;
        end
    end

    always @(posedge decide_clk) begin
        decided_last_q <= last_q;
        update_sum_q <= update_sum;
        update_carry_q <= update_carry;
    end

    assign flagged = commit_q & flagged_q;
    assign dropped = commit_q & ~flagged_q;

    // Finish and write-back
    // The baseline register still holds this bucket here, since the next bucket's read data
    // arrives at the end of this cycle at the earliest. A candidate keeps its baseline.
    wire finish_clk;

    cbd_clock_gate u_finish_gate (
        .clk       (clk),
        .enable    (commit_q),
        .rst       (rst),
        .test_en   (scan_en),
        .gated_clk (finish_clk)
    );

    // The clear writes this register too, so it must come out of reset as zero.
    reg [31:0] write_data_q;
    reg        write_last_q;

    always @(posedge finish_clk) begin
        if (rst) begin
            write_data_q <= 32'd0;
        end else begin
            write_data_q <= flagged_q ? baseline_q : update_sum_q + update_carry_q;
        end
    end

    always @(posedge finish_clk) begin
        write_last_q <= decided_last_q;
    end

    // Read data is taken in the cycle after each read, so any other cycle can take the write.
    reg       pending_q;
    reg [7:0] write_bucket_q;

    wire write_back = pending_q & ~read_cycle_q;
    wire macro_write = clearing | write_back;

    always @(posedge clk) begin
        if (rst) begin
            pending_q <= 1'b0;
            write_bucket_q <= 8'd0;
        end else begin
            pending_q <= commit_q | (pending_q & ~write_back);
            write_bucket_q <= (write_back & write_last_q) ? 8'd0 : write_bucket_q + {7'd0, macro_write};
        end
    end

    // Baseline memory
    wire       macro_enable = read_cycle_q | macro_write;
    wire [7:0] macro_address = read_cycle_q ? bucket_q : write_bucket_q;

    cbd_sram_256x32 u_baseline (
        .clk          (clk),
        .test_hold    (test_hold),
        .enable       (macro_enable),
        .write_enable (macro_write),
        .addr         (macro_address),
        .write_data   (write_data_q),
        .read_data    (read_data)
    );

    // Candidate buffer
    // The decision cycle writes every record into the entry at the write pointer, and the
    // pointer moves on in the next cycle only for a candidate.
    reg [1:0] write_pointer_q;
    reg [1:0] read_pointer_q;
    reg [2:0] fill_q;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer_q <= 2'd0;
            read_pointer_q <= 2'd0;
            fill_q <= 3'd0;
        end else begin
            write_pointer_q <= write_pointer_q + {1'b0, flagged};
            read_pointer_q <= read_pointer_q + {1'b0, pop};
            fill_q <= fill_q + {2'd0, flagged} - {2'd0, pop};
        end
    end

    // The arbiter clamps a negative difference to zero excess.
    wire [70:0]                record = {difference, key_q, length_q};
    wire [BUFFER_DEPTH*71-1:0] buffer;

    genvar i;
    generate
        for (i = 0; i < BUFFER_DEPTH; i = i + 1) begin : entry
            wire entry_clk;

            cbd_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (decide_q & (write_pointer_q == i)),
                .rst       (rst),
                .test_en   (scan_en),
                .gated_clk (entry_clk)
            );

            reg [70:0] record_q;

            always @(posedge entry_clk) begin
                record_q <= record;
            end

            assign buffer[71*i +: 71] = record_q;
        end
    endgenerate

    assign candidate = buffer[71*read_pointer_q +: 71];
    assign has_candidate = fill_q != 3'd0;
    assign idle = finished_q & (outstanding_q == 3'd0) & ~pending_q;

endmodule
