// Clutter-like sample windows with chirped targets for the tdp_top testbench.
package tdp_stimulus_pkg;
  import tdp_model_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real BIN_STEP = 2.0 * PI / 64.0;     // phase step of one bin at the reset zoom

  typedef struct {
    int  cell_index;
    real amplitude;
    real phase;
    real omega;
    real alpha;
  } target_t;

  typedef target_t target_queue_t[$];

  // HELPERS
  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic int clip16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // RATE TABLE
  // Chirp rate of table entry r, spread so that neighbouring rates differ by
  // about half a cycle of quadratic phase over the 64 pulses.
  function automatic real chirp_rate(int r, int variant);
    return PI * (real'(r) - 11.5 + 0.37 * real'(variant)) / 2048.0;
  endfunction

  function automatic logic [31:0] phasor(real angle);
    return make_complex(round_real(32767.0 * $cos(angle)), round_real(32767.0 * $sin(angle)));
  endfunction

  // TARGETS
  // A target matched to rate delta and bin at the reset zoom registers, whose
  // kernel phase is (bin step - delta / 2) n + delta n^2 / 2.
  function automatic target_t matched_target(int cell_index, real amplitude, real bin, real delta);
    /* verilator no_inline_task */
    target_t target;
    target.cell_index = cell_index;
    target.amplitude = amplitude;
    target.phase = 2.0 * PI * uniform();
    target.omega = delta / 2.0 - bin * BIN_STEP;
    target.alpha = -delta;
    return target;
  endfunction

  function automatic real target_re(target_t target, int n);
    return target.amplitude * $cos(target.phase + target.omega * n + target.alpha * n * n / 2.0);
  endfunction

  function automatic real target_im(target_t target, int n);
    return target.amplitude * $sin(target.phase + target.omega * n + target.alpha * n * n / 2.0);
  endfunction

  // SAMPLE PACKING
  function automatic logic [31:0] sample_word(int re, int im);
    return make_complex(clip16(re), clip16(im));
  endfunction

  function automatic void copy_cell(inout logic [63:0] beats[WINDOW_BEATS], input int from_cell, input int to_cell);
    /* verilator no_inline_task */
    logic [31:0] value;
    for (int n = 0; n < PULSES; n++) begin
      value = (from_cell % 2 == 0) ? beats[n * 32 + from_cell / 2][31:0] : beats[n * 32 + from_cell / 2][63:32];
      if (to_cell % 2 == 0) beats[n * 32 + to_cell / 2][31:0] = value;
      else beats[n * 32 + to_cell / 2][63:32] = value;
    end
  endfunction

  // WINDOWS
  // Sea clutter as a slowly turning phasor of random strength near zero
  // Doppler in every cell, white noise on both parts, and the targets on top.
  // The pulse loops stay loops (unroll_disable) to keep the Verilator build
  // short.
  function automatic void clutter_window(input int noise_lsb, input int clutter_lsb, input target_queue_t targets,
                                         output logic [63:0] beats[WINDOW_BEATS]);
    /* verilator no_inline_task */
    real x_re[CELLS][PULSES];
    real x_im[CELLS][PULSES];
    real strength;
    real doppler;
    real phase;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      strength = clutter_lsb * uniform();
      doppler = 0.12 * (uniform() - 0.5);
      phase = 2.0 * PI * uniform();
      /* verilator unroll_disable */
      for (int n = 0; n < PULSES; n++) begin
        x_re[cell_index][n] = strength * $cos(phase + doppler * n) + noise_lsb * (2.0 * uniform() - 1.0);
        x_im[cell_index][n] = strength * $sin(phase + doppler * n) + noise_lsb * (2.0 * uniform() - 1.0);
      end
    end
    foreach (targets[t]) begin
      /* verilator unroll_disable */
      for (int n = 0; n < PULSES; n++) begin
        x_re[targets[t].cell_index][n] += target_re(targets[t], n);
        x_im[targets[t].cell_index][n] += target_im(targets[t], n);
      end
    end
    for (int n = 0; n < PULSES; n++) begin
      /* verilator unroll_disable */
      for (int pair = 0; pair < CELLS / 2; pair++)
        beats[n * 32 + pair] = {sample_word(round_real(x_re[2 * pair + 1][n]), round_real(x_im[2 * pair + 1][n])),
                                sample_word(round_real(x_re[2 * pair][n]), round_real(x_im[2 * pair][n]))};
    end
  endfunction

endpackage
