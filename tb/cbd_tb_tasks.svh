// Sequencer helpers and ring host, included in cbd_tb

  // Core timing

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Returns so that a setting made now applies to edge f
  task automatic at_edge(longint f);
    if (edge_now > f - 1) begin
      fail($sformatf("bench: late for edge %0d (now %0d)", f, edge_now));
    end
    while (edge_now < f - 1) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_window_open(int k);
    while (!(epoch_active && open_window >= k)) begin
      @(posedge core_clk);
    end
  endtask

  // Edge that starts window k (exact windows only)
  function automatic longint window_start(int k);
    if (!bound_hi.exists(k - 1) || bound_hi[k - 1] != bound_lo[k - 1]) begin
      fail($sformatf("bench: start of window %0d is not exact", k));
    end
    return bound_lo[k - 1];
  endfunction

  // Offset from the latest edge at which window k can start
  task automatic at_window(int k, longint offset);
    wait_window_open(k);
    while (bound_hi[k - 1] == UNKNOWN) begin
      @(posedge core_clk);
    end
    at_edge(bound_hi[k - 1] + offset);
  endtask

  // The limit counts from the end of the window
  task automatic wait_group(int g, longint limit);
    longint deadline;
    while (!group_done.exists(g)) begin
      @(posedge core_clk);
    end
    deadline = edge_now + limit;
    while (!group_done[g]) begin
      if (edge_now > deadline) begin
        fail($sformatf("commands of window %0d did not all arrive within %0d cycles", g, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    core_reset_hold = 1'b1;
    wait_core(cycles);
    core_reset_hold = 1'b0;
    while (!epoch_active) begin
      @(posedge core_clk);
    end
  endtask

  // Traffic

  task automatic set_traffic(bit enable, int unsigned percent);
    traffic_enable = enable;
    valid_percent = percent;
  endtask

  function automatic void schedule_at(longint e, bit [31:0] destination, bit [15:0] length, bit drop = 1'b0);
    if (schedule.exists(e)) begin
      fail($sformatf("bench: two descriptors scheduled at edge %0d", e));
    end
    schedule[e] = {drop, destination, length};
  endfunction

  // Ring timing

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    ring_reset_hold = 1'b1;
    ring_wait(cycles);
    ring_reset_hold = 1'b0;
    while (ring_in_reset) begin
      @(posedge ring_clk);
    end
  endtask

  // Waits so that the next frame's first byte is sampled at ring edge r
  task automatic ring_at_edge(longint r);
    if (ring_edge_now > r - 1) begin
      fail($sformatf("bench: late for ring edge %0d (now %0d)", r, ring_edge_now));
    end
    while (ring_edge_now < r - 1) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic void ring_push(bit [7:0] frame [7], int count);
    for (int i = 0; i < count; i++) begin
      ring_tx.push_back({(i == count - 1), 1'b1, frame[i]});
    end
  endfunction

  function automatic void ring_push_idle(int count);
    for (int i = 0; i < count; i++) begin
      ring_tx.push_back(10'h0);
    end
  endfunction

  function automatic void make_request(bit [6:0] hop, bit write, bit [6:0] address, bit [31:0] data,
                                       output bit [7:0] frame [7]);
    frame[0] = {1'b0, hop};
    frame[1] = {write, address};
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
    frame[6] = 8'h00;
  endfunction

  task automatic ring_wait_sent();
    while (ring_tx.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // Next frame on ring_out, or none within the limit
  task automatic ring_receive(longint limit, output ring_frame_t frame, output bit received);
    longint deadline;
    deadline = ring_edge_now + limit;
    received = 1'b0;
    while (ring_rx.size() == 0 && ring_edge_now <= deadline) begin
      @(posedge ring_clk);
    end
    if (ring_rx.size() > 0) begin
      frame = ring_rx.pop_front();
      received = 1'b1;
    end
  endtask

  task automatic ring_expect_silence(int cycles);
    ring_frame_t frame;
    bit          received;
    ring_receive(cycles, frame, received);
    if (received) begin
      fail($sformatf("unexpected ring frame of %0d bytes starting %h", frame.data.size(), frame.data[0]));
    end
  endtask

  function automatic bit [31:0] frame_value(ring_frame_t frame);
    return {frame.data[5], frame.data[4], frame.data[3], frame.data[2]};
  endfunction

  // Core reset as the ring node sees it over core edges lo..hi: 1 in, 0 out, -1 unsure
  function automatic int core_reset_seen(longint lo, longint hi);
    longint margin;
    margin = 4 * ring_cycle_in_core;
    if (core_in_reset && lo >= reset_assert_edge + margin) begin
      return 1;
    end
    foreach (reset_intervals_lo[i]) begin
      if (lo >= reset_intervals_lo[i] + margin && hi <= reset_intervals_hi[i]) begin
        return 1;
      end
      if (hi >= reset_intervals_lo[i] && lo <= reset_intervals_hi[i] + 2 + margin) begin
        return -1;
      end
    end
    if (core_in_reset || core_reset_hold) begin
      return (hi >= reset_assert_edge) ? -1 : 0;
    end
    return 0;
  endfunction

  // One request to this node and its response, with the frame rules checked
  task automatic ring_access(bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] value,
                             output bit [7:0] status, output longint lo, output longint hi);
    bit [7:0]    frame [7];
    ring_frame_t response;
    bit          received;
    cbd_config_t image;
    bit          error;
    value = 0;
    status = 8'hFF;
    lo = 0;
    hi = 0;
    if (ring_rx.size() != 0) begin
      fail($sformatf("unexpected ring frame before a request (%0d bytes)", ring_rx[0].data.size()));
      ring_rx.delete();
    end
    make_request(7'd0, write, address, data, frame);
    ring_waiting = 1'b1;
    ring_push(frame, 7);
    ring_wait_sent();
    lo = ring_tx_last_core - 2;
    ring_receive(RESPONSE_LIMIT + 10, response, received);
    ring_waiting = 1'b0;
    if (!received) begin
      fail($sformatf("no ring response to a %s of address %h", write ? "write" : "read", address));
      return;
    end
    hi = response.first_core + 3 * ring_cycle_in_core;
    if (response.first_edge - ring_tx_last_edge > RESPONSE_LIMIT) begin
      fail($sformatf("ring response %0d cycles after the request", response.first_edge - ring_tx_last_edge));
    end
    if (response.data.size() != 7) begin
      fail($sformatf("ring response of %0d bytes", response.data.size()));
      return;
    end
    if (response.data[0] != 8'h80 || response.data[1] != frame[1]) begin
      fail($sformatf("ring response header %h %h to request %h", response.data[0], response.data[1], frame[1]));
    end
    value = frame_value(response);
    status = response.data[6];
    if (status[7:2] != 0) begin
      fail($sformatf("ring response status %h has reserved bits set", status));
    end
    if (write && ring_registers.is_configuration(address)) begin
      error = ring_registers.write(address, data);
      ring_writes_since_reset++;
      image = ring_registers.image;
      log_config(lo, hi, image);
    end
  endtask

  // Access with the expected answer of every register
  task automatic ring_check(bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] value);
    bit [7:0] status;
    longint   lo;
    longint   hi;
    int       in_reset;
    int       windows;
    bit [31:0] expected;
    ring_access(write, address, data, value, status, lo, hi);
    if (status == 8'hFF) begin
      return;
    end
    in_reset = core_reset_seen(lo, hi);
    if (!ring_registers.is_known(address)) begin
      if (!status[1]) begin
        fail($sformatf("access to unknown address %h answered without the error bit", address));
      end
      return;
    end
    if (write && (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_WINDOW_COUNT ||
                  address == ADDR_RING_STATUS)) begin
      if (!status[1]) begin
        fail($sformatf("write to read-only register %h answered without the error bit", address));
      end
      if (address == ADDR_ID && value != ID_VALUE) begin
        fail($sformatf("ID reads %h after a write", value));
      end
      return;
    end
    if (status[1]) begin
      fail($sformatf("access to register %h answered with the error bit", address));
    end
    if (address == ADDR_ID || ring_registers.is_configuration(address)) begin
      expected = ring_registers.read_configuration(address);
      if (value != expected) begin
        fail($sformatf("register %h reads %h, expected %h", address, value, expected));
      end
      if (in_reset == 0 && status[0]) begin
        fail($sformatf("register %h answered with core-in-reset while the core runs", address));
      end
      return;
    end
    if (address == ADDR_RING_STATUS) begin
      if (value[31:2] != 0 || value[0] != ring_dropped_expected) begin
        fail($sformatf("RING_STATUS reads %h, expected bit 0 = %0d", value, ring_dropped_expected));
      end
      if (in_reset != -1 && value[1] != in_reset[0]) begin
        fail($sformatf("RING_STATUS[1] is %0d while the core reset is %0d", value[1], in_reset));
      end
      ring_dropped_expected = 1'b0;
      return;
    end

    // Core status registers
    if (in_reset == 1) begin
      if (value != 0 || status[0] != 1'b1) begin
        fail($sformatf("core register %h read in reset answers %h with status %h", address, value, status));
      end
      return;
    end
    if (in_reset == -1) begin
      if (status[0] && value != 0) begin
        fail($sformatf("core register %h answers %h with core-in-reset", address, value));
      end
      return;
    end
    if (status[0]) begin
      fail($sformatf("core register %h answered with core-in-reset while the core runs", address));
      return;
    end
    if (address == ADDR_WINDOW_COUNT) begin
      windows = windows_ended_by(lo, hi);
      if (windows < 0) begin
        fail("bench: WINDOW_COUNT read near a window end");
      end else if (value != windows) begin
        fail($sformatf("WINDOW_COUNT reads %0d, expected %0d", value, windows));
      end
      return;
    end
    if (value[31:2] != 0) begin
      fail($sformatf("STATUS reads %h", value));
    end
    if (lo > edge0 + FIRST_WINDOW && value[1]) begin
      fail("STATUS[1] (macro clear) still set after the first window started");
    end
    // The rank's baseline clear alone takes 256 cycles after the reset
    if (hi < edge0 + 256 && !value[1]) begin
      fail($sformatf("STATUS[1] (macro clear) not set %0d cycles after the reset", rel(hi)));
    end
    check_status_deferred(value[0], lo, hi);
  endtask

  // Sticky deferral bit against the windows that ended since the last read
  int status_consumed = 0;

  function automatic void check_status_deferred(bit observed, longint lo, longint hi);
    bit expected;
    bit known;
    int last;
    expected = 1'b0;
    known = 1'b1;
    last = status_consumed;
    for (int j = status_consumed + 1; j < open_window; j++) begin
      if (bound_hi[j] != UNKNOWN && bound_hi[j] < lo) begin
        if (defer_state[j] == DEFER_YES) begin
          expected = 1'b1;
        end else if (defer_state[j] == DEFER_UNKNOWN) begin
          known = 1'b0;
        end
        last = j;
      end else if (bound_lo[j] <= hi) begin
        known = 1'b0;
      end
    end
    if (open_window >= 1 && bound_lo[open_window - 1] + length_of[open_window] <= hi) begin
      known = 1'b0;
    end
    if (known && observed != expected) begin
      fail($sformatf("STATUS[0] (window end deferred) reads %0d, expected %0d", observed, expected));
    end
    if (!known) begin
      note($sformatf("STATUS[0] reads %0d, not checked near a window end", observed));
    end
    status_consumed = last;
  endfunction

  // One process runs every ring access and callers queue jobs for it. Verilator
  // inlines a timed task at every call, and a hundred copies of the checks made
  // the generated C++ too large to compile.
  typedef struct {
    bit        write;
    bit [6:0]  address;
    bit [31:0] data;
  } ring_job_t;

  ring_job_t ring_jobs [$];
  int        ring_jobs_issued = 0;
  int        ring_jobs_done = 0;
  bit [31:0] ring_job_value = 0;
  event      ring_job_event;

  initial begin : ring_server
    ring_job_t job;
    bit [31:0] value;
    forever begin
      while (ring_jobs.size() == 0) begin
        @(ring_job_event);
      end
      job = ring_jobs[0];
      ring_check(job.write, job.address, job.data, value);
      ring_job_value = value;
      void'(ring_jobs.pop_front());
      ring_jobs_done++;
    end
  end

  task automatic ring_job(bit write, bit [6:0] address, bit [31:0] data, output bit [31:0] value);
    ring_job_t job;
    int        ticket;
    job.write = write;
    job.address = address;
    job.data = data;
    ring_jobs.push_back(job);
    ring_jobs_issued++;
    ticket = ring_jobs_issued;
    ->ring_job_event;
    while (ring_jobs_done < ticket) begin
      @(posedge ring_clk);
    end
    value = ring_job_value;
  endtask

  task automatic ring_read(bit [6:0] address);
    bit [31:0] value;
    ring_job(1'b0, address, 32'h0, value);
  endtask

  task automatic ring_write(bit [6:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_job(1'b1, address, data, value);
  endtask

  task automatic ring_read_value(bit [6:0] address, output bit [31:0] value);
    ring_job(1'b0, address, 32'h0, value);
  endtask

  // Configuration

  function automatic cbd_config_t make_config(bit [31:0] window_length, bit [31:0] prefix_length,
                                              bit [31:0] hash_seed, bit [31:0] excess_threshold,
                                              bit [31:0] host_threshold, bit [31:0] ewma_shift);
    cbd_config_t c;
    c.window_length = window_length;
    c.prefix_length = prefix_length;
    c.hash_seed = hash_seed;
    c.excess_threshold = excess_threshold;
    c.host_threshold = host_threshold;
    c.ewma_shift = ewma_shift;
    return c;
  endfunction

  task automatic program_config(cbd_config_t c);
    ring_write(ADDR_WINDOW_LENGTH, c.window_length);
    ring_write(ADDR_PREFIX_LENGTH, c.prefix_length);
    ring_write(ADDR_HASH_SEED, c.hash_seed);
    ring_write(ADDR_EXCESS_THRESHOLD, c.excess_threshold);
    ring_write(ADDR_HOST_THRESHOLD, c.host_threshold);
    ring_write(ADDR_EWMA_SHIFT, c.ewma_shift);
  endtask

  task automatic read_back_config();
    for (int a = ADDR_ID; a <= ADDR_EWMA_SHIFT; a++) begin
      ring_read(a[6:0]);
    end
  endtask

  // Power-up: ring out of reset, configuration written while the core is held
  task automatic bring_up(cbd_config_t c);
    ring_wait(4);
    ring_reset_hold = 1'b0;
    while (ring_in_reset) begin
      @(posedge ring_clk);
    end
    ring_wait(3);
    program_config(c);
    ring_wait(4);
    wait_core(20);
    core_reset_hold = 1'b0;
    while (!epoch_active) begin
      @(posedge core_clk);
    end
  endtask

  // Run-wide checks at the end

  function automatic void finish_checks();
    if (schedule.size() != 0) begin
      fail($sformatf("bench: %0d scheduled descriptors were never sent", schedule.size()));
    end
    if (ring_rx.size() != 0) begin
      fail($sformatf("%0d unexpected ring frames at the end", ring_rx.size()));
    end
    $display("summary: %0d descriptors out, %0d tags checked, %0d hits, %0d commands, %0d core resets",
             descriptors_out, tags_checked, tags_seen, commands_accepted, core_resets);
  endfunction
