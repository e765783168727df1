// Rank partition netlist from power-up through reset, four-state
`timescale 1ns/1ps

module xprop_cbd_rank;

    reg         core_clk;
    reg         rst;
    wire        sweep0_ready;
    wire        sweep1_ready;
    wire        sweep2_ready;
    wire        sweep3_ready;
    wire        cmd_valid;
    wire [63:0] cmd_data;
    wire        status_busy;
    wire [3:0]  scan_out;

    integer cycle;
    integer sweep_ready_unknown;
    integer cmd_valid_unknown;
    integer cmd_data_unknown;
    integer status_busy_unknown;
    integer busy_cycles;
    integer commands;
    integer failures;

    cbd_rank dut (
        .core_clk             (core_clk),
        .rst                  (rst),
        .sweep0_valid         (1'b0),
        .sweep1_valid         (1'b0),
        .sweep2_valid         (1'b0),
        .sweep3_valid         (1'b0),
        .sweep0_ready         (sweep0_ready),
        .sweep1_ready         (sweep1_ready),
        .sweep2_ready         (sweep2_ready),
        .sweep3_ready         (sweep3_ready),
        .sweep0_data          (48'd0),
        .sweep1_data          (48'd0),
        .sweep2_data          (48'd0),
        .sweep3_data          (48'd0),
        .sweep0_last          (1'b0),
        .sweep1_last          (1'b0),
        .sweep2_last          (1'b0),
        .sweep3_last          (1'b0),
        .cfg_excess_threshold (32'h000186a0),
        .cfg_host_threshold   (16'h0040),
        .cfg_shift            (4'h4),
        .cmd_valid            (cmd_valid),
        .cmd_ready            (1'b1),
        .cmd_data             (cmd_data),
        .status_busy          (status_busy),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (4'd0),
        .scan_out             (scan_out)
    );

    initial begin
        core_clk = 1'b0;
        forever #0.4715 core_clk = ~core_clk;
    end

    initial begin
        sweep_ready_unknown = 0;
        cmd_valid_unknown = 0;
        cmd_data_unknown = 0;
        status_busy_unknown = 0;
        busy_cycles = 0;
        commands = 0;

        rst = 1'b1;
        repeat (20) @(posedge core_clk);
        #0.1;
        rst = 1'b0;

        // Baseline clear of 256 cycles, then the clear commands
        for (cycle = 0; cycle < 500; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (^{sweep3_ready, sweep2_ready, sweep1_ready, sweep0_ready} === 1'bx) sweep_ready_unknown = sweep_ready_unknown + 1;
            if (^cmd_valid === 1'bx) cmd_valid_unknown = cmd_valid_unknown + 1;
            if (^cmd_data === 1'bx) cmd_data_unknown = cmd_data_unknown + 1;
            if (^status_busy === 1'bx) status_busy_unknown = status_busy_unknown + 1;
            if (status_busy === 1'b1) busy_cycles = busy_cycles + 1;
            if (cmd_valid === 1'b1) commands = commands + 1;
        end
        $display("status_busy high for %0d cycles, %0d commands sent after reset", busy_cycles, commands);

        failures = 0;
        report("sweep0_ready to sweep3_ready", sweep_ready_unknown);
        report("cmd_valid", cmd_valid_unknown);
        report("cmd_data", cmd_data_unknown);
        report("status_busy", status_busy_unknown);
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
        end
        $finish;
    end

    task report;
        input [8 * 32 - 1:0] name;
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
