  // register file view of the clk domain
  localparam int CONFIG_REGISTERS = 22;
  localparam int CONFIG_ROUTING = 0;
  localparam int CONFIG_EXPONENT = 1;
  localparam int CONFIG_THRESHOLD = 2;
  localparam int CONFIG_FORCE_ON = 6;
  localparam int CONFIG_FORCE_OFF = 14;

  typedef logic [31:0] word_list_t[$];

  typedef struct {
    int id;
    int index;
    longint first;
    longint last;
    logic [31:0] value;
  } config_write_t;

  config_write_t config_log[$];

  function automatic int config_index(int address);
    int word = (address >> 2) & 10'h3FF;
    if (word == 2) return CONFIG_ROUTING;
    if (word == 3) return CONFIG_EXPONENT;
    if (word >= 4 && word <= 7) return CONFIG_THRESHOLD + word - 4;
    if (word >= 64 && word <= 71) return CONFIG_FORCE_ON + word - 64;
    if (word >= 96 && word <= 103) return CONFIG_FORCE_OFF + word - 96;
    return -1;
  endfunction

  function automatic logic [31:0] config_mask(int index);
    if (index == CONFIG_ROUTING) return 32'h0000_00FF;
    if (index == CONFIG_EXPONENT) return 32'h0000_1F1F;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] config_default(int index);
    return (index == CONFIG_ROUTING) ? 32'h0000_00FF : 32'h0;
  endfunction

  // The bench knows only that a write reached clk between its setup and its
  // completion, so every value that may have been in force somewhere inside
  // [low, high] is a candidate.
  function automatic word_list_t config_candidates(int index, longint low, longint high);
    word_list_t result;
    logic [31:0] values[$];
    longint firsts[$];
    longint lasts[$];
    values.push_back(config_default(index));
    firsts.push_back(-NEVER);
    lasts.push_back(-NEVER);
    foreach (config_log[i]) begin
      if (config_log[i].index == index) begin
        values.push_back(config_log[i].value);
        firsts.push_back(config_log[i].first);
        lasts.push_back(config_log[i].last);
      end
    end
    for (int i = 0; i < values.size(); i++) begin
      bit seen = 1'b0;
      if (firsts[i] > high) continue;
      if (i + 1 < values.size() && lasts[i + 1] < low) continue;
      foreach (result[j]) if (result[j] == values[i]) seen = 1'b1;
      if (!seen) result.push_back(values[i]);
    end
    return result;
  endfunction

  // coefficient and twiddle tables
  string coefficient_file = "tests/cases/coefficients_taps6.hex";
  string twiddle_file = "tests/cases/twiddles.hex";
  logic [15:0] coefficient_word [64 * TAPS];
  logic [63:0] twiddle_word [64];
  int coefficient [TAPS][CHANNELS];
  int twiddle_c [64];
  int twiddle_d [64];
  int twiddle_cd [64];

  task automatic load_tables();
    void'($value$plusargs("coefficients=%s", coefficient_file));
    void'($value$plusargs("twiddles=%s", twiddle_file));
    foreach (coefficient_word[i]) coefficient_word[i] = 16'hFFFF;
    foreach (twiddle_word[i]) twiddle_word[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh(coefficient_file, coefficient_word);
    $readmemh(twiddle_file, twiddle_word);
    if (coefficient_word[64 * TAPS - 1] === 16'hFFFF || coefficient_word[0] === 16'hFFFF)
      fail($sformatf("coefficient table %s is missing or short", coefficient_file));
    if (twiddle_word[63] === 64'hFFFF_FFFF_FFFF_FFFF || twiddle_word[0] === 64'hFFFF_FFFF_FFFF_FFFF)
      fail($sformatf("twiddle table %s is missing or short", twiddle_file));
    for (int k = 0; k < TAPS; k++)
      for (int b = 0; b < CHANNELS; b++)
        coefficient[k][b] = int'($signed(coefficient_word[64 * k + b][11:0]));
    for (int m = 0; m < 64; m++) begin
      twiddle_c[m] = int'($signed(twiddle_word[m][47:32]));
      twiddle_d[m] = int'($signed(twiddle_word[m][31:16]));
      twiddle_cd[m] = int'($signed(twiddle_word[m][15:0]));
      if (twiddle_cd[m] != twiddle_c[m] + twiddle_d[m])
        fail($sformatf("twiddle table entry %0d: c + d is not the sum of c and d", m));
    end
    if (twiddle_c[0] != 16384 || twiddle_d[0] != 0)
      fail("twiddle table entry 0 is not 1 + j0");
  endtask

  // arithmetic
  int stat_butterfly_clamps = 0;
  int stat_twiddle_clamps = 0;
  int stat_wide_preadds = 0;
  int stat_rotated_extremes = 0;

  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int butterfly_sat(longint value);
    if (value > 32767 || value < -32768) stat_butterfly_clamps++;
    return sat16(value);
  endfunction

  // larger of |I| and |Q|, with |-32768| = 32768
  function automatic int magnitude(int value_i, int value_q);
    int a = (value_i < 0) ? -value_i : value_i;
    int b = (value_q < 0) ? -value_q : value_q;
    return (a > b) ? a : b;
  endfunction

  function automatic int bit_reverse6(int value);
    int result = 0;
    for (int i = 0; i < 6; i++) result |= ((value >> i) & 1) << (5 - i);
    return result;
  endfunction

  // captured input rounds
  int sample_i [RING][CHANNELS][REMOTES];
  int sample_q [RING][CHANNELS][REMOTES];
  int round_samples [RING];

  // results of a processing round
  int fft_i [RING][REMOTES][CHANNELS];
  int fft_q [RING][REMOTES][CHANNELS];
  bit gate_may_off [RING][REMOTES][CHANNELS];
  bit gate_may_on [RING][REMOTES][CHANNELS];
  bit gate_plain [RING][REMOTES][CHANNELS];

  // energy detector
  int energy [REMOTES][CHANNELS];
  bit stored_may_off [REMOTES][CHANNELS];
  bit stored_may_on [REMOTES][CHANNELS];
  int computed_rounds = 0;

  int stat_power_clamps = 0;
  int stat_band_hold_on = 0;
  int stat_band_hold_off = 0;
  int stat_off_above_on = 0;
  int stat_slow_rise = 0;
  int stat_forced_on_band = 0;
  int stat_forced_off_on = 0;
  int stat_force_both = 0;
  int stat_unsure_gates = 0;
  int stat_resolved_gates = 0;
  int stat_first_round_forced = 0;

  function automatic void filter_and_transform(int n, int r);
    int re [CHANNELS];
    int im [CHANNELS];

    // polyphase filter, zero history before round 0
    /*verilator unroll_disable*/
    for (int b = 0; b < CHANNELS; b++) begin
      longint accumulator_i = 0;
      longint accumulator_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        if (n - k >= 0) begin
          accumulator_i += longint'(coefficient[k][b]) * sample_i[(n - k) % RING][b][r];
          accumulator_q += longint'(coefficient[k][b]) * sample_q[(n - k) % RING][b][r];
        end
      end
      re[b] = int'(round_shift(accumulator_i, 14));
      im[b] = int'(round_shift(accumulator_q, 14));
      if (re[b] > 32767 || re[b] < -32768 || im[b] > 32767 || im[b] < -32768)
        fail($sformatf("reference: filter output %0d of remote %0d round %0d exceeds 16 bits", b, r, n));
    end

    // array form of the radix-2 squared pipeline
    /*verilator unroll_disable*/
    for (int h = 32; h >= 2; h = h / 4) begin
      int q = h / 2;
      for (int block = 0; block < CHANNELS; block += 2 * h) begin
        for (int i = 0; i < h; i++) begin
          int ar = re[block + i];
          int ai = im[block + i];
          int br = re[block + i + h];
          int bi = im[block + i + h];
          re[block + i] = butterfly_sat(longint'(ar) + br);
          im[block + i] = butterfly_sat(longint'(ai) + bi);
          re[block + i + h] = butterfly_sat(longint'(ar) - br);
          im[block + i + h] = butterfly_sat(longint'(ai) - bi);
        end
        for (int half = 0; half < 2; half++) begin
          int base = block + half * h;
          for (int i = 0; i < q; i++) begin
            int ar = re[base + i];
            int ai = im[base + i];
            int br = re[base + i + q];
            int bi = im[base + i + q];
            if (half == 0) begin
              re[base + i] = butterfly_sat(longint'(ar) + br);
              im[base + i] = butterfly_sat(longint'(ai) + bi);
              re[base + i + q] = butterfly_sat(longint'(ar) - br);
              im[base + i + q] = butterfly_sat(longint'(ai) - bi);
            end else begin
              if (br == -32768 || bi == -32768) stat_rotated_extremes++;
              re[base + i] = butterfly_sat(longint'(ar) + bi);
              im[base + i] = butterfly_sat(longint'(ai) - br);
              re[base + i + q] = butterfly_sat(longint'(ar) - bi);
              im[base + i + q] = butterfly_sat(longint'(ai) + br);
            end
          end
        end
        if (h != 2) begin
          for (int index = 0; index < 2 * h; index++) begin
            int k1 = index / (2 * q);
            int k2 = (index / q) % 2;
            int n_index = index % q;
            int m = n_index * (k1 + 2 * k2) * 64 / (4 * q);
            longint a = re[block + index];
            longint b = im[block + index];
            longint e = a * twiddle_cd[m] - longint'(twiddle_d[m]) * (a + b);
            longint f = a * twiddle_cd[m] - longint'(twiddle_c[m]) * (a - b);
            longint e_rounded = round_shift(e, 14);
            longint f_rounded = round_shift(f, 14);
            if (a + b > 32767 || a + b < -32768 || a - b > 32767 || a - b < -32768) stat_wide_preadds++;
            if (e_rounded > 32767 || e_rounded < -32768 || f_rounded > 32767 || f_rounded < -32768)
              stat_twiddle_clamps++;
            re[block + index] = sat16(e_rounded);
            im[block + index] = sat16(f_rounded);
          end
        end
      end
    end

    // output position p carries channel bitrev(p)
    /*verilator unroll_disable*/
    for (int k = 0; k < CHANNELS; k++) begin
      fft_i[n % RING][r][k] = re[bit_reverse6(k)];
      fft_q[n % RING][r][k] = im[bit_reverse6(k)];
    end
  endfunction

  // Evaluates the detector and the masks of round n. Channels of round n are
  // evaluated somewhere in [low, high], so a threshold or mask write inside
  // that window leaves the channel's gate open to either value.
  function automatic void compute_round(int n, longint low, longint high);
    word_list_t thresholds;
    word_list_t force_on [2];
    word_list_t force_off [2];
    word_list_t on_words;
    word_list_t off_words;

    for (int r = 0; r < REMOTES; r++) begin
      filter_and_transform(n, r);
      thresholds = config_candidates(CONFIG_THRESHOLD + r, low, high);
      for (int w = 0; w < 2; w++) begin
        force_on[w] = config_candidates(CONFIG_FORCE_ON + 2 * r + w, low, high);
        force_off[w] = config_candidates(CONFIG_FORCE_OFF + 2 * r + w, low, high);
      end

      /*verilator unroll_disable*/
      for (int k = 0; k < CHANNELS; k++) begin
        longint power = longint'(fft_i[n % RING][r][k]) * fft_i[n % RING][r][k]
                      + longint'(fft_q[n % RING][r][k]) * fft_q[n % RING][r][k];
        int scaled = int'(((power >> 14) > 65535) ? 65535 : (power >> 14));
        bit may_off = 1'b0;
        bit may_on = 1'b0;
        bit on_bits [$];
        bit off_bits [$];
        bit plain = 1'b1;
        bit eff_off = 1'b0;
        bit eff_on = 1'b0;
        int level = 0;

        if ((power >> 14) > 65535) stat_power_clamps++;

        // detector
        if (n < TAPS - 1) begin
          may_off = 1'b1;
        end else if (n == TAPS - 1) begin
          energy[r][k] = scaled << 4;
          level = scaled;
          foreach (thresholds[t]) begin
            if (scaled >= int'(thresholds[t][15:0])) may_on = 1'b1;
            else may_off = 1'b1;
          end
        end else begin
          energy[r][k] = energy[r][k] + scaled - (energy[r][k] >> 4);
          level = energy[r][k] >> 4;
          for (int g = 0; g < 2; g++) begin
            if (g == 0 && !stored_may_off[r][k]) continue;
            if (g == 1 && !stored_may_on[r][k]) continue;
            foreach (thresholds[t]) begin
              int on_level = int'(thresholds[t][15:0]);
              int off_level = int'(thresholds[t][31:16]);
              if (level >= on_level) begin
                may_on = 1'b1;
                if (off_level > on_level) stat_off_above_on++;
                if (g == 0 && scaled < on_level + 16 && level < scaled) stat_slow_rise++;
              end else if (level < off_level) begin
                may_off = 1'b1;
              end else begin
                if (g == 1) begin
                  may_on = 1'b1;
                  stat_band_hold_on++;
                end else begin
                  may_off = 1'b1;
                  stat_band_hold_off++;
                end
              end
            end
          end
        end
        if (energy[r][k] > 20'hFFFFF)
          fail($sformatf("reference: energy of remote %0d channel %0d exceeds 20 bits", r, k));
        stored_may_off[r][k] = may_off;
        stored_may_on[r][k] = may_on;
        if (may_off && may_on) stat_unsure_gates++;

        // masks after the detector
        on_words = force_on[k / 32];
        off_words = force_off[k / 32];
        foreach (on_words[t]) begin
          on_bits.push_back(on_words[t][k % 32]);
          if (on_words[t][k % 32]) plain = 1'b0;
        end
        foreach (off_words[t]) begin
          off_bits.push_back(off_words[t][k % 32]);
          if (off_words[t][k % 32]) plain = 1'b0;
        end
        foreach (on_bits[a]) begin
          foreach (off_bits[b]) begin
            if (off_bits[b]) begin
              eff_off = 1'b1;
              if (on_bits[a]) stat_force_both++;
              if (may_on) stat_forced_off_on++;
            end else if (on_bits[a]) begin
              eff_on = 1'b1;
              if (may_off && n > TAPS - 1 && level >= int'(thresholds[0][31:16])
                  && level < int'(thresholds[0][15:0]))
                stat_forced_on_band++;
              if (n < TAPS - 1) stat_first_round_forced++;
            end else begin
              if (may_off) eff_off = 1'b1;
              if (may_on) eff_on = 1'b1;
            end
          end
        end
        gate_may_off[n % RING][r][k] = eff_off;
        gate_may_on[n % RING][r][k] = eff_on;
        gate_plain[n % RING][r][k] = plain;
      end
    end
    computed_rounds = n + 1;
  endfunction

  // crossbar state
  bit [15:0] exponent_choices [2];
  int round_exponent [RING][2];

  int stat_sector_saturations = 0;
  int stat_exponent_up = 0;
  int stat_exponent_down = 0;
  int stat_manual_rounds = 0;
  int stat_max_exponent = 0;
  int stat_setting_choices = 0;
  int stat_store_peaks = 0;
  int stat_store_peaks_q = 0;

  // One channel of one sector under one routing and exponent. Lists every
  // combination of the gates still open to either value and reports what the
  // matching ones would do to the counters and the next exponent.
  function automatic bit evaluate_channel(
      input int n, input int s, input int k, input logic [7:0] routing, input int e,
      input int got_i, input int got_q,
      output int expected_i, output int expected_q,
      output int saturation_min, output int saturation_max,
      output bit may_up, output bit may_down, output bit may_hold,
      output bit [3:0] matched_on, output bit [3:0] matched_off);
    bit any = 1'b0;
    bit first = 1'b1;
    saturation_min = 4;
    saturation_max = 0;
    may_up = 1'b0;
    may_down = 1'b0;
    may_hold = 1'b0;
    matched_on = '0;
    matched_off = '0;
    expected_i = 0;
    expected_q = 0;
    /*verilator unroll_disable*/
    for (int combo = 0; combo < 16; combo++) begin
      bit allowed = 1'b1;
      int sum_i = 0;
      int sum_q = 0;
      int peak = 0;
      int store_peak = 0;
      int later_peak = 0;
      bit store_q_only = 1'b0;
      int events = 0;
      for (int r = 0; r < REMOTES; r++) begin
        bit g = combo[r];
        bit routed = routing[4 * s + r];
        if (!routed && g) allowed = 1'b0;
        if (routed && g && !gate_may_on[n % RING][r][k]) allowed = 1'b0;
        if (routed && !g && !gate_may_off[n % RING][r][k]) allowed = 1'b0;
      end
      if (!allowed) continue;
      for (int r = 0; r < REMOTES; r++) begin
        int part_i = combo[r] ? (fft_i[n % RING][r][k] >>> e) : 0;
        int part_q = combo[r] ? (fft_q[n % RING][r][k] >>> e) : 0;
        if (r == 0) begin
          sum_i = part_i;
          sum_q = part_q;
        end else begin
          int total_i = sum_i + part_i;
          int total_q = sum_q + part_q;
          if (total_i != sat16(total_i) || total_q != sat16(total_q)) events++;
          sum_i = sat16(total_i);
          sum_q = sat16(total_q);
        end
        if (magnitude(sum_i, sum_q) > peak) peak = magnitude(sum_i, sum_q);
        if (r == 0) begin
          store_peak = peak;
          store_q_only = magnitude(sum_q, 0) >= 16384 && magnitude(sum_i, 0) < 16384;
        end
        else if (magnitude(sum_i, sum_q) > later_peak) later_peak = magnitude(sum_i, sum_q);
      end
      if (first) begin
        expected_i = sum_i;
        expected_q = sum_q;
        first = 1'b0;
      end
      if (sum_i == got_i && sum_q == got_q) begin
        any = 1'b1;
        expected_i = sum_i;
        expected_q = sum_q;
        if (events < saturation_min) saturation_min = events;
        if (events > saturation_max) saturation_max = events;
        // a rise that only the remote-0 write explains
        if (events == 0 && store_peak >= 16384 && later_peak < 16384) begin
          stat_store_peaks++;
          if (store_q_only) stat_store_peaks_q++;
        end
        if (events > 0 || peak >= 16384) may_up = 1'b1;
        else if (peak < 4096) may_down = 1'b1;
        else may_hold = 1'b1;
        for (int r = 0; r < REMOTES; r++) begin
          if (!routing[4 * s + r]) begin
            matched_on[r] = 1'b1;
            matched_off[r] = 1'b1;
          end else if (combo[r]) begin
            matched_on[r] = 1'b1;
          end else begin
            matched_off[r] = 1'b1;
          end
        end
      end
    end
    if (!any) saturation_min = 0;
    return any;
  endfunction

  // Weight of branch b at position p after the first steps of the array
  // form (type one, type two and twiddle of each stage in turn), without
  // rounding or clamps.
  function automatic void array_weight(int b, int p, int steps, output real weight_re, output real weight_im);
    real re [CHANNELS];
    real im [CHANNELS];
    int step = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      re[i] = (i == b) ? 1.0 : 0.0;
      im[i] = 0.0;
    end
    for (int h = 32; h >= 2; h = h / 4) begin
      int q = h / 2;
      if (step < steps) begin
        for (int block = 0; block < CHANNELS; block += 2 * h) begin
          for (int i = 0; i < h; i++) begin
            real ar = re[block + i];
            real ai = im[block + i];
            re[block + i] = ar + re[block + i + h];
            im[block + i] = ai + im[block + i + h];
            re[block + i + h] = ar - re[block + i + h];
            im[block + i + h] = ai - im[block + i + h];
          end
        end
      end
      step++;
      if (step < steps) begin
        for (int block = 0; block < CHANNELS; block += 2 * h) begin
          for (int half = 0; half < 2; half++) begin
            for (int i = 0; i < q; i++) begin
              int x = block + half * h + i;
              real ar = re[x];
              real ai = im[x];
              real br = (half == 0) ? re[x + q] : im[x + q];
              real bi = (half == 0) ? im[x + q] : -re[x + q];
              re[x] = ar + br;
              im[x] = ai + bi;
              re[x + q] = ar - br;
              im[x + q] = ai - bi;
            end
          end
        end
      end
      step++;
      if (step < steps && h != 2) begin
        for (int block = 0; block < CHANNELS; block += 2 * h) begin
          for (int index = 0; index < 2 * h; index++) begin
            int m = (index % q) * (index / (2 * q) + 2 * ((index / q) % 2)) * 64 / (4 * q);
            real c = twiddle_c[m] / 16384.0;
            real d = twiddle_d[m] / 16384.0;
            real a = re[block + index];
            real bb = im[block + index];
            re[block + index] = a * c - bb * d;
            im[block + index] = a * d + bb * c;
          end
        end
      end
      step++;
    end
    weight_re = re[p];
    weight_im = im[p];
  endfunction
