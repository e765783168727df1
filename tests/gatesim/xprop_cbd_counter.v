// Counter partition netlist from power-up through reset, four-state
`timescale 1ns/1ps

module xprop_cbd_counter;

    reg         core_clk;
    reg         rst;
    wire        sweep_valid;
    wire        sweep_last;
    wire        status_busy;
    wire [47:0] sweep_data;
    wire [3:0]  scan_out;

    integer cycle;
    integer sweep_valid_unknown;
    integer sweep_last_unknown;
    integer status_busy_unknown;
    integer busy_cycles;
    integer failures;

    cbd_counter dut (
        .core_clk       (core_clk),
        .rst            (rst),
        .in_valid       (1'b0),
        .in_dest        (32'd0),
        .in_length      (16'd0),
        .in_class       (8'd0),
        .cfg_prefix_len (6'd24),
        .cfg_seed       (8'd0),
        .cfg_valid      (1'b0),
        .win_end        (1'b0),
        .sweep_valid    (sweep_valid),
        .sweep_ready    (1'b1),
        .sweep_data     (sweep_data),
        .sweep_last     (sweep_last),
        .status_busy    (status_busy),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out)
    );

    initial begin
        core_clk = 1'b0;
        forever #0.4715 core_clk = ~core_clk;
    end

    initial begin
        sweep_valid_unknown = 0;
        sweep_last_unknown = 0;
        status_busy_unknown = 0;
        busy_cycles = 0;

        rst = 1'b1;
        repeat (20) @(posedge core_clk);
        #0.1;
        rst = 1'b0;

        // The macro clear takes 128 cycles
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (^sweep_valid === 1'bx) sweep_valid_unknown = sweep_valid_unknown + 1;
            if (^sweep_last === 1'bx) sweep_last_unknown = sweep_last_unknown + 1;
            if (^status_busy === 1'bx) status_busy_unknown = status_busy_unknown + 1;
            if (status_busy === 1'b1) busy_cycles = busy_cycles + 1;
        end
        $display("status_busy high for %0d cycles after reset", busy_cycles);

        failures = 0;
        report("sweep_valid", sweep_valid_unknown);
        report("sweep_last", sweep_last_unknown);
        report("status_busy", status_busy_unknown);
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
