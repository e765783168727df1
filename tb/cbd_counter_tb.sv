// Testbench of one counter partition, driven and checked at its own ports
`timescale 1ns/1ps

module cbd_counter_tb;
  import cbd_model_pkg::*;

  localparam int     BEATS          = 512;
  localparam int     WINDOWS        = 8;
  localparam longint CLEAR_LIMIT    = 200;
  localparam longint WATCHDOG_EDGES = 60000;

  // A sweep with sweep_ready high: five cycles for the closing window's last
  // writes, four to the first beat, then one beat per cycle, plus the pin register
  localparam longint SWEEP_LIMIT    = 5 + 4 + BEATS + 1;

  // Idle cycles around each edge of scan_en, longer than the path from the pins
  // to the macro write (pin register and C0 to C4)
  localparam int     GUARD          = 8;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST  = 2;

  longint edge_now = 0;

  // Clock
  real  core_period;
  real  core_high;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.943;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  // Device under test
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_dest = '0;
  logic [15:0] in_length = '0;
  logic [7:0]  in_class = '0;
  logic [5:0]  cfg_prefix_len = '0;
  logic [7:0]  cfg_seed = '0;
  logic        cfg_valid = 1'b0;
  logic        win_end = 1'b0;
  wire         sweep_valid;
  logic        sweep_ready = 1'b0;
  wire  [47:0] sweep_data;
  wire         sweep_last;
  wire         status_busy;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire  [3:0]  scan_out;

  cbd_counter dut (
    .core_clk       (core_clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_dest        (in_dest),
    .in_length      (in_length),
    .in_class       (in_class),
    .cfg_prefix_len (cfg_prefix_len),
    .cfg_seed       (cfg_seed),
    .cfg_valid      (cfg_valid),
    .win_end        (win_end),
    .sweep_valid    (sweep_valid),
    .sweep_ready    (sweep_ready),
    .sweep_data     (sweep_data),
    .sweep_last     (sweep_last),
    .status_busy    (status_busy),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  // Verdict

  string test_name = "counter";
  int    error_count = 0;
  string first_error = "";
  bit    bench_done = 1'b0;

  function automatic void finish_bench();
    if (bench_done) begin
      return;
    end
    bench_done = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    if (bench_done) begin
      return;
    end
    $display("ERROR edge %0d: %s", edge_now, text);
    error_count++;
    if (first_error == "") begin
      first_error = text;
    end
    finish_bench();
  endfunction

  function automatic void note(string text);
    $display("edge %0d: %s", edge_now, text);
  endfunction

  // Reference state

  typedef struct {
    bit [47:0] data;
    bit        last;
    int        window;
    int        bucket;
  } beat_t;

  cbd_revision_t    revision = REVISION_BASE;
  cbd_counter_model counter;
  cbd_sweep_t       records [256];
  beat_t            expected [$];
  bit               sweep_open = 1'b0;
  bit               busy_known = 1'b0;
  bit               cfg_valid_before = 1'b0;
  bit               stalled = 1'b0;
  longint           release_edge = 0;
  longint           end_edge = 0;
  int               windows_ended = 0;
  int               windows_swept = 0;
  int               beats_in_sweep = 0;
  longint           descriptors_counted = 0;
  longint           descriptors_held = 0;
  longint           last_stalls = 0;

  // Stimulus settings, changed by the sequence at rising edges
  bit          reset_hold = 1'b1;
  bit          config_loaded = 1'b0;
  bit [5:0]    next_prefix_len = 6'd24;
  bit [7:0]    next_seed = 8'h5A;
  bit          end_request = 1'b0;
  bit          traffic_on = 1'b0;
  bit          traffic_held = 1'b0;
  int unsigned valid_percent = 100;
  int unsigned drop_percent = 20;
  bit          test_mode_drive = 1'b0;
  bit          scan_en_drive = 1'b0;
  int          ready_mode = READY_HIGH;
  int unsigned ready_percent = 50;
  int          burst_left = 0;
  bit          burst_ready = 1'b1;
  int          last_stall = 0;
  bit          sweep_timed = 1'b0;
  bit [31:0]   sources [4];

  // Destinations come from a few /16 networks, so buckets are hit often and in
  // consecutive cycles
  function automatic bit [31:0] pick_destination();
    bit [31:0] d;
    d = sources[$urandom % 4];
    d[15:0] = $urandom;
    if ($urandom % 4 == 0) begin
      d[15:8] = 8'h00;
    end
    return d;
  endfunction

  function automatic bit [5:0] pick_prefix_len();
    int unsigned draw;
    draw = $urandom % 8;
    if (draw == 0) begin
      return 6'd0;
    end else if (draw == 1) begin
      return 6'd32;
    end
    return 6'd8 + ($urandom % 25);
  endfunction

  // Sweep link
  // The beat is judged as edge e samples it, and sweep_ready is chosen for e.

  function automatic bit choose_ready();
    bit ready;
    case (ready_mode)
      READY_HIGH: begin
        ready = 1'b1;
      end
      READY_RANDOM: begin
        ready = ($urandom % 100) < ready_percent;
      end
      default: begin
        if (burst_left == 0) begin
          burst_ready = ~burst_ready;
          burst_left = 1 + $urandom % (burst_ready ? 24 : 12);
        end
        burst_left--;
        ready = burst_ready;
      end
    endcase

    // Hold the last beat back once the buffer behind it has drained
    if (sweep_valid && beats_in_sweep == BEATS - 1 && last_stall > 0) begin
      last_stall--;
      last_stalls++;
      ready = 1'b0;
    end
    return ready;
  endfunction

  function automatic void check_sweep(bit ready);
    beat_t head;

    if (!sweep_valid) begin
      if (stalled) begin
        fail("sweep beat withdrawn before it was accepted");
      end
      if (sweep_last) begin
        fail("sweep_last high without sweep_valid");
      end
      return;
    end

    if (expected.size() == 0) begin
      fail($sformatf("sweep beat %h with no sweep pending", sweep_data));
      return;
    end
    head = expected[0];
    if (sweep_data !== head.data || sweep_last !== head.last) begin
      fail($sformatf("window %0d bucket %0d beat %0d: sweep_data %h last %b, expected %h last %b",
                     head.window, head.bucket, beats_in_sweep % 2, sweep_data, sweep_last, head.data, head.last));
      return;
    end

    stalled = !ready;
    if (!ready) begin
      return;
    end
    void'(expected.pop_front());
    beats_in_sweep++;
    if (head.last) begin
      sweep_open = 1'b0;
      windows_swept++;
      if (sweep_timed && edge_now - end_edge > SWEEP_LIMIT) begin
        fail($sformatf("sweep of window %0d took %0d cycles with sweep_ready high, limit %0d",
                       head.window, edge_now - end_edge, SWEEP_LIMIT));
      end
    end
  endfunction

  function automatic void push_sweep(int window);
    beat_t b;
    for (int k = 0; k < 256; k++) begin
      b.window = window;
      b.bucket = k;
      b.data = sweep_beat0(records[k]);
      b.last = 1'b0;
      expected.push_back(b);
      b.data = sweep_beat1(records[k]);
      b.last = (k == 255);
      expected.push_back(b);
    end
  endfunction

  // Core engine
  // At each falling edge it checks the outputs that the next rising edge e samples,
  // and drives the inputs for e, updating the model in the order the partition
  // takes them.

  function automatic void core_step();
    longint     e;
    bit         ready;
    bit         send;
    bit [31:0]  destination;
    bit [15:0]  length;
    bit [7:0]   class_byte;
    bit         end_now;
    bit [5:0]   prefix_now;
    bit [7:0]   seed_now;

    edge_now++;
    e = edge_now;

    // Outputs
    if (!reset_hold && e > release_edge + 1) begin
      if (busy_known && status_busy !== sweep_open) begin
        fail($sformatf("status_busy %b, expected %b", status_busy, sweep_open));
      end
      if (!busy_known && status_busy === 1'b0) begin
        busy_known = 1'b1;
      end
      if (!busy_known && e > release_edge + CLEAR_LIMIT) begin
        fail($sformatf("status_busy still high %0d cycles after reset", e - release_edge));
      end
    end
    ready = choose_ready();
    if (!reset_hold) begin
      check_sweep(ready);
    end

    // Settings
    // Before the working copy is loaded the settings change every cycle, and in
    // the cycle that cfg_valid rises they change once more, to values that the
    // first window must take.
    if (!config_loaded) begin
      prefix_now = pick_prefix_len();
      seed_now = $urandom;
    end else if (!cfg_valid_before) begin
      prefix_now = next_prefix_len;
      seed_now = next_seed;
      if (prefix_now == cfg_prefix_len) begin
        prefix_now = (prefix_now == 6'd32) ? 6'd8 : prefix_now + 6'd1;
      end
      if (seed_now == cfg_seed) begin
        seed_now = ~seed_now;
      end
    end else if ($urandom % 16 == 0) begin
      prefix_now = pick_prefix_len();
      seed_now = $urandom;
    end else begin
      prefix_now = cfg_prefix_len;
      seed_now = cfg_seed;
    end

    // Window end, only while no sweep is in progress
    end_now = 1'b0;
    if (end_request && !sweep_open && busy_known && config_loaded && cfg_valid_before) begin
      end_now = 1'b1;
      end_request = 1'b0;
    end

    // Descriptor, with random data on idle cycles
    send = traffic_on && (($urandom % 100) < valid_percent);
    destination = send ? pick_destination() : $urandom;
    length = $urandom;
    if ($urandom % 4 == 0) begin
      length = 16'hFFFF - ($urandom % 64);
    end
    class_byte = {(($urandom % 100) < drop_percent), 7'($urandom)};

    // Model, in the order of the partition
    if (reset_hold) begin
      counter.clear();
      expected.delete();
      sweep_open = 1'b0;
      busy_known = 1'b0;
      stalled = 1'b0;
      beats_in_sweep = 0;
      release_edge = e;
    end else begin
      if (!config_loaded || !cfg_valid_before) begin
        counter.set_active_settings(prefix_now, seed_now);
      end
      if (end_now) begin
        windows_ended++;
        counter.window_end(prefix_now, seed_now, records);
        push_sweep(windows_ended);
        sweep_open = 1'b1;
        beats_in_sweep = 0;
        end_edge = e;
        sweep_timed = (ready_mode == READY_HIGH) && (last_stall == 0);
      end
      if (send && config_loaded) begin
        if (traffic_held) begin
          descriptors_held++;
        end else begin
          descriptors_counted++;
          if (revision == REVISION_ACL_DROP && class_byte[ACL_DROP_BIT]) begin
            counter.count(destination, 16'h0);
          end else begin
            counter.count(destination, length);
          end
        end
      end
    end
    cfg_valid_before = config_loaded && !reset_hold;

    // Drive for edge e
    rst = reset_hold;
    cfg_valid = config_loaded;
    cfg_prefix_len = prefix_now;
    cfg_seed = seed_now;
    win_end = end_now;
    in_valid = send;
    in_dest = destination;
    in_length = length;
    in_class = class_byte;
    sweep_ready = ready;
    test_mode = test_mode_drive;
    scan_en = scan_en_drive;

    if (e > WATCHDOG_EDGES) begin
      fail($sformatf("watchdog: run still going at edge %0d", e));
    end
  endfunction

  always @(negedge core_clk) begin
    if (!bench_done) begin
      core_step();
    end
  end

  // Sequence helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle(longint limit);
    longint deadline;
    deadline = edge_now + limit;
    while (sweep_open || !busy_known) begin
      if (edge_now > deadline) begin
        fail($sformatf("partition still busy after %0d cycles", limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic end_window();
    int ended;
    ended = windows_ended;
    end_request = 1'b1;
    while (windows_ended == ended) begin
      @(posedge core_clk);
    end
  endtask

  // Scan shift in mid-traffic
  // test_mode is raised first and dropped last, and descriptors are counted while
  // it is high alone. While scan_en is high as well the macros are neither read
  // nor written, so the descriptors that reach them in that time are not counted.
  // No descriptor is sent within GUARD cycles of either scan_en edge.
  task automatic scan_shift(int length);
    test_mode_drive = 1'b1;
    wait_core(12);
    traffic_on = 1'b0;
    wait_core(GUARD);
    scan_en_drive = 1'b1;
    wait_core(2);
    traffic_on = 1'b1;
    traffic_held = 1'b1;
    wait_core(length);
    traffic_on = 1'b0;
    traffic_held = 1'b0;
    wait_core(GUARD);
    scan_en_drive = 1'b0;
    wait_core(2);
    traffic_on = 1'b1;
    wait_core(12);
    test_mode_drive = 1'b0;
  endtask

  task automatic set_ready(int window);
    last_stall = 0;
    case (window % 4)
      0: begin
        ready_mode = READY_HIGH;
      end
      1: begin
        ready_mode = READY_RANDOM;
        ready_percent = 25 + $urandom % 60;
        last_stall = 1 + $urandom % 4;
      end
      2: begin
        ready_mode = READY_BURST;
        last_stall = $urandom % 3;
      end
      default: begin
        ready_mode = READY_HIGH;
        last_stall = 2;
      end
    endcase
  endtask

  // Sequence

  task automatic run_counter();
    int unsigned gap;

    // Reset with traffic and settings moving, none of it counted
    reset_hold = 1'b1;
    traffic_on = 1'b1;
    valid_percent = 60;
    wait_core(6);
    reset_hold = 1'b0;
    wait_idle(CLEAR_LIMIT);
    wait_core(5 + $urandom % 20);

    // The first window starts with cfg_valid, at the settings of that cycle
    next_prefix_len = pick_prefix_len();
    next_seed = $urandom;
    config_loaded = 1'b1;

    for (int w = 1; w <= WINDOWS; w++) begin
      valid_percent = (w % 3 == 0) ? 100 : 60 + $urandom % 41;
      traffic_on = 1'b1;
      wait_idle(4000);
      wait_core(20 + $urandom % 40);
      scan_shift(30 + $urandom % 40);
      wait_core(100 + $urandom % 300);
      set_ready(w);
      end_window();
    end

    // Last sweep with no traffic behind it
    traffic_on = 1'b0;
    wait_idle(4000);
    wait_core(10);
  endtask

  function automatic void finish_checks();
    if (windows_swept != WINDOWS) begin
      fail($sformatf("%0d of %0d sweeps completed", windows_swept, WINDOWS));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d sweep beats never arrived", expected.size()));
    end
    if (descriptors_held == 0 || last_stalls == 0) begin
      fail("bench: no descriptor met a scan shift, or no last beat was held back");
    end
    note($sformatf("%0d windows swept, %0d descriptors counted, %0d held by scan, %0d stalls of a last beat",
                   windows_swept, descriptors_counted, descriptors_held, last_stalls));
  endfunction

  // Start-up
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("acl_drop")) begin
      revision = REVISION_ACL_DROP;
    end
    $display("revision: %s", revision.name());
    counter = new();
    foreach (sources[i]) begin
      sources[i] = {$urandom} & 32'hFFFF_0000;
    end
    run_counter();
    finish_checks();
    finish_bench();
  end

endmodule
