// Top-level testbench of cbd_top
`timescale 1ns/1ps
`include "cbd_defines.vh"

module cbd_tb;
  import cbd_model_pkg::*;

  localparam int     LIST_DEPTH     = `CBD_LIST_DEPTH;
  localparam int     WINDOW         = 4096;
  localparam real    RING_PERIOD_NS = 8.0;
  localparam longint UNKNOWN        = -1;
  localparam longint NEVER          = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Longest sweep after its release, and the close limit with cmd_ready high
  localparam longint SWEEP_BOUND    = 1100;
  localparam longint CLOSE_LIMIT    = 1100 + LIST_DEPTH;
  localparam longint FIRST_WINDOW   = 400;
  localparam int     RESPONSE_LIMIT = 40;
  localparam longint LOAD_MARGIN    = 4;
  localparam longint POWER_UP_EDGES = 8;

  localparam int MUST_FLOW = 0;
  localparam int MAY_DROP  = 1;
  localparam int MUST_DROP = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE  = 3;
  localparam int READY_UNTIL  = 4;

  localparam int DEFER_NO      = 0;
  localparam int DEFER_YES     = 1;
  localparam int DEFER_UNKNOWN = 2;

  longint edge_now = 0;

  // Clocks
  real  core_period;
  real  core_high;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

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

  initial begin
    #1.7;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         desc_in_valid = 1'b0;
  logic [127:0] desc_in_data = '0;
  wire          desc_out_valid;
  wire  [127:0] desc_out_data;
  wire          desc_out_hit;
  wire  [5:0]   desc_out_policer;
  wire          cmd_valid;
  wire  [63:0]  cmd_data;
  logic         cmd_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [22:0]  scan_out;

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
    .cmd_ready        (cmd_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (23'h0),
    .scan_out         (scan_out)
  );

  // Verdict

  string  test_name = "";
  bit     trace = 1'b0;
  int     error_count = 0;
  int     max_errors = 1;
  string  first_error = "";
  bit     bench_done = 1'b0;
  longint watchdog_edges = 400000;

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
    if (error_count >= max_errors) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string text);
    if (bench_done) begin
      return;
    end
    $display("edge %0d: %s", edge_now, text);
  endfunction

  // Reference state

  cbd_revision_t     revision = REVISION_BASE;
  cbd_model          model;
  cbd_match_table    table_model;
  cbd_match_table    policer_model;
  cbd_register_model ring_registers;

  // Core engine state

  bit     core_reset_hold = 1'b1;
  bit     core_in_reset = 1'b1;
  bit     reset_apply_due = 1'b1;
  longint reset_assert_edge = 0;
  longint edge0 = NEVER;
  bit     epoch_active = 1'b0;
  int     core_resets = 0;
  longint reset_intervals_lo [$];
  longint reset_intervals_hi [$];

  // Descriptors in flight
  typedef struct {
    longint       sampled;
    bit [127:0]   data;
    int           drop;
    bit           tag_known;
    bit           hit;
    int           slot;
  } flight_t;

  flight_t      flight [$];
  longint       sequence_number = 1;
  bit [127:0]   last_valid_data = '0;
  longint       latency_min = NEVER;
  longint       latency_max = 0;
  longint       descriptors_out = 0;
  longint       tags_seen = 0;
  longint       tags_checked = 0;

  // Traffic generator settings
  typedef struct {
    bit [31:0]   base;
    bit [31:0]   host_mask;
    int unsigned length_min;
    int unsigned length_max;
    int unsigned weight;
  } source_t;

  source_t     sources [$];
  bit          traffic_enable = 1'b0;
  int unsigned valid_percent = 100;
  int unsigned probe_percent = 10;
  bit          idle_held = 1'b0;
  int unsigned drop_percent = 10;
  bit [48:0]   schedule [longint];

  // Full-rate measurement
  longint rate_from = NEVER;
  longint rate_to = NEVER;
  longint rate_in = 0;
  longint rate_out = 0;

  // Command side
  int     ready_mode = READY_HIGH;
  int     ready_percent = 50;
  bit     ready_pulse [longint];
  int     ready_until_slot = 0;
  bit     ready_now = 1'b0;
  bit     last_cmd_valid = 1'b0;
  bit     last_cmd_accepted = 1'b0;
  bit [63:0] last_cmd_data = '0;
  longint commands_accepted = 0;

  // Command groups of the current epoch: 0 holds the clears after reset
  cbd_window_expectation group_expectation [int];
  int     group_next [int];
  longint group_presented [int];
  longint group_first [int];
  longint group_last [int];
  bit     group_stalled [int];
  bit     group_done [int];
  int     group_head = 0;
  longint close_worst = 0;
  int     close_windows = 0;
  int     commands_per_group_min = 1 << 30;
  int     commands_per_group_max = 0;

  // Window tracker: bound_lo/hi[j] is the end of window j, [0] the start of window 1
  longint bound_lo [int];
  longint bound_hi [int];
  longint defer_floor [int];
  int     defer_state [int];
  longint length_of [int];
  cbd_config_t config_of [int];
  int     open_window = 0;

  // Configuration log: what the core's pending copy holds after each change
  longint      config_commit_lo [$];
  longint      config_commit_hi [$];
  longint      config_edge_hi [$];
  cbd_config_t config_value [$];
  longint      transfer_cycles;
  longint      ring_cycle_in_core;

  // Ring engine state
  longint ring_edge_now = 0;
  bit     ring_reset_hold = 1'b1;
  bit     ring_in_reset = 1'b1;
  longint ring_reset_assert_edge = 0;
  longint ring_reset_assert_core = 0;
  longint ring_edge0 = NEVER;
  bit [9:0] ring_tx [$];
  longint ring_tx_last_edge = 0;
  longint ring_tx_last_core = 0;
  bit     ring_waiting = 1'b0;
  bit     ring_was_active = 1'b1;
  longint ring_quiet_since = 0;

  typedef struct {
    bit [7:0] data [$];
    longint   first_edge;
    longint   first_core;
  } ring_frame_t;

  ring_frame_t ring_rx [$];
  ring_frame_t ring_current;
  bit          ring_receiving = 1'b0;
  bit          ring_dropped_expected = 1'b0;
  int          ring_writes_since_reset = 0;

  // Helpers

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint rel(longint e);
    return e - edge0;
  endfunction

  // The drop bit is set in drop_share percent of the descriptors
  function automatic bit [127:0] descriptor(bit [31:0] destination, bit [15:0] length, int unsigned drop_share);
    bit [127:0] data;
    bit [31:0]  class_draw;
    data[31:0]   = destination;
    data[63:32]  = $urandom;
    data[79:64]  = length;
    class_draw   = $urandom;
    data[87:80]  = {(class_draw[31:8] % 100) < drop_share, class_draw[6:0]};
    data[127:88] = sequence_number[39:0];
    sequence_number++;
    return data;
  endfunction

  function automatic bit [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic source_t make_source(bit [31:0] base, int host_bits, int unsigned length_min,
                                          int unsigned length_max, int unsigned weight);
    source_t s;
    s.base = base;
    s.host_mask = (host_bits >= 32) ? 32'hFFFF_FFFF : ((32'h1 << host_bits) - 1);
    s.length_min = length_min;
    s.length_max = length_max;
    s.weight = weight;
    return s;
  endfunction

  function automatic bit [47:0] pick_source();
    int unsigned total;
    int unsigned draw;
    bit [31:0]   destination;
    int unsigned length;
    total = 0;
    foreach (sources[i]) begin
      total += sources[i].weight;
    end
    draw = $urandom % total;
    foreach (sources[i]) begin
      if (draw < sources[i].weight) begin
        destination = sources[i].base | ($urandom & sources[i].host_mask);
        length = sources[i].length_min + $urandom % (sources[i].length_max - sources[i].length_min + 1);
        return {destination, length[15:0]};
      end
      draw -= sources[i].weight;
    end
    return '0;
  endfunction

  // A destination inside an installed prefix, or one bit outside it
  function automatic bit [47:0] pick_probe();
    int          slot;
    int unsigned length;
    bit [31:0]   destination;
    int          flip;
    slot = $urandom % LIST_DEPTH;
    if (!table_model.valid[slot]) begin
      return pick_source();
    end
    length = table_model.length[slot];
    destination = table_model.prefix[slot] | ($urandom & ~prefix_mask(length));
    if (length > 0 && $urandom % 2 == 0) begin
      flip = 31 - ($urandom % length);
      destination[flip] = ~destination[flip];
    end
    return {destination, 16'(64 + $urandom % 1400)};
  endfunction

  // Configuration log

  // A change made after the reset is in the first window once its transfer is done before the load
  function automatic cbd_config_t config_at_first_start();
    cbd_config_t value;
    value = config_value[0];
    foreach (config_commit_hi[i]) begin
      if (config_commit_hi[i] <= edge0 || config_edge_hi[i] < bound_lo[0] - LOAD_MARGIN) begin
        value = config_value[i];
      end
    end
    return value;
  endfunction

  function automatic cbd_config_t config_at_bound(int j);
    cbd_config_t value;
    value = config_value[0];
    foreach (config_edge_hi[i]) begin
      if (config_edge_hi[i] < bound_lo[j]) begin
        value = config_value[i];
      end
    end
    return value;
  endfunction

  function automatic void check_config_entry(int i);
    longint hi;
    if (!epoch_active) begin
      return;
    end
    hi = (bound_hi[0] == UNKNOWN) ? NEVER : bound_hi[0];
    if (config_commit_hi[i] > edge0 && config_edge_hi[i] >= bound_lo[0] - LOAD_MARGIN &&
        config_commit_lo[i] <= hi) begin
      fail($sformatf("bench: configuration change at edges %0d..%0d meets the first window start",
                     rel(config_commit_lo[i]), rel(config_commit_hi[i])));
    end
    for (int j = 1; j < open_window; j++) begin
      hi = (bound_hi[j] == UNKNOWN) ? NEVER : bound_hi[j];
      if (config_edge_hi[i] >= bound_lo[j] && config_commit_lo[i] <= hi) begin
        fail($sformatf("bench: configuration change at edges %0d..%0d meets the end of window %0d",
                       rel(config_commit_lo[i]), rel(config_edge_hi[i]), j));
      end
    end
  endfunction

  function automatic void log_config(longint commit_lo, longint commit_hi, cbd_config_t value);
    config_commit_lo.push_back(commit_lo);
    config_commit_hi.push_back(commit_hi);
    config_edge_hi.push_back(commit_hi + transfer_cycles);
    config_value.push_back(value);
    check_config_entry(config_value.size() - 1);
  endfunction

  // Window tracker

  function automatic void start_epoch();
    bound_lo.delete();
    bound_hi.delete();
    defer_floor.delete();
    defer_state.delete();
    length_of.delete();
    config_of.delete();
    open_window = 0;
    bound_lo[0] = edge0 + FIRST_WINDOW;
    bound_hi[0] = UNKNOWN;
    epoch_active = 1'b1;
  endfunction

  function automatic void clear_groups();
    group_expectation.delete();
    group_next.delete();
    group_presented.delete();
    group_first.delete();
    group_last.delete();
    group_stalled.delete();
    group_done.delete();
    group_head = 0;
    group_next[0] = 0;
    group_presented[0] = NEVER;
    group_first[0] = NEVER;
    group_last[0] = NEVER;
    group_stalled[0] = 1'b0;
    group_done[0] = 1'b0;
  endfunction

  // The first window waits for a transfer that the ring may delay
  function automatic void update_first_start();
    if (bound_hi[0] != UNKNOWN) begin
      return;
    end
    if (ring_was_active) begin
      return;
    end
    if (ring_quiet_since > edge0) begin
      bound_hi[0] = max2(edge0 + FIRST_WINDOW, ring_quiet_since + transfer_cycles);
    end else begin
      bound_hi[0] = edge0 + FIRST_WINDOW;
    end
    for (int i = 0; i < config_value.size(); i++) begin
      if (config_commit_hi[i] > edge0 && config_commit_lo[i] <= bound_hi[0]) begin
        check_config_entry(i);
      end
    end
  endfunction

  function automatic void resolve_bounds();
    longint nominal_lo;
    longint nominal_hi;
    longint start_hi;
    longint a;
    int     g;
    for (int j = 1; j <= open_window; j++) begin
      if (!length_of.exists(j)) begin
        continue;
      end
      nominal_lo = bound_lo[j - 1] + length_of[j];
      if (!defer_floor.exists(j)) begin
        defer_floor[j] = 0;
        defer_state[j] = DEFER_UNKNOWN;
      end
      bound_lo[j] = max2(nominal_lo, defer_floor[j]);
      if (bound_hi.exists(j) && bound_hi[j] != UNKNOWN) begin
        continue;
      end
      bound_hi[j] = UNKNOWN;
      start_hi = bound_hi[j - 1];
      if (start_hi == UNKNOWN) begin
        continue;
      end
      nominal_hi = start_hi + length_of[j];
      g = j - 2;
      if (g < 0) begin
        bound_hi[j] = nominal_hi;
        defer_state[j] = DEFER_NO;
        continue;
      end
      if (!group_done.exists(g) || !group_done[g]) begin
        if (group_presented.exists(g) && group_presented[g] < bound_lo[j - 1] && edge_now >= nominal_hi) begin
          defer_state[j] = DEFER_YES;
        end
        continue;
      end
      a = group_last[g];
      bound_hi[j] = max2(nominal_hi, max2(a, start_hi) + SWEEP_BOUND);
      if (max2(a, start_hi) + SWEEP_BOUND <= nominal_lo) begin
        defer_state[j] = DEFER_NO;
      end else if (a >= nominal_hi && group_presented[g] < bound_lo[j - 1]) begin
        // The held sweep had sent nothing, and its 512 beats take a cycle each
        defer_floor[j] = a + 512;
        bound_lo[j] = max2(nominal_lo, defer_floor[j]);
        defer_state[j] = DEFER_YES;
      end else if (defer_state[j] != DEFER_YES) begin
        defer_state[j] = DEFER_UNKNOWN;
      end
    end
  endfunction

  function automatic void open_first_window();
    cbd_config_t value;
    value = config_at_first_start();
    model.transfer(value);
    model.load_after_reset();
    open_window = 1;
    length_of[1] = model.working.window_length;
    config_of[1] = model.working;
  endfunction

  function automatic void close_window(int j);
    cbd_config_t value;
    value = config_at_bound(j);
    for (int i = 0; i < config_value.size(); i++) begin
      check_config_entry(i);
    end
    model.transfer(value);
    group_expectation[j] = model.window_end();
    if (!group_expectation[j].consistent) begin
      fail($sformatf("model: sorted list of window %0d disagrees with its expectation", j));
    end
    if (trace) begin
      note($sformatf("window %0d closed: end %0d..%0d, %s", j, rel(bound_lo[j]),
                     (bound_hi[j] == UNKNOWN) ? -1 : rel(bound_hi[j]), group_expectation[j].describe(0)));
    end
    group_next[j] = 0;
    group_presented[j] = NEVER;
    group_first[j] = NEVER;
    group_last[j] = NEVER;
    group_stalled[j] = 1'b0;
    group_done[j] = 1'b0;
    open_window = j + 1;
    length_of[j + 1] = model.working.window_length;
    config_of[j + 1] = model.working;
  endfunction

  function automatic void track_windows(longint e);
    if (!epoch_active) begin
      return;
    end
    update_first_start();
    resolve_bounds();
    if (open_window == 0 && e >= bound_lo[0]) begin
      open_first_window();
    end
    while (open_window >= 1 && bound_hi[open_window - 1] != UNKNOWN &&
           e >= bound_lo[open_window - 1] + length_of[open_window]) begin
      close_window(open_window);
      resolve_bounds();
    end
  endfunction

  // Window that edge e certainly belongs to: 0 before the first window, -1 unsure, -2 in reset
  function automatic int certain_window(longint e);
    int j;
    if (core_in_reset || !epoch_active || e < edge0 + 2) begin
      return -2;
    end
    if (open_window == 0) begin
      return (e < bound_lo[0]) ? 0 : -1;
    end
    j = open_window;
    if (bound_hi[j - 1] == UNKNOWN || e < bound_hi[j - 1]) begin
      return -1;
    end
    if (e >= bound_lo[j - 1] + length_of[j]) begin
      return -1;
    end
    return j;
  endfunction

  function automatic bit window_exact(int j);
    return bound_hi.exists(j) && bound_hi[j] != UNKNOWN && bound_hi[j] == bound_lo[j];
  endfunction

  // Windows that have certainly ended by edge e, or -1 when an end is near
  function automatic int windows_ended_by(longint from, longint to);
    int count;
    count = 0;
    for (int j = 1; j < open_window; j++) begin
      if (bound_hi[j] != UNKNOWN && bound_hi[j] < from) begin
        count++;
      end else if (bound_lo[j] <= to) begin
        return -1;
      end
    end
    if (open_window >= 1 && bound_lo[open_window - 1] + length_of[open_window] <= to) begin
      return -1;
    end
    return count;
  endfunction

  // Command checking

  function automatic void accept_command(longint e, bit [63:0] command);
    string message;
    int    g;
    commands_accepted++;
    policer_model.apply(command);
    if (!core_in_reset || e < reset_assert_edge + 3) begin
      table_model.apply(command);
    end
    g = group_head;
    if (!group_next.exists(g)) begin
      fail($sformatf("command before its window ended: %s", command_text(command)));
      return;
    end
    if (g > 0 && !group_expectation.exists(g)) begin
      fail($sformatf("command of window %0d before the window ended: %s", g, command_text(command)));
      return;
    end
    if (g == 0) begin
      message = (command == clear_command(group_next[g])) ? "" :
                $sformatf("clear of slot %0d expected after reset, got %s", group_next[g], command_text(command));
    end else begin
      message = group_expectation[g].check(group_next[g], command);
    end
    if (message != "") begin
      fail($sformatf("window %0d command %0d: %s", g, group_next[g], message));
      if (g > 0) begin
        $display("  expected from the model: %s", group_expectation[g].describe(40));
      end
    end
    if (group_next[g] == 0) begin
      group_first[g] = e;
    end
    group_next[g]++;
    if (group_next[g] == LIST_DEPTH) begin
      if (trace) begin
        note($sformatf("commands of window %0d done: first %0d last %0d", g, rel(group_first[g]), rel(e)));
      end
      group_last[g] = e;
      group_done[g] = 1'b1;
      group_head = g + 1;
      finish_group(g);
    end
  endfunction

  function automatic void finish_group(int g);
    longint close;
    commands_per_group_min = (LIST_DEPTH < commands_per_group_min) ? LIST_DEPTH : commands_per_group_min;
    commands_per_group_max = (LIST_DEPTH > commands_per_group_max) ? LIST_DEPTH : commands_per_group_max;
    if (g == 0) begin
      if (!policer_model.same_as(table_model)) begin
        fail("policer model and match table disagree after the clears that follow a reset");
      end
      return;
    end
    resolve_bounds();
    if (window_exact(g)) begin
      close = group_last[g] - bound_lo[g];
      if (!group_stalled[g]) begin
        close_windows++;
        if (close > close_worst) begin
          close_worst = close;
        end
        if (close > CLOSE_LIMIT) begin
          fail($sformatf("window %0d closed %0d cycles after its end with cmd_ready high (limit %0d)",
                         g, close, CLOSE_LIMIT));
        end
      end
    end
  endfunction

  function automatic bit decide_ready(longint e);
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_RANDOM: return ($urandom % 100) < ready_percent;
      READY_PULSE:  return ready_pulse.exists(e);
      READY_UNTIL:  return !(group_next.exists(group_head) && group_head > 0 &&
                             group_next[group_head] >= ready_until_slot);
      default:      return 1'b1;
    endcase
  endfunction

  // Core reset edges

  function automatic void core_reset_asserted(longint e);
    reset_assert_edge = e;
    core_in_reset = 1'b1;
    reset_apply_due = 1'b1;
    epoch_active = 1'b0;
    foreach (flight[i]) begin
      if (flight[i].sampled >= e - 5 && flight[i].drop == MUST_FLOW) begin
        flight[i].drop = MAY_DROP;
      end
    end
  endfunction

  // Takes effect once the synchronized reset acts
  function automatic void core_reset_applied();
    table_model.clear();
    model.core_reset();
    clear_groups();
    open_window = 0;
  endfunction

  function automatic void core_reset_released(longint e);
    edge0 = e;
    core_resets++;
    reset_intervals_lo.push_back(reset_assert_edge);
    reset_intervals_hi.push_back(e);
    start_epoch();
  endfunction

  // The core engine: runs between rising edges and prepares edge edge_now
  function automatic void core_step();
    longint     e;
    bit         out_valid;
    bit [127:0] out_data;
    bit         out_hit;
    int         out_slot;
    bit         command_valid;
    bit [63:0]  command;
    bit         accept;
    bit         tag_hit;
    int         tag_slot;
    int         index;
    longint     latency;
    int         k;
    bit [47:0]  pick;
    int unsigned drop_share;
    bit         send;
    bit [127:0] data;
    flight_t    entry;

    edge_now++;
    e = edge_now;

    // Reset pin
    if (core_reset_hold && !core_in_reset) begin
      core_reset_asserted(e);
    end else if (!core_reset_hold && core_in_reset && !epoch_active) begin
      core_in_reset = 1'b0;
      core_reset_released(e);
    end
    // Outputs as sampled at edge e. Nothing is judged before the power-up reset
    // has reached the output registers, since they start with any value.
    out_valid = desc_out_valid;
    out_data = desc_out_data;
    out_hit = desc_out_hit;
    out_slot = desc_out_policer;
    command_valid = cmd_valid;
    command = cmd_data;
    if (e < POWER_UP_EDGES) begin
      out_valid = 1'b0;
      command_valid = 1'b0;
    end

    // Commands
    ready_now = (e < POWER_UP_EDGES) ? 1'b0 : decide_ready(e);
    accept = command_valid && ready_now;
    if (core_in_reset && e >= reset_assert_edge + 3 && command_valid) begin
      fail($sformatf("cmd_valid high %0d edges after rst_n fell", e - reset_assert_edge));
    end
    if (!core_in_reset && e > edge0 + 2 && last_cmd_valid && !last_cmd_accepted) begin
      if (!command_valid || command != last_cmd_data) begin
        fail($sformatf("command withdrawn or changed before it was accepted: %s, then valid %0d %s",
                       command_text(last_cmd_data), command_valid, command_text(command)));
      end
    end
    if (command_valid && group_presented.exists(group_head) && group_presented[group_head] == NEVER) begin
      group_presented[group_head] = e;
    end
    if (!ready_now) begin
      foreach (group_done[g]) begin
        if (!group_done[g] && (g == 0 || (bound_lo.exists(g) && e >= bound_lo[g]))) begin
          group_stalled[g] = 1'b1;
        end
      end
    end
    if (accept) begin
      accept_command(e, command);
    end
    last_cmd_valid = command_valid;
    last_cmd_accepted = accept;
    last_cmd_data = command;

    // Commands up to here belong to the old epoch, also when rst_n was low for one edge only
    if (reset_apply_due && e == reset_assert_edge + 2) begin
      reset_apply_due = 1'b0;
      core_reset_applied();
    end

    // Tag of the descriptor compared in this cycle
    for (int i = flight.size() - 1; i >= 0; i--) begin
      if (flight[i].sampled == e - 2) begin
        table_model.lookup(flight[i].data[31:0], tag_hit, tag_slot);
        flight[i].hit = tag_hit;
        flight[i].slot = tag_slot;
        flight[i].tag_known = 1'b1;
        break;
      end
      if (flight[i].sampled < e - 2) begin
        break;
      end
    end

    // Through path
    while (flight.size() > 0 && flight[0].sampled + 8 < e) begin
      if (flight[0].drop == MUST_FLOW) begin
        fail($sformatf("descriptor sampled at edge %0d (relative %0d) never came out", flight[0].sampled,
                       rel(flight[0].sampled)));
      end
      void'(flight.pop_front());
    end
    if (out_valid) begin
      index = -1;
      foreach (flight[i]) begin
        if (flight[i].data[127:88] == out_data[127:88]) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("unexpected descriptor on desc_out (dest %s)", address_text(out_data[31:0])));
      end else begin
        latency = e - flight[index].sampled;
        for (int i = 0; i < index; i++) begin
          if (flight[0].drop == MUST_FLOW) begin
            fail($sformatf("descriptor sampled at edge %0d was dropped", flight[0].sampled));
          end
          void'(flight.pop_front());
        end
        entry = flight.pop_front();
        if (entry.drop == MUST_DROP) begin
          fail($sformatf("descriptor sampled in reset at relative edge %0d came out", rel(entry.sampled)));
        end
        if (latency != 5) begin
          fail($sformatf("descriptor latency %0d cycles", latency));
        end
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        descriptors_out++;
        if (out_data != entry.data) begin
          fail($sformatf("descriptor data changed: sent %h, got %h", entry.data, out_data));
        end
        if (out_hit) begin
          tags_seen++;
        end
        if (entry.drop == MUST_FLOW && entry.tag_known) begin
          tags_checked++;
          if (out_hit != entry.hit || (entry.hit && out_slot != entry.slot) || (!out_hit && out_slot != 0)) begin
            fail($sformatf("tag of %s sampled at relative edge %0d: expected hit %0d slot %0d, got hit %0d slot %0d",
                           address_text(entry.data[31:0]), rel(entry.sampled), entry.hit, entry.slot, out_hit,
                           out_slot));
          end
        end
      end
    end
    if (e >= rate_from + 5 && e < rate_to + 5 && out_valid) begin
      rate_out++;
    end

    // Windows
    track_windows(e);

    // Next input
    k = certain_window(e);
    send = 1'b0;
    pick = '0;
    drop_share = 0;
    if (schedule.exists(e)) begin
      if (k == -1) begin
        fail($sformatf("bench: scheduled descriptor at relative edge %0d falls on an uncertain window edge", rel(e)));
      end
      pick = schedule[e][47:0];
      drop_share = schedule[e][48] ? 100 : 0;
      schedule.delete(e);
      send = 1'b1;
    end else if (traffic_enable && k != -1 && sources.size() > 0 && ($urandom % 100) < valid_percent) begin
      pick = (($urandom % 100) < probe_percent) ? pick_probe() : pick_source();
      drop_share = drop_percent;
      send = 1'b1;
    end
    if (send) begin
      data = descriptor(pick[47:16], pick[15:0], drop_share);
      entry.sampled = e;
      entry.data = data;
      entry.drop = (k == -2) ? MUST_DROP : MUST_FLOW;
      entry.tag_known = 1'b0;
      entry.hit = 1'b0;
      entry.slot = 0;
      flight.push_back(entry);
      last_valid_data = data;
      if (k >= 1) begin
        model.count(data[31:0], data[79:64], data[87:80]);
      end
    end else if (idle_held) begin
      data = last_valid_data;
    end else begin
      data = random_data();
      if (sources.size() > 0 && $urandom % 2 == 0) begin
        pick = pick_source();
        data[31:0] = pick[47:16];
        data[79:64] = pick[15:0];
      end
    end
    if (e >= rate_from && e < rate_to && send) begin
      rate_in++;
    end

    // Drive for edge e
    rst_n <= !core_reset_hold;
    desc_in_valid <= send;
    desc_in_data <= data;
    cmd_ready <= ready_now;

    if (e > watchdog_edges) begin
      fail($sformatf("watchdog: run still going at edge %0d", e));
      finish_bench();
    end
  endfunction

  always @(negedge core_clk) begin
    if (!bench_done) begin
      core_step();
    end
  end

  // Ring engine

  function automatic void ring_step();
    longint r;
    bit     active;
    bit [9:0] byte_out;

    ring_edge_now++;
    r = ring_edge_now;

    if (ring_reset_hold && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring_reset_assert_edge = r;
      ring_reset_assert_core = edge_now;
      ring_tx.delete();
    end else if (!ring_reset_hold && ring_in_reset && r > ring_reset_assert_edge + 3) begin
      ring_in_reset = 1'b0;
      ring_edge0 = r;
      ring_ring_reset_released();
    end
    if (ring_in_reset && r == ring_reset_assert_edge + 2) begin
      ring_registers.reset();
      ring_dropped_expected = 1'b0;
      ring_writes_since_reset = 0;
    end

    // Output frames
    if (ring_out_valid && r >= POWER_UP_EDGES) begin
      if (ring_in_reset && r >= ring_reset_assert_edge + 3) begin
        fail("ring_out_valid high during a ring reset");
      end
      if (!ring_receiving) begin
        ring_receiving = 1'b1;
        ring_current.data.delete();
        ring_current.first_edge = r;
        ring_current.first_core = edge_now;
      end
      ring_current.data.push_back(ring_out_data);
    end else if (ring_receiving) begin
      ring_receiving = 1'b0;
      ring_rx.push_back(ring_current);
    end

    // Input bytes
    if (ring_tx.size() > 0) begin
      byte_out = ring_tx.pop_front();
      ring_in_valid <= byte_out[8];
      ring_in_data <= byte_out[7:0];
      if (byte_out[9]) begin
        ring_tx_last_edge = r;
        ring_tx_last_core = edge_now;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= $urandom;
    end
    ring_rst_n <= !ring_reset_hold;

    // Activity that can hold back the first window after a core reset
    active = ring_in_reset || ring_reset_hold || ring_tx.size() > 0 || ring_waiting || ring_receiving ||
             (r <= ring_edge0 + 3);
    if (ring_was_active && !active) begin
      ring_quiet_since = edge_now;
    end
    ring_was_active = active;
  endfunction

  function automatic void ring_ring_reset_released();
    cbd_config_t value;
    value = default_config();
    log_config(ring_reset_assert_core - 2, edge_now + 4 * ring_cycle_in_core, value);
  endfunction

  always @(negedge ring_clk) begin
    if (!bench_done) begin
      ring_step();
    end
  end

  `include "cbd_tb_tasks.svh"
  `include "cbd_tb_tests.svh"

  // Start-up
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    if ($test$plusargs("acl_drop")) begin
      revision = REVISION_ACL_DROP;
    end
    $display("revision: %s", revision.name());
    model = new(LIST_DEPTH, revision);
    table_model = new(LIST_DEPTH);
    policer_model = new(LIST_DEPTH);
    ring_registers = new();
    #0;
    ring_cycle_in_core = longint'($ceil(RING_PERIOD_NS / core_period));
    transfer_cycles = longint'($ceil(12.0 * RING_PERIOD_NS / core_period)) + 12;
    log_config(0, 0, default_config());
    clear_groups();
    run_test();
    finish_checks();
    finish_bench();
  end

endmodule
