// Expected lane results for the top-level testbench

package sarez_lto_reference_pkg;

  import sarez_model_pkg::*;

  // Kept as class methods so that the simulator compiles each model call once
  class lane_reference;

    static function void pulse_of_sums(sums_t sums, output pulse_t h, output autocorr_t r);
      int sh;
      correlate(sums, h, r, sh);
    endfunction

    static function void pulse_of_channel(sarez_channel channel, int key, int periods,
                                          output pulse_t h, output autocorr_t r);
      sums_t total;
      int    sh;
      foreach (total[p])
        total[p] = 0;
      for (int k = 0; k < periods; k++)
        for (int p = 0; p < PATTERN_LENGTH; p++)
          total[p] += channel.sample(key + k, p);
      correlate(total, h, r, sh);
    endfunction

    // The engine's score of one candidate: its MMSE, or all ones when not positive definite
    static function logic [31:0] cost(pulse_t h, autocorr_t r, logic [34:0] taps,
                                      logic [15:0] noise_ratio, logic [5:0] cursor_delay);
      logic [31:0] mmse;
      bit          invalid;
      solve_fixed(h, r, taps, noise_ratio, cursor_delay, mmse, invalid);
      return score(mmse, invalid);
    endfunction

    // The largest diagonal entry T[0] + S before scaling
    static function longint diagonal(pulse_t h, autocorr_t r, logic [34:0] taps,
                                     logic [15:0] noise_ratio, logic [5:0] cursor_delay);
      solve_state_t state;
      form(h, r, taps, noise_ratio, cursor_delay, state);
      return state.toeplitz[0] + state.noise;
    endfunction

    // The scale e that formation gives the candidate's matrix
    static function int matrix_scale(pulse_t h, autocorr_t r, logic [34:0] taps,
                                     logic [15:0] noise_ratio, logic [5:0] cursor_delay);
      solve_state_t state;
      form(h, r, taps, noise_ratio, cursor_delay, state);
      return state.scale;
    endfunction

  endclass

endpackage
