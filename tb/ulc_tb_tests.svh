  localparam logic [11:0] ROUTING = 12'h008;
  localparam logic [11:0] EXPONENT_CONTROL = 12'h00C;

  function automatic logic [11:0] threshold_address(int r);
    return 12'h010 + 12'(4 * r);
  endfunction

  function automatic logic [11:0] force_on_address(int r, int w);
    return 12'h100 + 12'(8 * r + 4 * w);
  endfunction

  function automatic logic [11:0] force_off_address(int r, int w);
    return 12'h180 + 12'(8 * r + 4 * w);
  endfunction

  function automatic logic [31:0] thresholds(int on_level, int off_level);
    return {16'(off_level), 16'(on_level)};
  endfunction

  // amplitude of a tone at a channel centre whose scaled power is ps, for the
  // filter bank's gain of eight
  function automatic real amplitude_for_power(real ps);
    return 16.0 * $sqrt(ps);
  endfunction

  // resets and waiting
  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(6);
    @(posedge pclk);
    #1.0 presetn = 1'b1;
    next_cycle();
    #1.5 rst_n = 1'b1;
    wait_cycles(40);
  endtask

  task automatic assert_clk_reset();
    @(posedge clk);
    #3.3 rst_n = 1'b0;
  endtask

  task automatic release_clk_reset();
    @(posedge clk);
    #2.0 rst_n = 1'b1;
  endtask

  // rst_n asserted and released while clk is held low
  task automatic clk_reset_while_held();
    clk_held = 1'b1;
    @(negedge clk);
    #20.0 rst_n = 1'b0;
    #40.0 rst_n = 1'b1;
    #20.0 clk_held = 1'b0;
  endtask

  task automatic wait_rounds(int count);
    wait_cycles(count * ROUND_CYCLES);
  endtask

  task automatic wait_random(int low, int high);
    wait_cycles(random_range(low, high));
  endtask

  // reads every mapped register once
  task automatic read_all_registers();
    for (int word = 0; word <= 19; word++) read_register(12'(4 * word));
    for (int r = 0; r < REMOTES; r++) begin
      for (int w = 0; w < 2; w++) begin
        read_register(force_on_address(r, w));
        read_register(force_off_address(r, w));
      end
    end
  endtask

  // an odd or even number of transfers since the last reset leaves the
  // handshake toggles at 1 or at 0
  task automatic toggle_parity(int parity);
    if (transfers_since_reset % 2 != parity) read_register(12'h000);
  endtask

  task automatic require(bit condition, string what);
    if (!condition) fail($sformatf("the run did not reach its case: %s", what));
  endtask

  // Ends a run: every round whose output is due must have been checked.
  task automatic finish_run(int minimum_rounds);
    wait_cycles(8);
    if (start_known) begin
      longint due = (cycle - start_cycle - 252 - MAX_LATENCY) / ROUND_CYCLES + 1;
      if (cycle - start_cycle - 252 - MAX_LATENCY < 0) due = 0;
      if (output_rounds < due)
        fail($sformatf("%0d output rounds seen since the last start, %0d due", output_rounds, due));
    end
    foreach (deferred_reads[i]) judge_deferred(deferred_reads[i]);
    deferred_reads.delete();
    if (checked_rounds < minimum_rounds)
      fail($sformatf("only %0d rounds were checked, %0d needed", checked_rounds, minimum_rounds));
    $display("note: %0d rounds checked, %0d failed, %0d apb transfers, %0d reads checked",
             checked_rounds, failed_rounds, apb_transfers, apb_reads_checked);
    $display("note: clamps %0d butterfly, %0d twiddle, %0d wide pre-adds, %0d rotated extremes, %0d power",
             stat_butterfly_clamps, stat_twiddle_clamps, stat_wide_preadds, stat_rotated_extremes, stat_power_clamps);
    $display("note: gates %0d held on, %0d held off, %0d off above on, %0d slow rises, %0d unsure, %0d settled",
             stat_band_hold_on, stat_band_hold_off, stat_off_above_on, stat_slow_rise, stat_unsure_gates, stat_resolved_gates);
    $display("note: sectors %0d saturations, exponent %0d up %0d down max %0d, %0d manual, %0d rounds with a choice",
             stat_sector_saturations, stat_exponent_up, stat_exponent_down, stat_max_exponent, stat_manual_rounds,
             stat_setting_choices);
    if (latency >= 0) $display("FIGURE latency_cycles %0d", latency);
    end_run();
  endtask

  // full rate on all four remotes at random phases, gated by thresholds
  task automatic test_workload();
    int rounds = 36;
    void'($value$plusargs("rounds=%d", rounds));
    for (int r = 0; r < REMOTES; r++) begin
      phase[r] = random_range(0, 3);
      set_tone(r, 0, 10.0, 1500.0, 0.4 * r);
      set_tone(r, 1, 3.0 + 13.0 * r, 900.0 + 300.0 * r, 1.1 * r);
      set_tone(r, 2, 47.0 - 5.0 * r, 250.0, 2.0);
      set_tone(r, 3, 30.5 + r, 120.0, 0.0);
      noise_amplitude[r] = 60.0;
      write_register(threshold_address(r), thresholds(200 + 50 * r, 120 + 20 * r));
    end
    phase[random_range(0, 3)] = 0;
    write_register(ROUTING, 32'h0000_00BD);
    start_traffic();
    wait_rounds(rounds / 2);
    read_register(12'h020);
    read_register(12'h030);
    read_register(12'h004);
    wait_rounds(rounds - rounds / 2);
    // samples taken over the cycles of the rounds whose outputs all matched
    if (matched_rounds > 0)
      $display("FIGURE samples_per_cycle %0.4f", real'(matched_samples) / (real'(ROUND_CYCLES) * matched_rounds));
    require(matched_rounds > 0, "matched rounds");
    finish_run(rounds - 4);
  endtask

  // position of a cycle in the sync's round
  function automatic int sync_position(longint c);
    return int'(((c - sync_base) % ROUND_CYCLES + ROUND_CYCLES) % ROUND_CYCLES);
  endfunction

  // Asserts rst_n for a few cycles so that it ends in the given cycle of the
  // sync's round, then waits for two output rounds of the new start.
  task automatic restart_in_cycle(int offset);
    int target = (offset % ROUND_CYCLES + ROUND_CYCLES) % ROUND_CYCLES;
    longint limit;
    while (sync_position(cycle + 8) != target) next_cycle();
    assert_clk_reset();
    while (sync_position(cycle + 1) != target) next_cycle();
    release_clk_reset();
    limit = cycle + 6 * ROUND_CYCLES;
    while (output_rounds < 2 && cycle < limit) next_cycle();
    if (output_rounds < 2)
      fail($sformatf("no output rounds after rst_n ended in cycle %0d of the round", offset));
  endtask

  // the holding register: every common phase, then staggered phases, with
  // stray syncs between the round starts
  task automatic test_phases();
    int settings [7][4] = '{'{0, 0, 0, 0}, '{1, 1, 1, 1}, '{2, 2, 2, 2}, '{3, 3, 3, 3},
                            '{0, 1, 2, 3}, '{3, 2, 1, 0}, '{2, 0, 3, 1}};
    int staggers [3][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 3, 0}};
    int offsets [3][$] = '{'{-3, -2, -1, 0, 1, 2, 3, 6}, '{-1, 1, 5, 130}, '{-2, 0, 2, 67}};
    int restarts = 0;
    for (int r = 0; r < REMOTES; r++) begin
      set_tone(r, 0, 5.0 + 9.0 * r, 1200.0, 0.3 * r);
      set_tone(r, 1, 60.0 - 3.0 * r, 700.0, 0.0);
      noise_amplitude[r] = 300.0;
    end
    stray_per_mille = 20;
    phase = '{0, 0, 0, 0};
    start_traffic();
    wait_rounds(8);
    foreach (settings[i]) begin
      set_phases(settings[i][0], settings[i][1], settings[i][2], settings[i][3]);
      wait_rounds(3);
    end
    wait_rounds(2);

    // rst_n ends in different cycles of the sync's round, and every remote
    // must keep its slots and the block its latency
    foreach (staggers[i]) begin
      int aligned [REMOTES];
      set_phases(staggers[i][0], staggers[i][1], staggers[i][2], staggers[i][3]);
      for (int j = 0; j < offsets[i].size(); j++) begin
        int checked_before = checked_rounds;
        restart_in_cycle(offsets[i][j]);
        restarts++;
        $display("note: rst_n ended in cycle %0d of the round, start %0d cycles later in cycle %0d, slot positions %0d %0d %0d %0d",
                 offsets[i][j], start_cycle - release_cycle, sync_position(start_cycle),
                 first_slot_position[0], first_slot_position[1], first_slot_position[2], first_slot_position[3]);
        if (sync_position(start_cycle) != 0)
          fail($sformatf("the counters started in cycle %0d of the sync's round", sync_position(start_cycle)));
        if (checked_rounds < checked_before + 2)
          fail($sformatf("only %0d rounds checked after rst_n ended in cycle %0d", checked_rounds - checked_before, offsets[i][j]));
        if (j == 0) aligned = first_slot_position;
        else if (first_slot_position != aligned)
          fail($sformatf("the slot positions moved after rst_n ended in cycle %0d of the round", offsets[i][j]));
      end
    end
    require(restarts >= 16, "restarts in sixteen cycles of the round");
    finish_run(24 + 2 * restarts);
  endtask

  // register map, defaults, read-only and unmapped addresses, counters
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h050, 12'h054, 12'h0FC, 12'h120, 12'h17C,
                                   12'h1A0, 12'h200, 12'h400, 12'h800, 12'hFFC};
    read_all_registers();

    // every writable register with a pattern that also sets unused bits
    for (int word = 2; word <= 7; word++) begin
      write_register(12'(4 * word), random_word());
      read_register(12'(4 * word));
    end
    for (int r = 0; r < REMOTES; r++) begin
      for (int w = 0; w < 2; w++) begin
        write_register(force_on_address(r, w), random_word());
        write_register(force_off_address(r, w), random_word());
      end
    end
    read_all_registers();
    write_register(ROUTING, 32'hFFFF_FF00);
    read_register(ROUTING);
    write_register(EXPONENT_CONTROL, 32'hFFFF_FFFF);
    read_register(EXPONENT_CONTROL);

    // byte lanes of the address are ignored
    write_register(12'h009, 32'h0000_005A);
    read_register(12'h00A);
    read_register(12'h00B);
    write_register(threshold_address(2) | 12'h3, 32'h1234_5678);
    read_register(threshold_address(2));

    // read-only registers refuse writes and keep their value
    write_register(12'h000, 32'h0);
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h048, 32'hF);
    write_register(12'h04C, 32'hF);
    read_register(12'h000);
    read_register(12'h004);
    read_register(12'h048);
    read_register(12'h04C);

    // unmapped addresses, both directions
    foreach (unmapped[i]) begin
      write_register(unmapped[i], random_word());
      read_register(unmapped[i]);
    end
    read_all_registers();

    // counters with traffic: dropped and doubled samples
    write_register(ROUTING, 32'h0000_00FF);
    write_register(EXPONENT_CONTROL, 32'h0);
    for (int r = 0; r < REMOTES; r++) begin
      write_register(threshold_address(r), 32'h0);
      for (int w = 0; w < 2; w++) begin
        write_register(force_on_address(r, w), 32'h0);
        write_register(force_off_address(r, w), 32'h0);
      end
      set_tone(r, 0, 7.0 * r + 2.0, 2000.0, 0.0);
      noise_amplitude[r] = 200.0;
      drop_per_mille[r] = 20 + 30 * r;
      extra_per_mille[r] = 100 - 20 * r;
    end
    read_register(12'h004);
    start_traffic();
    wait_cycles(40);
    read_register(12'h004);
    wait_rounds(3);
    for (int word = 8; word <= 19; word++) read_register(12'(4 * word));
    write_register(12'h020, 32'hFFFF_FFFF);
    write_register(12'h034, 32'h0);
    write_register(12'h040, 32'h1);
    read_register(12'h020);
    read_register(12'h034);
    read_register(12'h040);
    wait_rounds(4);
    read_register(12'h004);
    for (int word = 8; word <= 19; word++) read_register(12'(4 * word));
    write_register(12'h02C, 32'h0);
    write_register(12'h038, 32'h0);
    write_register(12'h044, 32'h0);
    wait_rounds(2);
    read_all_registers();
    wait_rounds(3);
    require(apb_errors_seen >= 24, "refused transfers");
    finish_run(8);
  endtask

  // thresholds, hysteresis, OFF above ON, a slow rise to ON and full scale
  task automatic test_thresholds();
    // remote 0: OFF above ON, so the on test decides
    write_register(threshold_address(0), thresholds(2000, 5000));
    set_tone(0, 0, 5.0, amplitude_for_power(3000), 0.0);
    set_tone(0, 1, 9.0, amplitude_for_power(1000), 1.0);
    set_tone(0, 2, 20.0, amplitude_for_power(8000), 2.0);
    // remote 1: hysteresis band between 1000 and 4000
    write_register(threshold_address(1), thresholds(4000, 1000));
    set_tone(1, 0, 12.0, amplitude_for_power(2500), 0.0);
    set_tone(1, 1, 40.0, amplitude_for_power(5000), 0.5);
    // remote 2: steady power just above ON, reached only with the fraction bits
    write_register(threshold_address(2), thresholds(90, 85));
    set_tone(2, 0, 33.0, amplitude_for_power(80), 0.0);
    // remote 3: full-scale input, the power clamps to 65535
    write_register(threshold_address(3), thresholds(65535, 65535));
    constant_i[3] = -8192;
    constant_q[3] = -8192;
    write_register(ROUTING, 32'h0000_F7);
    phase = '{0, 1, 3, 2};
    start_traffic();
    wait_rounds(8);

    // steps through the band and the step to power 100
    set_tone(1, 0, 12.0, amplitude_for_power(5000), 0.0);
    set_tone(1, 1, 40.0, amplitude_for_power(2500), 0.5);
    set_tone(2, 0, 33.0, amplitude_for_power(100), 0.0);
    wait_rounds(4);
    set_tone(1, 0, 12.0, amplitude_for_power(2500), 0.0);
    set_tone(1, 1, 40.0, amplitude_for_power(500), 0.5);
    wait_rounds(4);
    set_tone(1, 1, 40.0, amplitude_for_power(2500), 0.5);
    wait_rounds(3);

    // threshold writes during traffic: channels evaluated after the write use them
    write_register(threshold_address(1), thresholds(2000, 1000));
    wait_random(0, 255);
    write_register(threshold_address(0), thresholds(2500, 2400));
    wait_rounds(3);
    write_register(threshold_address(1), thresholds(6000, 3000));
    wait_rounds(6);
    require(stat_off_above_on > 0, "OFF above ON with E at or above ON");
    require(stat_band_hold_on > 0 && stat_band_hold_off > 0, "holds in the band");
    require(stat_slow_rise > 0, "a slow rise to just above ON");
    require(stat_power_clamps > 0, "power above 2^30");
    finish_run(24);
  endtask

  // forces: both set, and set and cleared with the detector in the band
  task automatic test_masks();
    write_register(threshold_address(0), thresholds(4000, 1000));
    write_register(threshold_address(1), thresholds(4000, 1000));
    set_tone(0, 0, 7.0, amplitude_for_power(2500), 0.0);
    set_tone(0, 1, 3.0, amplitude_for_power(9000), 1.0);
    set_tone(1, 0, 21.0, amplitude_for_power(6000), 0.0);
    set_tone(1, 1, 50.0, amplitude_for_power(1500), 0.2);
    set_tone(2, 0, 44.0, amplitude_for_power(3000), 0.0);
    set_tone(3, 0, 7.0, amplitude_for_power(2000), 2.0);
    // both forces on channel 3 of remote 0, and forces that act before the
    // detector starts
    write_register(force_on_address(0, 0), 32'h0000_000B);
    write_register(force_off_address(0, 0), 32'h0000_0008);
    write_register(force_on_address(2, 1), 32'h0000_1100);
    phase = '{2, 0, 1, 3};
    start_traffic();
    wait_rounds(6);
    set_tone(1, 0, 21.0, amplitude_for_power(2500), 0.0);
    wait_rounds(3);

    // channel 7 of remote 0 sits in the band with its gate off
    wait_random(0, 255);
    write_register(force_on_address(0, 0), 32'h0000_008B);
    wait_rounds(3);
    wait_random(0, 255);
    write_register(force_on_address(0, 0), 32'h0000_000B);
    wait_rounds(3);

    // channel 21 of remote 1 sits in the band with its gate on
    wait_random(0, 255);
    write_register(force_off_address(1, 0), 32'h0020_0000);
    wait_rounds(3);
    wait_random(0, 255);
    write_register(force_off_address(1, 0), 32'h0);
    wait_rounds(3);

    // forces on both words of a remote at once, then released
    write_register(force_on_address(3, 0), 32'hFFFF_FFFF);
    write_register(force_off_address(3, 1), 32'hFFFF_0000);
    wait_rounds(2);
    write_register(force_on_address(3, 0), 32'h0);
    write_register(force_off_address(3, 1), 32'h0);
    wait_rounds(4);
    read_all_registers();
    require(stat_forced_on_band > 0, "a force on with the detector in the band");
    require(stat_forced_off_on > 0, "a force off over an open gate");
    require(stat_force_both > 0, "FORCE_ON and FORCE_OFF together");
    require(stat_first_round_forced > 0, "a forced channel before the detector starts");
    finish_run(20);
  endtask

  // ROUTING and EXPONENT_CONTROL at random cycles
  task automatic test_routing();
    int writes = 40;
    for (int r = 0; r < REMOTES; r++) begin
      set_tone(r, 0, 11.0, 1000.0 + 600.0 * r, 0.7 * r);
      set_tone(r, 1, 17.0 + r, 2000.0, 0.0);
      set_tone(r, 2, 52.0 - r, 400.0, 1.0);
      noise_amplitude[r] = 100.0;
    end
    phase = '{3, 0, 2, 1};
    start_traffic();
    wait_rounds(6);
    for (int i = 0; i < writes; i++) begin
      if (random_range(0, 2) != 0) begin
        write_register(ROUTING, random_word());
      end else begin
        logic [31:0] control = random_word() & 32'h0000_1F1F;
        if (random_range(0, 1) == 0) control[4] = 1'b0;
        if (random_range(0, 1) == 0) control[12] = 1'b0;
        write_register(EXPONENT_CONTROL, control);
      end
      wait_random(0, 400);
      if (i % 8 == 7) read_register(12'h048 + 12'(4 * random_range(0, 1)));
    end
    write_register(EXPONENT_CONTROL, 32'h0);
    write_register(ROUTING, 32'h0000_00FF);
    wait_rounds(6);
    require(stat_setting_choices > 0, "a write near a round boundary");
    require(stat_manual_rounds > 0, "manual exponents");
    require(stat_exponent_up > 0 && stat_exponent_down > 0, "exponent steps both ways");
    finish_run(24);
  endtask

  // clamping sums, the saturation counters and the exponent's way back down
  task automatic test_saturation();
    write_register(ROUTING, 32'h0000_001F);
    // contributions +20000, +20000, -30000 and 0 on channel 12
    set_tone(0, 0, 12.0, 2500.0, 0.0);
    set_tone(1, 0, 12.0, 2500.0, 0.0);
    set_tone(2, 0, 12.0, 3750.0, PI);
    set_tone(3, 0, 30.0, 300.0, 0.0);
    phase = '{1, 3, 0, 2};
    start_traffic();
    wait_rounds(12);
    read_register(12'h040);
    read_register(12'h044);
    read_register(12'h048);

    // contributions +24000, +24000, -24000 and -24000
    set_tone(0, 0, 12.0, 3000.0, 0.0);
    set_tone(1, 0, 12.0, 3000.0, 0.0);
    set_tone(2, 0, 12.0, 3000.0, PI);
    set_tone(3, 0, 12.0, 3000.0, PI);
    wait_rounds(8);
    read_register(12'h040);
    write_register(12'h040, 32'h0);
    wait_rounds(1);
    read_register(12'h040);

    // full scale on every remote in phase, then held at exponent 0 so that
    // every addition clamps
    for (int r = 0; r < REMOTES; r++) set_tone(r, 0, 25.0, 8191.0, 0.0);
    wait_rounds(8);
    read_register(12'h040);
    read_register(12'h044);
    write_register(EXPONENT_CONTROL, 32'h0000_0010);
    wait_rounds(3);
    read_register(12'h040);
    write_register(12'h040, 32'h0);
    wait_rounds(2);
    read_register(12'h040);
    write_register(EXPONENT_CONTROL, 32'h0);
    wait_rounds(4);
    read_register(12'h040);

    // the level drops and the exponent steps back down
    for (int r = 0; r < REMOTES; r++) set_tone(r, 0, 25.0, 150.0, 0.0);
    wait_rounds(10);

    // contributions +20000 and -16000: only the remote-0 write reaches 16384;
    // then quiet, and the same with the signs turned
    set_tone(0, 0, 12.0, 2500.0, 0.0);
    set_tone(1, 0, 12.0, 2000.0, PI);
    wait_rounds(8);
    set_tone(0, 0, 12.0, 100.0, 0.0);
    set_tone(1, 0, 12.0, 100.0, 0.0);
    wait_rounds(8);
    set_tone(0, 0, 12.0, 2500.0, PI);
    set_tone(1, 0, 12.0, 2000.0, 0.0);
    wait_rounds(8);

    // turned by a quarter, so that only Q of the remote-0 write reaches 16384
    set_tone(0, 0, 12.0, 100.0, 0.0);
    set_tone(1, 0, 12.0, 100.0, 0.0);
    wait_rounds(4);
    set_tone(0, 0, 12.0, 2500.0, PI / 2.0);
    set_tone(1, 0, 12.0, 2000.0, -PI / 2.0);
    wait_rounds(6);
    read_register(12'h040);
    read_register(12'h048);
    read_register(12'h04C);
    wait_rounds(3);
    require(stat_sector_saturations > 0, "clamped sector sums");
    require(stat_exponent_up > 0 && stat_exponent_down > 0, "exponent steps both ways");
    require(stat_max_exponent >= 2, "exponent of two or more");
    require(stat_store_peaks > 0, "a rise that only the remote-0 write explains");
    require(stat_store_peaks_q > 0, "a rise that only Q of the remote-0 write explains");
    finish_run(32);
  endtask

  // full-scale tones and impulses through the transform; missing and extra samples
  task automatic test_fft();
    set_tone(0, 0, 8.0, 8191.0, 0.0);
    set_tone(1, 0, 20.5, 8191.0, 0.3);
    set_tone(2, 0, 3.0, 5800.0, PI / 4.0);
    set_tone(2, 1, 35.0, 5800.0, 0.0);
    impulse_at[3] = 64 * 2 + 17;
    impulse_i[3] = -8192;
    impulse_q[3] = 8191;
    write_register(EXPONENT_CONTROL, 32'h0000_1300);
    phase = '{0, 2, 1, 3};
    start_traffic();
    wait_rounds(7);

    // full-scale constant and more impulses
    constant_i[3] = -8192;
    constant_q[3] = -8192;
    wait_rounds(3);
    constant_i[3] = 0;
    constant_q[3] = 0;
    set_tone(3, 0, 16.0, 8191.0, PI / 4.0);
    impulse_at[0] = sample_index[0] + 64 + 40;
    impulse_i[0] = 8191;
    impulse_q[0] = -8192;
    wait_rounds(4);

    // the largest filter outputs, lined up on a pre-adder of the second twiddle
    // multiplier and then on the operand that the last stage turns by -j
    make_pattern(10, 5, TARGET_PREADD);
    for (int r = 0; r < 3; r++) pattern_on[r] = 1'b1;
    wait_rounds(7);
    make_pattern(3, 7, TARGET_NEGATIVE);
    wait_rounds(7);
    for (int r = 0; r < 3; r++) pattern_on[r] = 1'b0;

    // dropped and doubled samples, and a remote that stops
    drop_per_mille[1] = 150;
    extra_per_mille[2] = 300;
    remote_on[3] = 1'b0;
    wait_rounds(3);
    for (int word = 8; word <= 15; word++) read_register(12'(4 * word));
    remote_on[3] = 1'b1;
    write_register(12'h024, 32'h0);
    write_register(12'h038, 32'h0);
    write_register(12'h02C, 32'h0);
    wait_rounds(2);
    for (int word = 8; word <= 15; word++) read_register(12'(4 * word));
    drop_per_mille[1] = 0;
    extra_per_mille[2] = 0;
    wait_rounds(4);
    require(stat_butterfly_clamps > 0, "clamped butterflies");
    require(stat_wide_preadds > 0, "twiddle pre-adders beyond 16 bits");
    require(stat_rotated_extremes > 0, "a rotated operand at -32768");
    finish_run(18);
  endtask

  // Starts a transfer and asserts rst_n in its access phase. The transfer
  // must finish with an error, and the clk half must not replay it.
  task automatic clk_reset_during(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error, aborted;
    fork
      apb_transfer(write, address, data, read_data, error, aborted);
      begin
        while (apb_state != APB_ACCESS) @(negedge pclk);
        assert_clk_reset();
      end
    join
    wait_cycles(4);
    release_clk_reset();
  endtask

  // rst_n alone in mid-traffic, with a carrier in the hysteresis band; the
  // settings are written again once the clk half has recovered
  task automatic clk_reset_config();
    wait_cycles(40);
    write_register(threshold_address(0), thresholds(4000, 1000));
    write_register(threshold_address(1), thresholds(3000, 2000));
    write_register(force_on_address(2, 0), 32'h0F0F_0000);
    write_register(force_on_address(0, 0), 32'h0000_0003);
    write_register(force_on_address(3, 1), 32'h8000_0000);
  endtask

  task automatic test_clk_reset();
    set_tone(0, 0, 9.0, amplitude_for_power(2500), 0.0);
    set_tone(0, 1, 30.0, amplitude_for_power(6000), 0.0);
    set_tone(1, 0, 14.0, amplitude_for_power(2500), 0.5);
    set_tone(2, 0, 18.0, 1500.0, 0.0);
    set_tone(2, 1, 5.0, 900.0, 1.0);
    set_tone(3, 0, 50.0, 1200.0, 0.0);
    for (int r = 0; r < REMOTES; r++) noise_amplitude[r] = 20.0;
    clk_reset_config();
    phase = '{0, 1, 2, 3};
    start_traffic();
    wait_rounds(8);

    // a write cut by rst_n with the toggles at 1
    toggle_parity(1);
    clk_reset_during(1'b1, ROUTING, 32'h0000_0033);
    write_register(ROUTING, 32'h0000_00C3);
    clk_reset_config();
    wait_rounds(1);

    // a read with the toggles at 0
    toggle_parity(0);
    clk_reset_during(1'b0, 12'h020, 32'h0);
    read_register(ROUTING);
    clk_reset_config();
    wait_rounds(1);

    // transfers that start while the clk domain is held in reset
    assert_clk_reset();
    wait_cycles(6);
    write_register(ROUTING, 32'h0000_0011);
    read_register(ROUTING);
    write_register(threshold_address(1), 32'h0);
    release_clk_reset();
    wait_cycles(60);
    read_register(ROUTING);
    clk_reset_config();
    wait_rounds(1);

    // traffic with dropped and doubled samples but no sync after the reset:
    // no round may start and no counter may move until the sync comes
    assert_clk_reset();
    sync_on = 1'b0;
    for (int r = 0; r < REMOTES; r++) begin
      drop_per_mille[r] = 60;
      extra_per_mille[r] = 120;
    end
    wait_cycles(4);
    release_clk_reset();
    wait_cycles(60);
    clk_reset_config();
    repeat (3) begin
      wait_rounds(1);
      read_register(12'h004);
      for (int word = 8; word <= 15; word++) read_register(12'(4 * word));
    end
    require(!start_known && !start_pending && output_rounds == 0, "rounds of traffic without the sync");
    sync_on = 1'b1;
    wait_rounds(1);
    require(start_known, "a start on the late sync");
    read_register(12'h004);
    wait_rounds(1);
    for (int word = 8; word <= 15; word++) read_register(12'(4 * word));
    for (int r = 0; r < REMOTES; r++) begin
      drop_per_mille[r] = 0;
      extra_per_mille[r] = 0;
    end

    // a reset that comes and goes while clk is held, in full traffic
    clk_reset_while_held();
    wait_cycles(40);
    clk_reset_config();
    wait_rounds(4);

    // a write with the toggles at 0 and a read with the toggles at 1
    toggle_parity(0);
    clk_reset_during(1'b1, threshold_address(0), 32'h0);
    read_register(threshold_address(0));
    toggle_parity(1);
    clk_reset_during(1'b0, ROUTING, 32'h0);

    // the access in the first pclk cycle after the reset, then the round
    // history that the banks must not keep
    write_register(force_on_address(1, 1), 32'h8000_0001);
    clk_reset_config();
    read_all_registers();
    wait_rounds(12);
    read_all_registers();
    require(stat_band_hold_off > 0, "a carrier held in the band after reset");
    require(stat_first_round_forced > 0, "forced channels in the first rounds after reset");
    finish_run(12);
  endtask

  // presetn alone during a write and during a read; the clk domain runs on
  task automatic apb_reset_during(bit write, logic [11:0] address, logic [31:0] data, logic [11:0] next_address);
    logic [31:0] read_data;
    bit error, aborted;
    longint release_pcycle;
    fork
      apb_transfer(write, address, data, read_data, error, aborted);
      begin
        while (apb_state != APB_ACCESS) @(negedge pclk);
        repeat (random_range(0, 1)) @(negedge pclk);
        @(posedge pclk);
        #2.3 presetn = 1'b0;
      end
    join
    if (!aborted) fail("the transfer finished before presetn could cut it");
    repeat (3) @(posedge pclk);
    // the next transfer waits in the first cycle after the release
    request_write = 1'b0;
    request_address = next_address;
    request_data = 32'h0;
    response_ready = 1'b0;
    request_pending = 1'b1;
    #1.0 presetn = 1'b1;
    release_pcycle = pcycle;
    while (!response_ready) @(posedge pclk);
    #0.5;
    if (response_setup_pcycle != release_pcycle)
      fail("the access after presetn did not start in the first pclk cycle");

    // The pclk half leaves reset two pclk edges after presetn and then waits for clk to
    // acknowledge its reset request, which crosses back through two more stages. Only then
    // can the request cross, so the access waits that much longer than an idle transfer.
    $display("note: access after presetn took %0d pclk cycles, the quickest idle transfer %0d",
             response_ready_pcycle - release_pcycle, quickest_transfer);
    if (response_ready_pcycle - release_pcycle < quickest_transfer + RELEASE_PCLK)
      fail($sformatf("the access after presetn took %0d pclk cycles, %0d at least",
                     response_ready_pcycle - release_pcycle, quickest_transfer + RELEASE_PCLK));
  endtask

  // rst_n comes and goes while presetn is held, and presetn ends long after. The clk domain
  // has left reset by then, so the access in the first pclk cycle after presetn is taken.
  task automatic clk_reset_inside_apb_reset(bit write, logic [11:0] address, logic [31:0] data);
    longint release_pcycle;
    @(posedge pclk);
    #2.3 presetn = 1'b0;
    repeat (3) @(posedge pclk);
    assert_clk_reset();
    wait_cycles(4);
    release_clk_reset();
    repeat (60) @(posedge pclk);
    request_write = write;
    request_address = address;
    request_data = data;
    response_ready = 1'b0;
    request_pending = 1'b1;
    #1.0 presetn = 1'b1;
    release_pcycle = pcycle;
    while (!response_ready) @(posedge pclk);
    #0.5;
    if (response_setup_pcycle != release_pcycle)
      fail("the access after presetn did not start in the first pclk cycle");
    if (response_error)
      fail("the access in the first pclk cycle after presetn, with rst_n released 60 pclk cycles before, completed with apb_pslverr");
  endtask

  // pclk stops after the fourth pclk edge that follows the release of presetn, before the pclk
  // half has taken the clk half's reset acknowledge. rst_n comes and goes while pclk is stopped,
  // and pclk starts again about 17 clk cycles after the release of rst_n, as the clk half ends its
  // reset request. The write in the first pclk cycle after the restart either completes with
  // apb_pslverr and has no effect or is taken, and the read right after it returns the register.
  task automatic pclk_stop_after_apb_reset(logic [11:0] address, logic [31:0] data, real restart_ns);
    @(posedge pclk);
    #2.3 presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1.0 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    pclk_held = 1'b1;
    @(negedge pclk);
    wait_cycles(2);
    assert_clk_reset();
    wait_cycles(2);
    release_clk_reset();
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    response_ready = 1'b0;
    request_pending = 1'b1;
    #(restart_ns) pclk_held = 1'b0;
    while (!response_ready) @(posedge pclk);
    #0.5;
    read_register(address);
    repeat (RECOVERY_PCLK + 2) @(posedge pclk);
    read_register(address);
  endtask

  task automatic test_apb_reset();
    for (int r = 0; r < REMOTES; r++) begin
      set_tone(r, 0, 6.0 + 11.0 * r, 1500.0, 0.0);
      noise_amplitude[r] = 80.0;
    end
    write_register(ROUTING, 32'h0000_0077);
    write_register(threshold_address(0), thresholds(50, 20));
    write_register(force_off_address(1, 1), 32'h00FF_0000);
    phase = '{1, 0, 3, 2};
    start_traffic();
    wait_rounds(7);

    toggle_parity(1);
    apb_reset_during(1'b1, force_on_address(3, 0), 32'hA5A5_5A5A, ROUTING);
    read_register(force_on_address(3, 0));
    toggle_parity(0);
    apb_reset_during(1'b1, threshold_address(3), 32'h1234_0042, threshold_address(0));
    read_register(threshold_address(3));
    toggle_parity(1);
    apb_reset_during(1'b0, 12'h020, 32'h0, force_off_address(1, 1));
    toggle_parity(0);
    apb_reset_during(1'b0, ROUTING, 32'h0, 12'h000);
    read_all_registers();
    clk_reset_inside_apb_reset(1'b1, ROUTING, 32'h0000_005A);
    read_register(ROUTING);
    wait_rounds(1);
    for (int step = 0; step < 9; step++) begin
      pclk_stop_after_apb_reset(ROUTING, 32'h0000_0060 + step, 180.0 + 8.0 * step);
      wait_rounds(1);
    end
    write_register(force_on_address(3, 1), 32'h0000_FFFF);
    read_register(force_on_address(3, 1));
    wait_rounds(5);
    finish_run(8);
  endtask

  // replay of the model's cases
  logic [43:0] config_word [256];

  task automatic run_case(string name);
    string base = {"tests/cases/", name};
    logic [15:0] counter_word [2];
    int writes;
    int lines;

    foreach (replay_word[i]) replay_word[i] = 28'hFFF_FFFF;
    $readmemh({base, ".stimulus.hex"}, replay_word);
    lines = 0;
    while (lines < $size(replay_word) && replay_word[lines] !== 28'hFFF_FFFF) lines++;
    replay_rounds = lines / (CHANNELS * REMOTES);
    if (replay_rounds == 0 || lines % (CHANNELS * REMOTES) != 0)
      fail($sformatf("%s.stimulus.hex holds %0d lines", name, lines));

    foreach (vector_expected[i]) vector_expected[i] = 36'hF_FFFF_FFFF;
    $readmemh({base, ".expected.hex"}, vector_expected);
    lines = 0;
    while (lines < $size(vector_expected) && vector_expected[lines] !== 36'hF_FFFF_FFFF) lines++;
    vector_rounds = lines / (2 * CHANNELS);
    if (vector_rounds == 0 || lines % (2 * CHANNELS) != 0)
      fail($sformatf("%s.expected.hex holds %0d lines", name, lines));

    foreach (config_word[i]) config_word[i] = '1;
    $readmemh({base, ".config.hex"}, config_word);
    writes = int'(config_word[0]);
    if (writes > 255 || writes < 0) fail($sformatf("%s.config.hex is unreadable", name));

    counter_word = '{16'hFFFF, 16'hFFFF};
    $readmemh({base, ".counters.hex"}, counter_word);

    for (int i = 1; i <= writes; i++) write_register(config_word[i][43:32], config_word[i][31:0]);
    vector_rounds_checked = 0;
    model_rounds_compared = 0;
    compare_vectors = 1'b1;
    replay = 1'b1;
    sample_index = '{0, 0, 0, 0};
    phase = '{0, 2, 1, 3};
    start_traffic();
    wait_rounds(replay_rounds + TAPS + 3);
    if (model_rounds_compared < vector_rounds)
      fail($sformatf("%s: the reference met %0d of %0d model rounds", name, model_rounds_compared, vector_rounds));
    if (vector_rounds_checked < vector_rounds)
      fail($sformatf("%s: %0d of %0d model rounds compared with the outputs", name, vector_rounds_checked, vector_rounds));

    // the tail of zeros adds no saturation, so the counters hold the case's totals
    for (int s = 0; s < 2; s++) begin
      logic [31:0] read_data;
      bit error, aborted;
      apb_transfer(1'b0, 12'h040 + 12'(4 * s), 32'h0, read_data, error, aborted);
      if (read_data !== {16'h0, counter_word[s]})
        fail($sformatf("%s: SATURATION_COUNT%0d reads %0d, the model counts %0d", name, s, read_data, counter_word[s]));
    end
    compare_vectors = 1'b0;
    replay = 1'b0;
    stop_traffic();
  endtask

  task automatic test_vectors();
    run_case("basic");
    assert_clk_reset();
    wait_cycles(4);
    release_clk_reset();
    wait_cycles(40);
    run_case("gated");
    finish_run(2 * 16);
  endtask

  // run selection
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    clear_signals();
    registers_reset();
    load_tables();
    rst_n = 1'b1;
    presetn = 1'b1;
    #1.0;
    power_on();
    case (test_name)
      "workload": test_workload();
      "phases": test_phases();
      "registers": test_registers();
      "thresholds": test_thresholds();
      "masks": test_masks();
      "routing": test_routing();
      "saturation": test_saturation();
      "fft": test_fft();
      "clk_reset": test_clk_reset();
      "apb_reset": test_apb_reset();
      "vectors": test_vectors();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

  // watchdog
  longint watchdog_limit = 60000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_limit));
    end_run();
  end
