diff -ruN a/tb/ulc_tb_apb.svh b/tb/ulc_tb_apb.svh
--- a/tb/ulc_tb_apb.svh
+++ b/tb/ulc_tb_apb.svh
@@ -47,11 +47,11 @@
   endfunction
 
   function automatic bit mapped(int word);
-    return (word <= 19) || (word >= 64 && word <= 71) || (word >= 96 && word <= 103);
+    return (word <= 21) || (word >= 64 && word <= 71) || (word >= 96 && word <= 103);
   endfunction
 
   function automatic bit read_only(int word);
-    return word == 0 || word == 1 || word == 18 || word == 19;
+    return word == 0 || word == 1 || (word >= 18 && word <= 21);
   endfunction
 
   function automatic int counter_events(int counter, longint c);
@@ -94,6 +94,30 @@
   always @(posedge rst_n) rst_release_pcycle = pcycle;
   always @(posedge presetn) presetn_release_pcycle = pcycle;
 
+  // clk cycles in which the register file may take the transfer
+  longint launch_cycle;
+  realtime launch_time = -1.0;
+  realtime clk_rise_time = -1.0;
+  bit launch_on_clk_edge;
+  longint response_take_from;
+  longint response_take_until;
+
+  // The request leaves at the pclk edge that ends the setup phase and crosses three clk stages,
+  // so the take is in the third clk cycle after it. A clk edge at the same instant may or may not
+  // see the request, which allows one cycle more.
+  always @(posedge pclk) begin
+    if (apb_state == APB_SETUP) begin
+      launch_cycle = cycle;
+      launch_time = $realtime;
+      launch_on_clk_edge = (clk_rise_time == $realtime);
+    end
+  end
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+    if (launch_time == $realtime) launch_on_clk_edge = 1'b1;
+  end
+
   function automatic void apb_setup();
     int index = config_index(request_address);
     apb_psel = 1'b1;
@@ -231,6 +255,13 @@
       counter_base_low[counter] = counter_events(counter, response_first - COUNTER_MARGIN);
       counter_base_high[counter] = counter_events(counter, response_last);
     end
+    // a handshake still settling after a reset can hold the request back, up to the completion
+    response_take_from = launch_cycle + 3;
+    if (response_setup_pcycle - rst_release_pcycle > RECOVERY_PCLK + 2
+        && response_setup_pcycle - presetn_release_pcycle > RECOVERY_PCLK + 2)
+      response_take_until = response_take_from + launch_on_clk_edge;
+    else
+      response_take_until = response_last - 1;
     if (!write && !response_error) check_read(word, response_data, response_first, response_last);
   endfunction
 
@@ -271,8 +302,11 @@
     int epoch;
     longint clear_first;
     longint clear_last;
+    longint take_from;
+    longint take_until;
   } deferred_read_t;
   deferred_read_t deferred_reads [$];
+  int stat_peak_dropped = 0;
 
   function automatic void check_read(int word, logic [31:0] value, longint first, longint last);
     int index = config_index(word << 2);
@@ -301,7 +335,7 @@
       check_status(value, first, last);
     end else if (word >= 8 && word <= 15 && !start_pending) begin
       judge_counter(word, value, first, last);
-    end else if (word >= 8 && word <= 19) begin
+    end else if (word >= 8 && word <= 21) begin
       deferred_read_t entry;
       entry.word = word;
       entry.value = value;
@@ -310,6 +344,8 @@
       entry.epoch = epoch;
       entry.clear_first = (word >= 16 && word <= 17) ? counter_clear_first[word - 8] : 0;
       entry.clear_last = (word >= 16 && word <= 17) ? counter_clear_last[word - 8] : 0;
+      entry.take_from = response_take_from;
+      entry.take_until = response_take_until;
       deferred_reads.push_back(entry);
     end
   endfunction
