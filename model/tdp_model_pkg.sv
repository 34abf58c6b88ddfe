// Untimed bit-exact model of the tdp_top detector arithmetic.
package tdp_model_pkg;

  // SIZES
  localparam int CELLS = 64;
  localparam int PULSES = 64;
  localparam int BINS = 16;
  localparam int MAX_RATES = 24;
  localparam int WINDOW_BEATS = 2048;
  localparam int PLANE_SIZE = MAX_RATES * BINS;
  localparam int KERNEL_SIZE = MAX_RATES * BINS * PULSES;
  localparam int OUTSIDE_PEAK = 65535;

  // REGISTER IMAGES
  // Register values as read over AXI4-Lite, decoded where they are used.
  typedef struct packed {
    logic [4:0]        rate_count;
    logic [31:0]       zoom_start;
    logic [31:0]       zoom_step;
    logic [23:0][31:0] rate_table;
    logic [31:0]       cfar;
    logic [7:0]        pmr;
  } tdp_config_t;

  typedef logic [63:0] report_queue_t[$];

  // The larger functions carry no_inline_task, so that Verilator builds each
  // of them once instead of into every caller.
  function automatic tdp_config_t reset_config();
    /* verilator no_inline_task */
    tdp_config_t config_value;
    config_value.rate_count = 5'd24;
    config_value.zoom_start = 32'h0000_7FFF;
    config_value.zoom_step = 32'h0C8C_7F61;
    for (int r = 0; r < MAX_RATES; r++) config_value.rate_table[r] = 32'h0000_7FFF;
    config_value.cfar = 32'h0030_0C28;
    config_value.pmr = 8'h40;
    return config_value;
  endfunction

  // CFAR FIELDS
  function automatic int cfar_nref(logic [31:0] cfar);
    return int'(cfar[3:0]);
  endfunction

  function automatic int cfar_guard(logic [31:0] cfar);
    return int'(cfar[5:4]);
  endfunction

  function automatic int cfar_rank(logic [31:0] cfar);
    return int'(cfar[12:8]);
  endfunction

  function automatic int cfar_scale(logic [31:0] cfar);
    return int'(cfar[23:16]);
  endfunction

  function automatic logic [31:0] make_cfar(int nref, int guard, int rank, int scale);
    logic [31:0] cfar;
    cfar = '0;
    cfar[3:0] = 4'(nref);
    cfar[5:4] = 2'(guard);
    cfar[12:8] = 5'(rank);
    cfar[23:16] = 8'(scale);
    return cfar;
  endfunction

  // COMPLEX ARITHMETIC
  function automatic int re_part(logic [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic int im_part(logic [31:0] value);
    return int'($signed(value[31:16]));
  endfunction

  function automatic logic [31:0] make_complex(int re, int im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic longint round15(longint product);
    return (product + 64'sd16384) >>> 15;
  endfunction

  function automatic int sat16(longint value);
    if (value > 64'sd32767) return 32767;
    if (value < -64'sd32768) return -32768;
    return int'(value);
  endfunction

  function automatic logic [31:0] cmul(logic [31:0] a, logic [31:0] b);
    longint product_re;
    longint product_im;
    product_re = longint'(re_part(a)) * re_part(b) - longint'(im_part(a)) * im_part(b);
    product_im = longint'(re_part(a)) * im_part(b) + longint'(im_part(a)) * re_part(b);
    return make_complex(sat16(round15(product_re)), sat16(round15(product_im)));
  endfunction

  // KERNEL
  // The pulse loops carry unroll_disable, because unrolled they make the
  // bench slow to build.

  // flat index of w[n]
  function automatic int kernel_index(int r, int k, int n);
    return (r * BINS + k) * PULSES + n;
  endfunction

  function automatic void build_kernel(input tdp_config_t config_value,
                                       output int kernel_re[KERNEL_SIZE],
                                       output int kernel_im[KERNEL_SIZE]);
    /* verilator no_inline_task */
    logic [31:0] seed[BINS];
    logic [31:0] c;
    logic [31:0] w;
    logic [31:0] w_next;
    seed[0] = config_value.zoom_start;
    for (int k = 1; k < BINS; k++) seed[k] = cmul(seed[k-1], config_value.zoom_step);
    for (int i = 0; i < KERNEL_SIZE; i++) begin
      kernel_re[i] = 0;
      kernel_im[i] = 0;
    end
    for (int r = 0; r < int'(config_value.rate_count) && r < MAX_RATES; r++) begin
      for (int k = 0; k < BINS; k++) begin
        c = seed[k];
        w = 32'h0000_7FFF;
        /* verilator unroll_disable */
        for (int n = 0; n < PULSES; n++) begin
          kernel_re[kernel_index(r, k, n)] = re_part(w);
          kernel_im[kernel_index(r, k, n)] = im_part(w);
          w_next = cmul(w, c);
          c = cmul(c, config_value.rate_table[r]);
          w = w_next;
        end
      end
    end
  endfunction

  // SAMPLES
  function automatic void cell_samples(input logic [63:0] beats[WINDOW_BEATS], input int cell_index,
                                       output int x_re[PULSES], output int x_im[PULSES]);
    /* verilator no_inline_task */
    logic [31:0] value;
    for (int n = 0; n < PULSES; n++) begin
      value = (cell_index % 2 == 0) ? beats[n * 32 + cell_index / 2][31:0] : beats[n * 32 + cell_index / 2][63:32];
      x_re[n] = re_part(value);
      x_im[n] = im_part(value);
    end
  endfunction

  // CORRELATION AND MAGNITUDE
  function automatic int magnitude(int sum_re, int sum_im);
    int a;
    int b;
    int hi;
    int lo;
    int estimate;
    a = (sum_re < 0) ? -sum_re : sum_re;
    b = (sum_im < 0) ? -sum_im : sum_im;
    hi = (a > b) ? a : b;
    lo = (a > b) ? b : a;
    estimate = hi + (lo >> 2) + (lo >> 3);
    estimate = estimate >> 5;
    return (estimate > 65535) ? 65535 : estimate;
  endfunction

  function automatic void cell_plane(input int x_re[PULSES], input int x_im[PULSES],
                                     ref int kernel_re[KERNEL_SIZE], ref int kernel_im[KERNEL_SIZE],
                                     input int rate_count, output int plane[PLANE_SIZE]);
    /* verilator no_inline_task */
    longint q_re;
    longint q_im;
    int sum_re;
    int sum_im;
    int base;
    for (int i = 0; i < PLANE_SIZE; i++) plane[i] = 0;
    for (int r = 0; r < rate_count; r++) begin
      for (int k = 0; k < BINS; k++) begin
        sum_re = 0;
        sum_im = 0;
        base = kernel_index(r, k, 0);
        /* verilator unroll_disable */
        for (int n = 0; n < PULSES; n++) begin
          q_re = longint'(x_re[n]) * kernel_re[base + n] - longint'(x_im[n]) * kernel_im[base + n];
          q_im = longint'(x_re[n]) * kernel_im[base + n] + longint'(x_im[n]) * kernel_re[base + n];
          sum_re += int'(round15(q_re));
          sum_im += int'(round15(q_im));
        end
        plane[r * BINS + k] = magnitude(sum_re, sum_im);
      end
    end
  endfunction

  // PEAK, MEAN AND NEIGHBOURS
  function automatic int ratio(int value, int peak);
    int quotient;
    if (peak == 0) return 0;
    quotient = (16 * value) / peak;
    return (quotient > 15) ? 15 : quotient;
  endfunction

  function automatic logic [63:0] plane_word(input int plane[PLANE_SIZE], input int rate_count);
    /* verilator no_inline_task */
    int peak;
    int peak_rate;
    int peak_bin;
    longint sum;
    int mean;
    int bin_lo;
    int bin_hi;
    int rate_lo;
    int rate_hi;
    logic [63:0] word;
    peak = plane[0];
    peak_rate = 0;
    peak_bin = 0;
    sum = 0;
    for (int r = 0; r < rate_count; r++) begin
      for (int k = 0; k < BINS; k++) begin
        sum += plane[r * BINS + k];
        if (plane[r * BINS + k] > peak) begin
          peak = plane[r * BINS + k];
          peak_rate = r;
          peak_bin = k;
        end
      end
    end
    mean = int'(sum / (16 * rate_count));
    bin_lo = (peak_bin > 0) ? plane[peak_rate * BINS + peak_bin - 1] : 0;
    bin_hi = (peak_bin < BINS - 1) ? plane[peak_rate * BINS + peak_bin + 1] : 0;
    rate_lo = (peak_rate > 0) ? plane[(peak_rate - 1) * BINS + peak_bin] : 0;
    rate_hi = (peak_rate < rate_count - 1) ? plane[(peak_rate + 1) * BINS + peak_bin] : 0;
    word = '0;
    word[15:0] = 16'(peak);
    word[31:16] = 16'(mean);
    word[36:32] = 5'(peak_rate);
    word[40:37] = 4'(peak_bin);
    word[44:41] = 4'(ratio(bin_lo, peak));
    word[48:45] = 4'(ratio(bin_hi, peak));
    word[52:49] = 4'(ratio(rate_lo, peak));
    word[56:53] = 4'(ratio(rate_hi, peak));
    return word;
  endfunction

  function automatic int word_peak(logic [63:0] word);
    return int'(word[15:0]);
  endfunction

  function automatic int word_mean(logic [63:0] word);
    return int'(word[31:16]);
  endfunction

  // DETECTOR WORDS
  function automatic logic [63:0] detector_word(input logic [63:0] beats[WINDOW_BEATS], input int cell_index,
                                                input tdp_config_t config_value);
    /* verilator no_inline_task */
    int kernel_re[KERNEL_SIZE];
    int kernel_im[KERNEL_SIZE];
    int x_re[PULSES];
    int x_im[PULSES];
    int plane[PLANE_SIZE];
    build_kernel(config_value, kernel_re, kernel_im);
    cell_samples(beats, cell_index, x_re, x_im);
    cell_plane(x_re, x_im, kernel_re, kernel_im, int'(config_value.rate_count), plane);
    return plane_word(plane, int'(config_value.rate_count));
  endfunction

  function automatic void window_words(input logic [63:0] beats[WINDOW_BEATS], input tdp_config_t config_value,
                                       output logic [63:0] words[CELLS]);
    /* verilator no_inline_task */
    int kernel_re[KERNEL_SIZE];
    int kernel_im[KERNEL_SIZE];
    int x_re[PULSES];
    int x_im[PULSES];
    int plane[PLANE_SIZE];
    build_kernel(config_value, kernel_re, kernel_im);
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      cell_samples(beats, cell_index, x_re, x_im);
      cell_plane(x_re, x_im, kernel_re, kernel_im, int'(config_value.rate_count), plane);
      words[cell_index] = plane_word(plane, int'(config_value.rate_count));
    end
  endfunction

  // DETECTION
  // The RANK-th smallest of the reference peaks, outside positions counting as 65535.
  function automatic int reference_level(input logic [63:0] words[CELLS], input int cell_index,
                                         input logic [31:0] cfar);
    /* verilator no_inline_task */
    int nref;
    int guard;
    int rank;
    int values[$];
    int position;
    nref = cfar_nref(cfar);
    guard = cfar_guard(cfar);
    rank = cfar_rank(cfar);
    for (int i = 1; i <= nref; i++) begin
      position = cell_index - guard - i;
      values.push_back((position >= 0) ? word_peak(words[position]) : OUTSIDE_PEAK);
      position = cell_index + guard + i;
      values.push_back((position < CELLS) ? word_peak(words[position]) : OUTSIDE_PEAK);
    end
    values.sort();
    if (rank < 1 || rank > values.size()) return OUTSIDE_PEAK;
    return values[rank - 1];
  endfunction

  function automatic bit cell_detected(input logic [63:0] words[CELLS], input int cell_index,
                                       input logic [31:0] cfar, input logic [7:0] pmr);
    /* verilator no_inline_task */
    longint peak16;
    peak16 = 16 * longint'(word_peak(words[cell_index]));
    return (peak16 > longint'(cfar_scale(cfar)) * reference_level(words, cell_index, cfar))
        && (peak16 > longint'(pmr) * word_mean(words[cell_index]));
  endfunction

  function automatic logic [63:0] report_beat(logic [63:0] word, int cell_index, bit parity);
    logic [63:0] beat;
    beat = word;
    beat[62:57] = 6'(cell_index);
    beat[63] = parity;
    return beat;
  endfunction

  // REPORTS
  function automatic void detect_reports(input logic [63:0] words[CELLS], input tdp_config_t config_value,
                                         input bit parity, output report_queue_t reports);
    /* verilator no_inline_task */
    reports = {};
    for (int cell_index = 0; cell_index < CELLS; cell_index++)
      if (cell_detected(words, cell_index, config_value.cfar, config_value.pmr))
        reports.push_back(report_beat(words[cell_index], cell_index, parity));
  endfunction

  function automatic void window_reports(input logic [63:0] beats[WINDOW_BEATS], input tdp_config_t config_value,
                                         input bit parity, output report_queue_t reports);
    /* verilator no_inline_task */
    logic [63:0] words[CELLS];
    window_words(beats, config_value, words);
    detect_reports(words, config_value, parity, reports);
  endfunction

endpackage
