// Bit-accurate reference model of the correlator, solve engine and scoring

// The larger functions carry Verilator metacomments that keep them out of line
// and stop it unrolling their outer loops. Without them the package's generated
// C++ was fifteen times larger and the test took four times longer to build.

package sarez_model_pkg;

  localparam int PATTERN_LENGTH = 8191;
  localparam int PULSE_LENGTH = 64;
  localparam int LAG_COUNT = 28;
  localparam int FFE_TAPS = 24;
  localparam int TX_TAPS = 5;
  localparam int MATRIX_SIZE = 26;
  localparam int BORDER = MATRIX_SIZE - 1;
  localparam logic [31:0] MMSE_INVALID = 32'hFFFF_FFFF;
  localparam longint ONE_Q30 = 64'sd1 << 30;

  // Multiplier operands are the top bits of a Q1.30 value (x >>> 8, Q1.22),
  // and the pivot reciprocal divides by a 24-bit mantissa.
  localparam int OPERAND_SHIFT = 8;
  localparam int MANTISSA_BITS = 24;

  typedef int      sums_t     [PATTERN_LENGTH];
  typedef int      pattern_t  [PATTERN_LENGTH];
  typedef shortint pulse_t    [PULSE_LENGTH];
  typedef int      autocorr_t [LAG_COUNT];
  typedef longint  matrix_t   [MATRIX_SIZE][MATRIX_SIZE];

  // Every intermediate value of one solve, named after the pseudo-code
  typedef struct {
    int          tap          [TX_TAPS];
    longint      tap_autocorr [TX_TAPS];
    longint      toeplitz     [FFE_TAPS];
    longint      noise;
    longint      p            [FFE_TAPS];
    longint      g            [FFE_TAPS];
    int          bits;
    int          scale;
    matrix_t     matrix;
    matrix_t     factor;
    matrix_t     scaled;
    longint      pivot        [BORDER];
    longint      reciprocal   [BORDER];
    int          exponent     [BORDER];
    int          first_bad_column;
    bit          invalid;
    logic [31:0] mmse;
  } solve_state_t;

  // Integer arithmetic

  function automatic longint shift(longint value, int amount);
    if (amount >= 0)
      return value << amount;
    return value >>> (-amount);
  endfunction

  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  // When T[0] + S is not positive, or r is not an autocorrelation, a Toeplitz
  // entry can outgrow 64 bits. An entry only reaches W through
  // sat32(M - (acc >>> 2)) with |acc >>> 2| < 2^59, so clamping it at 2^62
  // gives the same W as exact arithmetic.
  function automatic longint scale_entry(longint value, int amount);
    longint limit = 64'sd1 << 62;
    if (amount > 0 && (value >= (limit >>> amount) || value <= -(limit >>> amount)))
      return value > 0 ? limit : -limit;
    return shift(value, amount);
  endfunction

  function automatic longint operand(longint value);
    return value >>> OPERAND_SHIFT;
  endfunction

  // PRBS13Q pattern

  pattern_t pattern_cache;
  bit pattern_cached = 0;

  function automatic void prbs13q_table(output pattern_t symbols);
    /* verilator no_inline_task */
    logic [12:0] state = '1;
    bit msb;
    bit lsb;
    for (int n = 0; n < PATTERN_LENGTH; n++) begin
      msb = state[12];
      state = {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
      lsb = state[12];
      state = {state[11:0], state[12] ^ state[11] ^ state[1] ^ state[0]};
      case ({msb, lsb})
        2'b00:   symbols[n] = -3;
        2'b01:   symbols[n] = -1;
        2'b11:   symbols[n] = 1;
        default: symbols[n] = 3;
      endcase
    end
  endfunction

  function automatic int prbs13q_symbol(int n);
    if (!pattern_cached) begin
      prbs13q_table(pattern_cache);
      pattern_cached = 1;
    end
    return pattern_cache[n % PATTERN_LENGTH];
  endfunction

  // Averager layout

  function automatic void averager_location(input int phase, output bit bank,
                                            output logic [10:0] word, output bit half);
    logic [12:0] p = 13'(phase % 8192);
    bank = p[5];
    word = {p[11:6], p[4:0]};
    half = p[12];
  endfunction

  // The slot of phase 8191 is never written after the clear, so it reads 0
  function automatic logic [38:0] averager_word(sums_t sums, bit bank, logic [10:0] word);
    int low = int'({1'b0, word[10:5], bank, word[4:0]});
    int high = low + 4096;
    logic [38:0] value = '0;
    value[18:0] = sums[low][18:0];
    if (high < PATTERN_LENGTH)
      value[37:19] = sums[high][18:0];
    return value;
  endfunction

  // Correlator

  function automatic void correlate(input sums_t sums, output pulse_t h,
                                    output autocorr_t r, output int sh);
    /* verilator no_inline_task */
    longint correlation [PULSE_LENGTH];
    pattern_t symbols;
    longint peak = 0;
    longint magnitude;
    longint total;

    prbs13q_table(symbols);
    foreach (correlation[k])
      correlation[k] = 0;
    for (int p = 0; p < PATTERN_LENGTH; p++) begin
      longint y = longint'(sums[p]);
      for (int k = 0; k < PULSE_LENGTH; k++) begin
        int index = p - k;
        if (index < 0)
          index += PATTERN_LENGTH;
        correlation[k] += y * longint'(symbols[index]);
      end
    end

    foreach (correlation[k]) begin
      magnitude = correlation[k] < 0 ? -correlation[k] : correlation[k];
      if (magnitude > peak)
        peak = magnitude;
    end
    sh = 0;
    while ((peak >> sh) >= (64'sd1 << 15))
      sh++;
    foreach (h[k])
      h[k] = shortint'(correlation[k] >>> sh);

    /* verilator unroll_disable */
    for (int m = 0; m < LAG_COUNT; m++) begin
      total = 0;
      for (int k = 0; k + m < PULSE_LENGTH; k++)
        total += longint'(h[k]) * longint'(h[k + m]);
      r[m] = int'(total >>> 6);
    end
  endfunction

  // Solve engine

  function automatic longint effective_pulse(pulse_t h, int tap [TX_TAPS], int n);
    longint total = 0;
    for (int j = 0; j < TX_TAPS; j++)
      if (n - j >= 0 && n - j < PULSE_LENGTH)
        total += longint'(tap[j]) * longint'(h[n - j]);
    return total;
  endfunction

  function automatic logic [34:0] pack_taps(int tap [TX_TAPS]);
    logic [34:0] taps;
    for (int j = 0; j < TX_TAPS; j++)
      taps[7 * j +: 7] = tap[j][6:0];
    return taps;
  endfunction

  function automatic void decode_taps(input logic [34:0] taps, output int tap [TX_TAPS]);
    for (int j = 0; j < TX_TAPS; j++)
      tap[j] = int'($signed(taps[7 * j +: 7]));
  endfunction

  function automatic void form(input pulse_t h, input autocorr_t r, input logic [34:0] taps,
                               input logic [15:0] noise_ratio, input logic [5:0] cursor_delay,
                               inout solve_state_t state);
    /* verilator no_inline_task */
    int delay = int'(cursor_delay);
    longint diagonal;
    longint total;

    decode_taps(taps, state.tap);
    for (int j = 0; j < TX_TAPS; j++) begin
      state.tap_autocorr[j] = 0;
      for (int i = 0; i + j < TX_TAPS; i++)
        state.tap_autocorr[j] += longint'(state.tap[i]) * longint'(state.tap[i + j]);
    end
    for (int m = 0; m < FFE_TAPS; m++) begin
      total = 0;
      for (int j = -4; j <= 4; j++)
        total += state.tap_autocorr[j < 0 ? -j : j] * longint'(r[m < j ? j - m : m - j]);
      state.toeplitz[m] = total;
    end

    // NOISE_RATIO is unsigned, so it is widened before the product to keep it signed
    state.noise = (longint'(noise_ratio) * longint'(r[0])) >>> 4;

    for (int i = 0; i < FFE_TAPS; i++) begin
      state.p[i] = effective_pulse(h, state.tap, delay - i);
      state.g[i] = effective_pulse(h, state.tap, delay + 1 - i);
    end

    // Scaling of the largest diagonal entry into [1/4, 1)
    diagonal = state.toeplitz[0] + state.noise;
    state.bits = diagonal > 0 ? bit_length(diagonal) : 0;
    state.scale = (state.bits + 7) / 2;

    /* verilator unroll_disable */
    for (int i = 0; i < MATRIX_SIZE; i++)
      for (int j = 0; j < MATRIX_SIZE; j++)
        state.matrix[i][j] = 0;
    state.matrix[0][0] = ONE_Q30;
    state.matrix[BORDER][BORDER] = ONE_Q30;
    /* verilator unroll_disable */
    for (int i = 0; i < FFE_TAPS; i++) begin
      longint g_scaled = sat32(shift(state.g[i], 30 - state.scale));
      longint p_scaled = sat32(shift(state.p[i], 30 - state.scale));
      state.matrix[0][1 + i] = g_scaled;
      state.matrix[1 + i][0] = g_scaled;
      state.matrix[1 + i][BORDER] = p_scaled;
      state.matrix[BORDER][1 + i] = p_scaled;
      for (int j = 0; j < FFE_TAPS; j++) begin
        if (i == j)
          state.matrix[1 + i][1 + j] = scale_entry(diagonal, 36 - 2 * state.scale);
        else
          state.matrix[1 + i][1 + j] = sat32(scale_entry(state.toeplitz[i > j ? i - j : j - i],
                                                         36 - 2 * state.scale));
      end
    end
  endfunction

  function automatic void factorize(inout solve_state_t state);
    /* verilator no_inline_task */
    longint total;
    longint pivot;
    longint clamped;
    longint mantissa;
    int     length;

    state.first_bad_column = -1;
    state.invalid = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < MATRIX_SIZE; i++)
      for (int j = 0; j < MATRIX_SIZE; j++) begin
        state.factor[i][j] = 0;
        state.scaled[i][j] = 0;
      end

    /* verilator unroll_disable */
    for (int j = 0; j < MATRIX_SIZE; j++) begin
      for (int i = j; i < MATRIX_SIZE; i++) begin
        total = 0;
        for (int k = 0; k < j; k++)
          total += shift(operand(state.factor[i][k]) * operand(state.scaled[j][k]),
                         state.exponent[k] + 2 * OPERAND_SHIFT - 28);
        state.factor[i][j] = sat32(state.matrix[i][j] - (total >>> 2));
      end

      if (j < BORDER) begin
        pivot = state.factor[j][j];
        state.pivot[j] = pivot;
        if (pivot <= 0) begin
          state.invalid = 1;
          if (state.first_bad_column < 0)
            state.first_bad_column = j;
        end

        // A pivot below 256 is raised to 256, which also covers a non-positive one
        clamped = pivot > 256 ? pivot : 256;
        length = bit_length(clamped);
        mantissa = shift(clamped, MANTISSA_BITS - length);
        state.reciprocal[j] = (64'sd1 << (2 * MANTISSA_BITS - 2)) / mantissa;
        state.exponent[j] = 31 - length;
        for (int i = j + 1; i < MATRIX_SIZE; i++)
          state.scaled[i][j] = sat32((operand(state.factor[i][j]) * state.reciprocal[j])
                                     >>> (MANTISSA_BITS - 1 - OPERAND_SHIFT));
      end
    end

    if (state.factor[BORDER][BORDER] < 0) begin
      state.invalid = 1;
      if (state.first_bad_column < 0)
        state.first_bad_column = BORDER;
    end
    state.mmse = state.invalid ? MMSE_INVALID : state.factor[BORDER][BORDER][31:0];
  endfunction

  function automatic void solve_state(input pulse_t h, input autocorr_t r,
                                      input logic [34:0] taps, input logic [15:0] noise_ratio,
                                      input logic [5:0] cursor_delay,
                                      output solve_state_t state);
    /* verilator no_inline_task */
    form(h, r, taps, noise_ratio, cursor_delay, state);
    factorize(state);

    // A diagonal that is not positive has no scale
    if (state.toeplitz[0] + state.noise <= 0) begin
      state.invalid = 1;
      state.mmse = MMSE_INVALID;
    end
  endfunction

  function automatic void solve_fixed(input pulse_t h, input autocorr_t r, input logic [34:0] taps,
                                input logic [15:0] noise_ratio, input logic [5:0] cursor_delay,
                                output logic [31:0] mmse, output bit invalid);
    /* verilator no_inline_task */
    solve_state_t state;
    solve_state(h, r, taps, noise_ratio, cursor_delay, state);
    mmse = state.mmse;
    invalid = state.invalid;
  endfunction

  // Scoring

  function automatic logic [31:0] score(logic [31:0] mmse, bit invalid);
    return invalid ? MMSE_INVALID : mmse;
  endfunction

  function automatic int best(logic [31:0] mmse [], bit invalid []);
    /* verilator no_inline_task */
    int winner = -1;
    logic [31:0] lowest = MMSE_INVALID;
    foreach (mmse[i]) begin
      logic [31:0] key = score(mmse[i], invalid[i]);
      if (winner < 0 || key < lowest) begin
        winner = i;
        lowest = key;
      end
    end
    return winner;
  endfunction

  function automatic real mmse_real(logic [31:0] mmse);
    return real'(mmse) / real'(ONE_Q30);
  endfunction

  function automatic real to_db(real value);
    return 10.0 * $log10(value);
  endfunction

  // Double precision solve

  // Values are in the units of the effective pulse he, so the Toeplitz entries
  // are 64 T and the noise is 64 S taken without the floor.
  function automatic real solve_double(pulse_t h, autocorr_t r, logic [34:0] taps,
                                       logic [15:0] noise_ratio, logic [5:0] cursor_delay);
    /* verilator no_inline_task */
    real    a [FFE_TAPS][FFE_TAPS];
    real    x [FFE_TAPS];
    real    p [FFE_TAPS];
    real    g [FFE_TAPS];
    real    noise;
    real    factor;
    real    swap;
    real    result;
    int     best_row;
    solve_state_t state;

    form(h, r, taps, noise_ratio, cursor_delay, state);
    noise = 4.0 * real'(noise_ratio) * real'(r[0]);
    foreach (p[i]) begin
      p[i] = real'(state.p[i]);
      g[i] = real'(state.g[i]);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < FFE_TAPS; i++)
      for (int j = 0; j < FFE_TAPS; j++) begin
        a[i][j] = 64.0 * real'(state.toeplitz[i > j ? i - j : j - i]) - g[i] * g[j];
        if (i == j)
          a[i][j] += noise;
      end
    foreach (x[i])
      x[i] = p[i];

    // Gaussian elimination with partial pivoting
    /* verilator unroll_disable */
    for (int k = 0; k < FFE_TAPS; k++) begin
      best_row = k;
      for (int i = k + 1; i < FFE_TAPS; i++)
        if ((a[i][k] < 0 ? -a[i][k] : a[i][k]) > (a[best_row][k] < 0 ? -a[best_row][k] : a[best_row][k]))
          best_row = i;
      if (best_row != k) begin
        for (int j = 0; j < FFE_TAPS; j++) begin
          swap = a[k][j];
          a[k][j] = a[best_row][j];
          a[best_row][j] = swap;
        end
        swap = x[k];
        x[k] = x[best_row];
        x[best_row] = swap;
      end
      for (int i = k + 1; i < FFE_TAPS; i++) begin
        factor = a[i][k] / a[k][k];
        for (int j = k; j < FFE_TAPS; j++)
          a[i][j] -= factor * a[k][j];
        x[i] -= factor * x[k];
      end
    end
    /* verilator unroll_disable */
    for (int i = FFE_TAPS - 1; i >= 0; i--) begin
      for (int j = i + 1; j < FFE_TAPS; j++)
        x[i] -= a[i][j] * x[j];
      x[i] /= a[i][i];
    end

    result = 1.0;
    foreach (p[i])
      result -= p[i] * x[i];
    return result;
  endfunction

  // Channel generator

  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  class sarez_channel;
    real pulse [];
    real noise_sigma;
    longint unsigned seed;

    function new(real taps [], real sigma = 0.0, longint unsigned noise_seed = 1);
      pulse = taps;
      noise_sigma = sigma;
      seed = noise_seed;
    endfunction

    // Noise is a function of (seed, period, phase) alone, so samples can be
    // drawn in any order and still add up to sums().
    function real noise(int period, int phase);
      longint unsigned index = longint'(period) * PATTERN_LENGTH + longint'(phase);
      longint unsigned bits;
      real total = 0.0;
      if (noise_sigma == 0.0)
        return 0.0;
      for (int word = 0; word < 3; word++) begin
        bits = mix64(seed * 64'h9E37_79B9_7F4A_7C15 + index * 3 + longint'(word));
        for (int part = 0; part < 4; part++)
          total += (real'(bits[16 * part +: 16]) + 0.5) / 65536.0;
      end
      return noise_sigma * (total - 6.0);
    endfunction

    function int sample(int period, int phase);
      real value = noise(period, phase);
      int rounded;
      foreach (pulse[j]) begin
        int index = phase - j;
        while (index < 0)
          index += PATTERN_LENGTH;
        value += pulse[j] * real'(prbs13q_symbol(index));
      end
      rounded = value >= 0.0 ? int'($floor(value + 0.5)) : -int'($floor(0.5 - value));
      if (rounded > 127)
        return 127;
      if (rounded < -128)
        return -128;
      return rounded;
    endfunction

    function void sums(int periods, output sums_t total);
      foreach (total[p])
        total[p] = 0;
      for (int period = 0; period < periods; period++)
        for (int p = 0; p < PATTERN_LENGTH; p++)
          total[p] += sample(period, p);
    endfunction
  endclass

endpackage
