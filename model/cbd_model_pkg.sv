// Transaction-level reference model of the detector.
//
// The model counts, sweeps and ranks one window per call and keeps the
// configuration copies, the match table and the register map. It has no notion
// of cycles: the testbench decides which window a descriptor belongs to and
// when a command is accepted.
package cbd_model_pkg;

  // Register map
  localparam bit [6:0] ADDR_ID               = 7'h00;
  localparam bit [6:0] ADDR_WINDOW_LENGTH    = 7'h01;
  localparam bit [6:0] ADDR_PREFIX_LENGTH    = 7'h02;
  localparam bit [6:0] ADDR_HASH_SEED        = 7'h03;
  localparam bit [6:0] ADDR_EXCESS_THRESHOLD = 7'h04;
  localparam bit [6:0] ADDR_HOST_THRESHOLD   = 7'h05;
  localparam bit [6:0] ADDR_EWMA_SHIFT       = 7'h06;
  localparam bit [6:0] ADDR_STATUS           = 7'h10;
  localparam bit [6:0] ADDR_WINDOW_COUNT     = 7'h11;
  localparam bit [6:0] ADDR_RING_STATUS      = 7'h12;

  localparam bit [31:0] ID_VALUE                 = 32'h4342_4401;
  localparam bit [31:0] RESET_WINDOW_LENGTH      = 32'h0010_0000;
  localparam bit [31:0] RESET_PREFIX_LENGTH      = 32'h1014_1618;
  localparam bit [31:0] RESET_HASH_SEED          = 32'hC33C_A55A;
  localparam bit [31:0] RESET_EXCESS_THRESHOLD   = 32'h0001_86A0;
  localparam bit [31:0] RESET_HOST_THRESHOLD     = 32'h0000_0040;
  localparam bit [31:0] RESET_EWMA_SHIFT         = 32'h0000_0004;
  localparam int unsigned MINIMUM_WINDOW_LENGTH  = 4096;

  localparam longint unsigned ESTIMATE_NUMERATOR = 64'd11_291_066;

  // The ACL-drop revision counts no bytes for a descriptor whose class byte has bit 7 set
  typedef enum bit {REVISION_BASE, REVISION_ACL_DROP} cbd_revision_t;

  localparam int ACL_DROP_BIT = 7;

  // One register image of the configuration, as stored
  typedef struct packed {
    bit [31:0] window_length;
    bit [31:0] prefix_length;
    bit [31:0] hash_seed;
    bit [31:0] excess_threshold;
    bit [31:0] host_threshold;
    bit [31:0] ewma_shift;
  } cbd_config_t;

  typedef struct packed {
    bit [31:0] byte_count;
    bit [31:0] key;
    bit [20:0] harmonic_sum;
    bit [4:0]  zero_count;
    bit [5:0]  prefix_length;
  } cbd_sweep_t;

  typedef struct packed {
    bit [31:0] excess;
    bit [1:0]  placement;
    bit [7:0]  bucket;
    bit [31:0] prefix;
    bit [5:0]  prefix_length;
  } cbd_candidate_t;

  function automatic cbd_config_t default_config();
    cbd_config_t c;
    c.window_length    = RESET_WINDOW_LENGTH;
    c.prefix_length    = RESET_PREFIX_LENGTH;
    c.hash_seed        = RESET_HASH_SEED;
    c.excess_threshold = RESET_EXCESS_THRESHOLD;
    c.host_threshold   = RESET_HOST_THRESHOLD;
    c.ewma_shift       = RESET_EWMA_SHIFT;
    return c;
  endfunction

  function automatic int unsigned config_prefix_length(cbd_config_t c, int placement);
    return c.prefix_length[8 * placement +: 6];
  endfunction

  function automatic bit [7:0] config_seed(cbd_config_t c, int placement);
    return c.hash_seed[8 * placement +: 8];
  endfunction

  // Hashes

  function automatic bit [31:0] prefix_mask(int unsigned length);
    if (length == 0) begin
      return 32'h0;
    end
    return 32'hFFFF_FFFF << (32 - length);
  endfunction

  function automatic bit [7:0] bucket_hash(bit [31:0] prefix, bit [7:0] seed);
    bit [7:0] crc;
    bit       feedback;
    crc = seed;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ prefix[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic bit [31:0] host_hash(bit [31:0] destination);
    bit [31:0] crc;
    bit        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ destination[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  function automatic int unsigned host_index(bit [31:0] hash);
    return hash[3:0];
  endfunction

  function automatic int unsigned host_rank(bit [31:0] hash);
    int unsigned zeros;
    zeros = 0;
    for (int i = 31; i >= 4; i--) begin
      if (hash[i]) begin
        break;
      end
      zeros++;
    end
    return (zeros + 1 > 15) ? 15 : zeros + 1;
  endfunction

  function automatic int unsigned bucket_of(bit [31:0] destination, int unsigned length, bit [7:0] seed);
    return bucket_hash(destination & prefix_mask(length), seed);
  endfunction

  // Distinct-host test

  function automatic int unsigned small_range(int unsigned zero_count);
    int unsigned table_value [17] = '{0, 44, 33, 26, 22, 18, 15, 13, 11, 9, 7, 5, 4, 3, 2, 1, 0};
    return table_value[zero_count];
  endfunction

  function automatic bit small_range_applies(bit [20:0] harmonic_sum, bit [4:0] zero_count);
    return (ESTIMATE_NUMERATOR <= 64'd40 * harmonic_sum) && (zero_count > 0);
  endfunction

  function automatic bit host_test(bit [20:0] harmonic_sum, bit [4:0] zero_count, bit [15:0] threshold);
    longint unsigned z;
    z = harmonic_sum;
    if (threshold == 0) begin
      return 1'b1;
    end
    if (small_range_applies(harmonic_sum, zero_count)) begin
      return small_range(zero_count) >= threshold;
    end
    return ESTIMATE_NUMERATOR >= threshold * z;
  endfunction

  // Largest threshold that still passes, so that one more fails
  function automatic int unsigned host_threshold_limit(bit [20:0] harmonic_sum, bit [4:0] zero_count);
    if (small_range_applies(harmonic_sum, zero_count)) begin
      return small_range(zero_count);
    end
    return ESTIMATE_NUMERATOR / harmonic_sum;
  endfunction

  // Commands

  function automatic bit [63:0] install_command(int slot, cbd_candidate_t c);
    bit [63:0] command;
    command = '0;
    command[63]    = 1'b1;
    command[62:57] = slot[5:0];
    command[56:51] = c.prefix_length;
    command[50:19] = c.prefix;
    command[18:17] = c.placement;
    command[16:0]  = c.excess[31:15];
    return command;
  endfunction

  function automatic bit [63:0] clear_command(int slot);
    bit [63:0] command;
    command = '0;
    command[62:57] = slot[5:0];
    return command;
  endfunction

  function automatic string command_text(bit [63:0] command);
    if (!command[63]) begin
      return $sformatf("clear slot %0d%s", command[62:57],
                       (command[56:0] != 0) ? $sformatf(" (other bits %h)", command[56:0]) : "");
    end
    return $sformatf("install slot %0d %0d.%0d.%0d.%0d/%0d placement %0d excess[31:15] %0d",
                     command[62:57], command[50:43], command[42:35], command[34:27], command[26:19],
                     command[56:51], command[18:17], command[16:0]);
  endfunction

  function automatic string address_text(bit [31:0] a);
    return $sformatf("%0d.%0d.%0d.%0d", a[31:24], a[23:16], a[15:8], a[7:0]);
  endfunction

  // Counter partition: two banks of 256 buckets
  class cbd_counter_model;
    bit [31:0]   byte_count [2][256];
    bit [31:0]   key [2][256];
    bit [3:0]    host_register [2][256][16];
    int unsigned bank_length [2];
    bit [7:0]    bank_seed [2];
    int          active;

    function new();
      clear();
    endfunction

    function void clear_bank(int bank);
      for (int b = 0; b < 256; b++) begin
        byte_count[bank][b] = 0;
        key[bank][b] = 0;
        for (int r = 0; r < 16; r++) begin
          host_register[bank][b][r] = 0;
        end
      end
    endfunction

    function void clear();
      clear_bank(0);
      clear_bank(1);
      active = 0;
      bank_length[0] = 0;
      bank_length[1] = 0;
      bank_seed[0] = 0;
      bank_seed[1] = 0;
    endfunction

    function void set_active_settings(int unsigned length, bit [7:0] seed);
      bank_length[active] = length;
      bank_seed[active] = seed;
    endfunction

    function int unsigned active_bucket(bit [31:0] destination);
      return bucket_of(destination, bank_length[active], bank_seed[active]);
    endfunction

    function void count(bit [31:0] destination, bit [15:0] length);
      bit [31:0]       prefix;
      int unsigned     b;
      bit [31:0]       hash;
      int unsigned     index;
      int unsigned     rank;
      longint unsigned sum;
      prefix = destination & prefix_mask(bank_length[active]);
      b = bucket_hash(prefix, bank_seed[active]);
      sum = longint'(byte_count[active][b]) + length;
      byte_count[active][b] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
      key[active][b] = prefix;
      hash = host_hash(destination);
      index = host_index(hash);
      rank = host_rank(hash);
      if (rank > host_register[active][b][index]) begin
        host_register[active][b][index] = rank[3:0];
      end
    endfunction

    function cbd_sweep_t bucket_record(int bank, int b);
      cbd_sweep_t s;
      int unsigned sum;
      int unsigned zeros;
      sum = 0;
      zeros = 0;
      for (int r = 0; r < 16; r++) begin
        sum += 1 << (16 - host_register[bank][b][r]);
        if (host_register[bank][b][r] == 0) begin
          zeros++;
        end
      end
      s.byte_count = byte_count[bank][b];
      s.key = key[bank][b];
      s.harmonic_sum = sum[20:0];
      s.zero_count = zeros[4:0];
      s.prefix_length = bank_length[bank][5:0];
      return s;
    endfunction

    // Flip banks, then read out and clear the bank that closed
    function void window_end(int unsigned next_length, bit [7:0] next_seed, ref cbd_sweep_t sweep [256]);
      int closed;
      closed = active;
      active = 1 - active;
      set_active_settings(next_length, next_seed);
      for (int b = 0; b < 256; b++) begin
        sweep[b] = bucket_record(closed, b);
      end
      clear_bank(closed);
    endfunction
  endclass

  // Sweep beats as they cross the sweep link
  function automatic bit [47:0] sweep_beat0(cbd_sweep_t s);
    return {s.harmonic_sum[15:0], s.byte_count};
  endfunction

  function automatic bit [47:0] sweep_beat1(cbd_sweep_t s);
    return {s.prefix_length, s.zero_count, s.harmonic_sum[20:16], s.key};
  endfunction

  // Sorted list with the insertion rules of the rank partition
  class cbd_sorted_list;
    int             depth;
    cbd_candidate_t entry [$];

    function new(int list_depth);
      depth = list_depth;
    endfunction

    function void clear();
      entry.delete();
    endfunction

    function void insert(cbd_candidate_t c);
      int position;
      position = entry.size();
      for (int i = 0; i < entry.size(); i++) begin
        if (c.excess > entry[i].excess) begin
          position = i;
          break;
        end
      end
      if (entry.size() < depth) begin
        entry.insert(position, c);
      end else if (position < depth) begin
        entry.insert(position, c);
        void'(entry.pop_back());
      end
    endfunction

    function bit [63:0] command(int slot);
      if (slot < entry.size()) begin
        return install_command(slot, entry[slot]);
      end
      return clear_command(slot);
    endfunction
  endclass

  // Rank partition: per-lane baselines and the candidate test
  class cbd_rank_model;
    bit [31:0] baseline [4][256];
    bit        first_sweep [4];

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < 4; p++) begin
        first_sweep[p] = 1'b1;
        for (int b = 0; b < 256; b++) begin
          baseline[p][b] = 0;
        end
      end
    endfunction

    function bit [31:0] excess_of(int placement, int b, bit [31:0] byte_count);
      if (byte_count > baseline[placement][b]) begin
        return byte_count - baseline[placement][b];
      end
      return 0;
    endfunction

    // One bucket of one lane: returns 1 when it is a candidate
    function bit rank_bucket(int placement, int b, cbd_sweep_t s, cbd_config_t c, output cbd_candidate_t candidate);
      bit [31:0]      excess;
      bit             flagged;
      longint         difference;
      longint         step;
      excess = excess_of(placement, b, s.byte_count);
      flagged = (excess >= c.excess_threshold) && host_test(s.harmonic_sum, s.zero_count, c.host_threshold[15:0]);
      candidate.excess = excess;
      candidate.placement = placement[1:0];
      candidate.bucket = b[7:0];
      candidate.prefix = s.key;
      candidate.prefix_length = s.prefix_length;
      if (first_sweep[placement]) begin
        baseline[placement][b] = s.byte_count;
        return 1'b0;
      end
      if (!flagged) begin
        difference = longint'(s.byte_count) - longint'(baseline[placement][b]);
        step = difference >>> c.ewma_shift[3:0];
        baseline[placement][b] = 32'(longint'(baseline[placement][b]) + step);
      end
      return flagged;
    endfunction

    // Candidates of one lane in bucket order
    function void rank_lane(int placement, ref cbd_sweep_t sweep [256], input cbd_config_t c,
                            ref cbd_candidate_t lane [$]);
      cbd_candidate_t candidate;
      lane.delete();
      for (int b = 0; b < 256; b++) begin
        if (rank_bucket(placement, b, sweep[b], c, candidate)) begin
          lane.push_back(candidate);
        end
      end
      first_sweep[placement] = 1'b0;
    endfunction
  endclass

  // What the commands of one window may be. Among equal excess the order of
  // the four lanes is free, but one lane's candidates keep bucket order.
  class cbd_window_expectation;
    int             depth;
    cbd_candidate_t lane [4][$];
    bit [31:0]      slot_excess [$];
    bit             used [4][$];
    int             kept;
    int             candidates;
    bit             consistent;

    function new(int list_depth);
      depth = list_depth;
      kept = 0;
      candidates = 0;
      consistent = 1'b1;
    endfunction

    function void build();
      bit [31:0] all_excess [$];
      for (int p = 0; p < 4; p++) begin
        used[p].delete();
        foreach (lane[p][i]) begin
          all_excess.push_back(lane[p][i].excess);
          used[p].push_back(1'b0);
        end
      end
      all_excess.rsort();
      candidates = all_excess.size();
      kept = (candidates < depth) ? candidates : depth;
      slot_excess.delete();
      for (int i = 0; i < kept; i++) begin
        slot_excess.push_back(all_excess[i]);
      end
    endfunction

    // Returns an empty string when the command fits slot
    function string check(int slot, bit [63:0] command);
      bit [31:0] value;
      if (command[62:57] != slot[5:0]) begin
        return $sformatf("slot %0d expected, got %s", slot, command_text(command));
      end
      if (slot >= kept) begin
        if (command != clear_command(slot)) begin
          return $sformatf("clear of slot %0d expected (%0d candidates), got %s", slot, candidates,
                           command_text(command));
        end
        return "";
      end
      value = slot_excess[slot];
      if (!command[63]) begin
        return $sformatf("install with excess %0d expected in slot %0d, got %s", value, slot,
                         command_text(command));
      end
      if (command[16:0] != value[31:15]) begin
        return $sformatf("excess %0d (upper bits %0d) expected in slot %0d, got %s", value, value[31:15],
                         slot, command_text(command));
      end
      for (int p = 0; p < 4; p++) begin
        foreach (lane[p][i]) begin
          if (!used[p][i] && lane[p][i].excess == value) begin
            if (install_command(slot, lane[p][i]) == command) begin
              used[p][i] = 1'b1;
              return "";
            end
            break;
          end
        end
      end
      return $sformatf("no candidate with excess %0d matches %s", value, command_text(command));
    endfunction

    function string describe(int limit);
      string text;
      cbd_candidate_t c;
      text = $sformatf("%0d candidates, %0d kept", candidates, kept);
      for (int p = 0; p < 4; p++) begin
        foreach (lane[p][i]) begin
          if (i >= limit) begin
            break;
          end
          c = lane[p][i];
          text = {text, $sformatf("\n    placement %0d bucket %0d %s/%0d excess %0d", p, c.bucket,
                                  address_text(c.prefix), c.prefix_length, c.excess)};
        end
      end
      return text;
    endfunction
  endclass

  // Match table of the top, written by accepted commands
  class cbd_match_table;
    int          depth;
    bit          valid [];
    bit [31:0]   prefix [];
    int unsigned length [];

    function new(int list_depth);
      depth = list_depth;
      valid = new[depth];
      prefix = new[depth];
      length = new[depth];
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < depth; i++) begin
        valid[i] = 1'b0;
        prefix[i] = 0;
        length[i] = 0;
      end
    endfunction

    function void apply(bit [63:0] command);
      int slot;
      slot = command[62:57];
      if (slot >= depth) begin
        return;
      end
      valid[slot] = command[63];
      prefix[slot] = command[63] ? command[50:19] : 32'h0;
      length[slot] = command[63] ? command[56:51] : 0;
    endfunction

    // Longest covering prefix, lower slot on equal length
    function void lookup(bit [31:0] destination, output bit hit, output int slot);
      int best_length;
      hit = 1'b0;
      slot = 0;
      best_length = -1;
      for (int i = 0; i < depth; i++) begin
        if (valid[i] && ((destination & prefix_mask(length[i])) == prefix[i]) && int'(length[i]) > best_length) begin
          hit = 1'b1;
          slot = i;
          best_length = length[i];
        end
      end
    endfunction

    function bit same_as(cbd_match_table other);
      for (int i = 0; i < depth; i++) begin
        if (valid[i] != other.valid[i]) begin
          return 1'b0;
        end
        if (valid[i] && (prefix[i] != other.prefix[i] || length[i] != other.length[i])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit holds(bit [31:0] entry_prefix, int unsigned entry_length);
      for (int i = 0; i < depth; i++) begin
        if (valid[i] && prefix[i] == entry_prefix && length[i] == entry_length) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // Ring-domain configuration registers
  class cbd_register_model;
    cbd_config_t image;

    function new();
      reset();
    endfunction

    function void reset();
      image = default_config();
    endfunction

    function bit is_configuration(bit [6:0] address);
      return address >= ADDR_WINDOW_LENGTH && address <= ADDR_EWMA_SHIFT;
    endfunction

    function bit is_known(bit [6:0] address);
      return address == ADDR_ID || is_configuration(address) || address == ADDR_STATUS ||
             address == ADDR_WINDOW_COUNT || address == ADDR_RING_STATUS;
    endfunction

    function bit [31:0] read_configuration(bit [6:0] address);
      case (address)
        ADDR_ID:               return ID_VALUE;
        ADDR_WINDOW_LENGTH:    return image.window_length;
        ADDR_PREFIX_LENGTH:    return image.prefix_length;
        ADDR_HASH_SEED:        return image.hash_seed;
        ADDR_EXCESS_THRESHOLD: return image.excess_threshold;
        ADDR_HOST_THRESHOLD:   return image.host_threshold;
        ADDR_EWMA_SHIFT:       return image.ewma_shift;
        default:               return 32'h0;
      endcase
    endfunction

    // Stores a write with the clamps of each register and returns the error flag
    function bit write(bit [6:0] address, bit [31:0] data);
      bit [31:0] value;
      case (address)
        ADDR_WINDOW_LENGTH: begin
          value = {8'h0, data[23:0]};
          if (value < MINIMUM_WINDOW_LENGTH) begin
            value = MINIMUM_WINDOW_LENGTH;
          end
          image.window_length = value;
        end
        ADDR_PREFIX_LENGTH: begin
          for (int k = 0; k < 4; k++) begin
            value = data[8 * k +: 6];
            image.prefix_length[8 * k +: 8] = (value > 32) ? 8'd32 : value[7:0];
          end
        end
        ADDR_HASH_SEED:        image.hash_seed = data;
        ADDR_EXCESS_THRESHOLD: image.excess_threshold = data;
        ADDR_HOST_THRESHOLD:   image.host_threshold = {16'h0, data[15:0]};
        ADDR_EWMA_SHIFT:       image.ewma_shift = {28'h0, data[3:0]};
        default:               return 1'b1;
      endcase
      return 1'b0;
    endfunction
  endclass

  // The whole block: counters, rank and the three configuration copies
  class cbd_model;
    int                list_depth;
    cbd_revision_t     revision;
    cbd_counter_model  counter [4];
    cbd_rank_model     rank;
    cbd_sorted_list    list;
    cbd_config_t       pending;
    cbd_config_t       working;
    cbd_config_t       ranking;
    bit                working_loaded;
    int                windows_ended;

    function new(int depth, cbd_revision_t design_revision);
      list_depth = depth;
      revision = design_revision;
      for (int p = 0; p < 4; p++) begin
        counter[p] = new();
      end
      rank = new();
      list = new(depth);
      pending = default_config();
      working = default_config();
      ranking = default_config();
      core_reset();
    endfunction

    // Clears every core copy except pending, which the next transfer refills
    function void core_reset();
      for (int p = 0; p < 4; p++) begin
        counter[p].clear();
      end
      rank.clear();
      list.clear();
      working_loaded = 1'b0;
      windows_ended = 0;
    endfunction

    function void transfer(cbd_config_t c);
      pending = c;
    endfunction

    // Working copy after a core reset, before the first window
    function void load_after_reset();
      working = pending;
      working_loaded = 1'b1;
      for (int p = 0; p < 4; p++) begin
        counter[p].set_active_settings(config_prefix_length(working, p), config_seed(working, p));
      end
    endfunction

    // A dropped descriptor adds zero bytes, and its key and host registers are written as usual
    function void count(bit [31:0] destination, bit [15:0] length, bit [7:0] class_byte);
      bit [15:0] counted;
      if (!working_loaded) begin
        return;
      end
      counted = length;
      if (revision == REVISION_ACL_DROP && class_byte[ACL_DROP_BIT]) begin
        counted = 16'h0;
      end
      for (int p = 0; p < 4; p++) begin
        counter[p].count(destination, counted);
      end
    endfunction

    // Window end: ranking takes the working copy, working takes pending
    function cbd_window_expectation window_end();
      cbd_window_expectation expectation;
      cbd_sweep_t            sweep [256];
      int                    position [4];
      bit                    remaining;
      ranking = working;
      working = pending;
      expectation = new(list_depth);
      list.clear();
      for (int p = 0; p < 4; p++) begin
        counter[p].window_end(config_prefix_length(working, p), config_seed(working, p), sweep);
        rank.rank_lane(p, sweep, ranking, expectation.lane[p]);
        position[p] = 0;
      end

      // One legal arrival order: round robin over the lanes
      remaining = 1'b1;
      while (remaining) begin
        remaining = 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (position[p] < expectation.lane[p].size()) begin
            list.insert(expectation.lane[p][position[p]]);
            position[p]++;
            remaining = 1'b1;
          end
        end
      end
      expectation.build();

      // The ordered list must show the same excess in every slot
      if (list.entry.size() != expectation.kept) begin
        expectation.consistent = 1'b0;
      end
      for (int i = 0; i < list.entry.size() && i < expectation.kept; i++) begin
        if (list.entry[i].excess != expectation.slot_excess[i]) begin
          expectation.consistent = 1'b0;
        end
      end
      windows_ended++;
      return expectation;
    endfunction

    // Excess that a bucket of the active bank would show if the window ended now
    function bit [31:0] active_excess(int placement, bit [31:0] destination);
      int unsigned b;
      b = counter[placement].active_bucket(destination);
      return rank.excess_of(placement, b, counter[placement].byte_count[counter[placement].active][b]);
    endfunction

    function cbd_sweep_t active_record(int placement, bit [31:0] destination);
      int unsigned b;
      b = counter[placement].active_bucket(destination);
      return counter[placement].bucket_record(counter[placement].active, b);
    endfunction
  endclass

endpackage
