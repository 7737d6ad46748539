// Self-test of the reference model
module model_tb;
  import prach_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int BEATS = SYMBOLS * BEAMS * TONES;

  int failures = 0;
  int checks = 0;
  bit broken_expectation;
  int unsigned random_state = 32'h1234_5678;
  logic [31:0] pattern[SYMBOLS][BEAMS][TONES];
  prach_model model;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("MISMATCH %s", what);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic logic [31:0] bin(int i, int q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic logic [15:0] user(int occasion, int symbol, int beam);
    return {8'(occasion), 4'(symbol), 4'(beam)};
  endfunction

  // stimulus patterns, equal in every symbol and beam
  function automatic void fill_preamble(prach_model target, int u, real amplitude);
    for (int k = 0; k < TONES; k++) begin
      int c;
      int s;
      target.zc_coefficient(u, k, c, s);
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        for (int beam = 0; beam < BEAMS; beam++)
          pattern[symbol][beam][k] = bin($rtoi($floor(amplitude * c / 32767.0 + 0.5)),
                                         -$rtoi($floor(amplitude * s / 32767.0 + 0.5)));
    end
  endfunction

  function automatic void set_tone(int k, int i, int q);
    for (int symbol = 0; symbol < SYMBOLS; symbol++)
      for (int beam = 0; beam < BEAMS; beam++)
        pattern[symbol][beam][k] = bin(i, q);
  endfunction

  function automatic void fill_noise(int amplitude);
    foreach (pattern[symbol, beam, k])
      pattern[symbol][beam][k] = bin(random_range(-amplitude, amplitude),
                                     random_range(-amplitude, amplitude));
  endfunction

  // beats first to last - 1 of one occasion
  function automatic void send_occasion(prach_model target, int occasion, int last = BEATS,
                                        int first = 0);
    for (int index = first; index < last; index++) begin
      int symbol = index / (BEAMS * TONES);
      int beam = (index / TONES) % BEAMS;
      int k = index % TONES;
      target.push_beat(pattern[symbol][beam][k], user(occasion, symbol, beam), k == TONES - 1);
    end
  endfunction

  function automatic bit same_result(prach_occasion_result a, prach_occasion_result b);
    if (a.summary !== b.summary || a.final_m != b.final_m || a.mask != b.mask) return 0;
    if (a.detections.size() != b.detections.size()) return 0;
    foreach (a.detections[i]) if (a.detections[i] !== b.detections[i]) return 0;
    return 1;
  endfunction

  function automatic prach_occasion_result last_result(prach_model target);
    return target.results[target.results.size() - 1];
  endfunction

  // tables
  task automatic test_tables();
    int bad = 0;
    int phase[TONES];
    real margin = 1.0;
    for (int n = 0; n < TONES; n++) begin
      real value_c = 32767.0 * $cos(2.0 * PI * n / TONES);
      real value_s = 32767.0 * $sin(2.0 * PI * n / TONES);
      real fraction_c = value_c - $floor(value_c);
      real fraction_s = value_s - $floor(value_s);
      if (magnitude(fraction_c - 0.5) < margin) margin = magnitude(fraction_c - 0.5);
      if (magnitude(fraction_s - 0.5) < margin) margin = magnitude(fraction_s - 0.5);
      if (n > 0 && (model.zc_cos[n] != model.zc_cos[TONES - n]
                    || model.zc_sin[n] != -model.zc_sin[TONES - n])) bad++;
    end
    for (int e = 0; e < POINTS; e++) begin
      real value_c = 32767.0 * $cos(2.0 * PI * e / POINTS);
      real value_s = 32767.0 * $sin(2.0 * PI * e / POINTS);
      real fraction_c = value_c - $floor(value_c);
      real fraction_s = value_s - $floor(value_s);
      if (magnitude(fraction_c - 0.5) < margin) margin = magnitude(fraction_c - 0.5);
      if (magnitude(fraction_s - 0.5) < margin) margin = magnitude(fraction_s - 0.5);
    end
    $display("tables: nearest distance of a table value to a rounding tie %f", margin);
    check(margin > 1e-6, "table value too close to a rounding tie");
    check(bad == 0, "ZC table symmetry");
    check(model.zc_cos[0] == 32767 && model.zc_sin[0] == 0, "ZC table at 0");
    check(model.twiddle_cos[0] == 32767 && model.twiddle_sin[0] == 0, "twiddle at 0");
    check(model.twiddle_cos[32] == 23170 && model.twiddle_sin[32] == 23170, "twiddle at 32");
    check(model.twiddle_cos[64] == 0 && model.twiddle_sin[64] == 32767, "twiddle at 64");
    check(model.twiddle_cos[128] == -32767 && model.twiddle_sin[128] == 0, "twiddle at 128");

    // recursion against u*k*(k+1)/2 mod 139
    bad = 0;
    for (int u = 1; u < TONES; u++) begin
      prach_model::root_phase(u, phase);
      for (int k = 0; k < TONES; k++) begin
        int c;
        int s;
        int closed = (u * k * (k + 1) / 2) % TONES;
        model.zc_coefficient(u, k, c, s);
        if (phase[k] != closed || c != model.zc_cos[closed] || s != model.zc_sin[closed]) bad++;
      end
    end
    $display("ZC recursion: %0d of %0d phases differ from the closed form", bad,
             (TONES - 1) * TONES);
    check(bad == 0, "ZC recursion against the closed form");

    check(prach_model::root_sequence(1, 0) == 1, "root sequence 1 + 0");
    check(prach_model::root_sequence(138, 0) == 138, "root sequence 138 + 0");
    check(prach_model::root_sequence(138, 1) == 1, "root sequence 138 + 1");
    check(prach_model::root_sequence(100, 63) == 25, "root sequence 100 + 63");
  endtask

  // IFFT
  function automatic longint chain(longint value);
    longint v1 = (value * 32767 + (longint'(1) << 24)) >>> 25;
    longint v2 = (v1 * 32767 + 16384) >>> 15;
    return (v2 * 32767 + 16384) >>> 15;
  endfunction

  task automatic test_ifft();
    longint x_re[POINTS];
    longint x_im[POINTS];
    longint out_re[POINTS];
    longint out_im[POINTS];
    longint v1;
    longint v2;
    longint v3;
    longint w1;
    longint w2;
    longint w3;
    int bad;
    real gain = (32767.0 / 32768.0) ** 3 / 1024.0;
    real worst = 0.0;

    // impulse at 0: every output point equals the input after three twiddles at exponent 0
    foreach (x_re[n]) begin
      x_re[n] = 0;
      x_im[n] = 0;
    end
    x_re[0] = 268435455;
    x_im[0] = -123456789;
    model.ifft(x_re, x_im, out_re, out_im);
    v1 = (x_re[0] * 32767 + (longint'(1) << 24)) >>> 25;
    v2 = (v1 * 32767 + 16384) >>> 15;
    v3 = (v2 * 32767 + 16384) >>> 15;
    w1 = (x_im[0] * 32767 + (longint'(1) << 24)) >>> 25;
    w2 = (w1 * 32767 + 16384) >>> 15;
    w3 = (w2 * 32767 + 16384) >>> 15;
    bad = 0;
    foreach (out_re[k]) if (out_re[k] != v3 || out_im[k] != w3) bad++;
    $display("IFFT impulse: every point (%0d, %0d), %0d points differ", v3, w3, bad);
    check(bad == 0, "IFFT of an impulse");

    // impulses of random size at 0, exact
    bad = 0;
    for (int trial = 0; trial < 32; trial++) begin
      foreach (x_re[n]) begin
        x_re[n] = 0;
        x_im[n] = 0;
      end
      x_re[0] = longint'(random_range(-268435455, 268435455));
      x_im[0] = longint'(random_range(-268435455, 268435455));
      model.ifft(x_re, x_im, out_re, out_im);
      v3 = chain(x_re[0]);
      w3 = chain(x_im[0]);
      foreach (out_re[k]) if (out_re[k] != v3 || out_im[k] != w3) bad++;
    end
    check(bad == 0, "IFFT of impulses of random size");

    // constant input: all of it lands on point 0
    foreach (x_re[n]) begin
      x_re[n] = 1000003;
      x_im[n] = -777777;
    end
    model.ifft(x_re, x_im, out_re, out_im);
    v1 = (4 * x_re[0] * 32767 + (longint'(1) << 24)) >>> 25;
    v2 = (4 * v1 * 32767 + 16384) >>> 15;
    v3 = 4 * ((4 * v2 * 32767 + 16384) >>> 15);
    w1 = (4 * x_im[0] * 32767 + (longint'(1) << 24)) >>> 25;
    w2 = (4 * w1 * 32767 + 16384) >>> 15;
    w3 = 4 * ((4 * w2 * 32767 + 16384) >>> 15);
    bad = 0;
    foreach (out_re[k])
      if (out_re[k] != (k == 0 ? v3 : 0) || out_im[k] != (k == 0 ? w3 : 0)) bad++;
    $display("IFFT constant: point 0 (%0d, %0d), %0d points differ", v3, w3, bad);
    check(bad == 0, "IFFT of a constant");

    // random, sparse and single-tone inputs against a double-precision DFT
    for (int trial = 0; trial < 24; trial++) begin
      real sum_magnitude = 0.0;
      real tolerance;
      real trial_worst = 0.0;
      int limit = trial % 3 == 0 ? 268435455 : (trial % 3 == 1 ? 1000 : 100000000);
      for (int n = 0; n < POINTS; n++) begin
        if (trial < 8 || (trial < 16 && n < TONES) || (trial >= 16 && n == trial * 7 % POINTS)) begin
          x_re[n] = longint'(random_range(-limit, limit));
          x_im[n] = longint'(random_range(-limit, limit));
        end else begin
          x_re[n] = 0;
          x_im[n] = 0;
        end
      end
      if (trial == 23)
        for (int n = 0; n < POINTS; n++) begin
          x_re[n] = longint'($rtoi($floor(1.0e8 * $cos(-2.0 * PI * n * 37 / POINTS) + 0.5)));
          x_im[n] = longint'($rtoi($floor(1.0e8 * $sin(-2.0 * PI * n * 37 / POINTS) + 0.5)));
        end
      for (int n = 0; n < POINTS; n++)
        sum_magnitude += $sqrt(real'(x_re[n]) ** 2 + real'(x_im[n]) ** 2);

      model.ifft(x_re, x_im, out_re, out_im);

      // 84 rounding points at half an LSB each, plus three coefficient quantizations
      tolerance = 84.0 * 0.7072 + 3.0 * (0.7072 / 32767.0) * sum_magnitude / 1024.0 + 1.0;
      for (int k = 0; k < POINTS; k++) begin
        real reference_re = 0.0;
        real reference_im = 0.0;
        real error;
        for (int n = 0; n < POINTS; n++) begin
          real angle = 2.0 * PI * ((n * k) % POINTS) / POINTS;
          reference_re += x_re[n] * $cos(angle) - x_im[n] * $sin(angle);
          reference_im += x_re[n] * $sin(angle) + x_im[n] * $cos(angle);
        end
        error = $sqrt((out_re[k] - gain * reference_re) ** 2 + (out_im[k] - gain * reference_im) ** 2);
        if (error / tolerance > trial_worst) trial_worst = error / tolerance;
      end
      if (trial_worst > worst) worst = trial_worst;
      check(trial_worst <= 1.0, $sformatf("IFFT trial %0d against the DFT (%f of the bound)",
                                          trial, trial_worst));
    end
    $display("IFFT against the DFT: 24 inputs, largest error %f of the rounding bound", worst);
  endtask

  // one occasion carrying a preamble
  task automatic test_preamble();
    int r = 37;
    int u = 38;
    real amplitude = 8192.0;
    real expected_point;
    real sum_x = 0.0;
    prach_occasion_result result;
    int expected_reports;

    model.core_reset();
    model.results.delete();
    fill_preamble(model, u, amplitude);
    send_occasion(model, 5);
    result = last_result(model);

    // the product with the root is real and nearly constant, so point 0 sums all 139 tones
    for (int k = 0; k < TONES; k++) begin
      int c;
      int s;
      longint entry_i = 12 * longint'($signed(pattern[0][0][k][15:0]));
      longint entry_q = 12 * longint'($signed(pattern[0][0][k][31:16]));
      model.zc_coefficient(u, k, c, s);
      sum_x += real'((entry_i * c - entry_q * s + 64) >>> 7);
    end
    expected_point = 16.0 * (sum_x * (32767.0 / 32768.0) ** 3 / 1024.0 / 4096.0) ** 2 / 32.0;
    $display("preamble: root %0d, %0d reports, summary %h, profile point 0 %0d, predicted %f",
             r, result.detections.size(), result.summary, model.profile[r][0], expected_point);
    check(model.results.size() == 1, "preamble gives one result");
    check(result.kept == 139, "preamble keeps every tone");
    check(result.detections.size() == 1, "preamble gives one detection");
    expected_reports = broken_expectation ? 2 : 1;
    check(result.summary === {1'b1, 7'd0, 8'(expected_reports), 8'd139, 8'd5, 32'd35584},
          "preamble summary");
    if (result.detections.size() == 1)
      check(result.detections[0] === {1'b0, 7'(r), 8'd0, 8'd0, 8'd5, 32'(model.profile[r][0])},
            "preamble detection at window 0, offset 0");
    check(magnitude(model.profile[r][0] - expected_point) < 1.0e-3 * expected_point,
          "preamble metric against the prediction");

    // combiner sums and lane input of beam 3
    begin
      longint x_re[POINTS];
      longint x_im[POINTS];
      int bad = 0;
      model.lane_input(3, u, x_re, x_im);
      for (int k = 0; k < POINTS; k++) begin
        longint expected_re = 0;
        longint expected_im = 0;
        if (k < TONES) begin
          int c;
          int s;
          longint entry_i = 12 * longint'($signed(pattern[0][3][k][15:0]));
          longint entry_q = 12 * longint'($signed(pattern[0][3][k][31:16]));
          model.zc_coefficient(u, k, c, s);
          expected_re = (entry_i * c - entry_q * s + 64) >>> 7;
          expected_im = (entry_i * s + entry_q * c + 64) >>> 7;
          if (longint'(model.coherent_i[3][k]) != entry_i
              || longint'(model.coherent_q[3][k]) != entry_q) bad++;
        end
        if (x_re[k] != expected_re || x_im[k] != expected_im) bad++;
      end
      check(bad == 0, "coherent entries and lane input");
    end

    // roots wrap above 138: base 120 and root 30 give u = 12
    model.set_roots(31, 120);
    fill_preamble(model, 12, amplitude);
    send_occasion(model, 6);
    result = last_result(model);
    check(result.detections.size() == 1 && result.detections[0][62:40] === {7'd30, 8'd0, 8'd0},
          "wrapped root detected as root 30");

    // the same preamble beyond the root count reports nothing
    model.set_roots(30, 120);
    send_occasion(model, 7);
    result = last_result(model);
    check(result.detections.size() == 0 && result.summary[55:48] == 0, "root beyond the root count");
  endtask

  // every window over a zero threshold, far above 255 reports
  task automatic test_saturation();
    prach_occasion_result result;
    int unordered = 0;
    model.core_reset();
    model.results.delete();
    model.set_detector(3, 0);
    fill_preamble(model, 9, 8192.0);
    send_occasion(model, 200);
    result = last_result(model);
    $display("saturation: %0d reports, count field %0d", result.detections.size(),
             result.summary[55:48]);
    check(result.detections.size() > 255 && result.summary[55:48] == 255, "report count saturates");
    check(result.summary[31:0] == 0 && result.summary[39:32] == 200, "zero threshold summary");
    for (int i = 1; i < result.detections.size(); i++)
      if (result.detections[i] <= result.detections[i - 1]) unordered++;
    check(unordered == 0, "reports in root and window order");
  endtask

  // every tone excised
  task automatic test_all_excised();
    prach_occasion_result result;
    model.core_reset();
    model.results.delete();
    model.set_threshold_init(0);
    fill_preamble(model, 3, 8192.0);
    send_occasion(model, 1);
    result = last_result(model);
    check(result.kept == 0 && result.detections.size() == 0 && result.final_m == 0,
          "all tones excised");
    check(result.summary === {1'b1, 7'd0, 8'd0, 8'd0, 8'd1, 32'd0}, "summary with K = 0");
  endtask

  // a growing interferer on tone 70
  task automatic test_interferer();
    localparam int TONE = 70;
    longint power_expected[TONES];
    longint statistic_expected[TONES];
    prach_occasion_result result;
    int excised_at[5] = '{0, 0, 1, 1, 1};

    model.core_reset();
    model.results.delete();
    model.set_roots(1, 1);
    for (int occasion = 0; occasion < 5; occasion++) begin
      longint threshold_m = 'h100000;
      int kept = 0;
      bit mask_ok = 1;
      fill_preamble(model, 50, 1000.0);
      if (occasion > 0) set_tone(TONE, 4000, 0);
      send_occasion(model, occasion);
      result = last_result(model);

      // statistic and excision worked out here from the bins
      for (int k = 0; k < TONES; k++) begin
        power_expected[k] = 0;
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
          for (int beam = 0; beam < BEAMS; beam++) begin
            longint i = longint'($signed(pattern[symbol][beam][k][15:0]));
            longint q = longint'($signed(pattern[symbol][beam][k][31:16]));
            power_expected[k] += (i * i + q * q) >> 8;
          end
        if (occasion == 0) statistic_expected[k] = power_expected[k];
        else statistic_expected[k] = statistic_expected[k] - (statistic_expected[k] >> 3)
                                     + (power_expected[k] >> 3);
        if ((statistic_expected[k] >> 8) > (threshold_m << 2)) begin
          if (!result.mask[k]) mask_ok = 0;
        end else begin
          if (result.mask[k]) mask_ok = 0;
          threshold_m = threshold_m - (threshold_m >> 3) + ((statistic_expected[k] >> 8) >> 3);
          kept++;
        end
        if (model.power_sum[k] != power_expected[k] || model.statistic[k] != statistic_expected[k])
          mask_ok = 0;
      end
      $display("interferer: occasion %0d, S of tone %0d is %0d, final M %0d, kept %0d",
               occasion, TONE, statistic_expected[TONE] >> 8, result.final_m, result.kept);
      check(mask_ok && kept == result.kept && threshold_m == longint'(result.final_m),
            $sformatf("statistic and excision of occasion %0d", occasion));
      check(int'(result.mask[TONE]) == excised_at[occasion] && result.kept == 139 - excised_at[occasion],
            $sformatf("interferer excised from occasion 2 on (occasion %0d)", occasion));
    end
    check(result.mask_word(2) == 28'(1 << (TONE - 56)) && result.mask_word(5) == 28'd138
          && result.mask_word(0) == 0, "mask words");
  endtask

  // ingest order rules
  task automatic test_ingest();
    prach_model reference;
    prach_model broken;
    prach_model steady;
    prach_model changed;
    int expected_errors = 0;
    prach_occasion_result result;

    model.core_reset();
    model.results.delete();
    model.set_roots(2, 1);
    fill_preamble(model, 2, 4000.0);

    // beats before the first start, and symbol 0 beam 0 not following tlast
    for (int i = 0; i < 10; i++) model.push_beat(pattern[0][0][i], user(9, 3, 2), 0);
    for (int i = 0; i < 5; i++) model.push_beat(pattern[0][0][i], user(9, 0, 0), 0);
    model.push_beat(pattern[0][0][0], user(9, 5, 5), 1);
    send_occasion(model, 0);
    check(model.sequence_errors == 0 && model.results.size() == 1, "beats before a start are dropped");

    // early tlast in beam 3, then drop up to the next start
    send_occasion(model, 1, 3 * TONES + 50);
    model.push_beat(pattern[0][3][50], user(1, 0, 3), 1);
    for (int i = 51; i < TONES; i++) model.push_beat(pattern[0][3][i], user(1, 0, 3), i == TONES - 1);
    send_occasion(model, 2);
    expected_errors++;
    check(model.sequence_errors == expected_errors && model.results.size() == 2
          && model.results[1].occasion == 2, "early tlast");

    // missing tlast, and the rest of that occasion dropped without counts
    model.push_beat(pattern[0][0][0], user(3, 0, 0), 0);
    for (int i = 1; i < BEATS; i++) begin
      int symbol = i / (BEAMS * TONES);
      int beam = (i / TONES) % BEAMS;
      int k = i % TONES;
      bit tlast = k == TONES - 1 && !(symbol == 2 && beam == 5);
      model.push_beat(pattern[symbol][beam][k], user(3, symbol, beam), tlast);
    end
    expected_errors++;
    check(model.sequence_errors == expected_errors && model.results.size() == 2, "missing tlast");

    // beats after a completed occasion are dropped without a count
    send_occasion(model, 4);
    for (int i = 0; i < TONES; i++) model.push_beat(pattern[0][1][i], user(4, 0, 1), i == TONES - 1);
    check(model.sequence_errors == expected_errors && model.results.size() == 3,
          "beats after a completed occasion");

    // wrong occasion number, wrong beam, wrong symbol
    send_occasion(model, 5, 1000);
    model.push_beat(pattern[0][7][0], user(6, 0, 7), 0);
    for (int i = 1; i < TONES; i++) model.push_beat(pattern[0][7][i], user(5, 0, 7), i == TONES - 1);
    send_occasion(model, 5, 2 * TONES);
    model.push_beat(pattern[0][3][0], user(5, 0, 3), 0);
    for (int i = 1; i < TONES; i++) model.push_beat(pattern[0][3][i], user(5, 0, 3), i == TONES - 1);
    send_occasion(model, 5, BEAMS * TONES);
    model.push_beat(pattern[2][0][0], user(5, 2, 0), 0);
    expected_errors += 3;
    check(model.sequence_errors == expected_errors && model.results.size() == 3,
          "wrong occasion, beam and symbol");

    // a start that breaks an occasion begins the next one
    for (int i = 1; i < TONES; i++) model.push_beat(pattern[2][0][i], user(5, 2, 0), i == TONES - 1);
    send_occasion(model, 6, 4 * BEAMS * TONES + 7 * TONES);
    send_occasion(model, 7);
    expected_errors++;
    check(model.sequence_errors == expected_errors && model.results.size() == 4
          && model.results[3].occasion == 7, "a start restarts");

    // a start beat that carries tlast, between occasions: dropped without a count
    model.push_beat(pattern[0][0][0], user(9, 0, 0), 1);
    send_occasion(model, 9);
    check(model.sequence_errors == expected_errors && model.results.size() == 5
          && model.results[4].occasion == 9, "start beat with tlast");

    // the same beat inside an occasion counts once
    send_occasion(model, 10, 3 * TONES);
    model.push_beat(pattern[0][0][0], user(10, 0, 0), 1);
    send_occasion(model, 11);
    expected_errors++;
    check(model.sequence_errors == expected_errors && model.results.size() == 6
          && model.results[5].occasion == 11, "start beat with tlast inside an occasion");
    $display("ingest: %0d sequence errors, %0d occasions completed", model.sequence_errors,
             model.results.size());

    // an occasion abandoned in its last beam leaves no trace
    reference = new(2);
    broken = new(2);
    reference.set_roots(2, 1);
    broken.set_roots(2, 1);
    fill_preamble(reference, 2, 4000.0);
    send_occasion(reference, 10);
    send_occasion(broken, 10);
    fill_noise(20000);
    send_occasion(broken, 11, BEATS - 31);
    broken.push_beat(pattern[11][15][108], user(12, 11, 15), 0);
    for (int i = 109; i < TONES; i++) broken.push_beat(pattern[11][15][i], user(11, 11, 15), i == TONES - 1);
    fill_preamble(reference, 2, 4000.0);
    set_tone(20, 3000, 3000);
    send_occasion(reference, 13);
    send_occasion(broken, 13);
    check(broken.sequence_errors == 1 && broken.results.size() == 2 && reference.results.size() == 2
          && same_result(reference.results[1], broken.results[1])
          && reference.statistic == broken.statistic, "abandoned occasion leaves no trace");

    // fields are copied at the first beat
    reference.set_detector(8, 'hFFFFFF);
    send_occasion(reference, 14);
    reference.set_detector(8, 'h100);
    reference.set_roots(1, 2);
    send_occasion(reference, 15, 500);
    reference.set_detector(8, 'hFFFFFF);
    reference.set_roots(64, 1);
    send_occasion(reference, 15, BEATS, 500);
    result = last_result(reference);
    check(reference.results[2].detections.size() == 0 && result.detections.size() == 1
          && result.fields.root_count == 1 && result.fields.root_base == 2,
          "fields copied at the first beat");
    check(reference.sequence_errors == 0, "no errors in a resumed occasion");

    // every field written during an occasion waits for the next one
    steady = new(2);
    changed = new(2);
    steady.set_excision(1, 2, 1);
    steady.set_threshold_init(50000);
    steady.set_roots(3, 1);
    steady.set_detector(4, 'h40);
    changed.set_excision(1, 2, 1);
    changed.set_threshold_init(50000);
    changed.set_roots(3, 1);
    changed.set_detector(4, 'h40);
    send_occasion(steady, 20);
    send_occasion(changed, 20);
    send_occasion(steady, 21);
    send_occasion(changed, 21, 500);
    changed.set_excision(0, 5, 6);
    changed.set_threshold_init(100);
    changed.set_roots(2, 5);
    changed.set_detector(6, 'h300);
    send_occasion(changed, 21, BEATS, 500);
    check(same_result(steady.results[1], changed.results[1]) && steady.statistic == changed.statistic
          && steady.results[1].detections.size() > 0, "fields held through an occasion");

    // the first occasion after a core reset writes the statistic
    reference.core_reset();
    reference.set_roots(2, 1);
    send_occasion(reference, 16);
    for (int k = 0; k < TONES; k++)
      check(reference.statistic[k] == reference.power_sum[k], "first occasion after a reset");
    check(last_result(reference).slot == 0 && reference.results[3].slot == 1, "buffer slots");
  endtask

  // field clamping and reset values
  task automatic test_fields();
    prach_occasion_result result;
    model.core_reset();
    model.results.delete();
    model.set_roots(1, 1);
    fill_preamble(model, 1, 100.0);
    send_occasion(model, 0);
    result = last_result(model);
    check(result.fields.m == 2 && result.fields.b == 3 && result.fields.stat_shift == 3
          && result.fields.m_init == 'h100000 && result.fields.window_log == 8
          && result.fields.threshold == 'h100, "reset values");
    model.set_roots(0, 0);
    model.set_detector(1, 'h1FFFFFF);
    model.set_excision(9, 15, 12);
    send_occasion(model, 1);
    result = last_result(model);
    check(result.fields.root_count == 1 && result.fields.root_base == 1
          && result.fields.window_log == 3 && result.fields.threshold == 'hFFFFFF
          && result.fields.m == 1 && result.fields.b == 7 && result.fields.stat_shift == 4,
          "low clamps and field widths");
    model.set_roots(200, 200);
    model.set_detector(15, 0);
    send_occasion(model, 2);
    result = last_result(model);
    check(result.fields.root_count == 64 && result.fields.root_base == 138
          && result.fields.window_log == 8, "high clamps");
  endtask

  // largest bins aligned to the root, for the widths
  task automatic test_full_scale();
    model.core_reset();
    model.results.delete();
    for (int k = 0; k < TONES; k++) begin
      int c;
      int s;
      model.zc_coefficient(77, k, c, s);
      set_tone(k, c >= 0 ? 32767 : -32768, s >= 0 ? -32768 : 32767);
    end
    model.set_threshold_init('hFFFFFFF);
    model.set_roots(64, 77);
    send_occasion(model, 1);
    send_occasion(model, 2);
    $display("full scale: %0d reports, root 0 point 0 is %0d", last_result(model).detections.size(),
             model.profile[0][0]);
    check(last_result(model).kept == 139, "full scale keeps every tone");
  endtask

  // tone 0 alone: every profile point is known exactly and every window ties
  task automatic test_known_answer();
    int i = 30001;
    int q = -29999;
    longint x_re = (12 * longint'(i) * 32767 + 64) >>> 7;
    longint x_im = (12 * longint'(q) * 32767 + 64) >>> 7;
    longint scaled_re = (chain(x_re) + 2048) >>> 12;
    longint scaled_im = (chain(x_im) + 2048) >>> 12;
    longint point = 16 * ((scaled_re * scaled_re + scaled_im * scaled_im) >> 5);
    prach_occasion_result result;
    int bad = 0;

    model.core_reset();
    model.results.delete();
    model.set_roots(4, 60);
    model.set_detector(3, 0);
    model.set_threshold_init('hFFFFFFF);
    foreach (pattern[symbol, beam, k]) pattern[symbol][beam][k] = k == 0 ? bin(i, q) : 0;
    send_occasion(model, 33);
    result = last_result(model);
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < POINTS; k++) if (longint'(model.profile[r][k]) != point) bad++;
    $display("known answer: every point %0d, %0d points differ, %0d reports", point, bad,
             result.detections.size());
    check(bad == 0 && result.kept == 139, "profile of tone 0 alone");
    check(result.detections.size() == 128, "every window reports");
    foreach (result.detections[n])
      if (result.detections[n] !== {1'b0, 7'(n / 32), 8'(n % 32), 8'd0, 8'd33, 32'(point)}) bad++;
    check(bad == 0, "ties report offset 0");
  endtask

  // S equal to M << m is kept
  task automatic test_excision_limit();
    model.core_reset();
    model.results.delete();
    model.set_roots(1, 1);
    foreach (pattern[symbol, beam, k]) pattern[symbol][beam][k] = bin(1024, 0);
    model.set_threshold_init(768);
    send_occasion(model, 1);
    check(model.statistic[0] >> 8 == 3072 && last_result(model).kept == 139, "S equal to M << m");
    model.core_reset();
    model.set_roots(1, 1);
    model.set_threshold_init(767);
    send_occasion(model, 2);
    check(last_result(model).kept == 0 && last_result(model).final_m == 767, "S above M << m");
  endtask

  // views and register fields
  task automatic test_views();
    int unsigned points[POINTS];
    prach_fields_t fields;
    int same = 1;
    model.root_profile(5, points);
    foreach (points[k]) if (points[k] != model.profile[5][k]) same = 0;
    check(same == 1, "root profile view");
    model.set_roots(63, 10);
    fields = model.register_fields();
    check(fields.root_count == 63 && fields.root_base == 10 && model.round_count(63) == 32,
          "register fields and rounds");
    for (int i = 0; i < 70000; i++) model.push_beat(0, user(0, 0, 1), 0);
    for (int i = 0; i < 70000; i++) begin
      model.push_beat(0, user(0, 0, 0), 1);
      model.push_beat(0, user(0, 0, 0), 0);
      model.push_beat(0, user(0, 0, 7), 0);
    end
    check(model.sequence_errors == 70000 && model.sequence_error_register() == 'hFFFF,
          "sequence error register saturates");
    model.clear_sequence_errors();
    check(model.sequence_error_register() == 0, "sequence error clear");
  endtask

  // LAST_EXCISION.held and CAPABILITY: held only where stat_hold holds the statistic, never on
  // the first completed occasion after a core reset, and not changed by an abandoned occasion
  task automatic test_held();
    prach_model target = new(2);
    longint previous[TONES];
    prach_occasion_result result;
    bit changed = 0;
    check(target.capability() == 32'h0000_0302 && VERSION == 3, "CAPABILITY version 3");
    target.set_roots(1, 1);
    target.set_excision(2, 3, 3, 1);
    fill_noise(3000);
    set_tone(30, 20000, -9000);
    send_occasion(target, 1);
    result = last_result(target);
    check(!result.held && target.statistic == target.power_sum, "first occasion with stat_hold");
    check(result.last_excision() == {14'd0, 1'b0, 1'b0, 8'd1, 8'(result.kept)},
          "LAST_EXCISION of the first occasion");
    previous = target.statistic;
    fill_noise(3000);
    send_occasion(target, 2, BEATS - TONES);
    send_occasion(target, 3);
    result = last_result(target);
    check(target.results.size() == 2 && result.held && target.statistic == previous,
          "held occasion after an abandoned one");
    check(result.last_excision() == {14'd0, 1'b1, 1'b1, 8'd3, 8'(result.kept)},
          "LAST_EXCISION of a held occasion");
    target.set_excision(2, 3, 3, 0);
    set_tone(30, 0, 0);
    send_occasion(target, 4);
    result = last_result(target);
    for (int k = 0; k < TONES; k++)
      if (target.statistic[k] != previous[k]) changed = 1;
    check(!result.held && changed && result.last_excision() == {15'd0, 1'b0, 8'd4, 8'(result.kept)},
          "unheld occasion");
    target.core_reset();
    check(target.register_fields().stat_hold == 0, "core reset clears stat_hold");
    target.set_roots(1, 1);
    target.set_excision(2, 3, 3, 1);
    send_occasion(target, 5);
    send_occasion(target, 6);
    check(!target.results[3].held && target.results[4].held,
          "first occasion after a core reset and the next");
  endtask

  initial begin
    broken_expectation = $test$plusargs("broken_expectation");
    model = new(2);

    test_tables();
    test_ifft();
    test_preamble();
    test_saturation();
    test_all_excised();
    test_interferer();
    test_ingest();
    test_fields();
    test_full_scale();
    test_known_answer();
    test_excision_limit();
    test_views();
    test_held();

    $display("width errors %0d %s", model.width_errors, model.first_width_error);
    check(model.width_errors == 0, "values within the specified widths");

    if (failures == 0) $display("PASS %0d checks", checks);
    else $display("FAIL %0d of %0d checks", failures, checks);
    if (failures != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
