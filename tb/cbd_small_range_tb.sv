// Small-range host estimates of every zero count, seen at the policer command port
`timescale 1ns/1ps
`include "cbd_defines.vh"

module cbd_small_range_tb;
  import cbd_model_pkg::*;

  localparam int     LIST_DEPTH     = `CBD_LIST_DEPTH;
  localparam int     PREFIXES       = 15;
  localparam int     PLACEMENTS     = 4;
  localparam longint WINDOW         = 4096;
  localparam longint FIRST_WINDOW   = 400;
  localparam longint CLOSE_LIMIT    = 1100 + LIST_DEPTH;
  localparam real    RING_PERIOD_NS = 8.0;
  localparam int     RESPONSE_LIMIT = 40;

  localparam bit [31:0] PREFIX_LENGTHS   = 32'h1010_1010;
  localparam int        PREFIX_LENGTH    = 16;
  localparam bit [31:0] EXCESS_THRESHOLD = 1000;
  localparam bit [31:0] EWMA_SHIFT       = 15;

  // A window carries every prefix that fails its threshold and at most this
  // many that pass, so the list holds all its candidates
  localparam int CARRIED_PASSING = 10;

  // The two windows at a zero excess threshold carry these prefixes alone, so
  // that the list has room for buckets without traffic
  localparam int EMPTY_WINDOW_CARRIED = 5;

  // The threshold write lands while the previous window is still swept and
  // ranked, and the traffic comes after that window's commands, so every tag
  // is taken from a settled table.
  localparam longint WRITE_OFFSET   = 16;
  localparam longint TRAFFIC_OFFSET = 1200;
  localparam int     MAX_LENGTH     = 60000;

  // Clocks
  real  core_period = 0.943;
  real  core_high = 0.471;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.943;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.5;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    #3.1;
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
  logic         cmd_ready = 1'b1;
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
  bit     finished = 1'b0;
  longint core_edge = 1;
  longint release_edge = -1;
  longint watchdog_edges = 0;

  function automatic longint edge_now();
    return (release_edge < 0) ? -1 : core_edge - release_edge;
  endfunction

  function automatic void fail(string text);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("BENCH FAIL edge %0d: %s", edge_now(), text);
    $finish;
  endfunction

  // Prefixes: index i has zero count i + 1
  bit [31:0]   prefix_of [PREFIXES];
  bit [31:0]   hosts_of [PREFIXES][$];
  bit [20:0]   sum_of [PREFIXES];
  bit [4:0]    zeros_of [PREFIXES];
  int unsigned excess_rank [PREFIXES];
  bit [31:0]   bytes_of [PREFIXES];

  function automatic int unsigned zero_count(int i);
    return i + 1;
  endfunction

  function automatic string prefix_text(int i);
    return $sformatf("zero count %0d (%s/%0d, small-range estimate %0d)", zero_count(i), address_text(prefix_of[i]),
                     PREFIX_LENGTH, small_range(zero_count(i)));
  endfunction

  // Buckets apart in every placement, so each prefix has its own baseline
  function automatic void choose_prefixes();
    bit        used [PLACEMENTS][256];
    bit [7:0]  bucket [PLACEMENTS];
    bit        clash;
    bit [31:0] candidate;
    int        chosen;
    chosen = 0;
    for (int p = 0; p < PLACEMENTS; p++) begin
      for (int b = 0; b < 256; b++) begin
        used[p][b] = 1'b0;
      end
    end
    for (int second = 1; second < 256 && chosen < PREFIXES; second++) begin
      candidate = {8'd10, second[7:0], 16'h0};
      clash = 1'b0;
      for (int p = 0; p < PLACEMENTS; p++) begin
        bucket[p] = bucket_of(candidate, PREFIX_LENGTH, RESET_HASH_SEED[8 * p +: 8]);
        clash |= used[p][bucket[p]];
      end
      if (!clash) begin
        for (int p = 0; p < PLACEMENTS; p++) begin
          used[p][bucket[p]] = 1'b1;
        end
        prefix_of[chosen] = candidate;
        chosen++;
      end
    end
    if (chosen < PREFIXES) begin
      fail($sformatf("bench: only %0d prefixes with buckets of their own", chosen));
    end
  endfunction

  // 16 - V hosts of rank 1 in distinct registers, so the harmonic sum is 32768 x (16 + V)
  function automatic void choose_hosts(int i);
    bit          taken [16];
    bit [31:0]   destination;
    bit [31:0]   hash;
    int unsigned sum;
    for (int r = 0; r < 16; r++) begin
      taken[r] = 1'b0;
    end
    hosts_of[i].delete();
    for (int low = 1; low < 65536 && hosts_of[i].size() < 16 - zero_count(i); low++) begin
      destination = prefix_of[i] | low;
      hash = host_hash(destination);
      if (host_rank(hash) == 1 && !taken[host_index(hash)]) begin
        taken[host_index(hash)] = 1'b1;
        hosts_of[i].push_back(destination);
      end
    end
    sum = 32768 * (16 + zero_count(i));
    sum_of[i] = sum[20:0];
    zeros_of[i] = zero_count(i);
    if (hosts_of[i].size() != 16 - zero_count(i) || !small_range_applies(sum_of[i], zeros_of[i])) begin
      fail($sformatf("bench: no host set for %s", prefix_text(i)));
    end
  endfunction

  // Excess order differs from zero-count order. Each rank sits mid-way in its
  // own 32768-byte step, so the baselines' slow growth never moves excess[31:15].
  function automatic void choose_bytes(int i);
    excess_rank[i] = (7 * zero_count(i)) % PREFIXES;
    bytes_of[i] = (excess_rank[i] + 1) * 32768 + 16384;
  endfunction

  // Thresholds: every table value and the value one above it, then zero, all
  // at the excess threshold of 1000. Then host thresholds 1 and 0 at an excess
  // threshold of 0, where every bucket without traffic in the window passes the
  // excess test with zero count 16 and SMALL[16] = 0.
  int unsigned thresholds [$];
  int unsigned excess_thresholds [$];
  int          last_window = 0;

  function automatic void choose_thresholds();
    bit wanted;
    thresholds.delete();
    excess_thresholds.delete();
    for (int t = 1; t <= small_range(1) + 1; t++) begin
      wanted = 1'b0;
      for (int i = 0; i < PREFIXES; i++) begin
        wanted |= (small_range(zero_count(i)) == t) || (small_range(zero_count(i)) + 1 == t);
      end
      if (wanted) begin
        thresholds.push_back(t);
        excess_thresholds.push_back(EXCESS_THRESHOLD);
      end
    end
    thresholds.push_back(0);
    excess_thresholds.push_back(EXCESS_THRESHOLD);
    thresholds.push_back(1);
    excess_thresholds.push_back(0);
    thresholds.push_back(0);
    excess_thresholds.push_back(0);
    last_window = thresholds.size() + 1;
  endfunction

  // Window 1 is the first sweep, with no candidates, so window k measures thresholds[k - 2]
  function automatic int unsigned threshold_of(int window);
    return (window >= 2) ? thresholds[window - 2] : thresholds[0];
  endfunction

  function automatic int unsigned excess_threshold_of(int window);
    return (window >= 2) ? excess_thresholds[window - 2] : excess_thresholds[0];
  endfunction

  // A bucket without traffic in the window has excess 0 and zero count 16, so it
  // is a candidate only when both thresholds are 0
  function automatic bit empties_pass(int window);
    return excess_threshold_of(window) == 0 && threshold_of(window) == 0;
  endfunction

  function automatic bit passes(int i, int unsigned threshold);
    return host_test(sum_of[i], zeros_of[i], threshold[15:0]);
  endfunction

  // The zero threshold window at the excess threshold of 1000 carries all
  // fifteen instead, so that the full list keeps the twelve of largest excess
  // and drops the rest. The windows at a zero excess threshold carry a few,
  // with zero counts 1, 4, 7, 10 and 13.
  function automatic bit [PREFIXES-1:0] carried_in(int window);
    bit [PREFIXES-1:0] carried;
    int unsigned       threshold;
    int                passing;
    carried = '0;
    if (window < 2) begin
      return carried;
    end
    if (excess_threshold_of(window) == 0) begin
      for (int k = 0; k < EMPTY_WINDOW_CARRIED; k++) begin
        carried[3 * k] = 1'b1;
      end
      return carried;
    end
    threshold = threshold_of(window);
    passing = 0;
    for (int i = PREFIXES - 1; i >= 0; i--) begin
      if (threshold == 0 || !passes(i, threshold)) begin
        carried[i] = 1'b1;
      end else if (passing < CARRIED_PASSING) begin
        carried[i] = 1'b1;
        passing++;
      end
    end
    return carried;
  endfunction

  // Installed prefixes in slot order
  function automatic void expected_order(int window, ref int order [$]);
    bit [PREFIXES-1:0] carried;
    int                position;
    carried = carried_in(window);
    order.delete();
    for (int i = 0; i < PREFIXES; i++) begin
      if (carried[i] && passes(i, threshold_of(window))) begin
        position = order.size();
        foreach (order[k]) begin
          if (excess_rank[i] > excess_rank[order[k]]) begin
            position = k;
            break;
          end
        end
        order.insert(position, i);
      end
    end
    while (order.size() > LIST_DEPTH / PLACEMENTS) begin
      void'(order.pop_back());
    end
  endfunction

  function automatic longint window_end(int window);
    return FIRST_WINDOW + window * WINDOW;
  endfunction

  // Traffic, by edge after the release
  bit [127:0] traffic [longint];
  longint     descriptors_sent = 0;

  function automatic void plan_window(int window);
    bit [PREFIXES-1:0] carried;
    int                count [PREFIXES];
    int                repeats;
    int                rounds;
    bit [31:0]         length;
    bit [127:0]        data;
    longint            e;
    carried = carried_in(window);

    // Descriptors of each carried prefix, at least two for every host
    rounds = 0;
    for (int i = 0; i < PREFIXES; i++) begin
      repeats = (bytes_of[i] + hosts_of[i].size() * MAX_LENGTH - 1) / (hosts_of[i].size() * MAX_LENGTH);
      repeats = (repeats < 2) ? 2 : repeats;
      count[i] = carried[i] ? repeats * hosts_of[i].size() : 0;
      rounds = (count[i] > rounds) ? count[i] : rounds;
    end

    // Round robin over the prefixes, with an idle cycle in every eight
    e = FIRST_WINDOW + (window - 1) * WINDOW + TRAFFIC_OFFSET;
    for (int n = 0; n < rounds; n++) begin
      for (int i = 0; i < PREFIXES; i++) begin
        if (n >= count[i]) begin
          continue;
        end
        length = bytes_of[i] / count[i] + ((n < bytes_of[i] % count[i]) ? 1 : 0);
        data = '0;
        data[31:0] = hosts_of[i][n % hosts_of[i].size()];
        data[63:32] = 32'hC612_0000 | n;
        data[79:64] = length[15:0];
        data[127:88] = {window[15:0], i[7:0], n[15:0]};
        if (e % 8 == 7) begin
          e++;
        end
        traffic[e] = data;
        e++;
      end
    end
    if (e >= window_end(window) - 64) begin
      fail($sformatf("bench: traffic of window %0d runs to edge %0d", window, e));
    end
  endfunction

  // Command groups: 0 holds the clears after the reset, g the commands of window g
  cbd_match_table table_model;
  bit [63:0]      group_commands [$];
  longint         group_first = 0;
  int             next_group = 0;
  longint         commands_accepted = 0;
  longint         installs_seen = 0;

  function automatic string group_name(int g);
    if (g == 0) begin
      return "clears after the core reset";
    end
    return (g == 1) ? "window 1, the first sweep" :
                      $sformatf("window %0d, host threshold %0d, excess threshold %0d", g, threshold_of(g),
                                excess_threshold_of(g));
  endfunction

  function automatic longint group_deadline(int g);
    return (g == 0) ? window_end(1) : window_end(g) + CLOSE_LIMIT;
  endfunction

  function automatic string zero_counts_text(ref int order [$]);
    string text;
    text = "";
    foreach (order[k]) begin
      text = {text, $sformatf(" %0d", zero_count(order[k]))};
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic bit listed(ref int order [$], input int i);
    foreach (order[k]) begin
      if (order[k] == i) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int prefix_index(bit [31:0] prefix);
    for (int i = 0; i < PREFIXES; i++) begin
      if (prefix_of[i] == prefix) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The commands of a group that fails its check, then the verdict
  function automatic void group_fail(string text);
    foreach (group_commands[s]) begin
      if (group_commands[s][63]) begin
        $display("  %s", command_text(group_commands[s]));
      end
    end
    fail(text);
  endfunction

  // Install of a bucket that saw no descriptor in the window: key 0 at the
  // counted prefix length, excess 0
  function automatic bit empty_install(bit [63:0] c);
    return c[63] && c[50:19] == 32'h0 && c[56:51] == PREFIX_LENGTH && c[16:0] == 17'h0;
  endfunction

  function automatic void check_group(int g, longint last);
    string             where;
    int                order [$];
    int                seen [PREFIXES][PLACEMENTS];
    bit [PREFIXES-1:0] carried;
    bit [63:0]         c;
    int                i;
    int                installs;
    int                empties;
    int                threshold;
    where = group_name(g);
    threshold = threshold_of(g);
    expected_order(g, order);
    carried = carried_in(g);

    // Timing against the window end
    if (g > 0 && group_first <= window_end(g)) begin
      group_fail($sformatf("%s: first command at edge %0d, before the window ended at edge %0d", where, group_first,
                           window_end(g)));
    end
    if (last > group_deadline(g)) begin
      group_fail($sformatf("%s: last command at edge %0d, after edge %0d", where, last, group_deadline(g)));
    end

    // Slots in order, installs ahead of clears, clears with zero fields
    for (int p = 0; p < PREFIXES; p++) begin
      for (int q = 0; q < PLACEMENTS; q++) begin
        seen[p][q] = 0;
      end
    end
    installs = 0;
    empties = 0;
    foreach (group_commands[s]) begin
      c = group_commands[s];
      if (c[62:57] != s) begin
        group_fail($sformatf("%s: command %0d is %s", where, s, command_text(c)));
        return;
      end
      if (!c[63]) begin
        if (c != clear_command(s)) begin
          group_fail($sformatf("%s: %s", where, command_text(c)));
          return;
        end
        continue;
      end
      if (installs != s) begin
        group_fail($sformatf("%s: install after a clear, %s", where, command_text(c)));
        return;
      end
      installs++;
      if (g > 1 && empty_install(c)) begin
        if (!empties_pass(g)) begin
          group_fail($sformatf("%s: a bucket without traffic in this window is installed, %s", where,
                               command_text(c)));
          return;
        end
        empties++;
        continue;
      end
      i = prefix_index(c[50:19]);
      if (i < 0 || c[56:51] != PREFIX_LENGTH) begin
        group_fail($sformatf("%s: install of a prefix that was never sent, %s", where, command_text(c)));
        return;
      end
      seen[i][c[18:17]]++;
    end

    // Installed set against the host test
    for (int p = 0; p < PREFIXES; p++) begin
      for (int q = 0; q < PLACEMENTS; q++) begin
        if (seen[p][q] > 1) begin
          group_fail($sformatf("%s: %s installed %0d times in placement %0d", where, prefix_text(p), seen[p][q], q));
          return;
        end
        if (seen[p][q] == 0 && listed(order, p)) begin
          group_fail($sformatf("%s: %s passes but is not installed in placement %0d", where, prefix_text(p), q));
          return;
        end
        if (seen[p][q] == 1 && !listed(order, p)) begin
          if (!carried[p]) begin
            group_fail($sformatf("%s: %s was not sent in this window but is installed in placement %0d", where,
                                 prefix_text(p), q));
          end else if (!passes(p, threshold)) begin
            group_fail($sformatf("%s: %s fails but is installed in placement %0d", where, prefix_text(p), q));
          end else begin
            group_fail($sformatf("%s: %s has too small an excess for the full list but is installed in placement %0d",
                                 where, prefix_text(p), q));
          end
          return;
        end
      end
    end

    // Buckets without traffic fill the list when both thresholds are 0
    if (empties_pass(g) && installs != LIST_DEPTH) begin
      group_fail($sformatf("%s: %0d installs, but every bucket without traffic is a candidate", where, installs));
      return;
    end

    // Descending excess, four placements of one prefix in a row, then the
    // buckets without traffic at excess 0
    for (int s = 0; s < installs; s++) begin
      c = group_commands[s];
      if (s >= order.size() * PLACEMENTS) begin
        if (!empty_install(c)) begin
          group_fail($sformatf("%s: slot %0d holds %s, expected a bucket without traffic", where, s,
                               command_text(c)));
          return;
        end
        continue;
      end
      if (empty_install(c)) begin
        group_fail($sformatf("%s: slot %0d holds a bucket without traffic, expected %s by descending excess", where,
                             s, prefix_text(order[s / PLACEMENTS])));
        return;
      end
      i = prefix_index(c[50:19]);
      if (i != order[s / PLACEMENTS]) begin
        group_fail($sformatf("%s: slot %0d holds %s, expected %s by descending excess", where, s, prefix_text(i),
                             prefix_text(order[s / PLACEMENTS])));
        return;
      end
      if (c[16:0] != excess_rank[i] + 1) begin
        group_fail($sformatf("%s: excess[31:15] of %s is %0d, expected %0d", where, prefix_text(i), c[16:0],
                             excess_rank[i] + 1));
      end
    end
    installs_seen += installs;
    if (finished) begin
      return;
    end
    if (empties > 0) begin
      $display("%s: %0d installs, zero counts%s, then %0d buckets without traffic", where, installs,
               zero_counts_text(order), empties);
    end else begin
      $display("%s: %0d installs, zero counts%s", where, installs, zero_counts_text(order));
    end
  endfunction

  // Through path, indexed by the absolute edge
  bit         history_valid [8];
  bit [127:0] history_data [8];
  bit         history_hit [8];
  int         history_slot [8];
  longint     descriptors_out = 0;
  longint     tags_hit = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      history_valid[k] = 1'b0;
      history_data[k] = '0;
      history_hit[k] = 1'b0;
      history_slot[k] = 0;
    end
  end

  // Core side: outputs as they stand at the coming edge, then the inputs for it
  bit release_request = 1'b0;

  always @(negedge core_clk) begin
    longint     e;
    int         now;
    int         compared;
    int         leaving;
    bit         hit;
    int         slot;
    bit         send;
    bit [127:0] data;
    core_edge++;
    if (release_request && release_edge < 0) begin
      release_edge = core_edge;
    end
    e = edge_now();
    now = int'(core_edge % 8);
    compared = int'((core_edge - 3) % 8);
    leaving = int'((core_edge - 5) % 8);

    if (e >= 0 && !finished) begin
      // Tag of the descriptor compared in this cycle
      if (history_valid[compared]) begin
        table_model.lookup(history_data[compared][31:0], hit, slot);
        history_hit[compared] = hit;
        history_slot[compared] = slot;
      end

      // Five-cycle through path
      if (desc_out_valid != history_valid[leaving]) begin
        fail($sformatf("desc_out_valid is %0d, desc_in_valid was %0d five cycles earlier", desc_out_valid,
                       history_valid[leaving]));
      end else if (desc_out_valid) begin
        descriptors_out++;
        if (desc_out_data != history_data[leaving]) begin
          fail($sformatf("desc_out_data %h, expected %h", desc_out_data, history_data[leaving]));
        end
        if (desc_out_hit != history_hit[leaving] ||
            desc_out_policer != (history_hit[leaving] ? history_slot[leaving] : 0)) begin
          fail($sformatf("tag of %s: hit %0d slot %0d, expected hit %0d slot %0d",
                         address_text(history_data[leaving][31:0]), desc_out_hit, desc_out_policer,
                         history_hit[leaving], history_slot[leaving]));
        end
        tags_hit += desc_out_hit;
      end

      // Commands, accepted with cmd_ready high throughout
      if (cmd_valid && cmd_ready) begin
        commands_accepted++;
        if (next_group > last_window) begin
          fail($sformatf("command after the last window: %s", command_text(cmd_data)));
        end
        table_model.apply(cmd_data);
        if (group_commands.size() == 0) begin
          group_first = e;
        end
        group_commands.push_back(cmd_data);
        if (group_commands.size() == LIST_DEPTH) begin
          check_group(next_group, e);
          group_commands.delete();
          next_group++;
        end
      end
      if (next_group <= last_window && e > group_deadline(next_group)) begin
        fail($sformatf("%s: %0d of %0d commands by edge %0d", group_name(next_group), group_commands.size(),
                       LIST_DEPTH, group_deadline(next_group)));
      end
    end

    // Inputs for the coming edge. An idle cycle holds the last descriptor's
    // data, so a counter that took idle cycles would add its bytes again.
    send = (e >= 0) && traffic.exists(e);
    data = desc_in_data;
    if (send) begin
      data = traffic[e];
      traffic.delete(e);
      descriptors_sent++;
    end
    history_valid[now] = send;
    history_data[now] = data;
    history_hit[now] = 1'b0;
    history_slot[now] = 0;
    desc_in_valid <= send;
    desc_in_data <= data;
    rst_n <= (release_edge >= 0);

    if (core_edge > watchdog_edges && watchdog_edges > 0) begin
      fail($sformatf("watchdog: %0d core cycles, %0d groups of commands checked", core_edge, next_group));
    end
  end

  // Ring host
  cbd_register_model registers;
  bit                ring_listening = 1'b0;
  bit                ring_watch = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_watch && !ring_listening && ring_out_valid) begin
      fail($sformatf("ring byte %h with no request outstanding", ring_out_data));
    end
  end

  task automatic ring_write(bit [6:0] address, bit [31:0] data);
    bit [7:0]  request [7];
    bit [7:0]  response [$];
    bit [31:0] stored;
    int        waited;
    void'(registers.write(address, data));
    stored = registers.read_configuration(address);
    request = '{8'h00, {1'b1, address}, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    ring_listening = 1'b1;
    for (int k = 0; k < 7; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;

    // Response
    waited = 0;
    response.delete();
    while (!finished) begin
      @(negedge ring_clk);
      if (ring_out_valid && response.size() < 8) begin
        response.push_back(ring_out_data);
      end else if (response.size() > 0) begin
        break;
      end else if (++waited > RESPONSE_LIMIT + 2) begin
        fail($sformatf("no ring response to the write of register %h", address));
      end
    end
    ring_listening = 1'b0;
    if (finished) begin
      return;
    end
    if (response.size() != 7 || response[0] != 8'h80 || response[1] != request[1]) begin
      fail($sformatf("ring response of %0d bytes starting %h %h to the write of register %h", response.size(),
                     response[0], response[1], address));
    end
    if ({response[5], response[4], response[3], response[2]} != stored || response[6] != 8'h00) begin
      fail($sformatf("write of register %h answered %h with status %h, expected %h with status 00", address,
                     {response[5], response[4], response[3], response[2]}, response[6], stored));
    end
  endtask

  task automatic wait_edge(longint target);
    while (edge_now() < target && !finished) begin
      @(negedge core_clk);
    end
  endtask

  // Sequence
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "small_range";
    end
    table_model = new(LIST_DEPTH);
    registers = new();

    // Stimulus plan
    choose_prefixes();
    for (int i = 0; i < PREFIXES; i++) begin
      choose_hosts(i);
      choose_bytes(i);
    end
    choose_thresholds();
    for (int w = 2; w <= last_window; w++) begin
      plan_window(w);
    end
    watchdog_edges = 20000 + window_end(last_window) + CLOSE_LIMIT;
    $display("test %s: windows 2 to %0d, the last two at an excess threshold of 0", test_name, last_window);
    if (test_name != "small_range") begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Ring out of reset, configuration written while the core is held
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    ring_watch = 1'b1;
    ring_write(ADDR_WINDOW_LENGTH, WINDOW);
    ring_write(ADDR_PREFIX_LENGTH, PREFIX_LENGTHS);
    ring_write(ADDR_EXCESS_THRESHOLD, excess_threshold_of(2));
    ring_write(ADDR_EWMA_SHIFT, EWMA_SHIFT);
    ring_write(ADDR_HOST_THRESHOLD, threshold_of(2));
    repeat (4) @(negedge ring_clk);
    release_request = 1'b1;

    // Next window's threshold, written early in each window
    for (int w = 2; w < last_window; w++) begin
      wait_edge(FIRST_WINDOW + (w - 1) * WINDOW + WRITE_OFFSET);
      ring_write(ADDR_HOST_THRESHOLD, threshold_of(w + 1));
      if (excess_threshold_of(w + 1) != excess_threshold_of(w)) begin
        ring_write(ADDR_EXCESS_THRESHOLD, excess_threshold_of(w + 1));
      end
      if (edge_now() > window_end(w) - 1000) begin
        fail($sformatf("bench: threshold write of window %0d ended at edge %0d", w + 1, edge_now()));
      end
    end

    // Last group, then a quiet stretch
    wait_edge(group_deadline(last_window));
    wait_edge(edge_now() + 200);
    if (next_group != last_window + 1 || descriptors_out != descriptors_sent || traffic.size() != 0) begin
      fail($sformatf("%0d groups of commands, %0d of %0d descriptors out", next_group, descriptors_out,
                     descriptors_sent));
    end
    if (!finished) begin
      $display("summary: %0d descriptors, %0d tagged, %0d commands, %0d installs", descriptors_out, tags_hit,
               commands_accepted, installs_seen);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