@@ -355,6 +391,9 @@
   function automatic bit deferred_ready(deferred_read_t entry);
     longint newest;
     if (entry.epoch != epoch) return 1'b1;
+    // a peak read waits until every readout that started by its take has been checked
+    if (entry.word >= 20)
+      return cycle > entry.take_until && !(in_burst && got_cycle[0] <= entry.take_until);
     if (!start_known) return !start_pending;
     if (entry.word < 16) return 1'b1;
     newest = (entry.last - start_cycle - 252) / ROUND_CYCLES;
@@ -362,7 +401,10 @@
   endfunction
 
   function automatic void judge_deferred(deferred_read_t entry);
-    if (entry.epoch != epoch) return;
+    if (entry.epoch != epoch) begin
+      if (entry.word >= 20) stat_peak_dropped++;
+      return;
+    end
     if (entry.word < 16) begin
       judge_counter(entry.word, entry.value, entry.first, entry.last);
     end else if (entry.word <= 17) begin
@@ -387,6 +429,8 @@
       if (high > 65535) high = 65535;
       if (entry.value[31:16] != 0 || int'(entry.value[15:0]) < low || int'(entry.value[15:0]) > high)
         fail($sformatf("SATURATION_COUNT%0d reads %0d, expected %0d to %0d", s, entry.value, low, high));
+    end else if (entry.word >= 20) begin
+      judge_peak(entry);
     end else begin
       int s = entry.word - 18;
       bit allowed = 1'b0;
@@ -415,6 +459,110 @@
     end
   endfunction
 
