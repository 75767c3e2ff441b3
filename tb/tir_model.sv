package tir_model_pkg;

  import tir_pkg::*;

  localparam int GROUP_BITS = GROUP_WORDS * 128;
  localparam int GROUP_SAMPLES = GROUP_CYCLES * PHASES;
  localparam int COEF_BITS = COEFS * COEF_W;
  localparam int U_CACHE = 4096;
  localparam int EST_STEP = 8;                  // sample indexes between estimator samples

  typedef logic [COEF_BITS-1:0] coef_set_t;
  typedef logic [GROUP_BITS-1:0] group_t;

  typedef struct packed {
    longint    from;
    coef_set_t coefs;
  } coef_epoch_t;

  typedef struct packed {
    longint from;
    int     offset;
  } offset_epoch_t;

  // HASHING
  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash3(int unsigned seed, int unsigned a, int unsigned b);
    return mix32(seed ^ mix32(a ^ mix32(b + 32'h9e3779b9)));
  endfunction

  // ARITHMETIC
  function automatic longint floor_mod(longint value, longint modulus);
    longint rest;
    rest = value % modulus;
    if (rest < 0) begin
      rest = rest + modulus;
    end
    return rest;
  endfunction

  function automatic int sat12(longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return int'(value);
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic longint wrap40(longint value);
    logic [39:0] bits;
    bits = value[39:0];
    return longint'(signed'(bits));
  endfunction

  function automatic int sext12(logic [11:0] bits);
    return int'(signed'(bits));
  endfunction

  function automatic int sext16(logic [15:0] bits);
    return int'(signed'(bits));
  endfunction

  function automatic int coef_of(coef_set_t coefs, int index);
    return sext16(coefs[index * COEF_W +: COEF_W]);
  endfunction

  // Shadow word w of an update: four fields of sat16(base + round(phi * deriv / 2^15)).
  function automatic logic [63:0] update_word(logic [63:0] base, logic [63:0] deriv, int phi);
    logic [63:0] word;
    longint product;
    longint correction;
    for (int f = 0; f < 4; f++) begin
      product = longint'(phi) * longint'(sext16(deriv[16 * f +: 16]));
      correction = (product + (longint'(1) << 14)) >>> 15;
      word[16 * f +: 16] = 16'(sat16(longint'(sext16(base[16 * f +: 16])) + correction));
    end
    return word;
  endfunction

  // One tracking step: phi + ((EST_PHASE >>> 8) - REF_PHASE) >>> TRACK_SHIFT, saturated.
  function automatic int track_step(int phi, longint est_phase, int ref_phase, int shift);
    longint error;
    error = (est_phase >>> 8) - longint'(ref_phase);
    return sat16(longint'(phi) + (error >>> shift));
  endfunction

  class tir_model;

    int unsigned seed;
    int mf_len;

    // SETTINGS IN USE, BY OUTPUT SAMPLE INDEX
    coef_epoch_t coef_epochs [LANES][$];
    offset_epoch_t offset_epochs [LANES][$];

    // COEFFICIENT BANKS AS WRITTEN OVER THE RING
    logic [63:0] bank [LANES][256];
    bit bank_known [LANES][256];

    // UPDATE WAITING FOR ITS SWAP
    bit [LANES-1:0] pending_mask;
    coef_set_t pending_coefs [LANES];
    longint pending_from;
    longint pending_limit;

    // OFFSET STEP WAITING FOR ITS SAMPLE
    bit step_pending;
    int step_offsets [LANES];
    longint step_from;
    longint step_limit;
    longint step_index;

    // OUTPUT CHECKER
    bit locked;
    longint next_index;
    bit gap_allowed;
    bit gap_is_drop;
    longint drop_groups;
    longint restart_gaps;
    longint groups_checked;
    longint first_index;
    longint last_index;
    longint resync_index;
    int resyncs;
    int swaps;
    longint tolerate_until;
    longint unchecked_groups;
    string error_text;

    // RESTART OF THE OUTPUT AFTER A LANE LOSES ITS BUFFER
    bit restart_expected;
    longint restart_from;                       // first sample index that may be lost
    longint resume_from;
    longint resume_by;
    longint restart_gap_index;                  // first group that went missing

    // ESTIMATOR RESULTS
    longint est_gain [LANES];
    longint est_phase [LANES];

    // OFFSET-CORRECTED SAMPLE CACHE
    longint u_tag [LANES][U_CACHE];
    int u_value [LANES][U_CACHE];

    function new(int unsigned seed_value, int mf);
      seed = seed_value;
      mf_len = mf;
      for (int k = 0; k < LANES; k++) begin
        coef_epochs[k].push_back('{from: -(longint'(1) << 60), coefs: '0});
        offset_epochs[k].push_back('{from: -(longint'(1) << 60), offset: 0});
        for (int w = 0; w < 256; w++) begin
          bank_known[k][w] = 0;
          bank[k][w] = '0;
        end
      end
      pending_mask = '0;
      step_pending = 0;
      locked = 0;
      gap_allowed = 0;
      gap_is_drop = 0;
      drop_groups = 0;
      restart_gaps = 0;
      groups_checked = 0;
      resyncs = 0;
      swaps = 0;
      tolerate_until = 0;
      unchecked_groups = 0;
      restart_expected = 0;
      flush_cache();
    endfunction

    function void flush_cache();
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < U_CACHE; i++) begin
          u_tag[k][i] = -(longint'(1) << 62);
        end
      end
    endfunction

    // LANE SAMPLE STREAMS
    // A triangle wave of its own period per lane with noise, and now and then a full-scale
    // sample so that the offset subtraction saturates.
    function int sample(int lane, longint index);
      int unsigned h;
      int period;
      int position;
      int wave;
      h = hash3(seed, 32'(lane), index[31:0]);
      if (h[31:27] == 5'd0) begin
        return sext12(h[11:0]);
      end
      period = 48 + 8 * lane;
      position = int'(floor_mod(index + 37 * lane, period));
      wave = (position < period / 2) ? position : period - position;
      wave = wave * 1600 / (period / 2) - 800;
      return wave + int'(h[9:0]) - 512;
    endfunction

    function bit is_marker(longint index);
      return floor_mod(index, mf_len) == 0;
    endfunction

    function longint marker_floor(longint index);
      return index - floor_mod(index, mf_len);
    endfunction

    // SETTINGS
    function void set_offset(int lane, int offset, longint from);
      while (offset_epochs[lane].size() > 1 && offset_epochs[lane][$].from >= from) begin
        void'(offset_epochs[lane].pop_back());
      end
      offset_epochs[lane].push_back('{from: from, offset: offset});
      flush_cache();
    endfunction

    function void set_coefs(int lane, coef_set_t coefs, longint from);
      while (coef_epochs[lane].size() > 1 && coef_epochs[lane][$].from >= from) begin
        void'(coef_epochs[lane].pop_back());
      end
      coef_epochs[lane].push_back('{from: from, coefs: coefs});
    endfunction

    function int offset_at(int lane, longint index);
      for (int e = offset_epochs[lane].size() - 1; e > 0; e--) begin
        if (offset_epochs[lane][e].from <= index) begin
          return offset_epochs[lane][e].offset;
        end
      end
      return offset_epochs[lane][0].offset;
    endfunction

    function coef_set_t coefs_at(int lane, longint index);
      for (int e = coef_epochs[lane].size() - 1; e > 0; e--) begin
        if (coef_epochs[lane][e].from <= index) begin
          return coef_epochs[lane][e].coefs;
        end
      end
      return coef_epochs[lane][0].coefs;
    endfunction

    function coef_set_t coefs_now(int lane);
      return coef_epochs[lane][$].coefs;
    endfunction

    // COEFFICIENT UPDATE FROM THE BANK
    function bit set_known(int lane, int set);
      for (int w = 0; w < COEF_WORDS; w++) begin
        if (!bank_known[lane][16 * set + w] || !bank_known[lane][16 * set + 8 + w]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function coef_set_t update_set(int lane, int set, int phi);
      coef_set_t coefs;
      for (int w = 0; w < COEF_WORDS; w++) begin
        coefs[64 * w +: 64] = update_word(bank[lane][16 * set + w], bank[lane][16 * set + 8 + w], phi);
      end
      return coefs;
    endfunction

    function void expect_swap(bit [LANES-1:0] mask, coef_set_t coefs [LANES], longint from, longint limit);
      pending_mask = mask;
      for (int k = 0; k < LANES; k++) begin
        pending_coefs[k] = coefs[k];
      end
      pending_from = from;
      pending_limit = limit;
    endfunction

    // New offsets that take effect from one sample index, found from the output.
    function void expect_offset_step(int offsets [LANES], longint from, longint limit);
      for (int k = 0; k < LANES; k++) begin
        step_offsets[k] = offsets[k];
      end
      step_from = from;
      step_limit = limit;
      step_pending = 1;
    endfunction

    // Tries every boundary that the group at index or the one before it can show, and keeps
    // the first that matches.
    function bit try_offset_step(group_t seen, longint index);
      offset_epoch_t saved [LANES][$];
      if (!step_pending || index < step_from) begin
        return 0;
      end
      for (int k = 0; k < LANES; k++) begin
        saved[k] = offset_epochs[k];
      end
      for (longint boundary = index - GROUP_CYCLES; boundary < index + GROUP_CYCLES; boundary++) begin
        for (int k = 0; k < LANES; k++) begin
          set_offset(k, step_offsets[k], boundary);
        end
        if (group_matches(seen, index, '0, GROUP_WORDS)) begin
          step_pending = 0;
          step_index = boundary;
          return 1;
        end
        for (int k = 0; k < LANES; k++) begin
          offset_epochs[k] = saved[k];
        end
      end
      flush_cache();
      return 0;
    endfunction

    // DATAPATH
    function int u(int lane, longint index);
      int slot;
      slot = int'(floor_mod(index, U_CACHE));
      if (u_tag[lane][slot] != index) begin
        u_tag[lane][slot] = index;
        u_value[lane][slot] = sat12(longint'(sample(lane, index)) - longint'(offset_at(lane, index)));
      end
      return u_value[lane][slot];
    endfunction

    function int partial_sum(int lane, longint index, int phase, coef_set_t coefs);
      longint total;
      total = 0;
      for (int t = 0; t < TAPS; t++) begin
        total += longint'(coef_of(coefs, phase * TAPS + t)) * longint'(u(lane, index - t));
      end
      return int'((total + (longint'(1) << (PS_SHIFT - 1))) >>> PS_SHIFT);
    endfunction

    function int y(longint index, int phase, bit [LANES-1:0] use_pending);
      longint total;
      coef_set_t coefs;
      total = 0;
      for (int k = 0; k < LANES; k++) begin
        coefs = use_pending[k] ? pending_coefs[k] : coefs_at(k, index);
        total += longint'(partial_sum(k, index, phase, coefs));
      end
      return sat12((total + (longint'(1) << (SUM_SHIFT - 1))) >>> SUM_SHIFT);
    endfunction

    // Sample j of a group sits at bits 12j+11:12j, with j = 8 * cycle + phase.
    function group_t group(longint index, bit [LANES-1:0] use_pending);
      group_t value;
      for (int j = 0; j < GROUP_SAMPLES; j++) begin
        value[SAMPLE_W * j +: SAMPLE_W] = 12'(y(index + j / PHASES, j % PHASES, use_pending));
      end
      return value;
    endfunction

    function bit group_matches(group_t seen, longint index, bit [LANES-1:0] use_pending, int words);
      group_t mask;
      if (12'(y(index, 0, use_pending)) != seen[11:0]) begin
        return 0;
      end
      for (int j = 1; j < GROUP_SAMPLES; j++) begin
        if (SAMPLE_W * (j + 1) > 128 * words) begin
          break;
        end
        if (12'(y(index + j / PHASES, j % PHASES, use_pending)) != seen[SAMPLE_W * j +: SAMPLE_W]) begin
          return 0;
        end
      end
      if (words < GROUP_WORDS) begin
        mask = (group_t'(1) << (128 * words)) - 1;
        return (group(index, use_pending) & mask) == (seen & mask);
      end
      return 1;
    endfunction

    function string describe_mismatch(group_t seen, longint index);
      group_t expected;
      expected = group(index, '0);
      for (int j = 0; j < GROUP_SAMPLES; j++) begin
        if (expected[SAMPLE_W * j +: SAMPLE_W] != seen[SAMPLE_W * j +: SAMPLE_W]) begin
          return $sformatf("group at sample index %0d: output %0d (cycle %0d, phase %0d) expected %0d, seen %0d",
                           index, j, j / PHASES, j % PHASES,
                           sext12(expected[SAMPLE_W * j +: SAMPLE_W]), sext12(seen[SAMPLE_W * j +: SAMPLE_W]));
        end
      end
      return $sformatf("group at sample index %0d matches", index);
    endfunction

    // GROUP CHECK
    function void accept(longint index);
      if (groups_checked == 0) begin
        first_index = index;
      end
      groups_checked++;
      last_index = index;
      next_index = index + GROUP_CYCLES;
      locked = 1;
    endfunction

    function void commit_swap(longint index);
      for (int k = 0; k < LANES; k++) begin
        if (pending_mask[k]) begin
          set_coefs(k, pending_coefs[k], index);
        end
      end
      pending_mask = '0;
      swaps++;
    endfunction

    // Tries index with the settings in use and, once a swap may have happened, with the
    // pending set. Returns 1 and commits the swap when the pending set matches.
    function bit try_index(group_t seen, longint index, bit at_marker_only);
      if (pending_mask != '0 && index >= pending_from && (!at_marker_only || is_marker(index))) begin
        if (group_matches(seen, index, pending_mask, GROUP_WORDS)) begin
          commit_swap(index);
          return 1;
        end
      end
      return group_matches(seen, index, '0, GROUP_WORDS);
    endfunction

    function bit search(group_t seen, longint low, longint high, output longint found);
      longint start;
      start = low + floor_mod(-low, GROUP_CYCLES);
      for (longint i = start; i <= high; i += GROUP_CYCLES) begin
        if (try_index(seen, i, 0)) begin
          found = i;
          return 1;
        end
      end
      return 0;
    endfunction

    // The next gap must start at a group that holds restart_from or a later sample, and output
    // must come back with the first group of a multiframe from resume_from to resume_by.
    function void expect_restart(longint from, longint earliest, longint latest);
      restart_expected = 1;
      restart_from = from;
      resume_from = earliest;
      resume_by = latest;
    endfunction

    function bit restart_fits(longint found);
      restart_expected = 0;
      restart_gap_index = next_index;
      if (next_index + GROUP_CYCLES <= restart_from) begin
        error_text = $sformatf("group at sample index %0d missing, but only groups that reach sample index %0d may be lost",
                               next_index, restart_from);
        return 0;
      end
      if (!is_marker(found)) begin
        error_text = $sformatf("output resumed at sample index %0d, %0d samples into a multiframe", found,
                               floor_mod(found, mf_len));
        return 0;
      end
      if (found < resume_from || found > resume_by) begin
        error_text = $sformatf("output resumed at sample index %0d, expected a multiframe start from %0d to %0d", found,
                               resume_from, resume_by);
        return 0;
      end
      return 1;
    endfunction

    // Checks one received group against the sample indexes up to high, the newest that can
    // have reached the output. Returns 0 with error_text set on a mismatch.
    function bit check_group(group_t seen, longint high);
      longint found;
      if (pending_mask != '0 && locked && next_index > pending_from + pending_limit) begin
        error_text = $sformatf("update armed before sample index %0d has not swapped by index %0d",
                               pending_from, next_index);
        pending_mask = '0;
        return 0;
      end
      if (step_pending && locked && next_index > step_from + step_limit) begin
        error_text = $sformatf("offsets written for sample index %0d on are not in use by index %0d", step_from,
                               next_index);
        step_pending = 0;
        return 0;
      end
      if (!locked) begin
        if (search(seen, high - 8192, high, found)) begin
          accept(found);
          resync_index = found;
          resyncs++;
          return 1;
        end
        error_text = $sformatf("first group matches no sample index in %0d to %0d", high - 8192, high);
        return 0;
      end
      if (try_index(seen, next_index, 1)) begin
        accept(next_index);
        return 1;
      end
      if (try_offset_step(seen, next_index)) begin
        accept(next_index);
        return 1;
      end
      if (next_index < tolerate_until) begin
        unchecked_groups++;
        next_index += GROUP_CYCLES;
        return 1;
      end
      if (gap_allowed && search(seen, next_index + GROUP_CYCLES, high, found)) begin
        if (restart_expected && !restart_fits(found)) begin
          return 0;
        end
        if (gap_is_drop) begin
          drop_groups += (found - next_index) / GROUP_CYCLES;
        end else begin
          restart_gaps++;
        end
        resync_index = found;
        resyncs++;
        accept(found);
        return 1;
      end
      error_text = gap_allowed ? {"no later sample index matches either; ", describe_mismatch(seen, next_index)}
                               : describe_mismatch(seen, next_index);
      return 0;
    endfunction

    // A group cut short by a reset: the words that did arrive must be those expected.
    // Output that resumed inside an allowed gap can be cut by a reset before its first whole
    // group, so the partial group may start later than the next index expected.
    function bit check_partial(group_t seen, int words, longint high);
      if (!locked) begin
        return 1;
      end
      if (group_matches(seen, next_index, '0, words)) begin
        return 1;
      end
      if (pending_mask != '0 && group_matches(seen, next_index, pending_mask, words)) begin
        return 1;
      end
      if (gap_allowed) begin
        for (longint i = next_index + GROUP_CYCLES; i <= high; i += GROUP_CYCLES) begin
          if (group_matches(seen, i, '0, words)) begin
            return 1;
          end
        end
      end
      error_text = $sformatf("partial group of %0d words: %s", words, describe_mismatch(seen, next_index));
      return 0;
    endfunction

    // ESTIMATOR
    // Gain and phase sums over count estimator samples from first, wrapped to 40 bits.
    function void estimate(longint first, int count);
      longint index;
      longint y0;
      for (int k = 0; k < LANES; k++) begin
        est_gain[k] = 0;
        est_phase[k] = 0;
      end
      for (int j = 0; j < count; j++) begin
        index = first + EST_STEP * j;
        y0 = y(index, 0, '0);
        for (int k = 0; k < LANES; k++) begin
          est_gain[k] = wrap40(est_gain[k] + y0 * u(k, index));
          est_phase[k] = wrap40(est_phase[k] + y0 * (u(k, index) - u(k, index - 1)));
        end
      end
    endfunction

  endclass

endpackage
