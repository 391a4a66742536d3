  localparam int TONES = 4;
  localparam real PI = 3.14159265358979;

  // own generator, so that both simulators see the same traffic
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // remote links
  bit traffic_on = 1'b0;
  longint traffic_base = 0;
  bit remote_on [REMOTES] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int phase [REMOTES] = '{0, 0, 0, 0};
  int drop_per_mille [REMOTES] = '{0, 0, 0, 0};
  int extra_per_mille [REMOTES] = '{0, 0, 0, 0};
  int sample_index [REMOTES] = '{0, 0, 0, 0};

  // head-end round sync, high in the first cycle of each round of the traffic grid
  bit sync_on = 1'b0;
  longint sync_base = 0;

  // signal of each remote: tones at channel positions, noise, a constant and one impulse
  real tone_channel [REMOTES][TONES];
  real tone_amplitude [REMOTES][TONES];
  real tone_phase [REMOTES][TONES];
  real noise_amplitude [REMOTES] = '{0.0, 0.0, 0.0, 0.0};
  int constant_i [REMOTES] = '{0, 0, 0, 0};
  int constant_q [REMOTES] = '{0, 0, 0, 0};
  int impulse_at [REMOTES] = '{-1, -1, -1, -1};
  int impulse_i [REMOTES] = '{0, 0, 0, 0};
  int impulse_q [REMOTES] = '{0, 0, 0, 0};

  // repeating six-round pattern, for the largest filter outputs
  bit pattern_on [REMOTES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int pattern_i [TAPS][CHANNELS];
  int pattern_q [TAPS][CHANNELS];

  // replay of a model case
  bit replay = 1'b0;
  int replay_rounds = 0;
  logic [27:0] replay_word [65536];

  function automatic void clear_signals();
    for (int r = 0; r < REMOTES; r++) begin
      for (int t = 0; t < TONES; t++) begin
        tone_channel[r][t] = 0.0;
        tone_amplitude[r][t] = 0.0;
        tone_phase[r][t] = 0.0;
      end
      noise_amplitude[r] = 0.0;
      constant_i[r] = 0;
      constant_q[r] = 0;
      impulse_at[r] = -1;
    end
  endfunction

  function automatic void set_tone(int r, int t, real channel, real amplitude, real start_phase);
    tone_channel[r][t] = channel;
    tone_amplitude[r][t] = amplitude;
    tone_phase[r][t] = start_phase;
  endfunction

  function automatic int clamp14(real value);
    int result = (value >= 0.0) ? int'(value + 0.5) : -int'(-value + 0.5);
    if (result > 8191) result = 8191;
    if (result < -8192) result = -8192;
    return result;
  endfunction

  function automatic void next_sample(int r, output int value_i, output int value_q);
    int index = sample_index[r];
    if (replay) begin
      if (index < replay_rounds * CHANNELS) begin
        logic [27:0] word = replay_word[index * REMOTES + r];
        value_i = int'($signed(word[13:0]));
        value_q = int'($signed(word[27:14]));
      end else begin
        value_i = 0;
        value_q = 0;
      end
    end else if (pattern_on[r]) begin
      value_i = pattern_i[(index / CHANNELS) % TAPS][index % CHANNELS];
      value_q = pattern_q[(index / CHANNELS) % TAPS][index % CHANNELS];
    end else if (index == impulse_at[r]) begin
      value_i = impulse_i[r];
      value_q = impulse_q[r];
    end else begin
      real re = constant_i[r];
      real im = constant_q[r];
      for (int t = 0; t < TONES; t++) begin
        if (tone_amplitude[r][t] != 0.0) begin
          real angle = 2.0 * PI * tone_channel[r][t] * index / 64.0 + tone_phase[r][t];
          re += tone_amplitude[r][t] * $cos(angle);
          im += tone_amplitude[r][t] * $sin(angle);
        end
      end
      if (noise_amplitude[r] != 0.0) begin
        re += noise_amplitude[r] * (real'(random_range(-1000, 1000)) / 1000.0);
        im += noise_amplitude[r] * (real'(random_range(-1000, 1000)) / 1000.0);
      end
      value_i = clamp14(re);
      value_q = clamp14(im);
    end
    sample_index[r] = index + 1;
  endfunction

  // drives the west pins for the current cycle; data is random while valid is low
  function automatic void drive_remotes();
    longint position = cycle - traffic_base;
    for (int r = 0; r < REMOTES; r++) begin
      int value_i = random_range(-8192, 8191);
      int value_q = random_range(-8192, 8191);
      bit valid = 1'b0;
      if (traffic_on && remote_on[r] && position >= 0) begin
        if (position % 4 == phase[r]) begin
          int sample_i_value, sample_q_value;
          next_sample(r, sample_i_value, sample_q_value);
          if (drop_per_mille[r] == 0 || random_range(0, 999) >= drop_per_mille[r]) begin
            valid = 1'b1;
            value_i = sample_i_value;
            value_q = sample_q_value;
          end
        end else if (position % 4 == (phase[r] + 2) % 4 && extra_per_mille[r] != 0
                     && random_range(0, 999) < extra_per_mille[r]) begin
          valid = 1'b1;
        end
      end
      remote_valid[r] = valid;
      remote_i[r] = value_i[13:0];
      remote_q[r] = value_q[13:0];
    end
  endfunction

  // stray pulses between the round starts, only while the counters run
  int stray_per_mille = 0;
  int stray_left = 0;

  function automatic void drive_sync(bit running, longint round_position);
    longint position = cycle - sync_base;
    remote_sync = sync_on && position >= 0 && position % ROUND_CYCLES == 0;
    if (!running || stray_per_mille == 0) begin
      stray_left = 0;
    end else if (round_position % ROUND_CYCLES != 0) begin
      if (stray_left == 0 && (round_position == 1 || random_range(0, 999) < stray_per_mille))
        stray_left = random_range(1, 3);
      if (stray_left > 0) begin
        remote_sync = 1'b1;
        stray_left--;
      end
    end
  endfunction

  // Test processes change traffic settings just after a rising edge, away
  // from the falling edge at which the pins are driven.
  task automatic next_cycle();
    @(posedge clk);
    #0.5;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic start_traffic();
    next_cycle();
    traffic_base = cycle;
    traffic_on = 1'b1;
    sync_base = cycle;
    sync_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    sync_on = 1'b0;
  endtask

  // changes the phases between two slots of the bench's own grid
  task automatic set_phases(int p0, int p1, int p2, int p3);
    do next_cycle(); while ((cycle - traffic_base) % 4 != 0);
    phase = '{p0, p1, p2, p3};
  endtask

  // Every sixth round sees, in each branch, full-scale samples of the sign of
  // its coefficients, turned so that all branches add up at position p after
  // the given steps of the transform: in re + im (a pre-adder of the second
  // twiddle multiplier) or in -re (a clamp to -32768).
  localparam int TARGET_PREADD = 0;
  localparam int TARGET_NEGATIVE = 1;

  function automatic void make_pattern(int position, int steps, int target);
    for (int b = 0; b < CHANNELS; b++) begin
      real weight_re, weight_im;
      int sign_re, sign_im;
      array_weight(b, position, steps, weight_re, weight_im);
      if (target == TARGET_PREADD) begin
        sign_re = (weight_re + weight_im >= 0.0) ? 1 : -1;
        sign_im = (weight_re - weight_im >= 0.0) ? 1 : -1;
      end else begin
        sign_re = (weight_re >= 0.0) ? -1 : 1;
        sign_im = (weight_im >= 0.0) ? 1 : -1;
      end
      for (int m = 0; m < TAPS; m++) begin
        int k = TAPS - 1 - m;
        int sign = (coefficient[k][b] >= 0) ? 1 : -1;
        pattern_i[m][b] = (sign * sign_re > 0) ? 8191 : -8192;
        pattern_q[m][b] = (sign * sign_im > 0) ? 8191 : -8192;
      end
    end
  endfunction