+  // PEAK<s> takes round n at the end of the cycle after the one in which sector<s>_first marks
+  // its readout, so a take from PEAK_DELAY cycles after that cycle on reads it. From a reset of
+  // the clk domain until then for round 0 it reads 0.
+  localparam int PEAK_DELAY = 2;
+
+  int stat_peak_reads = 0;
+  int stat_peak_exact_takes = 0;
+  int stat_peak_full_scale = 0;
+  int stat_peak_positive_full_scale = 0;
+  int stat_peak_below_rise = 0;
+  int stat_peak_below_fall = 0;
+  int stat_peak_saturated = 0;
+  int stat_peak_manual = 0;
+  int stat_peak_automatic = 0;
+  int stat_peak_before = 0;
+  int stat_peak_after = 0;
+  int stat_peak_reset_zero = 0;
+  int stat_peak_first_round = 0;
+  int stat_peak_last_write = 0;
+  int stat_peak_last_clamped = 0;
+  int stat_peak_above_final = 0;
+
+  function automatic bit peak_exact(int n, int s);
+    return round_peak_low[n % RING][s] == round_peak_high[n % RING][s]
+           && round_saturated_must[n % RING][s] == round_saturated_may[n % RING][s];
+  endfunction
+
+  function automatic logic [31:0] peak_word(int n, int s);
+    return {15'd0, round_saturated_may[n % RING][s], 16'(round_peak_high[n % RING][s])};
+  endfunction
+
+  function automatic bit peak_fits(int n, int s, logic [31:0] value);
+    if (value[31:17] != 0) return 1'b0;
+    if (int'(value[15:0]) < round_peak_low[n % RING][s] || int'(value[15:0]) > round_peak_high[n % RING][s])
+      return 1'b0;
+    return value[16] ? round_saturated_may[n % RING][s] : !round_saturated_must[n % RING][s];
+  endfunction
+
+  function automatic longint peak_held_from(int n);
+    return round_first_cycle[n % RING] + PEAK_DELAY;
+  endfunction
+
+  function automatic void judge_peak(deferred_read_t entry);
+    int s = entry.word - 20;
+    int oldest = (output_rounds > RING) ? output_rounds - RING : 0;
+    bit zero_held = (output_rounds == 0) || (oldest == 0 && entry.take_from < peak_held_from(0));
+    bit exact_take = entry.take_from == entry.take_until;
+    int rounds [$];
+    int fitting [$];
+    string seen = zero_held ? " 00000 (reset)" : "";
+
+    if (oldest > 0 && entry.take_from < peak_held_from(oldest)) begin
+      stat_peak_dropped++;
+      return;
+    end
+    for (int n = oldest; n < output_rounds; n++) begin
+      longint held_until = (n + 1 < output_rounds) ? peak_held_from(n + 1) - 1 : NEVER;
+      if (peak_held_from(n) <= entry.take_until && held_until >= entry.take_from) begin
+        rounds.push_back(n);
+        if (peak_fits(n, s, entry.value)) fitting.push_back(n);
+        if (peak_exact(n, s)) seen = {seen, $sformatf(" %05h (round %0d)", peak_word(n, s), n)};
+        else seen = {seen, $sformatf(" %0d to %0d (round %0d)", round_peak_low[n % RING][s], round_peak_high[n % RING][s], n)};
+      end
+    end
+    stat_peak_reads++;
+    if (exact_take) stat_peak_exact_takes++;
+    if (fitting.size() == 0 && !(zero_held && entry.value == 0)) begin
+      fail($sformatf("PEAK%0d reads %05h, taken in clk cycles %0d to %0d, while the rounds then held%s",
+                     s, entry.value, entry.take_from, entry.take_until, seen));
+      return;
+    end
+
+    // tallies for the peak test's cases, from rounds whose value is exact
+    if (zero_held && entry.value == 0 && rounds.size() == 0 && epoch > 1) stat_peak_reset_zero++;
+    foreach (fitting[i]) begin
+      int n = fitting[i];
+      if (!peak_exact(n, s) || entry.value == 0) continue;
+      if (entry.value[15:0] == 16'h8000) stat_peak_full_scale++;
+      if (entry.value[15:0] == 16'h7FFF) stat_peak_positive_full_scale++;
+      if (entry.value[15:0] == 16383) stat_peak_below_rise++;
+      if (entry.value[15:0] == 4095) stat_peak_below_fall++;
+      if (entry.value[16]) stat_peak_saturated++;
+      if (round_manual[n % RING][s]) stat_peak_manual++;
+      if (round_automatic[n % RING][s]) stat_peak_automatic++;
+      if (n == 0 && epoch > 1) stat_peak_first_round++;
+      if (round_last_write[n % RING][s]) begin
+        if (entry.value[16]) stat_peak_last_clamped++;
+        else stat_peak_last_write++;
+      end
+      if (int'(entry.value[15:0]) > round_final_peak[n % RING][s]) stat_peak_above_final++;
+    end
+
+    // a take in the last cycle of one round's value or the first of the next, the two different
+    if (exact_take && fitting.size() == 1) begin
+      int n = fitting[0];
+      if (n > oldest && entry.take_from == peak_held_from(n) && peak_exact(n - 1, s)
+          && peak_word(n - 1, s) != entry.value)
+        stat_peak_after++;
+      if (n + 1 < output_rounds && entry.take_from == peak_held_from(n + 1) - 1
+          && peak_exact(n + 1, s) && peak_word(n + 1, s) != entry.value)
+        stat_peak_before++;
+    end
+  endfunction
+
   function automatic void judge_ready_reads();
     for (int i = 0; i < deferred_reads.size(); i++) begin
       if (deferred_ready(deferred_reads[i])) begin
diff -ruN a/tb/ulc_tb_monitor.svh b/tb/ulc_tb_monitor.svh
--- a/tb/ulc_tb_monitor.svh
+++ b/tb/ulc_tb_monitor.svh
@@ -209,6 +209,11 @@
     bit matched = 1'b0;
     int saturation_min [2] = '{1000000, 1000000};
     int saturation_max [2] = '{0, 0};
+    int matched_peak_low [2] = '{32768, 32768};
+    int matched_peak_high [2] = '{0, 0};
+    bit matched_manual [2] = '{1'b0, 1'b0};
+    bit matched_automatic [2] = '{1'b0, 1'b0};
+    bit matched_last_write [2] = '{1'b1, 1'b1};
     bit [3:0] resolved_on [CHANNELS];
     bit [3:0] resolved_off [CHANNELS];
 
@@ -224,6 +229,9 @@
         bit [15:0] choices [2];
         int round_min [2];
         int round_max [2];
+        int peak_low [2];
+        int peak_high [2];
+        bit last_write [2];
         bit [3:0] candidate_on [CHANNELS];
         bit [3:0] candidate_off [CHANNELS];
         for (int s = 0; s < 2; s++) begin
@@ -236,6 +244,9 @@
           bit any_hold = 1'b0;
           round_min[s] = 0;
           round_max[s] = 0;
+          peak_low[s] = 0;
+          peak_high[s] = 0;
+          last_write[s] = 1'b0;
           if (!exponent_allowed) errors += 64;
           for (int k = 0; k < CHANNELS; k++) begin
             int expected_i, expected_q, low, high;
@@ -248,6 +259,13 @@
             end else begin
               round_min[s] += low;
               round_max[s] += high;
+              // channel 63 is the last output position, so remote 3's sum there is the last write
+              if (k == CHANNELS - 1) begin
+                int last = magnitude(got_i[s][k], got_q[s][k]);
+                last_write[s] = channel_remote3_sure && last > channel_early_high && last > peak_high[s];
+              end
+              if (channel_peak_low > peak_low[s]) peak_low[s] = channel_peak_low;
+              if (channel_peak_high > peak_high[s]) peak_high[s] = channel_peak_high;
               if (up) any_up = 1'b1;
               if (!down) all_down = 1'b0;
               if (!down && !hold) all_calm = 1'b0;
@@ -272,6 +290,11 @@
             next_choices[s] |= choices[s];
             if (round_min[s] < saturation_min[s]) saturation_min[s] = round_min[s];
             if (round_max[s] > saturation_max[s]) saturation_max[s] = round_max[s];
+            if (peak_low[s] < matched_peak_low[s]) matched_peak_low[s] = peak_low[s];
+            if (peak_high[s] > matched_peak_high[s]) matched_peak_high[s] = peak_high[s];
+            if (controls[b][8 * s + 4]) matched_manual[s] = 1'b1;
+            else matched_automatic[s] = 1'b1;
+            if (!last_write[s]) matched_last_write[s] = 1'b0;
             if (controls[b][8 * s + 4]) stat_manual_rounds++;
           end
           foreach (candidate_on[k]) begin
@@ -346,6 +369,23 @@
       end
     end
 
+    for (int s = 0; s < 2; s++) begin
+      round_peak_low[n % RING][s] = matched ? matched_peak_low[s] : 0;
+      round_peak_high[n % RING][s] = matched ? matched_peak_high[s] : 32768;
+      round_saturated_must[n % RING][s] = saturation_min[s] > 0;
+      round_saturated_may[n % RING][s] = saturation_max[s] > 0;
+      round_manual[n % RING][s] = matched_manual[s];
+      round_automatic[n % RING][s] = matched_automatic[s];
+      round_last_write[n % RING][s] = matched && matched_last_write[s];
+      round_final_peak[n % RING][s] = matched ? 0 : 32768;
+      if (matched) begin
+        for (int k = 0; k < CHANNELS; k++) begin
+          if (magnitude(got_i[s][k], got_q[s][k]) > round_final_peak[n % RING][s])
+            round_final_peak[n % RING][s] = magnitude(got_i[s][k], got_q[s][k]);
+        end
+      end
+    end
+
     exponent_choices = next_choices;
     round_exponent[n % RING][0] = got_exponent[0];
     round_exponent[n % RING][1] = got_exponent[1];
@@ -456,6 +496,17 @@
     int measured;
     output_rounds++;
     round_first_cycle[n % RING] = last - 63;
+    // any peak until the round has been checked
+    for (int s = 0; s < 2; s++) begin
+      round_peak_low[n % RING][s] = 0;
+      round_peak_high[n % RING][s] = 32768;
+      round_saturated_must[n % RING][s] = 1'b0;
+      round_saturated_may[n % RING][s] = 1'b1;
+      round_manual[n % RING][s] = 1'b0;
+      round_automatic[n % RING][s] = 1'b0;
+      round_last_write[n % RING][s] = 1'b0;
+      round_final_peak[n % RING][s] = 32768;
+    end
 
     if (!start_known) begin
       if (start_pending && latency >= 0 && n == 0) begin
diff -ruN a/tb/ulc_tb_reference.svh b/tb/ulc_tb_reference.svh
--- a/tb/ulc_tb_reference.svh
+++ b/tb/ulc_tb_reference.svh
@@ -379,6 +379,24 @@
   int stat_store_peaks = 0;
   int stat_store_peaks_q = 0;
 
+  // PEAK<s> of each output round: bits 15:0 within [low, high], bit 16 required or allowed
+  int round_peak_low [RING][2];
+  int round_peak_high [RING][2];
+  bit round_saturated_must [RING][2];
+  bit round_saturated_may [RING][2];
+  bit round_manual [RING][2];
+  bit round_automatic [RING][2];
+  // the round's peak is its last write alone (remote 3 into channel 63), and its largest final sum
+  bit round_last_write [RING][2];
+  int round_final_peak [RING][2];
+
+  // peak range of the combinations that matched in the last evaluate_channel call, the largest
+  // write ahead of a remote-3 sum, and whether remote 3 added to the channel in every one of them
+  int channel_peak_low;
+  int channel_peak_high;
+  int channel_early_high;
+  bit channel_remote3_sure;
+
   // One channel of one sector under one routing and exponent. Lists every
   // combination of the gates still open to either value and reports what the
   // matching ones would do to the counters and the next exponent.
@@ -400,6 +418,10 @@
     matched_off = '0;
     expected_i = 0;
     expected_q = 0;
+    channel_peak_low = 32768;
+    channel_peak_high = 0;
+    channel_early_high = 0;
+    channel_remote3_sure = 1'b1;
     /*verilator unroll_disable*/
     for (int combo = 0; combo < 16; combo++) begin
       bit allowed = 1'b1;
@@ -408,6 +430,7 @@
       int peak = 0;
       int store_peak = 0;
       int later_peak = 0;
+      int early_peak = 0;
       bit store_q_only = 1'b0;
       int events = 0;
       for (int r = 0; r < REMOTES; r++) begin
@@ -421,6 +444,7 @@
       for (int r = 0; r < REMOTES; r++) begin
         int part_i = combo[r] ? (fft_i[n % RING][r][k] >>> e) : 0;
         int part_q = combo[r] ? (fft_q[n % RING][r][k] >>> e) : 0;
+        if (r == 3) early_peak = peak;
         if (r == 0) begin
           sum_i = part_i;
           sum_q = part_q;
@@ -454,6 +478,10 @@
           stat_store_peaks++;
           if (store_q_only) stat_store_peaks_q++;
         end
+        if (peak < channel_peak_low) channel_peak_low = peak;
+        if (peak > channel_peak_high) channel_peak_high = peak;
+        if (early_peak > channel_early_high) channel_early_high = early_peak;
+        if (!combo[3]) channel_remote3_sure = 1'b0;
         if (events > 0 || peak >= 16384) may_up = 1'b1;
         else if (peak < 4096) may_down = 1'b1;
         else may_hold = 1'b1;
@@ -469,7 +497,13 @@
         end
       end
     end
-    if (!any) saturation_min = 0;
+    if (!any) begin
+      saturation_min = 0;
+      channel_peak_low = 0;
+      channel_peak_high = 32768;
+      channel_early_high = 32768;
+      channel_remote3_sure = 1'b0;
+    end
     return any;
   endfunction
 
diff -ruN a/tb/ulc_tb_tests.svh b/tb/ulc_tb_tests.svh
--- a/tb/ulc_tb_tests.svh
+++ b/tb/ulc_tb_tests.svh
@@ -1,6 +1,10 @@
   localparam logic [11:0] ROUTING = 12'h008;
   localparam logic [11:0] EXPONENT_CONTROL = 12'h00C;
 
+  function automatic logic [11:0] peak_address(int s);
+    return 12'h050 + 12'(4 * s);
+  endfunction
+
   function automatic logic [11:0] threshold_address(int r);
     return 12'h010 + 12'(4 * r);
   endfunction
@@ -64,7 +68,7 @@
 
   // reads every mapped register once
   task automatic read_all_registers();
-    for (int word = 0; word <= 19; word++) read_register(12'(4 * word));
+    for (int word = 0; word <= 21; word++) read_register(12'(4 * word));
     for (int r = 0; r < REMOTES; r++) begin
       for (int w = 0; w < 2; w++) begin
         read_register(force_on_address(r, w));
@@ -207,7 +211,9 @@
 
   // register map, defaults, read-only and unmapped addresses, counters
   task automatic test_registers();
-    logic [11:0] unmapped [10] = '{12'h050, 12'h054, 12'h0FC, 12'h120, 12'h17C,
+    // 0x050 and 0x054 hold PEAK0 and PEAK1 in the ECO 1 build, so the next two
+    // unmapped words take their place
+    logic [11:0] unmapped [10] = '{12'h058, 12'h05C, 12'h0FC, 12'h120, 12'h17C,
                                    12'h1A0, 12'h200, 12'h400, 12'h800, 12'hFFC};
     read_all_registers();
 
@@ -240,10 +246,14 @@
     write_register(12'h004, 32'hFFFF_FFFF);
     write_register(12'h048, 32'hF);
     write_register(12'h04C, 32'hF);
+    write_register(peak_address(0), 32'h0001_FFFF);
+    write_register(peak_address(1), 32'hFFFF_FFFF);
     read_register(12'h000);
     read_register(12'h004);
     read_register(12'h048);
     read_register(12'h04C);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
 
     // unmapped addresses, both directions
     foreach (unmapped[i]) begin
@@ -745,6 +755,180 @@
     finish_run(8);
   endtask
 
+  // Reads PEAK<s> so that its transfer starts the given number of cycles ahead of the readout of
+  // round n, where the register takes that round's value.
+  task automatic read_peak_near(int s, int n, int lead);
+    longint change = round_output_cycle(n);
+    if (cycle > change - lead) fail($sformatf("the read of PEAK%0d came too late for round %0d", s, n));
+    while (cycle < change - lead) next_cycle();
+    read_register(peak_address(s));
+  endtask
+
+  // every transfer has been judged before a reset drops what is pending
+  task automatic settle_peak_reads();
+    wait_cycles(8);
+    while (deferred_reads.size() != 0) next_cycle();
+  endtask
+
+  // Before the detector starts, the forces let channel 0 of the three remotes into round 0 after a
+  // reset, so that round has a peak of its own.
+  task automatic peak_config(logic [31:0] control);
+    write_register(ROUTING, 32'h0000_0061);
+    write_register(EXPONENT_CONTROL, control);
+    for (int r = 0; r < 3; r++) write_register(force_on_address(r, 0), 32'h0000_0001);
+  endtask
+
+  // PEAK<s>: known peaks, saturation, reads at the round boundary, both resets and refused writes.
+  // Every remote carries a constant on I or Q, so the FFT gives channel 0 at full scale (clamped)
+  // and every other channel below 32.
+  task automatic test_peak();
+    int n;
+
+    // sector 0 takes remote 0 (+32,767 on Q) and sector 1 remote 1 (-32,768 on I); manual 1 and 0
+    peak_config(32'h0000_1011);
+    constant_i = '{0, -8192, 0, 0};
+    constant_q = '{8191, 0, 0, 0};
+    phase = '{0, 1, 2, 3};
+    start_traffic();
+    wait_rounds(8);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+
+    // just under the lower threshold, then full scale in both sectors
+    write_register(EXPONENT_CONTROL, 32'h0000_1213);
+    wait_rounds(2);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+    write_register(EXPONENT_CONTROL, 32'h0000_1010);
+    wait_rounds(2);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+
+    // refused writes that would change both fields
+    write_register(peak_address(0), 32'h0001_0000);
+    write_register(peak_address(1), 32'h0000_7FFF);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+
+    // remote 2 joins sector 1 at -32,768, so every round of it clamps
+    constant_i[2] = -8192;
+    wait_rounds(7);
+    read_register(peak_address(1));
+
+    // reads across readout starts: sector 1 alternates between exponent 0 (32,768 with bit 16) and
+    // 2 (16,384), sector 0 between 0 (32,767) and 3 (4,095), so both fields change at each round
+    n = output_rounds + 1;
+    for (int i = 0; i < 20; i++) begin
+      read_peak_near((i % 4 == 3) ? 0 : 1, n + i, 5 - i % 10);
+      write_register(EXPONENT_CONTROL, (i % 2 == 0) ? 32'h0000_1213 : 32'h0000_1010);
+    end
+
+    // automatic mode from the last manual values, with I and Q of the remotes swapped
+    write_register(EXPONENT_CONTROL, 32'h0);
+    constant_i = '{8191, 0, 0, 0};
+    constant_q = '{0, -8192, -8192, 0};
+    wait_rounds(7);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+
+    // presetn alone: a read cut by it, then a read in the first pclk cycle after it
+    toggle_parity(1);
+    apb_reset_during(1'b0, peak_address(1), 32'h0, peak_address(0));
+    if (response_error || response_data[15:0] == 0)
+      fail($sformatf("PEAK0 read %08h%s after presetn", response_data, response_error ? " with pslverr" : ""));
+    toggle_parity(0);
+    apb_reset_during(1'b1, peak_address(0), 32'h0, peak_address(1));
+    read_register(peak_address(0));
+    wait_rounds(1);
+    read_register(peak_address(1));
+
+    // rst_n alone in traffic, with a read waiting in the first pclk cycle after its release;
+    // PEAK reads 0 until the readout of round 0 of the new start
+    settle_peak_reads();
+    assert_clk_reset();
+    wait_cycles(6);
+    begin
+      logic [31:0] read_data;
+      bit error, aborted;
+      @(posedge pclk);
+      #1.0 rst_n = 1'b1;
+      apb_transfer(1'b0, peak_address(0), 32'h0, read_data, error, aborted);
+      if (response_setup_pcycle != rst_release_pcycle)
+        fail("the PEAK read after rst_n did not start in the first pclk cycle");
+    end
+    for (int tries = 0; tries < 40 && response_error; tries++) read_register(peak_address(1));
+    peak_config(32'h0000_1010);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+    // the register takes the cleared round peak at the boundary of round 0, mid-way to its readout
+    while (!start_known && output_rounds == 0) next_cycle();
+    if (output_rounds == 0) begin
+      read_peak_near(0, 0, ROUND_CYCLES / 2);
+      read_peak_near(1, 0, ROUND_CYCLES / 2 - 40);
+    end
+    while (output_rounds == 0) next_cycle();
+    wait_cycles(16);
+    read_register(peak_address(0));
+    read_register(peak_address(1));
+    wait_rounds(2);
+
+    // The round's last write as its peak: a tone in channel 63, the last output position, on
+    // remotes 2 and 3 into both sectors. The sectors swap exponents 0 and 1 every round, so the
+    // last sum clamps in one sector and is twice the remote-2 sum in the other, and every round's
+    // peak differs from the one before.
+    constant_i = '{0, 0, 0, 0};
+    constant_q = '{0, 0, 0, 0};
+    for (int r = 2; r < REMOTES; r++) begin
+      set_tone(r, 0, 63.0, 2500.0, 0.0);
+      write_register(force_on_address(r, 1), 32'h8000_0000);
+    end
+    write_register(ROUTING, 32'h0000_00CC);
+    write_register(EXPONENT_CONTROL, 32'h0000_1110);
+    wait_rounds(TAPS + 1);
+    n = output_rounds + 1;
+    for (int i = 0; i < 8; i++) begin
+      read_peak_near(0, n + i, -ROUND_CYCLES / 4);
+      read_register(peak_address(1));
+      write_register(EXPONENT_CONTROL, (i % 2 == 0) ? 32'h0000_1011 : 32'h0000_1110);
+    end
+
+    // Partial sums above the final sums: channel 0 of remotes 0 to 3 at +24,000, +24,000, -24,000
+    // and -24,000. Sector 0 takes remotes 0 to 2 at exponent 1 (12,000, 24,000, 12,000), sector 1
+    // all four at exponent 0 (a clamp at remote 1 and -15,233 at the end) and then in automatic
+    // mode, where the exponent rises to 1 and 2 and the final sum is about 0.
+    for (int r = 2; r < REMOTES; r++) set_tone(r, 0, 0.0, 0.0, 0.0);
+    constant_i = '{3001, 3001, -3001, -3001};
+    write_register(force_on_address(3, 0), 32'h0000_0001);
+    write_register(ROUTING, 32'h0000_00F7);
+    write_register(EXPONENT_CONTROL, 32'h0000_1011);
+    wait_rounds(TAPS + 1);
+    write_register(EXPONENT_CONTROL, 32'h0000_0011);
+    n = output_rounds + 1;
+    for (int i = 0; i < 4; i++) begin
+      read_peak_near(0, n + i, -ROUND_CYCLES / 4);
+      read_register(peak_address(1));
+    end
+    read_all_registers();
+    settle_peak_reads();
+
+    $display("note: %0d peak reads, %0d taken in a known cycle, %0d before and %0d after a readout start, %0d dropped",
+             stat_peak_reads, stat_peak_exact_takes, stat_peak_before, stat_peak_after, stat_peak_dropped);
+    if (stat_peak_dropped != 0) fail($sformatf("%0d PEAK reads were dropped unjudged", stat_peak_dropped));
+    require(stat_peak_full_scale > 0, "a peak of 32,768");
+    require(stat_peak_positive_full_scale > 0, "a peak of 32,767");
+    require(stat_peak_below_rise > 0, "a peak of 16,383");
+    require(stat_peak_below_fall > 0, "a peak of 4,095");
+    require(stat_peak_saturated > 0, "a round with a saturation event");
+    require(stat_peak_before > 0 && stat_peak_after > 0, "reads on both sides of a readout start");
+    require(stat_peak_manual > 0 && stat_peak_automatic > 0, "peaks in manual and automatic mode");
+    require(stat_peak_reset_zero > 0, "a read of 0 after rst_n, before the first readout");
+    require(stat_peak_first_round > 0, "a read of round 0 after rst_n");
+    require(stat_peak_last_clamped > 0 && stat_peak_last_write > 0,
+            "rounds whose last write is the peak, with and without a clamp");
+    require(stat_peak_above_final > 0, "a peak above every final sum of its round");
+    finish_run(40);
+  endtask
+
   // replay of the model's cases
   logic [43:0] config_word [256];
 
@@ -842,6 +1026,7 @@
       "clk_reset": test_clk_reset();
       "apb_reset": test_apb_reset();
       "vectors": test_vectors();
+      "peak": test_peak();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
