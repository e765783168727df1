// Runs of cbd_tb, selected by +test=NAME

  localparam longint GROUP_WAIT = 12000;

  // Traffic shapes

  function automatic bit [31:0] attack_base(int i);
    return {8'(20 + i), 8'(i * 37 + 5), 8'(i * 11 + 3), 8'h00};
  endfunction

  function automatic void add_attacks(int first, int count, int unsigned weight, int unsigned length_min,
                                      int unsigned length_max);
    for (int i = first; i < first + count; i++) begin
      sources.push_back(make_source(attack_base(i), 8, length_min, length_max, weight));
    end
  endfunction

  function automatic void use_background(int unsigned weight);
    sources.delete();
    sources.push_back(make_source(32'h0, 32, 64, 1500, weight));
  endfunction

  function automatic bit [31:0] host_inside(bit [31:0] prefix, int unsigned length);
    return prefix | (32'h0000_0107 & ~prefix_mask(length));
  endfunction

  // A burst of descriptors to distinct hosts of one prefix
  function automatic void schedule_burst(longint first, int count, int spacing, bit [31:0] base, int host_bits,
                                         bit [15:0] length);
    bit [31:0] host;
    for (int i = 0; i < count; i++) begin
      host = (i * 53 + 7) & ((32'h1 << host_bits) - 1);
      schedule_at(first + i * spacing, base | host, length);
    end
  endfunction

  task automatic print_close_figure();
    $display("FIGURE window_close_cycles %0d", close_worst);
  endtask

  function automatic int kept_of(int g);
    return group_expectation.exists(g) ? group_expectation[g].kept : -1;
  endfunction

  function automatic int candidates_of(int g);
    return group_expectation.exists(g) ? group_expectation[g].candidates : -1;
  endfunction

  function automatic void expect_kept(int g, int kept);
    if (kept_of(g) != kept) begin
      fail($sformatf("bench: scenario of window %0d gives %0d kept candidates, built for %0d", g, kept_of(g), kept));
    end
  endfunction

  function automatic void expect_kept_at_least(int g, int kept);
    if (kept_of(g) < kept) begin
      fail($sformatf("bench: scenario of window %0d gives %0d kept candidates, built for %0d or more", g,
                     kept_of(g), kept));
    end
  endfunction

  function automatic void expect_installed(bit [31:0] prefix, int unsigned length, string what);
    if (!table_model.holds(prefix, length)) begin
      fail($sformatf("%s: %s/%0d is not installed", what, address_text(prefix), length));
    end
  endfunction

  // workload: sustained traffic, random gaps and stalls, figures

  task automatic test_workload();
    cbd_config_t c;
    longint      start;
    watchdog_edges = 40000;
    c = make_config(WINDOW, 32'h1014_1618, 32'h5AA5_C33C, 150000, 6, 3);
    bring_up(c);

    use_background(40);
    set_traffic(1'b1, 80);
    ready_mode = READY_HIGH;

    at_window(2, 1);
    use_background(40);
    add_attacks(0, 30, 2, 1000, 9000);
    set_traffic(1'b1, 70);
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    // Full rate over a whole window
    at_window(3, 1);
    start = window_start(3);
    use_background(40);
    add_attacks(0, 6, 2, 1000, 9000);
    set_traffic(1'b1, 100);
    ready_mode = READY_HIGH;
    rate_from = start + 100;
    rate_to = start + WINDOW - 100;

    at_window(4, 1);
    use_background(40);
    add_attacks(0, 30, 2, 1000, 9000);
    set_traffic(1'b1, 90);
    ready_mode = READY_RANDOM;
    ready_percent = 50;

    at_window(5, 1);
    use_background(40);
    add_attacks(10, 25, 2, 1000, 9000);
    set_traffic(1'b1, 100);
    ready_mode = READY_HIGH;

    at_window(6, 1);
    use_background(40);
    set_traffic(1'b1, 60);

    wait_group(6, GROUP_WAIT);
    for (int g = 2; g <= 5; g++) begin
      expect_kept_at_least(g, 8);
    end
    if (kept_of(2) != LIST_DEPTH || kept_of(3) >= LIST_DEPTH) begin
      fail("bench: workload did not give both a full and a partial list");
    end
    if (rate_in != rate_to - rate_from) begin
      fail($sformatf("bench: full-rate stretch had %0d descriptors in %0d cycles", rate_in, rate_to - rate_from));
    end
    if (latency_min != latency_max) begin
      fail($sformatf("descriptor latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
    if (commands_per_group_min != commands_per_group_max) begin
      fail("commands per window vary");
    end
    if (close_windows < 2) begin
      fail("bench: fewer than two windows closed with cmd_ready high");
    end
    if (tags_seen < 1000) begin
      fail($sformatf("bench: only %0d tagged descriptors", tags_seen));
    end
    $display("FIGURE desc_per_cycle %0.3f", real'(rate_out) / real'(rate_to - rate_from));
    $display("FIGURE desc_latency_cycles %0d", latency_max);
    print_close_figure();
    $display("FIGURE list_depth %0d", commands_per_group_max);
  endtask

  // worst_case: every bucket a candidate, command link ready. Then a core reset in a
  // sweep full of candidates, windows whose host threshold sits exactly on the limit
  // of one prefix after another, windows of chosen host registers, and the backlog
  // windows from a last core reset.

  localparam int HOST_PREFIXES = 8;

  bit [31:0] host_base [HOST_PREFIXES];

  function automatic int host_count(int i);
    int counts [HOST_PREFIXES] = '{2, 7, 16, 30, 45, 70, 120, 256};
    return counts[i];
  endfunction

  function automatic bit [31:0] host_destination(int i, int k);
    return host_base[i] | (((k % host_count(i)) * 53 + 7) & 32'hFF);
  endfunction

  // Harmonic sum and zero count of the first n hosts of a prefix
  function automatic void host_set(bit [31:0] base, int n, output bit [20:0] sum, output bit [4:0] zeros);
    int unsigned registers [16];
    bit [31:0]   hash;
    int unsigned total;
    for (int r = 0; r < 16; r++) begin
      registers[r] = 0;
    end
    for (int k = 0; k < n; k++) begin
      hash = host_hash(base | ((k * 53 + 7) & 32'hFF));
      if (host_rank(hash) > registers[host_index(hash)]) begin
        registers[host_index(hash)] = host_rank(hash);
      end
    end
    total = 0;
    zeros = 0;
    for (int r = 0; r < 16; r++) begin
      total += 1 << (16 - registers[r]);
      if (registers[r] == 0) begin
        zeros++;
      end
    end
    sum = total[20:0];
  endfunction

  function automatic bit bucket_taken(bit [31:0] base, int count);
    int unsigned lengths [4] = '{24, 22, 20, 16};
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (bucket_of(base, lengths[p], config_seed(default_config(), p)) ==
            bucket_of(host_base[i], lengths[p], config_seed(default_config(), p))) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Prefixes whose threshold products land as close as can be found below the estimate
  // numerator, so that a slip in the host arithmetic turns a pass into a fail
  function automatic void choose_host_prefixes();
    bit [31:0]       base;
    bit [20:0]       sum;
    bit [4:0]        zeros;
    longint unsigned margin;
    longint unsigned best;
    for (int i = 0; i < HOST_PREFIXES; i++) begin
      best = 64'hFFFF_FFFF_FFFF_FFFF;
      host_base[i] = 0;
      for (int j = 0; j < 256; j++) begin
        base = {8'(33 + 29 * i), 8'(j), 8'(7 * j + i), 8'h00};
        if (bucket_taken(base, i)) begin
          continue;
        end
        host_set(base, host_count(i), sum, zeros);
        if (small_range_applies(sum, zeros)) begin
          margin = 64'hFFFF_FFFF;
        end else begin
          margin = ESTIMATE_NUMERATOR - longint'(host_threshold_limit(sum, zeros)) * sum;
        end
        if (host_base[i] == 0 || margin < best) begin
          best = margin;
          host_base[i] = base;
        end
      end
    end
  endfunction

  function automatic int host_descriptors(int i);
    return (host_count(i) > 40) ? host_count(i) : 40;
  endfunction

  function automatic void schedule_host_sweep(longint start);
    for (int i = 0; i < HOST_PREFIXES; i++) begin
      for (int k = 0; k < host_descriptors(i); k++) begin
        schedule_at(start + 8 * k + i, host_destination(i, k), 16'(20000 + 1000 * i));
      end
    end
  endfunction

  // Register patterns: /16 prefixes with one chosen host per host register, so that the
  // harmonic sum is exact. All four placements count at /16, so every lane sees the same
  // sums. Each window's threshold puts its products a few units either side of the
  // estimate numerator, or right at a width of the multiplier.

  localparam int PATTERNS = 8;
  localparam int PATTERN_WINDOWS = 4;
  localparam int PATTERN_FIRST_WINDOW = HOST_PREFIXES + 3;

  typedef struct {
    int        window;
    bit [20:0] harmonic_sum;
    int        fixed_first;
    int        fixed_count;
    int        fixed_value;
  } pattern_t;

  pattern_t  patterns [PATTERNS];
  bit [31:0] pattern_base [PATTERNS];
  bit [31:0] pattern_hosts [PATTERNS][$];

  bit [31:0] low_hash [65536];
  bit        low_hash_filled = 1'b0;
  bit [15:0] scan_host [16][16];
  bit        scan_found [16][16];

  function automatic int pattern_threshold(int k);
    int thresholds [PATTERN_WINDOWS] = '{222, 1024, 32, 4923};
    return thresholds[k];
  endfunction

  function automatic int pattern_kept(int k);
    int kept [PATTERN_WINDOWS] = '{8, 0, 0, 4};
    return kept[k];
  endfunction

  function automatic pattern_t make_pattern(int window, bit [20:0] harmonic_sum, int fixed_first, int fixed_count,
                                            int fixed_value);
    pattern_t pattern;
    pattern.window = window;
    pattern.harmonic_sum = harmonic_sum;
    pattern.fixed_first = fixed_first;
    pattern.fixed_count = fixed_count;
    pattern.fixed_value = fixed_value;
    return pattern;
  endfunction

  function automatic void define_patterns();
    // Threshold 222: products 10,911,744 and 11,290,920, the second 146 below the numerator
    patterns[0] = make_pattern(0, 49152, 0, 0, 0);
    patterns[1] = make_pattern(0, 50860, 0, 0, 0);

    // Threshold 1024: the products fail by 112,198, 1,291,846 and 1,606
    patterns[2] = make_pattern(1, 11136, 0, 0, 0);
    patterns[3] = make_pattern(1, 12288, 10, 2, 4);
    patterns[4] = make_pattern(1, 11028, 10, 1, 10);

    // Threshold 32: every register at 1, so the product is exactly 2^24
    patterns[5] = make_pattern(2, 524288, 0, 0, 0);

    // Threshold 4923, with bit 12 set: products 10,712,448 and 11,293,362, the second 2,296 above
    patterns[6] = make_pattern(3, 2176, 0, 0, 0);
    patterns[7] = make_pattern(3, 2294, 0, 0, 0);
  endfunction

  // First host of each index and rank in a /16. CRC-32 with no final XOR is affine, so
  // the hash of base | low is hash(base) ^ hash(low) ^ hash(0).
  function automatic void scan_prefix(bit [31:0] base);
    bit [31:0]   offset;
    bit [31:0]   hash;
    int unsigned index;
    int unsigned rank;
    if (!low_hash_filled) begin
      for (int low = 0; low < 65536; low++) begin
        low_hash[low] = host_hash(32'(low));
      end
      low_hash_filled = 1'b1;
    end
    for (int r = 0; r < 16; r++) begin
      for (int v = 0; v < 16; v++) begin
        scan_found[r][v] = 1'b0;
      end
    end
    offset = host_hash(base) ^ low_hash[0];
    for (int low = 1; low < 65536; low++) begin
      hash = offset ^ low_hash[low];
      index = host_index(hash);
      rank = host_rank(hash);
      if (!scan_found[index][rank]) begin
        scan_found[index][rank] = 1'b1;
        scan_host[index][rank] = low[15:0];
      end
    end
  endfunction

  // Hosts of pattern i under base, or 0 when the /16 lacks a rank that it needs
  function automatic bit place_pattern(int i, bit [31:0] base);
    int unsigned remaining;
    int unsigned terms [$];
    int unsigned largest;
    int          value [16];
    int          free_count;
    int          rank;
    int          index;
    scan_prefix(base);
    for (int r = 0; r < 16; r++) begin
      value[r] = -1;
    end
    remaining = patterns[i].harmonic_sum;
    for (int k = 0; k < patterns[i].fixed_count; k++) begin
      value[patterns[i].fixed_first + k] = patterns[i].fixed_value;
      remaining -= 1 << (16 - patterns[i].fixed_value);
    end
    free_count = 16 - patterns[i].fixed_count;

    // Fewest powers of two, then split the largest until each free register has one
    while (remaining >= 65536) begin
      terms.push_back(65536);
      remaining -= 65536;
    end
    for (int b = 15; b >= 1; b--) begin
      if (remaining[b]) begin
        terms.push_back(1 << b);
      end
    end
    if (remaining[0] || terms.size() > free_count) begin
      return 1'b0;
    end
    while (terms.size() < free_count) begin
      terms.rsort();
      largest = terms.pop_front();
      if (largest <= 2) begin
        return 1'b0;
      end
      terms.push_back(largest / 2);
      terms.push_back(largest / 2);
    end

    // Rarest rank first
    terms.sort();
    foreach (terms[t]) begin
      rank = 16 - $clog2(terms[t]);
      index = -1;
      for (int r = 0; r < 16 && index < 0; r++) begin
        if (value[r] < 0 && (rank == 0 || scan_found[r][rank])) begin
          index = r;
        end
      end
      if (index < 0) begin
        return 1'b0;
      end
      value[index] = rank;
    end

    pattern_hosts[i].delete();
    for (int r = 0; r < 16; r++) begin
      if (value[r] > 0) begin
        if (!scan_found[r][value[r]]) begin
          return 1'b0;
        end
        pattern_hosts[i].push_back(base | scan_host[r][value[r]]);
      end
    end
    return 1'b1;
  endfunction

  // Harmonic sum of a pattern's hosts, computed afresh
  function automatic int unsigned pattern_sum(int i);
    int unsigned registers [16];
    int unsigned total;
    bit [31:0]   hash;
    for (int r = 0; r < 16; r++) begin
      registers[r] = 0;
    end
    foreach (pattern_hosts[i][n]) begin
      hash = host_hash(pattern_hosts[i][n]);
      if (host_rank(hash) > registers[host_index(hash)]) begin
        registers[host_index(hash)] = host_rank(hash);
      end
    end
    for (int k = 0; k < patterns[i].fixed_count; k++) begin
      if (registers[patterns[i].fixed_first + k] != patterns[i].fixed_value) begin
        return 0;
      end
    end
    total = 0;
    for (int r = 0; r < 16; r++) begin
      total += 1 << (16 - registers[r]);
    end
    return total;
  endfunction

  // Each pattern gets a bucket of its own with an empty baseline in every lane
  function automatic void choose_patterns();
    bit          used [4][256];
    bit [31:0]   base;
    bit          free;
    int unsigned b;
    define_patterns();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 256; k++) begin
        used[p][k] = 1'b0;
      end
    end
    for (int i = 0; i < PATTERNS; i++) begin
      pattern_base[i] = 0;
      for (int j = 0; j < 256 && pattern_base[i] == 0; j++) begin
        base = {8'(97 + 13 * i), 8'(j), 16'h0};
        free = 1'b1;
        for (int p = 0; p < 4; p++) begin
          b = model.counter[p].active_bucket(base);
          if (used[p][b] || model.rank.baseline[p][b] != 0) begin
            free = 1'b0;
          end
        end
        if (free && place_pattern(i, base)) begin
          pattern_base[i] = base;
          for (int p = 0; p < 4; p++) begin
            used[p][model.counter[p].active_bucket(base)] = 1'b1;
          end
        end
      end
      if (pattern_base[i] == 0) begin
        fail($sformatf("bench: no /16 prefix holds register pattern %0d", i));
      end else if (pattern_sum(i) != patterns[i].harmonic_sum) begin
        fail($sformatf("bench: register pattern %0d sums to %0d", i, pattern_sum(i)));
      end else begin
        note($sformatf("register pattern %0d: %s/16, %0d hosts, harmonic sum %0d", i, address_text(pattern_base[i]),
                       pattern_hosts[i].size(), patterns[i].harmonic_sum));
      end
    end
  endfunction

  task automatic run_patterns();
    int     w;
    longint start;
    for (int k = 0; k < PATTERN_WINDOWS; k++) begin
      w = PATTERN_FIRST_WINDOW + k;
      at_window(w, 1);
      if (k == 0) begin
        if (config_of[w].prefix_length != 32'h1010_1010 || config_of[w].host_threshold != pattern_threshold(0)) begin
          fail("bench: the pattern windows do not count at /16");
        end
        choose_patterns();
      end
      start = window_start(w) + 200;
      for (int i = 0; i < PATTERNS; i++) begin
        if (patterns[i].window == k) begin
          foreach (pattern_hosts[i][n]) begin
            schedule_at(start + 2 * n, pattern_hosts[i][n], 16'd20000);
          end
          start += 40;
        end
      end
      if (k + 1 < PATTERN_WINDOWS) begin
        at_window(w, 1500);
        ring_write(ADDR_HOST_THRESHOLD, pattern_threshold(k + 1));
      end
    end
    wait_group(PATTERN_FIRST_WINDOW + PATTERN_WINDOWS - 1, GROUP_WAIT);
    for (int k = 0; k < PATTERN_WINDOWS; k++) begin
      expect_kept(PATTERN_FIRST_WINDOW + k, pattern_kept(k));
    end
  endtask

  task automatic test_worst_case();
    cbd_config_t c;
    cbd_model    plan;
    cbd_sweep_t  record;
    int unsigned limit [HOST_PREFIXES];
    watchdog_edges = 100000;
    c = make_config(WINDOW, RESET_PREFIX_LENGTH, RESET_HASH_SEED, 0, 0, 4);
    bring_up(c);
    sources.delete();
    sources.push_back(make_source(32'h0A00_0000, 24, 64, 9000, 10));
    add_attacks(0, 12, 1, 2000, 12000);
    set_traffic(1'b1, 70);
    ready_mode = READY_HIGH;

    wait_group(3, GROUP_WAIT);
    wait_window_open(5);
    for (int g = 2; g <= 4; g++) begin
      if (candidates_of(g) != 1024) begin
        fail($sformatf("bench: window %0d has %0d candidates, not 1024", g, candidates_of(g)));
      end
    end
    if (close_windows < 2) begin
      fail("bench: fewer than two windows measured");
    end
    print_close_figure();
    if (close_worst > CLOSE_LIMIT) begin
      fail($sformatf("worst window closed in %0d cycles, above %0d", close_worst, CLOSE_LIMIT));
    end

    // Host limit of every prefix from one window of its traffic
    choose_host_prefixes();
    plan = new(LIST_DEPTH, revision);
    plan.transfer(c);
    plan.load_after_reset();
    for (int i = 0; i < HOST_PREFIXES; i++) begin
      for (int k = 0; k < host_descriptors(i); k++) begin
        plan.count(host_destination(i, k), 16'd100, 8'h00);
      end
    end
    for (int i = 0; i < HOST_PREFIXES; i++) begin
      for (int p = 0; p < 4; p++) begin
        record = plan.active_record(p, host_base[i]);
        if (p == 0) begin
          limit[i] = host_threshold_limit(record.harmonic_sum, record.zero_count);
        end else if (host_threshold_limit(record.harmonic_sum, record.zero_count) != limit[i]) begin
          fail("bench: placements of a host-sweep prefix disagree");
        end
      end
      record = plan.active_record(0, host_base[i]);
      note($sformatf("host-sweep prefix %s: %0d hosts, limit %0d, margin %0d", address_text(host_base[i]),
                     host_count(i), limit[i], ESTIMATE_NUMERATOR - longint'(limit[i]) * record.harmonic_sum));
    end

    // Reset while window 4 is swept with 1,024 candidates
    set_traffic(1'b0, 0);
    at_window(5, 300);
    note("core reset in a sweep full of candidates");
    core_reset_pulse(10);
    at_window(1, 1000);
    ring_write(ADDR_HOST_THRESHOLD, limit[0]);
    for (int w = 2; w <= HOST_PREFIXES + 2; w++) begin
      at_window(w, 1);
      schedule_host_sweep(window_start(w) + 200);
      if (w <= HOST_PREFIXES) begin
        at_window(w, 1500);
        ring_write(ADDR_HOST_THRESHOLD, limit[w - 1]);
      end else if (w == HOST_PREFIXES + 1) begin
        at_window(w, 1500);
        ring_write(ADDR_HOST_THRESHOLD, limit[HOST_PREFIXES - 1] + 1);
      end else begin
        at_window(w, 1500);
        ring_write(ADDR_PREFIX_LENGTH, 32'h1010_1010);
        ring_write(ADDR_EXCESS_THRESHOLD, 1000);
        ring_write(ADDR_HOST_THRESHOLD, pattern_threshold(0));
      end
    end
    run_patterns();
    expect_kept_at_least(2, 4);
    expect_kept(HOST_PREFIXES + 2, 0);

    // Every lane held back again, from a core reset into the backlog configuration
    watchdog_edges = edge_now + 32000;
    set_traffic(1'b0, 0);
    at_window(open_window + 1, 1000);
    program_config(backlog_config());
    core_reset_pulse(10);
    backlog_windows();
  endtask

  // attack: one bucket, idle gaps, exact thresholds, a window long enough to saturate,
  // then the ACL-drop windows

  localparam bit [31:0] ATTACK_PREFIX = 32'h0A14_1E00;
  localparam int        LONG_WINDOW = 70000;
  localparam int        SATURATING = 65600;
  localparam int        LARGE_WINDOW = 20000;
  localparam int        LARGE = 18000;

  function automatic int attack_count(int w);
    if (w == 8) begin
      return SATURATING;
    end
    if (w == 9) begin
      return LARGE;
    end
    return (w == 1) ? 24 : 40 + 2 * w;
  endfunction

  function automatic bit [31:0] attack_destination(int w, int k);
    if (w >= 8) begin
      return ATTACK_PREFIX | (k & 32'hFF);
    end
    return ATTACK_PREFIX | (((w * 64 + k) * 37 + 11) & 32'hFF);
  endfunction

  function automatic bit [15:0] attack_length(int w, int k);
    if (w >= 8) begin
      return 16'hFFFF;
    end
    return 16'(40000 + ((w * 64 + k) * 1237) % 20000);
  endfunction

  function automatic int attack_gap(int w, int k);
    int gaps [6] = '{2, 2, 3, 1, 2, 4};
    return (w >= 8) ? 1 : gaps[k % 6];
  endfunction

  // ACL-drop windows. One prefix takes an attack in consecutive cycles with the drop bit
  // alternating, one sends only dropped descriptors to more hosts every window, and one
  // mixes the bit with gaps of one to four. A last window of random traffic drops half.
  // The model predicts either revision, so the same windows run with and without +acl_drop.

  localparam int DROP_PREFIXES = 3;
  localparam int ALTERNATING = 0;
  localparam int DROPPED = 1;
  localparam int MIXED = 2;
  localparam int DROP_WINDOWS = 6;
  localparam int RANDOM_WINDOW = DROP_WINDOWS + 1;

  typedef struct {
    longint    offset;
    bit [31:0] destination;
    bit [15:0] length;
    bit        drop;
  } drop_descriptor_t;

  bit [31:0]        drop_base [DROP_PREFIXES];
  drop_descriptor_t drop_traffic [$];
  bit [31:0]        drop_excess_threshold [RANDOM_WINDOW + 1];
  bit [31:0]        drop_host_threshold [RANDOM_WINDOW + 1];
  int               drop_kept [RANDOM_WINDOW + 1];

  function automatic bit share_bucket(cbd_config_t c, bit [31:0] a, bit [31:0] b);
    int length;
    for (int p = 0; p < 4; p++) begin
      length = config_prefix_length(c, p);
      if (bucket_of(a, length, config_seed(c, p)) == bucket_of(b, length, config_seed(c, p))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Prefixes in buckets of their own in every placement, clear of the attack prefix too
  function automatic void choose_drop_prefixes(cbd_config_t c);
    bit [31:0] base;
    bit        clash;
    for (int i = 0; i < DROP_PREFIXES; i++) begin
      drop_base[i] = 0;
      for (int j = 0; j < 256 && drop_base[i] == 0; j++) begin
        base = {8'd10, 8'(40 + 80 * i + j), 8'(5 * j + 1), 8'h00};
        clash = share_bucket(c, base, ATTACK_PREFIX);
        for (int m = 0; m < i; m++) begin
          if (share_bucket(c, base, drop_base[m])) begin
            clash = 1'b1;
          end
        end
        if (!clash) begin
          drop_base[i] = base;
        end
      end
      if (drop_base[i] == 0) begin
        fail($sformatf("bench: no free buckets for drop prefix %0d", i));
      end
    end
  endfunction

  function automatic void add_drop_descriptor(longint offset, bit [31:0] destination, bit [15:0] length, bit drop);
    drop_descriptor_t d;
    d.offset = offset;
    d.destination = destination;
    d.length = length;
    d.drop = drop;
    drop_traffic.push_back(d);
  endfunction

  // Traffic of drop window w, as offsets from its start
  function automatic void build_drop_window(int w);
    int     gaps [4] = '{2, 3, 1, 4};
    longint t;
    drop_traffic.delete();

    // Alternating attack, absent from the first drop window so that its baseline starts at zero
    if (w >= 2) begin
      t = 600;
      for (int k = 0; k < 60 + 4 * w; k++) begin
        add_drop_descriptor(t, drop_base[ALTERNATING] | (((w * 64 + k) * 37 + 11) & 32'hFF),
                            16'(20000 + ((w * 64 + k) * 1237) % 20000), (k + w) % 2 == 1);
        t += 1;
      end
    end

    // Dropped only, eight more hosts each window
    t = 800;
    for (int k = 0; k < 8 + 8 * w; k++) begin
      add_drop_descriptor(t, drop_base[DROPPED] | ((k * 53 + 7) & 32'hFF), 16'(1500 + 7 * k), 1'b1);
      t += 1 + k % 3;
    end

    // Mixed bits, gaps of one to four cycles
    t = 1000;
    for (int k = 0; k < 40; k++) begin
      add_drop_descriptor(t, drop_base[MIXED] | ((k * 29 + 3 + w) & 32'hFF), 16'(5000 + (k * 811) % 9000),
                          (k * 7 + w) % 5 < 2);
      t += gaps[k % 4];
    end
  endfunction

  // Placements whose candidates of one window include the prefix
  function automatic int placements_flagging(cbd_window_expectation expectation, bit [31:0] prefix);
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      foreach (expectation.lane[p][i]) begin
        if ((prefix & prefix_mask(expectation.lane[p][i].prefix_length)) == expectation.lane[p][i].prefix) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction

  // Thresholds and kept counts of the drop windows from a dry run that continues plan.
  // A plan fresh from reset makes the first drop window a first sweep, with no candidates.
  function automatic void plan_drop_windows(cbd_model plan, bit first_sweep);
    cbd_window_expectation planned;
    bit [31:0]             excess;
    cbd_sweep_t            record;
    int unsigned           limit;
    int                    flagged;
    int                    dropped_flagged;
    int                    mixed_flagged;
    bit                    acl_drop;
    acl_drop = (revision == REVISION_ACL_DROP);
    for (int w = 1; w <= DROP_WINDOWS; w++) begin
      build_drop_window(w);
      foreach (drop_traffic[i]) begin
        plan.count(drop_traffic[i].destination, drop_traffic[i].length, drop_traffic[i].drop ? 8'h80 : 8'h00);
      end
      excess = plan.active_excess(0, drop_base[ALTERNATING]);
      record = plan.active_record(0, drop_base[DROPPED]);
      limit = host_threshold_limit(record.harmonic_sum, record.zero_count);
      for (int p = 1; p < 4; p++) begin
        if (plan.active_excess(p, drop_base[ALTERNATING]) != excess) begin
          fail("bench: placements of the alternating attack see different excess");
        end
        record = plan.active_record(p, drop_base[DROPPED]);
        if (host_threshold_limit(record.harmonic_sum, record.zero_count) != limit) begin
          fail("bench: placements of the dropped prefix see different host registers");
        end
      end
      if (acl_drop && record.byte_count != 0) begin
        fail($sformatf("bench: the dropped prefix counts %0d bytes in drop window %0d", record.byte_count, w));
      end

      // Every prefix with bytes in drop window 1, the exact excess of the attack in drop
      // windows 2 and 3, then the exact host limit of the dropped prefix, whose excess is
      // zero in the ACL-drop revision
      drop_excess_threshold[w] = 0;
      drop_host_threshold[w] = limit;
      if (w == 1) begin
        drop_excess_threshold[w] = 1;
        drop_host_threshold[w] = 0;
      end
      if (w == 2) begin
        drop_excess_threshold[w] = excess;
        drop_host_threshold[w] = 1;
      end
      if (w == 3) begin
        drop_excess_threshold[w] = excess + 1;
        drop_host_threshold[w] = 1;
      end
      if (w == 5) begin
        drop_excess_threshold[w] = 1;
      end
      if (w == 6) begin
        drop_host_threshold[w] = limit + 1;
      end
      plan.working.excess_threshold = drop_excess_threshold[w];
      plan.working.host_threshold = drop_host_threshold[w];
      plan.working.ewma_shift = 4;
      planned = plan.window_end();
      drop_kept[w] = planned.kept;
      dropped_flagged = placements_flagging(planned, drop_base[DROPPED]);
      mixed_flagged = placements_flagging(planned, drop_base[MIXED]);
      flagged = placements_flagging(planned, drop_base[ALTERNATING]);
      note($sformatf("drop window %0d: attack excess %0d, dropped host limit %0d, thresholds %0d and %0d, %0d kept", w,
                     excess, limit, drop_excess_threshold[w], drop_host_threshold[w], drop_kept[w]));
      if (w == 1 && !first_sweep && (mixed_flagged != 4 || dropped_flagged != (acl_drop ? 0 : 4) ||
                                     drop_kept[w] != (acl_drop ? 4 : 8))) begin
        fail($sformatf("bench: dry run of drop window 1 keeps %0d, the dropped prefix in %0d placements",
                       drop_kept[w], dropped_flagged));
      end
      if (w == 2 && (drop_kept[w] != 4 || flagged != 4)) begin
        fail($sformatf("bench: dry run of drop window 2 keeps %0d, the attack in %0d placements", drop_kept[w],
                       flagged));
      end
      if (w == 3 && drop_kept[w] != 0) begin
        fail($sformatf("bench: dry run of drop window 3 keeps %0d", drop_kept[w]));
      end
      if (w == 4 && dropped_flagged != 4) begin
        fail($sformatf("bench: dry run of drop window 4 flags the dropped prefix in %0d placements", dropped_flagged));
      end
      if (w == 5 && dropped_flagged != (acl_drop ? 0 : 4)) begin
        fail($sformatf("bench: dry run of drop window 5 flags the dropped prefix in %0d placements", dropped_flagged));
      end
      if (w == 6 && dropped_flagged != 0) begin
        fail($sformatf("bench: dry run of drop window 6 flags the dropped prefix in %0d placements", dropped_flagged));
      end
    end
    drop_excess_threshold[RANDOM_WINDOW] = 40000;
    drop_host_threshold[RANDOM_WINDOW] = 4;
  endfunction

  // The drop windows, starting at window first, whose thresholds must already be written
  task automatic run_drop_windows(int first);
    int     w;
    longint start;
    for (int i = 0; i < DROP_PREFIXES; i++) begin
      note($sformatf("drop prefix %0d: %s/24", i, address_text(drop_base[i])));
    end
    for (int i = 1; i <= DROP_WINDOWS; i++) begin
      w = first + i - 1;
      at_window(w, 1);
      start = window_start(w);
      build_drop_window(i);
      foreach (drop_traffic[k]) begin
        schedule_at(start + drop_traffic[k].offset, drop_traffic[k].destination, drop_traffic[k].length,
                    drop_traffic[k].drop);
      end
      at_window(w, 1800);
      ring_write(ADDR_EXCESS_THRESHOLD, drop_excess_threshold[i + 1]);
      ring_write(ADDR_HOST_THRESHOLD, drop_host_threshold[i + 1]);
      if (i >= 2) begin
        expect_kept(w - 1, drop_kept[i - 1]);
      end
    end

    // Random traffic with half the descriptors dropped
    w = first + DROP_WINDOWS;
    at_window(w, 1);
    expect_kept(w - 1, drop_kept[DROP_WINDOWS]);
    use_background(30);
    add_attacks(0, 8, 3, 3000, 9000);
    drop_percent = 50;
    set_traffic(1'b1, 70);
    at_window(w + 1, 1);
    set_traffic(1'b0, 0);
    wait_group(w, GROUP_WAIT);
    for (int i = 1; i <= DROP_WINDOWS; i++) begin
      expect_kept(first + i - 1, drop_kept[i]);
    end
    expect_kept_at_least(w, 16);
  endtask

  task automatic test_attack();
    cbd_config_t    c;
    cbd_model       plan;
    cbd_window_expectation planned;
    bit [31:0]      excess_threshold [10];
    bit [31:0]      host_threshold [10];
    int             kept [10];
    bit [31:0]      excess;
    cbd_sweep_t     record;
    int unsigned    limit;
    longint         t;
    watchdog_edges = 165000;
    c = make_config(WINDOW, RESET_PREFIX_LENGTH, RESET_HASH_SEED, 0, 0, 4);
    choose_drop_prefixes(c);

    // Thresholds from a dry run of the planned traffic
    plan = new(LIST_DEPTH, revision);
    plan.transfer(c);
    plan.load_after_reset();
    for (int w = 1; w <= 9; w++) begin
      for (int k = 0; k < attack_count(w); k++) begin
        plan.count(attack_destination(w, k), attack_length(w, k), 8'h00);
      end
      excess = plan.active_excess(0, ATTACK_PREFIX);
      record = plan.active_record(0, ATTACK_PREFIX);
      limit = host_threshold_limit(record.harmonic_sum, record.zero_count);
      for (int p = 1; p < 4; p++) begin
        if (plan.active_excess(p, ATTACK_PREFIX) != excess) begin
          fail("bench: placements of the attack see different excess");
        end
      end
      if (w == 8 && record.byte_count != 32'hFFFF_FFFF) begin
        fail("bench: the long window does not saturate");
      end
      excess_threshold[w] = excess;
      host_threshold[w] = limit;
      if (w == 3 || w == 6 || w == 8) begin
        excess_threshold[w] = excess + 1;
      end
      if (w == 4 || w == 7) begin
        host_threshold[w] = limit + 1;
      end
      kept[w] = (w == 2 || w == 5 || w == 9) ? 4 : 0;
      plan.working.excess_threshold = excess_threshold[w];
      plan.working.host_threshold = host_threshold[w];
      plan.working.ewma_shift = (w == 8) ? 2 : 4;
      planned = plan.window_end();
      if (w > 1 && planned.kept != kept[w]) begin
        fail($sformatf("bench: dry run of window %0d keeps %0d", w, planned.kept));
      end
      note($sformatf("window %0d: excess %0d, host limit %0d, thresholds %0d and %0d", w, excess, limit,
                     excess_threshold[w], host_threshold[w]));
    end
    plan_drop_windows(plan, 1'b0);

    c.excess_threshold = excess_threshold[2];
    c.host_threshold = host_threshold[2];
    bring_up(c);
    sources.delete();
    sources.push_back(make_source(ATTACK_PREFIX, 8, 30000, 65535, 1));
    set_traffic(1'b0, 0);
    ready_mode = READY_HIGH;

    // Random idle data in windows 1 to 4, the last descriptor held from window 5 on.
    // Window 8 saturates and, not flagged, takes a baseline above 2^29 with shift 2,
    // which window 9 then shows through its exact threshold.
    for (int w = 1; w <= 9; w++) begin
      at_window(w, 1);
      idle_held = (w >= 5);
      t = window_start(w) + 1200;
      for (int k = 0; k < attack_count(w); k++) begin
        schedule_at(t, attack_destination(w, k), attack_length(w, k));
        t += attack_gap(w, k);
      end
      at_window(w, 1800);
      if (w < 9) begin
        ring_write(ADDR_EXCESS_THRESHOLD, excess_threshold[w + 1]);
        ring_write(ADDR_HOST_THRESHOLD, host_threshold[w + 1]);
      end else begin
        ring_write(ADDR_EXCESS_THRESHOLD, drop_excess_threshold[1]);
        ring_write(ADDR_HOST_THRESHOLD, drop_host_threshold[1]);
      end
      if (w == 7) begin
        ring_write(ADDR_WINDOW_LENGTH, LONG_WINDOW);
        ring_write(ADDR_EWMA_SHIFT, 2);
      end
      if (w == 8) begin
        ring_write(ADDR_WINDOW_LENGTH, LARGE_WINDOW);
        ring_write(ADDR_EWMA_SHIFT, 4);
      end
      if (w == 9) begin
        ring_write(ADDR_WINDOW_LENGTH, WINDOW);
      end
      if (w >= 2) begin
        expect_kept(w - 1, kept[w - 1]);
      end
    end

    // Windows 10 to 16 with the drop bit, random idle data again
    at_window(10, 1);
    idle_held = 1'b0;
    run_drop_windows(10);
    for (int w = 2; w <= 9; w++) begin
      expect_kept(w, kept[w]);
    end
    if (tags_seen == 0) begin
      fail("bench: the attack was never tagged");
    end
  endtask

  // acl_drop: the drop windows alone, from a core reset

  task automatic test_acl_drop();
    cbd_config_t c;
    cbd_model    plan;
    watchdog_edges = 40000;
    c = make_config(WINDOW, RESET_PREFIX_LENGTH, 32'h6B2E_91D4, 0, 0, 4);
    choose_drop_prefixes(c);
    plan = new(LIST_DEPTH, revision);
    plan.transfer(c);
    plan.load_after_reset();
    plan_drop_windows(plan, 1'b1);
    c.excess_threshold = drop_excess_threshold[1];
    c.host_threshold = drop_host_threshold[1];
    bring_up(c);
    set_traffic(1'b0, 0);
    ready_mode = READY_HIGH;
    run_drop_windows(1);
  endtask

  // backlog: every bucket of every lane a candidate, so that all four lanes hold back
  // their sweep links. Placements 1 to 3 count at /0 and each leave one heavy bucket.
  // Placement 0 gets one /24 in each of its buckets, with bytes graded along its sweep,
  // so that the list keeps the start of that sweep in one window and its end in the next.

  localparam int BACKLOG_STEP = 230;

  bit [31:0] backlog_prefix [256];

  function automatic cbd_config_t backlog_config();
    return make_config(WINDOW, 32'h0000_0018, 32'h1E2D_3C4B, 0, 0, 4);
  endfunction

  function automatic void choose_backlog_prefixes(bit [7:0] seed);
    bit        found [256];
    int        missing;
    bit [31:0] prefix;
    int        b;
    for (int i = 0; i < 256; i++) begin
      found[i] = 1'b0;
    end
    missing = 256;
    for (int i = 0; i < 65536 && missing > 0; i++) begin
      prefix = {8'd11, 16'(i), 8'h00};
      b = bucket_of(prefix, 24, seed);
      if (!found[b]) begin
        found[b] = 1'b1;
        backlog_prefix[b] = prefix;
        missing--;
      end
    end
    if (missing > 0) begin
      fail($sformatf("bench: %0d buckets of placement 0 have no /24", missing));
    end
  endfunction

  function automatic int backlog_weight(int w, int b);
    case (w)
      2:       return 256 - b;
      3:       return b + 1;
      default: return (b < 128) ? 2 * b + 1 : 2 * (255 - b) + 2;
    endcase
  endfunction

  // Windows 2 to 4 of an epoch that runs the backlog configuration with no other traffic.
  // Window 1 loads empty baselines, and candidates keep theirs, so the excess of every
  // later window is its own bytes.
  task automatic backlog_windows();
    cbd_config_t c;
    longint      start;
    c = backlog_config();
    choose_backlog_prefixes(c.hash_seed[7:0]);
    for (int w = 2; w <= 4; w++) begin
      at_window(w, 1);
      start = window_start(w) + 100;
      for (int b = 0; b < 256; b++) begin
        schedule_at(start + 2 * b, host_inside(backlog_prefix[b], 24), 16'(BACKLOG_STEP * backlog_weight(w, b)));
      end
    end
    wait_group(4, GROUP_WAIT);
    for (int g = 2; g <= 4; g++) begin
      if (candidates_of(g) != 1024) begin
        fail($sformatf("bench: window %0d has %0d candidates, not 1024", g, candidates_of(g)));
      end
      expect_kept(g, LIST_DEPTH);
    end
  endtask

  task automatic test_backlog();
    watchdog_edges = 26000;
    bring_up(backlog_config());
    set_traffic(1'b0, 0);
    ready_mode = READY_HIGH;
    backlog_windows();
  endtask

  // reset_core: core resets in traffic, in the sweep, at slot 10 and for one edge, then
  // the one-edge resets of late_reset

  task automatic first_cycle_after_core_reset(bit [6:0] address);
    schedule_at(edge0 + 2, attack_base(1) | 32'h11, 16'd1500);
    schedule_at(edge0 + 3, attack_base(2) | 32'h22, 16'd1500);
    while (edge_now < edge0 + 2) begin
      @(posedge core_clk);
    end
    ring_read(address);
  endtask

  // Attacks start in window 2, so that the first window after a reset loads quiet baselines
  task automatic attacks_in_window_two(int first, int unsigned weight);
    use_background(30);
    at_window(2, 1);
    add_attacks(first, 8, weight, 3000, 9000);
  endtask

  // Equal bytes in windows 1 and 2 leave no excess, unless window 1 was counted or its
  // baselines written in other buckets
  localparam bit [31:0] REPEATED_PREFIX = 32'h2B11_7400;

  task automatic repeated_burst(int k);
    at_window(k, 200);
    schedule_burst(edge_now + 2, 20, 3, REPEATED_PREFIX, 8, 16'd6000);
  endtask

  function automatic bit candidate_covers(int g, bit [31:0] destination);
    cbd_window_expectation expectation;
    cbd_candidate_t        candidate;
    expectation = group_expectation[g];
    for (int p = 0; p < 4; p++) begin
      foreach (expectation.lane[p][i]) begin
        candidate = expectation.lane[p][i];
        if ((destination & prefix_mask(candidate.prefix_length)) == candidate.prefix) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic first_windows_after_reset();
    repeated_burst(1);
    attacks_in_window_two(0, 3);
    repeated_burst(2);
    wait_group(2, GROUP_WAIT);
    expect_kept_at_least(2, 11);
    if (candidate_covers(2, REPEATED_PREFIX)) begin
      fail("bench: the repeated burst is a candidate of window 2");
    end
  endtask

  task automatic test_reset_core();
    cbd_config_t c;
    watchdog_edges = 85000;
    c = make_config(WINDOW, 32'h0F13_161A, 32'h1122_3344, 60000, 5, 2);
    bring_up(c);
    set_traffic(1'b1, 70);
    ready_mode = READY_HIGH;
    attacks_in_window_two(0, 3);
    wait_group(2, GROUP_WAIT);
    expect_kept_at_least(2, 11);

    // Two more writes, then a reset with the prefixes installed. The first window
    // after it counts with the written lengths and seeds, not the ones in use before.
    at_window(3, 1500);
    ring_write(ADDR_PREFIX_LENGTH, 32'h1013_1518);
    ring_write(ADDR_HASH_SEED, 32'h5566_7788);
    at_window(3, 2600);
    note("core reset in mid-traffic");
    core_reset_pulse(10);
    first_cycle_after_core_reset(ADDR_PREFIX_LENGTH);
    first_windows_after_reset();

    // Reset while window 3 is swept, with the baseline write-back halfway through
    at_window(3, 1000);
    ring_write(ADDR_EXCESS_THRESHOLD, 70000);
    at_window(4, 150);
    note("core reset in the sweep");
    core_reset_pulse(12);
    first_cycle_after_core_reset(ADDR_STATUS);
    first_windows_after_reset();

    // Reset with slot 10 pending and the previous list installed
    at_window(3, 1000);
    ring_write(ADDR_HOST_THRESHOLD, 4);
    add_attacks(8, 8, 3, 3000, 9000);
    ready_mode = READY_UNTIL;
    ready_until_slot = 10;
    wait_window_open(4);
    while (!(group_next.exists(3) && group_next[3] == 10 && last_cmd_valid)) begin
      @(posedge core_clk);
    end
    wait_core(20);
    note("core reset with slot 10 pending");
    @(posedge core_clk);
    core_reset_hold = 1'b1;
    wait_core(4);
    ready_mode = READY_HIGH;
    wait_core(6);
    core_reset_hold = 1'b0;
    while (!epoch_active) begin
      @(posedge core_clk);
    end
    if (policer_model.same_as(table_model)) begin
      fail("bench: policer and table agree right after the reset, so the case is empty");
    end
    first_cycle_after_core_reset(ADDR_WINDOW_COUNT);
    wait_group(0, GROUP_WAIT);
    first_windows_after_reset();
    read_back_config();

    // One-edge reset while cmd_ready holds back the list of window 3
    at_window(3, 3000);
    ready_mode = READY_LOW;
    at_window(4, 1500);
    expect_kept_at_least(3, 24);
    note("one-edge core reset with a list held back");
    core_reset_pulse(1);
    ready_mode = READY_HIGH;
    wait_group(0, GROUP_WAIT);
    first_windows_after_reset();

    // One-edge resets at the rank's last write-backs
    watchdog_edges = edge_now + 6000 + LATE_RESET_COUNT * 13500;
    late_reset_cuts();
  endtask

  // late_reset: one-edge core resets that reach the rank while it writes back the last
  // baselines of a sweep. The clear after such a reset must still leave every baseline
  // at its own address, so that equal bursts in the two windows that follow leave no
  // excess. The cuts follow the RTL's timing: a sweep with no traffic commits its last
  // bucket 524 cycles after its window ends, and a reset takes five edges from rst_n to
  // the rank. They have to be moved if that timing changes.

  localparam int LATE_RESET_FIRST = 517;
  localparam int LATE_RESET_COUNT = 5;

  // Traffic stops here, and the first cut ends the first window that has none
  task automatic late_reset_cuts();
    int     w;
    longint cut;
    set_traffic(1'b0, 0);
    ready_mode = READY_HIGH;
    w = open_window + 1;
    for (int k = 0; k < LATE_RESET_COUNT; k++) begin
      wait_window_open(w);
      cut = window_start(w) + length_of[w] + LATE_RESET_FIRST + k;
      at_edge(cut);
      note($sformatf("one-edge core reset %0d cycles after a window end", LATE_RESET_FIRST + k));
      core_reset_hold = 1'b1;
      @(posedge core_clk);
      core_reset_hold = 1'b0;
      while (!epoch_active) begin
        @(posedge core_clk);
      end
      repeated_burst(1);
      repeated_burst(2);
      wait_group(2, GROUP_WAIT);
      expect_kept(2, 0);
      w = 3;
    end
  endtask

  task automatic test_late_reset();
    watchdog_edges = 2000 + LATE_RESET_COUNT * 13500;
    bring_up(make_config(WINDOW, 32'h0F13_161A, 32'h1122_3344, 60000, 5, 2));
    late_reset_cuts();
  endtask

  // reset_ring: ring resets in mid-window, mid-frame, after two writes and in each ring
  // cycle of the first transfer after a core reset

  cbd_config_t ring_test_config;

  task automatic restore_window_length();
    ring_at_edge(ring_edge0 + 2);
    ring_write(ADDR_WINDOW_LENGTH, WINDOW);
    read_back_config();
    ring_read(ADDR_RING_STATUS);
  endtask

  task automatic reprogram_after_ring_reset();
    ring_write(ADDR_PREFIX_LENGTH, ring_test_config.prefix_length);
    ring_write(ADDR_HASH_SEED, ring_test_config.hash_seed);
    ring_write(ADDR_EXCESS_THRESHOLD, ring_test_config.excess_threshold);
    ring_write(ADDR_HOST_THRESHOLD, ring_test_config.host_threshold);
    ring_write(ADDR_EWMA_SHIFT, ring_test_config.ewma_shift);
  endtask

  // A one-cycle ring reset some ring cycles after a core reset ends, in the transfer that
  // the core starts on leaving reset. The registers hold a window of 4,096 cycles before
  // the core reset, and the ring reset returns them to the default of 1,048,576, which the
  // core must take before its first window. A first window that ends after 4,096 cycles
  // shows that the transfer owed to the ring reset was never made.
  localparam int TRANSFER_OFFSETS = 16;

  task automatic ring_reset_in_first_transfer(int offset);
    longint first;
    ring_write(ADDR_WINDOW_LENGTH, WINDOW);
    core_reset_pulse(10);
    first = ring_edge_now;
    while (ring_edge_now < first + offset) begin
      @(posedge ring_clk);
    end
    ring_reset_pulse(1);
    at_window(1, WINDOW + 50);
    ring_read(ADDR_WINDOW_COUNT);
    if (config_of[1].window_length != RESET_WINDOW_LENGTH) begin
      fail($sformatf("bench: the first window after the ring reset at offset %0d is not the default length", offset));
    end
  endtask

  task automatic test_reset_ring();
    bit [7:0]    frame [7];
    ring_frame_t partial;
    bit          received;
    watchdog_edges = 45000 + TRANSFER_OFFSETS * 5200;
    ring_test_config = make_config(WINDOW, 32'h1114_1719, 32'h0F1E_2D3C, 40000, 5, 3);
    bring_up(ring_test_config);
    use_background(20);
    add_attacks(0, 6, 4, 4000, 9000);
    set_traffic(1'b1, 70);
    ready_mode = READY_HIGH;

    // Mid-window, with a frame sent during the reset
    at_window(2, 1000);
    note("ring reset in mid-window");
    @(posedge ring_clk);
    ring_reset_hold = 1'b1;
    ring_wait(3);
    make_request(7'd0, 1'b0, ADDR_ID, 32'h0, frame);
    ring_push(frame, 7);
    ring_wait(12);
    ring_reset_hold = 1'b0;
    while (ring_in_reset) begin
      @(posedge ring_clk);
    end
    restore_window_length();
    at_window(3, 1500);
    reprogram_after_ring_reset();

    // Mid-frame: four bytes of a write, then the reset
    at_window(4, 1000);
    note("ring reset in a request");
    make_request(7'd0, 1'b1, ADDR_PREFIX_LENGTH, 32'h2020_2020, frame);
    ring_push(frame, 7);
    while (ring_tx.size() > 3) begin
      @(posedge ring_clk);
    end
    ring_reset_pulse(4);
    restore_window_length();
    at_window(5, 1500);
    reprogram_after_ring_reset();

    // Mid-frame: the reset cuts a response
    at_window(6, 1000);
    note("ring reset in a response");
    make_request(7'd0, 1'b0, ADDR_HASH_SEED, 32'h0, frame);
    ring_waiting = 1'b1;
    ring_push(frame, 7);
    while (!(ring_receiving && ring_current.data.size() >= 2)) begin
      @(posedge ring_clk);
    end
    ring_reset_pulse(4);
    ring_waiting = 1'b0;
    ring_receive(2, partial, received);
    if (!received || partial.data.size() >= 7) begin
      fail("the response cut by a ring reset was not cut");
    end
    restore_window_length();

    // After two writes
    at_window(7, 700);
    ring_write(ADDR_PREFIX_LENGTH, 32'h0C0D_0E0F);
    ring_write(ADDR_HASH_SEED, 32'h0102_0304);
    at_window(7, 1900);
    note("ring reset after two writes");
    ring_reset_pulse(4);

    // No write follows, so window 8 takes every default, its length of 1,048,576 too
    ring_at_edge(ring_edge0 + 2);
    read_back_config();
    wait_group(7, GROUP_WAIT);
    at_window(8, 5000);
    ring_read(ADDR_WINDOW_COUNT);
    if (config_of[8].window_length != RESET_WINDOW_LENGTH || config_of[8].prefix_length != RESET_PREFIX_LENGTH ||
        config_of[7].prefix_length != RESET_PREFIX_LENGTH ||
        config_of[6].prefix_length != ring_test_config.prefix_length) begin
      fail("bench: window configurations are not the ones the run was built for");
    end

    // Ring resets in the first transfer after a core reset
    for (int k = 0; k < TRANSFER_OFFSETS; k++) begin
      ring_reset_in_first_transfer(k);
    end
  endtask

  // config: writes in mid-window, in the sweep and in ranking

  task automatic test_config();
    cbd_config_t c;
    watchdog_edges = 48000;
    c = make_config(WINDOW, 32'h1014_1618, 32'h3C5A_7E91, 50000, 4, 2);
    bring_up(c);
    use_background(30);
    for (int i = 0; i < 16; i++) begin
      sources.push_back(make_source(attack_base(i), 8, 2000, 6000, 1 + i / 2));
    end
    sources.push_back(make_source(32'h4D07_0707, 0, 30000, 60000, 2));
    set_traffic(1'b1, 75);
    ready_mode = READY_HIGH;

    // Length write in mid-window 2: window 3 counts at /28
    at_window(2, 1500);
    ring_write(ADDR_PREFIX_LENGTH, 32'h1014_161C);

    // Length write in the sweep of window 2: /32 and /0 from window 4
    at_window(3, 40);
    ring_write(ADDR_PREFIX_LENGTH, 32'h0014_163F);

    // Threshold write in the ranking of window 3: used from window 5
    at_window(4, 40);
    ring_write(ADDR_EXCESS_THRESHOLD, 250000);

    // Threshold write in mid-window 5: window 5 keeps 250,000
    at_window(5, 1500);
    ring_write(ADDR_EXCESS_THRESHOLD, 10000);
    ring_write(ADDR_PREFIX_LENGTH, 32'h1014_1618);

    // Window 7 is 5,000 cycles long, and its last cycles carry a heavy prefix
    at_window(6, 1500);
    ring_write(ADDR_WINDOW_LENGTH, 5000);
    at_window(7, 1);
    if (length_of[7] != 5000) begin
      fail("bench: window 7 is not 5,000 cycles");
    end
    schedule_burst(window_start(7) + 4900, 30, 3, 32'h6301_0200, 8, 16'd60000);
    at_window(7, 1500);
    ring_write(ADDR_WINDOW_LENGTH, 100);

    // No other prefix may take the burst's bucket keys before the window ends
    at_window(7, 4850);
    set_traffic(1'b0, 0);
    at_window(8, 1);
    set_traffic(1'b1, 75);

    wait_group(7, GROUP_WAIT);
    expect_installed(32'h6301_0200, 24, "after window 7");
    wait_group(8, GROUP_WAIT);
    if (config_of[2].prefix_length != 32'h1014_1618 || config_of[3].prefix_length != 32'h1014_161C ||
        config_of[4].prefix_length != 32'h0014_1620 || config_of[5].excess_threshold != 250000 ||
        config_of[6].excess_threshold != 10000 || config_of[8].window_length != MINIMUM_WINDOW_LENGTH) begin
      fail("bench: window configurations are not the ones the run was built for");
    end
  endtask

  // stall: cmd_ready low across window ends

  task automatic test_stall();
    cbd_config_t c;
    longint      release_edge;
    watchdog_edges = 50000;
    c = make_config(WINDOW, RESET_PREFIX_LENGTH, 32'h2468_ACE1, 40000, 4, 2);
    bring_up(c);
    use_background(30);
    add_attacks(0, 10, 3, 3000, 9000);
    set_traffic(1'b1, 70);
    ready_mode = READY_HIGH;

    at_window(2, 3000);
    ready_mode = READY_LOW;
    at_window(3, 1500);
    ring_read(ADDR_STATUS);
    ring_read(ADDR_WINDOW_COUNT);
    use_background(30);
    add_attacks(5, 10, 3, 3000, 9000);

    // Released 2,500 cycles after window 4 should have ended
    at_window(4, 1);
    release_edge = window_start(4) + WINDOW + 2500;
    use_background(30);
    add_attacks(12, 6, 3, 3000, 9000);
    at_edge(release_edge);
    ready_mode = READY_HIGH;
    wait_group(2, GROUP_WAIT);
    wait_group(3, GROUP_WAIT);
    at_window(5, 1200);
    if (defer_state[4] != DEFER_YES) begin
      fail("bench: the end of window 4 was not deferred");
    end
    ring_read(ADDR_STATUS);
    ring_read(ADDR_STATUS);
    ring_read(ADDR_WINDOW_COUNT);

    // Second stall holds the list of window 6 over the ends of windows 7 and 8
    use_background(30);
    add_attacks(3, 12, 3, 3000, 9000);
    at_window(6, 100);
    ready_mode = READY_LOW;
    at_window(8, WINDOW + 1500);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_group(6, GROUP_WAIT);
    wait_group(7, GROUP_WAIT);
    ready_mode = READY_HIGH;
    at_window(9, 1200);
    if (defer_state[8] != DEFER_YES) begin
      fail("bench: the end of window 8 was not deferred");
    end
    ring_read(ADDR_STATUS);
    ring_read(ADDR_STATUS);
    ring_read(ADDR_WINDOW_COUNT);
    wait_group(8, GROUP_WAIT);
  endtask

  // compare: commands accepted around a descriptor's compare cycle

  localparam bit [31:0] PROBE = 32'h0A01_0207;

  task automatic pulse_group(int g);
    bit [63:0] command;
    bit [31:0] target;
    int        slot;
    longint    e;
    ready_mode = READY_PULSE;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      while (!(group_head == g && group_next.exists(g) && group_next[g] == i && last_cmd_valid)) begin
        @(posedge core_clk);
      end
      command = last_cmd_data;
      slot = command[62:57];
      if (command[63]) begin
        target = host_inside(command[50:19], command[56:51]);
      end else if (table_model.valid[slot]) begin
        target = host_inside(table_model.prefix[slot], table_model.length[slot]);
      end else begin
        target = PROBE;
      end
      e = edge_now + 8;
      schedule_at(e - 5, target, 16'd64);
      schedule_at(e - 4, target, 16'd64);
      schedule_at(e - 3, (slot == 0) ? PROBE : target, 16'd64);
      schedule_at(e - 2, target, 16'd64);
      schedule_at(e - 1, PROBE, 16'd64);
      ready_pulse[e] = 1'b1;
      while (group_next[g] == i) begin
        @(posedge core_clk);
      end
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic schedule_decoys(longint start);
    schedule_burst(start, 30, 3, 32'hAC10_C801, 0, 16'd60000);
    schedule_burst(start + 1, 30, 3, 32'hAC10_0801, 0, 16'd60000);
    schedule_burst(start + 2, 30, 3, 32'hAC10_0601, 0, 16'd60000);
  endtask

  function automatic void expect_list_entry(int slot, bit [31:0] prefix, int unsigned length);
    if (model.list.entry.size() <= slot || model.list.entry[slot].prefix != prefix ||
        model.list.entry[slot].prefix_length != length) begin
      fail($sformatf("bench: slot %0d of the compare scenario is not %s/%0d", slot, address_text(prefix), length));
    end else if (slot > 0 && model.list.entry[slot].excess >= model.list.entry[slot - 1].excess) begin
      fail($sformatf("bench: slot %0d of the compare scenario ties with the slot above", slot));
    end
  endfunction

  task automatic test_compare();
    cbd_config_t c;
    longint      start;
    watchdog_edges = 24000;
    c = make_config(WINDOW, 32'h1014_1618, RESET_HASH_SEED, 30000, 2, 0);
    bring_up(c);
    ready_mode = READY_HIGH;

    // Window 1 loads the decoy baselines
    at_window(1, 100);
    schedule_decoys(window_start(1) + 200);

    // Window 2: nested prefixes of 10.1/16 and the decoys again
    at_window(2, 100);
    start = window_start(2);
    schedule_decoys(start + 200);
    schedule_burst(start + 400, 40, 2, 32'h0A01_0200, 8, 16'd20000);
    schedule_burst(start + 401, 15, 2, 32'h0A01_0100, 8, 16'd20000);
    schedule_burst(start + 500, 12, 2, 32'h0A01_0800, 8, 16'd20000);
    schedule_burst(start + 501, 9, 2, 32'h0A01_C800, 8, 16'd20000);

    // Window 3: the installs of window 2 pulsed one by one, then 172.16.5/24
    at_window(3, 1);
    expect_list_entry(0, 32'h0A01_0000, 16);
    expect_list_entry(1, 32'h0A01_0000, 20);
    expect_list_entry(2, 32'h0A01_0000, 22);
    expect_list_entry(3, 32'h0A01_0200, 24);
    pulse_group(2);
    at_window(3, 2000);
    schedule_burst(window_start(3) + 2100, 50, 2, 32'hAC10_0500, 8, 16'd20000);

    // Window 4: the rewrite of slot 0 lands on the probe's compare cycle
    at_window(4, 1);
    if (model.list.entry.size() != 1) begin
      fail($sformatf("bench: window 3 keeps %0d entries, built for one", model.list.entry.size()));
    end
    expect_list_entry(0, 32'hAC10_0500, 24);
    pulse_group(3);
    wait_core(50);
  endtask

  // handshake: configuration transfer after single-domain resets, and writes that race it

  localparam bit [31:0] SHIFTED_PREFIX = 32'h3C2D_1E00;

  // The frame begins one ring cycle before the reset ends, which puts the register change
  // in the ring cycle before the snapshot of the first transfer. A snapshot of older
  // values would lose the write, since the change flag clears with it.
  task automatic reset_with_racing_write(bit [6:0] address, bit [31:0] data);
    longint first_byte;
    @(posedge core_clk);
    core_reset_hold = 1'b1;
    wait_core(10);
    @(posedge ring_clk);
    first_byte = ring_edge_now + 1;
    fork
      begin
        ring_at_edge(first_byte);
        ring_write(address, data);
      end
      begin
        while (ring_edge_now < first_byte + 1) begin
          @(posedge ring_clk);
        end
        core_reset_hold = 1'b0;
      end
    join
  endtask

  task automatic test_handshake();
    cbd_config_t c;
    bit [7:0]    frame [7];
    watchdog_edges = 80000;
    c = make_config(WINDOW, RESET_PREFIX_LENGTH, 32'hA1B2_C3D4, 50000, 4, 2);
    bring_up(c);
    set_traffic(1'b1, 70);
    ready_mode = READY_HIGH;
    attacks_in_window_two(0, 4);

    // Core reset after two writes
    at_window(2, 1500);
    ring_write(ADDR_PREFIX_LENGTH, 32'h1113_1519);
    ring_write(ADDR_HASH_SEED, 32'h9988_7766);
    at_window(3, 500);
    note("core reset after two writes");
    core_reset_pulse(10);
    attacks_in_window_two(0, 4);
    wait_group(2, GROUP_WAIT);
    if (config_of[2].prefix_length != 32'h1113_1519 || config_of[2].hash_seed != 32'h9988_7766) begin
      fail("bench: the writes before the core reset are not in the model");
    end
    expect_kept_at_least(2, 8);

    // Ring reset after two writes
    at_window(3, 700);
    ring_write(ADDR_PREFIX_LENGTH, 32'h0F12_171B);
    ring_write(ADDR_HASH_SEED, 32'h1357_9BDF);
    at_window(3, 2200);
    note("ring reset after two writes");
    ring_reset_pulse(4);
    restore_window_length();
    wait_group(4, GROUP_WAIT);
    if (config_of[4].prefix_length != RESET_PREFIX_LENGTH || config_of[4].hash_seed != RESET_HASH_SEED) begin
      fail("bench: the defaults after the ring reset are not in the model");
    end

    // Ring reset right behind a write, while its transfer may still run
    at_window(5, 1000);
    ring_write(ADDR_PREFIX_LENGTH, 32'h0A0B_0C0D);
    note("ring reset right after a write");
    ring_reset_pulse(3);
    restore_window_length();
    wait_group(5, GROUP_WAIT);
    if (config_of[6].prefix_length != RESET_PREFIX_LENGTH) begin
      fail("bench: the defaults after the second ring reset are not in the model");
    end

    // Core reset while a write's transfer is pending
    at_window(6, 1000);
    note("core reset with a transfer pending");
    make_request(7'd0, 1'b1, ADDR_PREFIX_LENGTH, 32'h1012_1416, frame);
    ring_waiting = 1'b1;
    ring_push(frame, 7);
    ring_wait_sent();
    ring_wait(1);
    @(posedge core_clk);
    core_reset_hold = 1'b1;
    begin
      ring_frame_t response;
      bit          received;
      longint      lo;
      ring_receive(RESPONSE_LIMIT + 10, response, received);
      ring_waiting = 1'b0;
      if (!received || response.data.size() != 7 || frame_value(response) != 32'h1012_1416) begin
        fail("no proper response to the write made during the core reset");
      end else begin
        void'(ring_registers.write(ADDR_PREFIX_LENGTH, 32'h1012_1416));
        ring_writes_since_reset++;
        lo = ring_tx_last_core - 2;
        log_config(lo, response.first_core + 3 * ring_cycle_in_core, ring_registers.image);
      end
    end
    ring_wait(6);
    core_reset_hold = 1'b0;
    while (!epoch_active) begin
      @(posedge core_clk);
    end
    attacks_in_window_two(0, 4);
    wait_group(2, GROUP_WAIT);
    if (config_of[2].prefix_length != 32'h1012_1416 || config_of[2].excess_threshold != RESET_EXCESS_THRESHOLD) begin
      fail("bench: the write made during the core reset is not in the model");
    end
    expect_kept_at_least(2, 4);

    // Core resets with a write racing the first transfer. A shift of 0 moves the baseline
    // of window 2 up to its bytes, so the larger burst of window 3 stays below the threshold.
    at_window(3, 1000);
    set_traffic(1'b0, 0);
    ring_write(ADDR_EXCESS_THRESHOLD, 50000);
    ring_write(ADDR_HOST_THRESHOLD, 0);
    note("core reset with a shift write racing the first transfer");
    reset_with_racing_write(ADDR_EWMA_SHIFT, 0);
    at_window(2, 200);
    schedule_burst(edge_now + 2, 8, 3, SHIFTED_PREFIX, 8, 16'd5000);
    at_window(3, 200);
    schedule_burst(edge_now + 2, 16, 3, SHIFTED_PREFIX, 8, 16'd5000);
    wait_group(3, GROUP_WAIT);
    if (config_of[2].ewma_shift != 0) begin
      fail("bench: the racing shift write is not in the model");
    end
    expect_kept(3, 0);

    at_window(4, 1000);
    note("core reset with a length write racing the first transfer");
    reset_with_racing_write(ADDR_WINDOW_LENGTH, 5000);
    wait_group(1, GROUP_WAIT);
    if (config_of[1].window_length != 5000) begin
      fail("bench: the racing length write is not in the model");
    end
  endtask

  // lasting: a steady attack must stay installed

  task automatic test_lasting();
    cbd_config_t c;
    longint      start;
    watchdog_edges = 68000;
    c = make_config(WINDOW, RESET_PREFIX_LENGTH, RESET_HASH_SEED, 600000, 4, 4);
    bring_up(c);
    sources.delete();
    sources.push_back(make_source(32'h0, 32, 64, 512, 1));
    ready_mode = READY_HIGH;

    // The burst ends each window, so that no other prefix takes over its bucket key
    for (int w = 1; w <= 16; w++) begin
      at_window(w, 1);
      set_traffic(1'b1, 30);
      start = window_start(w);
      if (w >= 2) begin
        schedule_burst(start + 3950, 16, 5, 32'h0A4D_0300, 8, 16'd62500);
      end
      at_window(w, 3900);
      set_traffic(1'b0, 0);
      if (w >= 4) begin
        expect_installed(32'h0A4D_0300, 24, $sformatf("after window %0d", w - 2));
        expect_kept(w - 2, 4);
      end
    end
    wait_group(16, GROUP_WAIT);
    expect_installed(32'h0A4D_0300, 24, "after window 16");
  endtask

  // boundary: placement 0 goes from /24 to /16 at a window end

  task automatic test_boundary();
    cbd_config_t c;
    bit [31:0]   attacked;
    bit [31:0]   other;
    bit [7:0]    old_bucket;
    bit          found;
    longint      start;
    watchdog_edges = 20000;
    c = make_config(WINDOW, 32'h1014_1618, 32'hC33C_A55A, 100000, 4, 4);
    attacked = 32'h0A09_0800;

    // A destination whose new /16 bucket is the attacked /24's old bucket
    old_bucket = bucket_of(attacked, 24, 8'h5A);
    found = 1'b0;
    other = 0;
    for (int a = 11; a < 250 && !found; a++) begin
      for (int b = 0; b < 256 && !found; b++) begin
        other = {8'(a), 8'(b), 8'h44, 8'h01};
        if (bucket_of(other, 16, 8'hB7) == old_bucket && bucket_of(other, 24, 8'h5A) != old_bucket &&
            bucket_of(other, 22, 8'hA5) != bucket_of(attacked, 22, 8'hA5) &&
            bucket_of(other, 20, 8'h3C) != bucket_of(attacked, 20, 8'h3C) &&
            bucket_of(other, 16, 8'hC3) != bucket_of(attacked, 16, 8'hC3)) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail("bench: no colliding destination found");
    end
    note($sformatf("%s/16 falls in bucket %0d like %s/24 did", address_text(other & prefix_mask(16)), old_bucket,
                   address_text(attacked)));

    bring_up(c);
    ready_mode = READY_HIGH;

    at_window(2, 100);
    start = window_start(2);
    schedule_burst(start + 300, 40, 3, attacked, 8, 16'd20000);
    at_window(2, 1000);
    ring_write(ADDR_PREFIX_LENGTH, 32'h1014_1610);
    ring_write(ADDR_HASH_SEED, 32'hC33C_A5B7);

    // The heavy destination on both sides of the window end
    at_window(2, 2500);
    start = window_start(2) + WINDOW;
    for (int i = -3; i <= 2; i++) begin
      schedule_at(start + i, other, 16'd65535);
    end
    schedule_burst(start + 100, 20, 2, other & 32'hFFFF_FF00, 0, 16'd65535);
    schedule_burst(start + 1500, 20, 2, attacked, 8, 16'd100);

    wait_group(2, GROUP_WAIT);
    expect_installed(attacked, 24, "after window 2");
    if (config_of[3].prefix_length[5:0] != 16 || config_of[2].prefix_length[5:0] != 24) begin
      fail("bench: the length change is not at the end of window 2");
    end
    wait_group(3, GROUP_WAIT);
  endtask

  // ring: node rules, forwarding and back-to-back frames

  task automatic forward_check(bit [7:0] frame [7], bit expect_forward);
    ring_frame_t seen;
    bit          received;
    longint      first;
    if (ring_rx.size() != 0) begin
      fail("unexpected ring frame before a forwarded one");
      ring_rx.delete();
    end
    ring_push(frame, 7);
    ring_wait_sent();
    first = ring_tx_last_edge - 6;
    ring_receive(12, seen, received);
    if (!expect_forward) begin
      if (received) begin
        fail("a frame that should have been dropped was forwarded");
      end
      return;
    end
    if (!received || seen.data.size() != 7) begin
      fail($sformatf("frame with header %h was not forwarded whole", frame[0]));
      return;
    end
    if (seen.first_edge != first + 1) begin
      fail($sformatf("frame forwarded %0d ring cycles after it arrived", seen.first_edge - first));
    end
    for (int i = 0; i < 7; i++) begin
      if (seen.data[i] != ((i == 0 && !frame[0][7]) ? frame[0] - 1 : frame[i])) begin
        fail($sformatf("forwarded byte %0d is %h, sent %h", i, seen.data[i], frame[i]));
      end
    end
  endtask

  // A request to this node and, right behind it, one for another node
  task automatic back_to_back(int gap);
    bit [7:0]    first [7];
    bit [7:0]    second [7];
    ring_frame_t response;
    bit          received;
    make_request(7'd0, 1'b0, ADDR_HASH_SEED, 32'h0, first);
    make_request(7'd3, 1'b1, ADDR_PREFIX_LENGTH, 32'h1111_1111, second);
    ring_waiting = 1'b1;
    ring_push(first, 7);
    ring_push_idle(gap);
    ring_push(second, 7);
    ring_wait_sent();
    ring_receive(RESPONSE_LIMIT + 10, response, received);
    ring_waiting = 1'b0;
    if (!received || response.data.size() != 7 || response.data[0] != 8'h80 ||
        frame_value(response) != ring_registers.image.hash_seed) begin
      fail($sformatf("read followed by a frame after %0d idle cycles got no proper response", gap));
    end
    ring_expect_silence(20);
    ring_dropped_expected = 1'b1;
    ring_read(ADDR_RING_STATUS);
    ring_read(ADDR_RING_STATUS);
  endtask

  task automatic test_ring();
    cbd_config_t c;
    bit [7:0]    frame [7];
    ring_frame_t response;
    bit          received;
    watchdog_edges = 40000;
    c = make_config(WINDOW, 32'h1014_1618, 32'h7B3D_91E5, 60000, 4, 3);

    // Reset values and register rules while the core is held in reset
    ring_wait(4);
    ring_reset_hold = 1'b0;
    while (ring_in_reset) begin
      @(posedge ring_clk);
    end
    ring_wait(3);
    read_back_config();
    ring_read(ADDR_STATUS);
    ring_read(ADDR_WINDOW_COUNT);
    ring_read(ADDR_RING_STATUS);
    ring_read(7'h07);
    ring_read(7'h13);
    ring_read(7'h7F);
    ring_write(ADDR_ID, 32'h1234_5678);
    ring_write(ADDR_WINDOW_LENGTH, 32'h1200_0100);
    ring_write(ADDR_WINDOW_LENGTH, 32'hFF12_3456);
    ring_write(ADDR_PREFIX_LENGTH, 32'h3F21_2005);
    ring_write(ADDR_HOST_THRESHOLD, 32'hFFFF_0040);
    ring_write(ADDR_EWMA_SHIFT, 32'hFFFF_FFF3);
    read_back_config();
    program_config(c);
    ring_wait(4);
    wait_core(20);
    core_reset_hold = 1'b0;
    while (!epoch_active) begin
      @(posedge core_clk);
    end
    use_background(20);
    add_attacks(0, 6, 4, 4000, 9000);
    set_traffic(1'b1, 60);
    ready_mode = READY_HIGH;

    // Core registers while the core runs
    at_window(1, 600);
    ring_read(ADDR_STATUS);
    ring_read(ADDR_WINDOW_COUNT);
    ring_write(ADDR_STATUS, 32'h1);
    ring_write(ADDR_WINDOW_COUNT, 32'h5);

    // Forwarding of other nodes' requests and of responses
    for (int hop = 1; hop <= 127; hop = hop * 3) begin
      make_request(hop[6:0], 1'b1, ADDR_EXCESS_THRESHOLD, 32'hA5A5_0000 | hop, frame);
      forward_check(frame, 1'b1);
    end
    frame = '{8'h80, 8'h82, 8'h11, 8'h22, 8'h33, 8'h44, 8'h02};
    forward_check(frame, 1'b1);
    frame = '{8'h80, 8'h05, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01};
    forward_check(frame, 1'b1);
    read_back_config();

    // Back-to-back frames
    at_window(2, 200);
    back_to_back(0);
    back_to_back(1);

    // A request that arrives while the node answers
    make_request(7'd0, 1'b0, ADDR_ID, 32'h0, frame);
    ring_waiting = 1'b1;
    ring_push(frame, 7);
    while (!ring_receiving) begin
      @(posedge ring_clk);
    end
    make_request(7'd2, 1'b0, ADDR_ID, 32'h0, frame);
    ring_push(frame, 7);
    ring_receive(RESPONSE_LIMIT + 10, response, received);
    ring_waiting = 1'b0;
    if (!received || response.data.size() != 7 || frame_value(response) != ID_VALUE) begin
      fail("response cut by a request that arrived during it");
    end
    ring_expect_silence(20);
    ring_dropped_expected = 1'b1;
    ring_read(ADDR_RING_STATUS);

    // A short frame is discarded
    make_request(7'd0, 1'b1, ADDR_EWMA_SHIFT, 32'h7, frame);
    ring_push(frame, 5);
    ring_wait_sent();
    ring_expect_silence(RESPONSE_LIMIT + 10);
    read_back_config();
    ring_read(ADDR_RING_STATUS);

    // Core status while the core is in reset
    at_window(3, 1500);
    ring_read(ADDR_WINDOW_COUNT);
    @(posedge core_clk);
    core_reset_hold = 1'b1;
    wait_core(40);
    ring_read(ADDR_STATUS);
    ring_read(ADDR_WINDOW_COUNT);
    ring_read(ADDR_RING_STATUS);
    ring_read(ADDR_PREFIX_LENGTH);
    core_reset_hold = 1'b0;
    while (!epoch_active) begin
      @(posedge core_clk);
    end
    wait_group(2, GROUP_WAIT);
    at_window(3, 1500);
    ring_read(ADDR_WINDOW_COUNT);
    ring_read(ADDR_STATUS);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":   test_workload();
      "worst_case": test_worst_case();
      "attack":     test_attack();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "config":     test_config();
      "stall":      test_stall();
      "compare":    test_compare();
      "handshake":  test_handshake();
      "lasting":    test_lasting();
      "boundary":   test_boundary();
      "ring":       test_ring();
      "acl_drop":   test_acl_drop();
      "backlog":    test_backlog();
      "late_reset": test_late_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
