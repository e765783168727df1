// Top netlist with its partitions from power-up through reset, four-state
`timescale 1ns/1ps

module xprop_cbd_top;

    reg          core_clk;
    reg          ring_clk;
    reg          rst_n;
    reg          ring_rst_n;
    reg          desc_in_valid;
    reg  [127:0] desc_in_data;
    wire         desc_out_valid;
    wire [127:0] desc_out_data;
    wire         desc_out_hit;
    wire [5:0]   desc_out_policer;
    wire         cmd_valid;
    wire [63:0]  cmd_data;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [22:0]  scan_out;

    integer cycle;
    integer desc_out_valid_unknown;
    integer desc_out_hit_unknown;
    integer desc_out_policer_unknown;
    integer cmd_valid_unknown;
    integer cmd_data_unknown;
    integer ring_out_valid_unknown;
    integer ring_out_data_unknown;
    integer commands;
    integer descriptors;
    integer failures;

    cbd_top dut (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .desc_in_valid    (desc_in_valid),
        .desc_in_data     (desc_in_data),
        .desc_out_valid   (desc_out_valid),
        .desc_out_data    (desc_out_data),
        .desc_out_hit     (desc_out_hit),
        .desc_out_policer (desc_out_policer),
        .cmd_valid        (cmd_valid),
        .cmd_data         (cmd_data),
        .cmd_ready        (1'b1),
        .ring_in_valid    (1'b0),
        .ring_in_data     (8'd0),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (23'd0),
        .scan_out         (scan_out)
    );

    initial begin
        core_clk = 1'b0;
        forever #0.4715 core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        forever #4 ring_clk = ~ring_clk;
    end

    initial begin
        desc_out_valid_unknown = 0;
        desc_out_hit_unknown = 0;
        desc_out_policer_unknown = 0;
        cmd_valid_unknown = 0;
        cmd_data_unknown = 0;
        ring_out_valid_unknown = 0;
        ring_out_data_unknown = 0;
        commands = 0;
        descriptors = 0;

        // Both resets for 25 ring cycles
        desc_in_valid = 1'b0;
        desc_in_data = 128'd0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #200;
        @(negedge core_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Quiet through the macro clear and the clear commands, then a burst of
        // descriptors after the first window has started at edge 400, so that
        // the match table is read
        for (cycle = 0; cycle < 700; cycle = cycle + 1) begin
            if (cycle >= 600 && cycle < 664) begin
                desc_in_valid = 1'b1;
                desc_in_data = {96'd0, 8'd10, 8'd1, cycle[7:0], 8'd7};
            end else begin
                desc_in_valid = 1'b0;
                desc_in_data = 128'd0;
            end
            @(negedge core_clk);
            if (^desc_out_valid === 1'bx) desc_out_valid_unknown = desc_out_valid_unknown + 1;
            if (^desc_out_hit === 1'bx) desc_out_hit_unknown = desc_out_hit_unknown + 1;
            if (^desc_out_policer === 1'bx) desc_out_policer_unknown = desc_out_policer_unknown + 1;
            if (^cmd_valid === 1'bx) cmd_valid_unknown = cmd_valid_unknown + 1;
            if (^cmd_data === 1'bx) cmd_data_unknown = cmd_data_unknown + 1;
            if (^ring_out_valid === 1'bx) ring_out_valid_unknown = ring_out_valid_unknown + 1;
            if (^ring_out_data === 1'bx) ring_out_data_unknown = ring_out_data_unknown + 1;
            if (cmd_valid === 1'b1) commands = commands + 1;
            if (desc_out_valid === 1'b1) descriptors = descriptors + 1;
        end
        $display("%0d commands and %0d descriptors out after reset", commands, descriptors);

        failures = 0;
        report("desc_out_valid", desc_out_valid_unknown);
        report("desc_out_hit", desc_out_hit_unknown);
        report("desc_out_policer", desc_out_policer_unknown);
        report("cmd_valid", cmd_valid_unknown);
        report("cmd_data", cmd_data_unknown);
        report("ring_out_valid", ring_out_valid_unknown);
        report("ring_out_data", ring_out_data_unknown);
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

    task report;
        input [8 * 24 - 1:0] name;
        input integer unknown;
        begin
            if (unknown == 0) begin
                $display("%0s: known in all %0d cycles after reset: PASS", name, cycle);
            end else begin
                $display("%0s: unknown in %0d of %0d cycles after reset: FAIL", name, unknown, cycle);
                failures = failures + 1;
            end
        end
    endtask

endmodule
