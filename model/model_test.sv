// Self-test of the reference model

module model_test;
  import sarez_model_pkg::*;

  int passed = 0;
  int failed = 0;

  // Channels of the precision checks: the pulse in ADC units with its main
  // cursor at cursor_index, and the equalizer settings that go with it
  typedef struct {
    real         pulse [];
    int          cursor_index;
    real         noise_sigma;
    int          periods;
    logic [15:0] noise_ratio;
    int          delay_after_cursor;
  } channel_case_t;

  channel_case_t cases [];

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic void add_case(real pulse [], int cursor_index, real noise_sigma,
                                   int periods, logic [15:0] noise_ratio,
                                   int delay_after_cursor);
    channel_case_t entry;
    entry.pulse = pulse;
    entry.cursor_index = cursor_index;
    entry.noise_sigma = noise_sigma;
    entry.periods = periods;
    entry.noise_ratio = noise_ratio;
    entry.delay_after_cursor = delay_after_cursor;
    cases = new[cases.size() + 1](cases);
    cases[cases.size() - 1] = entry;
  endfunction

  // TX FFE grid: taps 0 to 2 are pre-cursors, tap 3 the main and tap 4 the post-cursor
  function automatic void candidate_grid(output logic [34:0] list []);
    int pre3 [2] = '{0, -2};
    int pre2 [3] = '{0, 2, 4};
    int pre1 [5] = '{0, -4, -8, -12, -16};
    int post [3] = '{0, -4, -8};
    int tap [TX_TAPS];
    int count = 0;
    list = new[2 * 3 * 5 * 3];
    foreach (pre3[a])
      foreach (pre2[b])
        foreach (pre1[c])
          foreach (post[d]) begin
            tap[0] = pre3[a];
            tap[1] = pre2[b];
            tap[2] = pre1[c];
            tap[4] = post[d];
            tap[3] = 64 - (pre3[a] < 0 ? -pre3[a] : pre3[a]) - pre2[b]
                     - (pre1[c] < 0 ? -pre1[c] : pre1[c])
                     - (post[d] < 0 ? -post[d] : post[d]);
            if (tap[3] > 63)
              tap[3] = 63;
            list[count] = pack_taps(tap);
            count++;
          end
  endfunction

  // PRBS13Q pattern

  task automatic test_pattern();
    pattern_t symbols;
    logic [12:0] state = '1;
    bit stream [2 * PATTERN_LENGTH];
    int count [4] = '{0, 0, 0, 0};
    int period = 0;
    int mismatches = 0;
    int full = 0;
    int short_count = 0;
    int expected;

    prbs13q_table(symbols);

    // All ones in the register give six symbols of +1, then bits 1 and 0
    check(symbols[0] == 1 && symbols[1] == 1 && symbols[5] == 1 && symbols[6] == 3,
          "pattern starts 1 1 1 1 1 1 3");

    do begin
      state = {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
      period++;
    end while (state != '1 && period < 10000);
    check(period == PATTERN_LENGTH, $sformatf("register period %0d", period));

    state = '1;
    foreach (stream[i]) begin
      stream[i] = state[12];
      state = {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
    end
    for (int n = 0; n < PATTERN_LENGTH; n++) begin
      case ({stream[2 * n], stream[2 * n + 1]})
        2'b00:   expected = -3;
        2'b01:   expected = -1;
        2'b11:   expected = 1;
        default: expected = 3;
      endcase
      if (symbols[n] != expected || prbs13q_symbol(n) != expected)
        mismatches++;
    end
    check(mismatches == 0, $sformatf("table against the bit stream, %0d mismatches", mismatches));

    // The bit stream repeats after 8,191 bits, so two periods of bits give one
    // period of symbols.
    mismatches = 0;
    for (int i = 0; i + PATTERN_LENGTH < 2 * PATTERN_LENGTH; i++)
      if (stream[i] != stream[i + PATTERN_LENGTH])
        mismatches++;
    check(mismatches == 0, "bit stream repeats after 8,191 bits");

    foreach (symbols[n])
      count[(symbols[n] + 3) / 2]++;
    foreach (count[level]) begin
      if (count[level] == 2048)
        full++;
      if (count[level] == 2047)
        short_count++;
    end
    check(full == 3 && short_count == 1,
          $sformatf("symbol balance -3:%0d -1:%0d 1:%0d 3:%0d",
                    count[0], count[1], count[2], count[3]));
  endtask

  // Channel generator

  task automatic test_generator();
    sarez_channel channel;
    sarez_channel other;
    sums_t by_phase;
    sums_t by_stride;
    real sum = 0.0;
    real square = 0.0;
    real mean;
    real deviation;
    int phase = 0;
    int mismatches = 0;
    int differing = 0;

    channel = new('{-2.0, 20.0, 7.0, 3.0}, 1.5, 11);
    channel.sums(3, by_phase);
    foreach (by_stride[p])
      by_stride[p] = 0;
    for (int sample = 0; sample < 3 * PATTERN_LENGTH; sample++) begin
      by_stride[phase] += channel.sample(sample / PATTERN_LENGTH, phase);
      phase = (phase + 160) % PATTERN_LENGTH;
    end
    foreach (by_phase[p])
      if (by_phase[p] != by_stride[p])
        mismatches++;
    check(mismatches == 0, "sums do not depend on the phase order");

    other = new('{-2.0, 20.0, 7.0, 3.0}, 1.5, 12);
    for (int p = 0; p < 1000; p++)
      if (channel.sample(0, p) != other.sample(0, p))
        differing++;
    check(differing > 500, $sformatf("another seed changes %0d of 1000 samples", differing));

    // Noise on a silent channel keeps the deviation that was asked for
    channel = new('{0.0}, 4.0, 3);
    for (int p = 0; p < PATTERN_LENGTH; p++) begin
      sum += real'(channel.sample(0, p));
      square += real'(channel.sample(0, p)) ** 2;
    end
    mean = sum / PATTERN_LENGTH;
    deviation = $sqrt(square / PATTERN_LENGTH - mean * mean);
    check(magnitude(mean) < 0.15 && magnitude(deviation - 4.0) < 0.15,
          $sformatf("noise mean %f deviation %f", mean, deviation));

    channel = new('{60.0});
    check(channel.sample(0, 6) == 127 && channel.sample(0, 0) == 60,
          "samples clamp at 127");
    channel = new('{-60.0});
    check(channel.sample(0, 6) == -128, "samples clamp at -128");
    channel = new('{0.5});
    check(channel.sample(0, 0) == 1 && channel.sample(0, 6) == 2,
          "rounding half away from zero");
  endtask

  // Averager layout

  task automatic test_averager();
    sarez_channel channel;
    sums_t sums;
    bit used [2][2048][2];
    bit bank;
    bit previous_bank;
    logic [10:0] word;
    bit half;
    logic [38:0] value;
    int collisions = 0;
    int mismatches = 0;
    int repeats = 0;
    int misplaced = 0;
    int wraps = 0;
    int phase = 0;
    bit wrapped;

    foreach (used[b, w, h])
      used[b][w][h] = 0;
    for (int p = 0; p < PATTERN_LENGTH; p++) begin
      averager_location(p, bank, word, half);
      if (used[bank][word][half])
        collisions++;
      used[bank][word][half] = 1;
    end
    check(collisions == 0 && !used[1][11'h7FF][1], "every phase has its own slot, 8191 has none");

    channel = new('{-3.0, 25.0, 8.0}, 2.0, 9);
    channel.sums(4, sums);
    for (int p = 0; p < PATTERN_LENGTH; p++) begin
      averager_location(p, bank, word, half);
      value = averager_word(sums, bank, word);
      if (value[38] || int'($signed(half ? value[37:19] : value[18:0])) != sums[p])
        mismatches++;
    end
    value = averager_word(sums, 1, 11'h7FF);
    check(mismatches == 0 && value[37:19] == 0, "words hold the sums of p and p + 4096");

    // With the stride of 160 the bank changes on every sample except at a wrap
    averager_location(0, previous_bank, word, half);
    for (int sample = 1; sample < PATTERN_LENGTH; sample++) begin
      wrapped = phase + 160 >= PATTERN_LENGTH;
      if (wrapped)
        wraps++;
      phase = (phase + 160) % PATTERN_LENGTH;
      averager_location(phase, bank, word, half);
      if (bank == previous_bank) begin
        repeats++;
        if (!wrapped)
          misplaced++;
      end
      previous_bank = bank;
    end
    check(misplaced == 0, $sformatf("bank repeats %0d times, all at wraps (%0d in a period)",
                                    repeats, wraps));
  endtask

  // Correlator

  task automatic test_correlator();
    sarez_channel channel;
    sums_t sums;
    pulse_t h;
    pulse_t h_delayed;
    autocorr_t r;
    int sh;
    int sh_delayed;
    int peak_index;
    int peak;
    int energy;
    int mismatches;
    longint total;
    real pulse [];
    real error;
    real largest_error;

    // A single unit tap returns the pattern's own energy at lag 0
    channel = new('{1.0});
    channel.sums(1, sums);
    correlate(sums, h, r, sh);
    energy = 0;
    for (int n = 0; n < PATTERN_LENGTH; n++)
      energy += prbs13q_symbol(n) * prbs13q_symbol(n);
    check(sh == 1 && int'(h[0]) == energy >>> 1,
          $sformatf("unit channel gives h[0] %0d, sh %0d, energy %0d", h[0], sh, energy));

    // Realistic channel with its cursor at 9
    pulse = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -1.2, -4.5, 21.0, 9.5, 4.8, 2.5, 1.3, 0.6, 0.3};
    channel = new(pulse, 1.5, 5);
    channel.sums(8, sums);
    correlate(sums, h, r, sh);
    peak_index = 0;
    peak = 0;
    foreach (h[k])
      if ((h[k] < 0 ? -int'(h[k]) : int'(h[k])) > peak) begin
        peak = h[k] < 0 ? -int'(h[k]) : int'(h[k]);
        peak_index = k;
      end
    check(peak_index == 9, $sformatf("peak of h at %0d", peak_index));
    check(peak >= 1 << 14 && peak < 1 << 15, $sformatf("peak %0d scaled into 15 bits", peak));

    largest_error = 0.0;
    foreach (h[k]) begin
      error = real'(h[k]) / real'(h[9]) - (k < pulse.size() ? pulse[k] / pulse[9] : 0.0);
      if (magnitude(error) > largest_error)
        largest_error = magnitude(error);
    end
    check(largest_error < 0.01, $sformatf("h follows the pulse within %f of the cursor",
                                          largest_error));

    mismatches = 0;
    for (int m = 0; m < LAG_COUNT; m++) begin
      total = 0;
      for (int k = m; k < PULSE_LENGTH; k++)
        total += longint'(h[k - m]) * longint'(h[k]);
      if (longint'(r[m]) != total >>> 6 || r[m] > r[0] || r[m] < -r[0])
        mismatches++;
    end
    check(mismatches == 0, "autocorrelation of h");

    // Delaying a noiseless channel delays h by the same amount
    channel = new('{-4.5, 21.0, 9.5, 4.8});
    channel.sums(2, sums);
    correlate(sums, h, r, sh);
    channel = new('{0.0, 0.0, 0.0, 0.0, 0.0, -4.5, 21.0, 9.5, 4.8});
    channel.sums(2, sums);
    correlate(sums, h_delayed, r, sh_delayed);
    mismatches = 0;
    for (int k = 0; k + 5 < PULSE_LENGTH; k++)
      if (h_delayed[k + 5] != h[k])
        mismatches++;
    check(sh == sh_delayed && mismatches == 0, "delayed channel delays h");
  endtask

  // Scoring rule

  task automatic test_best();
    logic [31:0] mmse [];
    bit invalid [];

    mmse = '{32'd500, 32'd300, 32'd300, 32'd700};
    invalid = '{0, 0, 0, 0};
    check(best(mmse, invalid) == 1, "lower index wins a tie");

    mmse = '{32'd0, 32'd900};
    invalid = '{1, 0};
    check(best(mmse, invalid) == 1, "invalid candidate counts as 0xFFFFFFFF");

    mmse = '{32'h8000_0000, 32'h7FFF_FFFF};
    invalid = '{0, 0};
    check(best(mmse, invalid) == 1, "comparison is unsigned");

    mmse = '{MMSE_INVALID, MMSE_INVALID, MMSE_INVALID};
    invalid = '{1, 1, 1};
    check(best(mmse, invalid) == 0, "all invalid gives index 0");

    mmse = new[0];
    invalid = new[0];
    check(best(mmse, invalid) == -1, "empty list has no winner");
  endtask

  // Solve engine known answers

  function automatic void small_channel(output pulse_t h, output autocorr_t r);
    longint total;
    foreach (h[k])
      h[k] = 0;
    h[3] = -2000;
    h[4] = 30000;
    h[5] = 9000;
    h[6] = 3000;
    h[7] = 800;
    h[8] = -300;
    for (int m = 0; m < LAG_COUNT; m++) begin
      total = 0;
      for (int k = m; k < PULSE_LENGTH; k++)
        total += longint'(h[k - m]) * longint'(h[k]);
      r[m] = int'(total >>> 6);
    end
  endfunction

  task automatic test_known_answers();
    pulse_t h;
    autocorr_t r;
    logic [31:0] mmse;
    bit invalid;
    real exact;
    real reference;
    logic [34:0] taps [6] = '{35'h3f, 35'h3f, 35'h7c69e0000, 35'h5dd027e, 35'h7e00000,
                              35'h7c69e0000};
    logic [15:0] ratio [6] = '{16'd328, 16'd16, 16'd328, 16'd16, 16'd1024, 16'd0};
    logic [5:0] delay [6] = '{6'd0, 6'd0, 6'd9, 6'd10, 6'd7, 6'd9};
    logic [31:0] expected [6] = '{32'h0054_3220, 32'h0004_2178, 32'h0086_ec94, 32'h000d_2289,
                                  32'h0164_6f1a, 32'h0000_0d01};

    // A delta channel (h[0] = 8192, r[0] = 2^20) with one TX tap of 63 leaves a
    // diagonal system whose MMSE is S / (T[0] + S).
    foreach (h[k])
      h[k] = 0;
    h[0] = 8192;
    foreach (r[m])
      r[m] = 0;
    r[0] = 1 << 20;
    for (int n = 0; n < 2; n++) begin
      solve_fixed(h, r, taps[n], ratio[n], delay[n], mmse, invalid);
      exact = (real'(ratio[n]) / 16.0) / (3969.0 + real'(ratio[n]) / 16.0);
      reference = solve_double(h, r, taps[n], ratio[n], delay[n]);
      check(!invalid && mmse == expected[n],
            $sformatf("delta channel, ratio %0d: %h, expected %h", ratio[n], mmse, expected[n]));
      check(magnitude(reference / exact - 1.0) < 1e-9,
            $sformatf("delta channel, ratio %0d: double %e, exact %e", ratio[n], reference, exact));
    end

    small_channel(h, r);
    for (int n = 2; n < 6; n++) begin
      solve_fixed(h, r, taps[n], ratio[n], delay[n], mmse, invalid);
      check(!invalid && mmse == expected[n],
            $sformatf("small channel, case %0d: %h, expected %h", n, mmse, expected[n]));
    end
  endtask

  // Ranges that the engine's datapath widths rely on

  task automatic check_ranges(solve_state_t state, string name);
    bit fits = 1;
    bit reciprocal_range = 1;
    bit exponent_range = 1;
    longint diagonal = state.matrix[1][1];
    foreach (state.matrix[i, j])
      if (state.matrix[i][j] > 64'sd2147483647 || state.matrix[i][j] < -64'sd2147483648)
        fits = 0;
    for (int j = 0; j < BORDER; j++) begin
      if (state.reciprocal[j] <= 64'sd1 << (MANTISSA_BITS - 2)
          || state.reciprocal[j] > 64'sd1 << (MANTISSA_BITS - 1))
        reciprocal_range = 0;
      if (state.exponent[j] < 0 || state.exponent[j] > 22)
        exponent_range = 0;
    end
    check(fits && diagonal >= 1 << 28 && diagonal < 1 << 30 && reciprocal_range && exponent_range,
          $sformatf("%s: matrix in 32 bits, diagonal %0d in [2^28, 2^30), m and E in range",
                    name, diagonal));
  endtask

  // Channels of the precision checks

  task automatic build_cases();
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -1.5, -4.0, 22.0, 9.0, 4.5, 2.2, 1.1, 0.5, 0.2},
             8, 1.5, 8, 16'd16, 4);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -0.8, -3.0, 18.0, 11.0, 6.0, 3.5, 2.0, 1.2, 0.7,
               0.4, 0.2}, 8, 1.5, 8, 16'd32, 6);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -5.0, 24.0, 6.0, 2.0, 0.8, 0.3},
             8, 1.0, 8, 16'd64, 3);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -2.0, -6.0, 16.0, 12.0, 8.0, 5.0, 3.0, 1.8, 1.0,
               0.5, 0.3}, 8, 2.0, 16, 16'd256, 8);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -1.0, -3.5, 20.0, 7.0, 3.0, -1.0, 0.5, 0.8, 0.3},
             8, 1.5, 8, 16'd1024, 5);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -3.0, 26.0, 5.0, 1.5, 0.5},
             8, 1.0, 4, 16'd16, 2);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -1.2, -4.0, 19.0, 8.0, 3.5, 1.0, -0.8, -1.5, 1.2,
               0.6, 0.2}, 8, 1.5, 8, 16'd128, 10);
    add_case('{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, -2.5, -7.0, 15.0, 13.0, 9.5, 6.5, 4.2, 2.8, 1.8,
               1.1, 0.7, 0.4, 0.2}, 8, 2.5, 16, 16'd32, 7);
  endtask

  function automatic int channel_estimate(input channel_case_t entry, input int seed,
                                          output pulse_t h, output autocorr_t r);
    sarez_channel channel;
    sums_t sums;
    int sh;
    channel = new(entry.pulse, entry.noise_sigma, longint'(seed));
    channel.sums(entry.periods, sums);
    correlate(sums, h, r, sh);
    return sh;
  endfunction

  // Fixed point against double precision

  localparam real AGREEMENT_DB = 0.05;

  task automatic test_agreement();
    pulse_t h;
    autocorr_t r;
    logic [34:0] list [];
    logic [31:0] mmse;
    bit invalid;
    real reference;
    real difference;
    real worst;
    int worst_index;
    logic [5:0] delay;
    solve_state_t state;

    candidate_grid(list);
    foreach (cases[n]) begin
      void'(channel_estimate(cases[n], n + 1, h, r));
      delay = 6'(cases[n].cursor_index + 3 + cases[n].delay_after_cursor);
      worst = 0.0;
      worst_index = 0;
      foreach (list[i]) begin
        solve_state(h, r, list[i], cases[n].noise_ratio, delay, state);
        if (i == 0)
          check_ranges(state, $sformatf("channel %0d", n));
        solve_fixed(h, r, list[i], cases[n].noise_ratio, delay, mmse, invalid);
        reference = solve_double(h, r, list[i], cases[n].noise_ratio, delay);
        difference = invalid ? 99.0 : magnitude(to_db(mmse_real(mmse)) - to_db(reference));
        if (difference > worst) begin
          worst = difference;
          worst_index = i;
        end
      end
      check(worst <= AGREEMENT_DB,
            $sformatf("channel %0d, ratio %0d: worst candidate %0d is %.4f dB from double",
                      n, cases[n].noise_ratio, worst_index, worst));
    end
  endtask

  // Ranking rule: pairs more than 0.1 dB apart in double precision keep their order

  task automatic test_ranking();
    pulse_t h;
    autocorr_t r;
    logic [34:0] list [];
    logic [31:0] mmse [];
    bit invalid [];
    real reference [];
    logic [5:0] delay;
    int pairs;
    int swapped;
    real gap;

    candidate_grid(list);
    mmse = new[list.size()];
    invalid = new[list.size()];
    reference = new[list.size()];
    foreach (cases[n]) begin
      void'(channel_estimate(cases[n], n + 1, h, r));
      delay = 6'(cases[n].cursor_index + 3 + cases[n].delay_after_cursor);
      foreach (list[i]) begin
        solve_fixed(h, r, list[i], cases[n].noise_ratio, delay, mmse[i], invalid[i]);
        reference[i] = solve_double(h, r, list[i], cases[n].noise_ratio, delay);
      end
      pairs = 0;
      swapped = 0;
      foreach (list[i])
        for (int j = i + 1; j < list.size(); j++) begin
          gap = to_db(reference[i]) - to_db(reference[j]);
          if (magnitude(gap) > 0.1) begin
            pairs++;
            if ((gap < 0.0) != (score(mmse[i], invalid[i]) < score(mmse[j], invalid[j]))) begin
              swapped++;
              if (swapped <= 3)
                $display("channel %0d: candidates %0d and %0d, double %.4e and %.4e (%.3f dB), fixed %.4e and %.4e",
                         n, i, j, reference[i], reference[j], gap, mmse_real(mmse[i]),
                         mmse_real(mmse[j]));
            end
          end
        end
      check(swapped == 0, $sformatf("channel %0d, ratio %0d, delay %0d: %0d of %0d pairs swapped",
                                    n, cases[n].noise_ratio, delay, swapped, pairs));
    end
  endtask

  // Special cases

  task automatic test_special_cases();
    pulse_t h;
    autocorr_t r;
    autocorr_t broken;
    logic [34:0] list [];
    logic [31:0] mmse;
    logic [31:0] noisy;
    logic [31:0] scores [];
    bit invalid;
    bit noisy_invalid;
    bit flags [];
    real reference;
    logic [5:0] delay;
    solve_state_t state;

    candidate_grid(list);
    void'(channel_estimate(cases[0], 1, h, r));
    delay = 6'(cases[0].cursor_index + 3 + cases[0].delay_after_cursor);

    // Without noise the matrix is still positive definite on a real channel
    solve_state(h, r, list[0], 16'd0, delay, state);
    reference = solve_double(h, r, list[0], 16'd0, delay);
    solve_fixed(h, r, list[0], 16'd16, delay, noisy, noisy_invalid);
    check(state.noise == 0 && !state.invalid && !noisy_invalid && state.mmse < noisy,
          $sformatf("noise ratio 0: S %0d, MMSE %.4e (double %.4e) below %.4e at 2^-12",
                    state.noise, mmse_real(state.mmse), reference, mmse_real(noisy)));

    // A lag larger than the energy is not an autocorrelation
    broken = r;
    broken[1] = 2 * r[0];
    solve_state(h, broken, list[0], 16'd328, delay, state);
    check(state.invalid && state.mmse == MMSE_INVALID && state.first_bad_column >= 1,
          $sformatf("r[1] = 2 r[0] is invalid at column %0d", state.first_bad_column));

    foreach (broken[m])
      broken[m] = 0;
    solve_state(h, broken, list[0], 16'd328, delay, state);
    check(state.invalid && state.mmse == MMSE_INVALID && state.first_bad_column == 1,
          $sformatf("r = 0 is invalid at column %0d", state.first_bad_column));

    // The invalid candidate never wins against a valid one
    solve_fixed(h, r, list[1], 16'd328, delay, mmse, invalid);
    scores = '{MMSE_INVALID, mmse};
    flags = '{1, invalid};
    check(!invalid && best(scores, flags) == 1, "invalid candidate loses to a valid one");
  endtask

  initial begin
    build_cases();
    test_pattern();
    test_generator();
    test_averager();
    test_correlator();
    test_best();
    test_known_answers();
    test_agreement();
    test_ranking();
    test_special_cases();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(0);
    $finish;
  end

endmodule
