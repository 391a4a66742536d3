  // reset and round start
  bit in_reset = 1'b0;
  longint release_cycle = 0;
  bit start_search = 1'b0;
  bit start_pending = 1'b0;
  bit start_known = 1'b0;
  longint start_cycle = 0;
  longint start_candidates [$];
  int epoch = 0;

  // pin history and slot capture
  bit history_sync [HISTORY];
  bit history_valid [HISTORY][REMOTES];
  int history_i [HISTORY][REMOTES];
  int history_q [HISTORY][REMOTES];
  longint folded_cycle = 0;
  bit slot_taken [REMOTES];
  int missing_total [REMOTES];
  int extra_total [REMOTES];
  int missing_history [HISTORY][REMOTES];
  int extra_history [HISTORY][REMOTES];
  int rounds_complete = 0;
  int first_slot_position [REMOTES];

  // output rounds
  int latency = -1;
  int output_rounds = 0;
  bit in_burst = 1'b0;
  int burst_channel = 0;
  int got_i [2][CHANNELS];
  int got_q [2][CHANNELS];
  int got_exponent [2];
  longint got_cycle [CHANNELS];
  longint round_first_cycle [RING];

  // figures and tallies
  longint matched_rounds = 0;
  longint matched_samples = 0;
  int checked_rounds = 0;
  int failed_rounds = 0;

  // saturation events of each round, for counter reads
  typedef struct {
    int epoch;
    int round;
    longint event_low;
    longint event_high;
    int minimum [2];
    int maximum [2];
  } saturation_round_t;
  saturation_round_t saturation_rounds [$];

  // +dump_round=N lists a whole round; +reference_outputs replaces the
  // sector data by the reference's own, to try the runs' stimulus alone
  int dump_round = -1;
  bit reference_outputs = 1'b0;
  initial begin
    void'($value$plusargs("dump_round=%d", dump_round));
    reference_outputs = $test$plusargs("reference_outputs");
  end

  // replay expectations
  bit compare_vectors = 1'b0;
  int vector_rounds = 0;
  logic [35:0] vector_expected [32768];
  int vector_rounds_checked = 0;
  int model_rounds_compared = 0;

  function automatic string complex_text(int re, int im);
    return $sformatf("%0d%s%0dj", re, (im < 0) ? "-" : "+", (im < 0) ? -im : im);
  endfunction

  function automatic int signed14(logic [13:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic void epoch_reset();
    epoch++;
    start_search = 1'b0;
    start_pending = 1'b0;
    start_known = 1'b0;
    start_candidates.delete();
    in_burst = 1'b0;
    output_rounds = 0;
    computed_rounds = 0;
    rounds_complete = 0;
    for (int r = 0; r < REMOTES; r++) begin
      missing_total[r] = 0;
      extra_total[r] = 0;
      slot_taken[r] = 1'b0;
      first_slot_position[r] = -1;
    end
    exponent_choices[0] = 16'h0001;
    exponent_choices[1] = 16'h0001;
    config_log.delete();
    registers_reset();
  endfunction

  // cumulative counts of missing and extra samples at cycle c
  function automatic int missing_at(int r, longint c);
    if (!start_known || c < start_cycle) return 0;
    if (c > folded_cycle) c = folded_cycle;
    if (folded_cycle - c >= HISTORY) fail("counter history too short for this read");
    return missing_history[c % HISTORY][r];
  endfunction

  function automatic int extra_at(int r, longint c);
    if (!start_known || c < start_cycle) return 0;
    if (c > folded_cycle) c = folded_cycle;
    if (folded_cycle - c >= HISTORY) fail("counter history too short for this read");
    return extra_history[c % HISTORY][r];
  endfunction

  // slot capture: first valid of a slot, zero for an empty slot
  function automatic void fold_cycle(longint c);
    longint relative = c - start_cycle;
    int m = int'(relative / ROUND_CYCLES);
    int s = int'((relative % ROUND_CYCLES) / 4);
    int position = int'(relative % 4);
    if (position == 0) begin
      for (int r = 0; r < REMOTES; r++) slot_taken[r] = 1'b0;
      if (s == 0) round_samples[m % RING] = 0;
    end
    for (int r = 0; r < REMOTES; r++) begin
      if (history_valid[c % HISTORY][r]) begin
        if (!slot_taken[r]) begin
          sample_i[m % RING][s][r] = history_i[c % HISTORY][r];
          sample_q[m % RING][s][r] = history_q[c % HISTORY][r];
          slot_taken[r] = 1'b1;
          round_samples[m % RING]++;
          if (m == 0 && s == 0) first_slot_position[r] = position;
        end else begin
          extra_total[r]++;
        end
      end
      if (position == 3 && !slot_taken[r]) begin
        sample_i[m % RING][s][r] = 0;
        sample_q[m % RING][s][r] = 0;
        missing_total[r]++;
      end
      missing_history[c % HISTORY][r] = missing_total[r];
      extra_history[c % HISTORY][r] = extra_total[r];
    end
    if (position == 3 && s == 63) begin
      rounds_complete = m + 1;
      // with no writes during traffic the rounds can be computed at once
      if (compare_vectors) begin
        while (computed_rounds < rounds_complete) begin
          int n = computed_rounds;
          compute_round(n, start_cycle + ROUND_CYCLES * n + 252, start_cycle + ROUND_CYCLES * n + 252 + MAX_LATENCY);
          if (n < vector_rounds) reference_against_model(n);
        end
      end
    end
    folded_cycle = c;
  endfunction

  function automatic void set_start(longint c);
    start_known = 1'b1;
    start_pending = 1'b0;
    start_cycle = c;
    if (cycle - c >= HISTORY) fail("start resolved too late for the pin history");
    for (longint t = c; t <= cycle; t++) fold_cycle(t);
  endfunction

  // Start search: the counters start at the first remote_sync after the
  // release of rst_n, which the bench sees only up to the synchronizer's
  // delay. A sync within four cycles of the release leaves the next one as a
  // second candidate, and the first output round picks one through the
  // latency of the rounds before.
  function automatic void search_start();
    if (!history_sync[cycle % HISTORY]) return;
    for (int d = 0; d <= 4; d++) begin
      if (cycle >= release_cycle + d && start_candidates.size() == d) start_candidates.push_back(cycle);
    end
    if (start_candidates.size() == 5) begin
      longint unique_candidates [$];
      foreach (start_candidates[i]) begin
        if (unique_candidates.size() == 0 || unique_candidates[unique_candidates.size() - 1] != start_candidates[i])
          unique_candidates.push_back(start_candidates[i]);
      end
      start_candidates = unique_candidates;
      start_search = 1'b0;
      if (start_candidates.size() == 1) set_start(start_candidates[0]);
      else start_pending = 1'b1;
    end
  endfunction

  function automatic longint round_output_cycle(int n);
    return start_cycle + ROUND_CYCLES * n + 252 + latency - 63;
  endfunction

  // Checks one output round against the reference. Every routing and
  // exponent setting that may have applied at the round's boundary is tried,
  // and exactly one must fit both sectors in full.
  function automatic void check_round(int n);
    longint boundary_low = start_cycle + ROUND_CYCLES * n + 252;
    longint boundary_high = round_first_cycle[n % RING] - ROUND_CYCLES;
    word_list_t routings = config_candidates(CONFIG_ROUTING, boundary_low, boundary_high);
    word_list_t controls = config_candidates(CONFIG_EXPONENT, boundary_low, boundary_high);
    bit [15:0] next_choices [2] = '{16'h0, 16'h0};
    int best_errors = 1000;
    int best_routing = 0;
    int best_control = 0;
    bit matched = 1'b0;
    int saturation_min [2] = '{1000000, 1000000};
    int saturation_max [2] = '{0, 0};
    bit [3:0] resolved_on [CHANNELS];
    bit [3:0] resolved_off [CHANNELS];

    foreach (resolved_on[k]) begin
      resolved_on[k] = '0;
      resolved_off[k] = '0;
    end
    if (routings.size() * controls.size() > 1) stat_setting_choices++;

    foreach (routings[a]) begin
      foreach (controls[b]) begin
        int errors = 0;
        bit [15:0] choices [2];
        int round_min [2];
        int round_max [2];
        bit [3:0] candidate_on [CHANNELS];
        bit [3:0] candidate_off [CHANNELS];
        for (int s = 0; s < 2; s++) begin
          logic [4:0] control = controls[b][8 * s +: 5];
          int e = got_exponent[s];
          bit exponent_allowed = control[4] ? (e == int'(control[3:0])) : exponent_choices[s][e];
          bit any_up = 1'b0;
          bit all_down = 1'b1;
          bit all_calm = 1'b1;
          bit any_hold = 1'b0;
          round_min[s] = 0;
          round_max[s] = 0;
          if (!exponent_allowed) errors += 64;
          for (int k = 0; k < CHANNELS; k++) begin
            int expected_i, expected_q, low, high;
            bit up, down, hold;
            bit [3:0] on_matched, off_matched;
            if (!evaluate_channel(n, s, k, routings[a][7:0], e, got_i[s][k], got_q[s][k],
                                  expected_i, expected_q, low, high, up, down, hold,
                                  on_matched, off_matched)) begin
              errors++;
            end else begin
              round_min[s] += low;
              round_max[s] += high;
              if (up) any_up = 1'b1;
              if (!down) all_down = 1'b0;
              if (!down && !hold) all_calm = 1'b0;
              if (hold) any_hold = 1'b1;
              candidate_on[k] = (s == 0) ? on_matched : (candidate_on[k] & on_matched);
              candidate_off[k] = (s == 0) ? off_matched : (candidate_off[k] & off_matched);
            end
          end
          choices[s] = '0;
          if (any_up) choices[s][(e < 15) ? e + 1 : 15] = 1'b1;
          if (all_down) choices[s][(e > 0) ? e - 1 : 0] = 1'b1;
          if (all_calm && any_hold) choices[s][e] = 1'b1;
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best_routing = a;
          best_control = b;
        end
        if (errors == 0) begin
          matched = 1'b1;
          for (int s = 0; s < 2; s++) begin
            next_choices[s] |= choices[s];
            if (round_min[s] < saturation_min[s]) saturation_min[s] = round_min[s];
            if (round_max[s] > saturation_max[s]) saturation_max[s] = round_max[s];
            if (controls[b][8 * s + 4]) stat_manual_rounds++;
          end
          foreach (candidate_on[k]) begin
            resolved_on[k] |= candidate_on[k];
            resolved_off[k] |= candidate_off[k];
          end
        end
      end
    end

    checked_rounds++;
    if (dump_round == n) dump_outputs(n, routings[best_routing][7:0]);
    if (!matched) begin
      logic [7:0] routing = routings[best_routing][7:0];
      logic [31:0] control = controls[best_control];
      int shown = 0;
      failed_rounds++;
      for (int s = 0; s < 2; s++) begin
        int e = got_exponent[s];
        bit exponent_allowed = control[8 * s + 4] ? (e == int'(control[8 * s +: 4])) : exponent_choices[s][e];
        if (!exponent_allowed) begin
          int expected_e = control[8 * s + 4] ? int'(control[8 * s +: 4]) : 0;
          if (!control[8 * s + 4]) begin
            for (int x = 15; x >= 0; x--) if (exponent_choices[s][x]) expected_e = x;
          end
          fail($sformatf("round %0d sector %0d exponent: expected %0d got %0d (cycle %0d)",
                         n, s, expected_e, e, got_cycle[0]));
          e = expected_e;
        end
        for (int k = 0; k < CHANNELS && shown < 4; k++) begin
          int expected_i, expected_q, low, high;
          bit up, down, hold;
          bit [3:0] on_matched, off_matched;
          if (!evaluate_channel(n, s, k, routing, e, got_i[s][k], got_q[s][k],
                                expected_i, expected_q, low, high, up, down, hold,
                                on_matched, off_matched)) begin
            fail($sformatf("round %0d sector %0d channel %0d: expected %s got %s (cycle %0d, routing %02h, exponent %0d)",
                           n, s, k, complex_text(expected_i, expected_q), complex_text(got_i[s][k], got_q[s][k]),
                           got_cycle[k], routing, e));
            shown++;
          end
        end
      end
      if (shown == 0 && best_errors > 0 && best_errors < 64)
        fail($sformatf("round %0d: no single setting fits both sectors", n));
      next_choices[0] = 16'hFFFF;
      next_choices[1] = 16'hFFFF;
      saturation_min = '{0, 0};
      saturation_max = '{65535, 65535};
    end else begin
      matched_rounds++;
      matched_samples += round_samples[n % RING];
      stat_sector_saturations += saturation_min[0] + saturation_min[1];
      for (int s = 0; s < 2; s++) begin
        if (n > 0 && got_exponent[s] > round_exponent[(n - 1) % RING][s]) stat_exponent_up++;
        if (n > 0 && got_exponent[s] < round_exponent[(n - 1) % RING][s]) stat_exponent_down++;
        if (got_exponent[s] > stat_max_exponent) stat_max_exponent = got_exponent[s];
      end
      // a gate left open by a threshold write is settled by what the pins showed
      if (computed_rounds == n + 1) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < CHANNELS; k++) begin
          for (int r = 0; r < REMOTES; r++) begin
            if (gate_plain[n % RING][r][k] && stored_may_on[r][k] && stored_may_off[r][k]
                && (resolved_on[k][r] ^ resolved_off[k][r])) begin
              stored_may_on[r][k] = resolved_on[k][r];
              stored_may_off[r][k] = resolved_off[k][r];
              stat_resolved_gates++;
            end
          end
        end
      end
    end

    exponent_choices = next_choices;
    round_exponent[n % RING][0] = got_exponent[0];
    round_exponent[n % RING][1] = got_exponent[1];
    begin
      saturation_round_t entry;
      entry.epoch = epoch;
      entry.round = n;
      entry.event_low = start_cycle + ROUND_CYCLES * n + 252 + 64;
      entry.event_high = round_first_cycle[n % RING] + 24;
      entry.minimum = saturation_min;
      entry.maximum = saturation_max;
      saturation_rounds.push_back(entry);
    end

    if (compare_vectors && n < vector_rounds) check_vectors(n);
  endfunction

  function automatic void dump_outputs(int n, logic [7:0] routing);
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        int expected_i, expected_q, low, high;
        bit up, down, hold;
        bit [3:0] on_matched, off_matched;
        bit match = evaluate_channel(n, s, k, routing, got_exponent[s], got_i[s][k], got_q[s][k],
                                     expected_i, expected_q, low, high, up, down, hold, on_matched, off_matched);
        $display("round %0d sector %0d channel %2d exponent %0d expected %s got %s%s", n, s, k, got_exponent[s],
                 complex_text(expected_i, expected_q), complex_text(got_i[s][k], got_q[s][k]), match ? "" : "  <<");
      end
    end
  endfunction

  function automatic void substitute_reference(int n);
    longint boundary_low = start_cycle + ROUND_CYCLES * n + 252;
    longint boundary_high = round_first_cycle[n % RING] - ROUND_CYCLES;
    word_list_t routings = config_candidates(CONFIG_ROUTING, boundary_low, boundary_high);
    word_list_t controls = config_candidates(CONFIG_EXPONENT, boundary_low, boundary_high);
    for (int s = 0; s < 2; s++) begin
      int e = 0;
      if (controls[0][8 * s + 4]) e = int'(controls[0][8 * s +: 4]);
      else while (e < 15 && !exponent_choices[s][e]) e++;
      got_exponent[s] = e;
      for (int k = 0; k < CHANNELS; k++) begin
        int low, high;
        bit up, down, hold;
        bit [3:0] on_matched, off_matched;
        void'(evaluate_channel(n, s, k, routings[0][7:0], e, 1 << 20, 1 << 20, got_i[s][k], got_q[s][k],
                               low, high, up, down, hold, on_matched, off_matched));
      end
    end
  endfunction

  function automatic void check_vectors(int n);
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        logic [35:0] word = vector_expected[(2 * n + s) * CHANNELS + k];
        int model_e = int'(word[35:32]);
        int model_i = signed16(word[31:16]);
        int model_q = signed16(word[15:0]);
        if (got_exponent[s] != model_e || got_i[s][k] != model_i || got_q[s][k] != model_q)
          fail($sformatf("round %0d sector %0d channel %0d against the model: expected %s exponent %0d got %s exponent %0d (cycle %0d)",
                         n, s, k, complex_text(model_i, model_q), model_e, complex_text(got_i[s][k], got_q[s][k]),
                         got_exponent[s], got_cycle[k]));
      end
    end
    vector_rounds_checked++;
  endfunction

  // The bench's reference against the model's expected round, whatever the
  // RTL does: sums under the model's exponent, and the model's next exponent
  // against the rule.
  function automatic void reference_against_model(int n);
    for (int s = 0; s < 2; s++) begin
      int e = int'(vector_expected[(2 * n + s) * CHANNELS][35:32]);
      bit any_up = 1'b0;
      bit all_down = 1'b1;
      bit [15:0] choices = '0;
      for (int k = 0; k < CHANNELS; k++) begin
        logic [35:0] word = vector_expected[(2 * n + s) * CHANNELS + k];
        int reference_i, reference_q, low, high;
        bit up, down, hold;
        bit [3:0] on_matched, off_matched;
        if (int'(word[35:32]) != e)
          fail($sformatf("model round %0d sector %0d changes its exponent within the round", n, s));
        if (!evaluate_channel(n, s, k, routing_now(), e, signed16(word[31:16]), signed16(word[15:0]),
                              reference_i, reference_q, low, high, up, down, hold, on_matched, off_matched))
          fail($sformatf("round %0d sector %0d channel %0d: the bench's reference gives %s, the model %s",
                         n, s, k, complex_text(reference_i, reference_q),
                         complex_text(signed16(word[31:16]), signed16(word[15:0]))));
        if (up) any_up = 1'b1;
        if (!down) all_down = 1'b0;
      end
      if (any_up) choices[(e < 15) ? e + 1 : 15] = 1'b1;
      else if (all_down) choices[(e > 0) ? e - 1 : 0] = 1'b1;
      else choices[e] = 1'b1;
      if (n + 1 < vector_rounds) begin
        int next_e = int'(vector_expected[(2 * n + 2 + s) * CHANNELS][35:32]);
        if (!choices[next_e])
          fail($sformatf("model round %0d sector %0d has exponent %0d, the bench's rule gives %b",
                         n + 1, s, next_e, choices));
      end
    end
    model_rounds_compared++;
  endfunction

  function automatic void end_of_burst();
    longint last = cycle;
    int n = output_rounds;
    int measured;
    output_rounds++;
    round_first_cycle[n % RING] = last - 63;

    if (!start_known) begin
      if (start_pending && latency >= 0 && n == 0) begin
        longint implied = last - 252 - latency;
        bit found = 1'b0;
        foreach (start_candidates[i]) if (start_candidates[i] == implied) found = 1'b1;
        if (!found) begin
          fail($sformatf("first output round after reset ends at cycle %0d, which fits no start after the release at cycle %0d with latency %0d",
                         last, release_cycle, latency));
          return;
        end
        set_start(implied);
        $display("note: round counters started %0d cycles after the release of rst_n", implied - release_cycle);
      end else begin
        fail("an output round appeared with no input round to explain it");
        return;
      end
    end

    measured = int'(last - (start_cycle + ROUND_CYCLES * n + 252));
    if (latency < 0) begin
      latency = measured;
      if (latency > MAX_LATENCY || latency < 64)
        fail($sformatf("latency of round %0d is %0d cycles, outside 64 to %0d", n, latency, MAX_LATENCY));
    end else if (measured != latency) begin
      fail($sformatf("round %0d ends at cycle %0d: latency %0d cycles against %0d before", n, last, measured, latency));
      return;
    end

    if (rounds_complete <= n) begin
      fail($sformatf("output round %0d appeared before its input round was complete", n));
      return;
    end
    while (computed_rounds <= n) begin
      int m = computed_rounds;
      compute_round(m, start_cycle + ROUND_CYCLES * m + 252, round_output_cycle(m));
    end
    if (reference_outputs) substitute_reference(n);
    check_round(n);
  endfunction

  // output pins, once a cycle
  function automatic void observe_outputs();
    logic valid [2];
    logic first [2];
    logic [15:0] data_i [2];
    logic [15:0] data_q [2];
    logic [3:0] exponent [2];
    valid = '{sector0_valid, sector1_valid};
    first = '{sector0_first, sector1_first};
    data_i = '{sector0_i, sector1_i};
    data_q = '{sector0_q, sector1_q};
    exponent = '{sector0_exponent, sector1_exponent};

    if (rst_n !== 1'b1) begin
      for (int s = 0; s < 2; s++) begin
        if ({valid[s], first[s], data_i[s], data_q[s], exponent[s]} !== '0)
          fail($sformatf("sector %0d outputs are not low during rst_n", s));
      end
      return;
    end

    for (int s = 0; s < 2; s++) begin
      if (valid[s] !== 1'b0 && valid[s] !== 1'b1) begin
        fail($sformatf("sector%0d_valid is unknown", s));
        return;
      end
      if (valid[s] === 1'b0 && {first[s], data_i[s], data_q[s], exponent[s]} !== '0)
        fail($sformatf("sector %0d data is not zero while its valid is low", s));
    end
    if (valid[0] !== valid[1]) begin
      fail("the sectors' valids differ");
      return;
    end
    if (valid[0] === 1'b1 && !start_known && !start_pending && !in_burst) begin
      fail("sector valid while the slot counters are stopped");
      return;
    end

    if (in_burst) begin
      if (valid[0] !== 1'b1) begin
        fail($sformatf("output round ended after %0d channels", burst_channel));
        in_burst = 1'b0;
        return;
      end
      for (int s = 0; s < 2; s++) begin
        if (first[s] !== 1'b0) fail($sformatf("sector %0d first is high on channel %0d", s, burst_channel));
        if (int'(exponent[s]) != got_exponent[s] || $isunknown(exponent[s]))
          fail($sformatf("sector %0d exponent changes within a round", s));
      end
    end else if (valid[0] === 1'b1) begin
      for (int s = 0; s < 2; s++) begin
        if (first[s] !== 1'b1) fail($sformatf("sector %0d valid rises without first", s));
        got_exponent[s] = $isunknown(exponent[s]) ? 0 : int'(exponent[s]);
      end
      in_burst = 1'b1;
      burst_channel = 0;
    end else begin
      return;
    end

    for (int s = 0; s < 2; s++) begin
      if ($isunknown({data_i[s], data_q[s]}))
        fail($sformatf("sector %0d channel %0d data is unknown", s, burst_channel));
      got_i[s][burst_channel] = signed16(data_i[s]);
      got_q[s][burst_channel] = signed16(data_q[s]);
    end
    got_cycle[burst_channel] = cycle;
    burst_channel++;
    if (burst_channel == CHANNELS) begin
      in_burst = 1'b0;
      end_of_burst();
    end
  endfunction

  // A reset may come and go while clk is held, so its assertion is noted
  // here and the outputs must fall with it. The power-on reset is left out,
  // since a random start may hold the synchronizer's output low already.
  bit reset_while_held = 1'b0;

  always @(negedge rst_n) begin
    reset_while_held = 1'b1;
    #0.1;
    if (epoch > 0 && {sector0_valid, sector0_first, sector0_i, sector0_q, sector0_exponent,
         sector1_valid, sector1_first, sector1_i, sector1_q, sector1_exponent} !== '0)
      fail("sector outputs did not fall with rst_n");
  end

  // one falling edge of clk: drive, record, and check
  always @(negedge clk) begin
    drive_remotes();
    drive_sync(start_known && cycle > start_cycle, cycle - start_cycle);
    history_sync[cycle % HISTORY] = remote_sync;
    for (int r = 0; r < REMOTES; r++) begin
      history_valid[cycle % HISTORY][r] = remote_valid[r];
      history_i[cycle % HISTORY][r] = signed14(remote_i[r]);
      history_q[cycle % HISTORY][r] = signed14(remote_q[r]);
    end

    if (rst_n !== 1'b1 || reset_while_held) begin
      if (!in_reset) epoch_reset();
      in_reset = 1'b1;
      reset_while_held = 1'b0;
    end
    if (rst_n === 1'b1 && in_reset) begin
      in_reset = 1'b0;
      release_cycle = cycle;
      start_search = 1'b1;
    end

    if (!in_reset) begin
      if (start_search) search_start();
      if (start_known) begin
        for (longint t = folded_cycle + 1; t <= cycle; t++) fold_cycle(t);
      end
    end

    observe_outputs();
  end
