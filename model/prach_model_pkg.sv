// Bit-exact reference model of the PRACH detector

// Lint judges class members from this file alone, so members that only testbenches read look unused.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */

package prach_model_pkg;

  localparam int TONES = 139;
  localparam int BEAMS = 16;
  localparam int SYMBOLS = 12;
  localparam int POINTS = 256;
  localparam int MAX_ROOTS = 64;
  localparam int LAST_TONE = TONES - 1;

  // CAPABILITY.version: 3 is the block with LAST_EXCISION.held (2 added stat_hold)
  localparam int VERSION = 3;

  // register fields that affect results
  typedef struct {
    int m;
    int b;
    int stat_shift;
    int stat_hold;
    int m_init;
    int root_count;
    int root_base;
    int window_log;
    int threshold;
  } prach_fields_t;

  class prach_occasion_result;
    int occasion;
    int slot;
    int kept;
    int final_m;
    int unsigned threshold;
    // the pass screened against a held statistic: stat_hold in the occasion's copy, and not
    // the first completed occasion after a core reset
    bit held;
    bit mask[TONES];
    logic [63:0] detections[$];
    logic [63:0] summary;
    prach_fields_t fields;

    // word i of the mask memory slot, as the MASK registers show it
    function logic [27:0] mask_word(int i);
      logic [27:0] word = '0;
      if (i == 5) return 28'(kept);
      if (i < 0 || i > 5) return '0;
      for (int position = 0; position < 28; position++)
        if (28 * i + position < TONES) word[position] = mask[28 * i + position];
      return word;
    endfunction

    // LAST_EXCISION as it reads once this pass has completed: kept count, occasion number,
    // mask slot and held, all four from this pass
    function logic [31:0] last_excision();
      return {14'd0, held, 1'(slot), 8'(occasion), 8'(kept)};
    endfunction
  endclass

  class prach_model;

    // API
    //   new(lane_count)                 lanes only feed round_count()
    //   core_reset()                    statistic history, occasion in progress, ingest state,
    //                                   register fields and sequence_errors back to reset
    //   set_excision(m, b, stat_shift, stat_hold)
    //                                   register writes, truncated to the field and clamped as
    //   set_threshold_init(m_init)      the register file does; the fields in effect at an
    //   set_roots(root_count, root_base)  occasion's first beat are the ones it uses
    //   set_detector(window_log, threshold)
    //   register_fields()               the fields in effect
    //   capability()                    CAPABILITY: version VERSION and the lane count
    //   push_beat(tdata, tuser, tlast)  every accepted ingest beat, in arrival order
    //   sequence_errors                 errors since core_reset or clear_sequence_errors(),
    //                                   not saturating, and sequence_error_register() saturating
    //   results[$]                      one prach_occasion_result per completed occasion, in
    //                                   completion order, appended at its last beat
    //   zc_coefficient(u, k, c, s)      conjugate root coefficient of tone k
    //   root_sequence(root_base, r)     sequence index u of root r
    //   round_count(root_count)         rounds of an occasion
    //   ifft(x_re, x_im, X_re, X_im)    the block's IFFT, natural order in and out
    //   coherent_i[beam][t], coherent_q[beam][t], statistic[t], power_sum[t], kept_last,
    //   mask_last[t], profile[r][k], root_profile(r, points), lane_input(beam, u, x_re, x_im)
    //                                   views of the last completed occasion
    //   width_errors                    values that left the specified widths (must stay 0)
    // Detections are stored sorted by root and then window, which is also their numeric order,
    // so a testbench can sort what it received and compare. core_reset() leaves results alone.

    int lanes;
    int sequence_errors;
    prach_occasion_result results[$];
    int width_errors;
    string first_width_error;

    // last completed occasion
    int coherent_i[BEAMS][TONES];
    int coherent_q[BEAMS][TONES];
    longint power_sum[TONES];
    longint statistic[TONES];
    int unsigned profile[MAX_ROOTS][POINTS];
    int kept_last;
    bit mask_last[TONES];

    // tables
    int zc_cos[TONES];
    int zc_sin[TONES];
    int twiddle_cos[POINTS];
    int twiddle_sin[POINTS];
    int twiddle_exponent[3][POINTS];
    int bit_reverse[POINTS];

    // IFFT work area, stream order
    longint work_re[POINTS];
    longint work_im[POINTS];

    local prach_fields_t fields;
    local prach_fields_t snapshot;

    // ingest state
    local bit in_occasion;
    local bit previous_tlast;
    local bit first_occasion;
    local int expected_symbol;
    local int expected_beam;
    local int expected_tone;
    local int expected_occasion;
    local int completed_occasions;

    // combiner state
    local int entry_i[BEAMS][TONES];
    local int entry_q[BEAMS][TONES];
    local longint power_accumulator[TONES];

    // correlation state
    local int root_cos[TONES];
    local int root_sin[TONES];

    function new(int lane_count = 2);
      real angle;
      lanes = lane_count;

      for (int n = 0; n < TONES; n++) begin
        angle = 2.0 * 3.14159265358979323846 * n / TONES;
        zc_cos[n] = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
        zc_sin[n] = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
      end

      for (int e = 0; e < POINTS; e++) begin
        angle = 2.0 * 3.14159265358979323846 * e / POINTS;
        twiddle_cos[e] = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
        twiddle_sin[e] = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
      end

      for (int group = 0; group < 3; group++) begin
        int q = 64 >> (2 * group);
        int order[4] = '{0, 2, 1, 3};
        for (int i = 0; i < POINTS; i++)
          twiddle_exponent[group][i] = (i % q) * order[(i / q) % 4] * (64 / q);
      end

      for (int p = 0; p < POINTS; p++) begin
        logic [7:0] forward = 8'(p);
        logic [7:0] reversed = {<<{forward}};
        bit_reverse[p] = int'(reversed);
      end

      width_errors = 0;
      first_width_error = "";
      core_reset();
    endfunction

    function void core_reset();
      fields.m = 2;
      fields.b = 3;
      fields.stat_shift = 3;
      fields.stat_hold = 0;
      fields.m_init = 'h0100000;
      fields.root_count = 64;
      fields.root_base = 1;
      fields.window_log = 8;
      fields.threshold = 'h000100;
      sequence_errors = 0;
      in_occasion = 0;
      previous_tlast = 1;
      first_occasion = 1;
      completed_occasions = 0;
      foreach (statistic[t]) statistic[t] = 0;
    endfunction

    // register fields
    function void set_excision(int m, int b, int stat_shift, int stat_hold = 0);
      fields.m = m & 7;
      fields.b = b & 7;
      fields.stat_shift = stat_shift & 7;
      fields.stat_hold = stat_hold & 1;
    endfunction

    function void set_threshold_init(int m_init);
      fields.m_init = m_init & 'hFFFFFFF;
    endfunction

    function void set_roots(int root_count, int root_base);
      fields.root_count = clamp(root_count & 'h7F, 1, MAX_ROOTS);
      fields.root_base = clamp(root_base & 'hFF, 1, LAST_TONE);
    endfunction

    function void set_detector(int window_log, int threshold);
      fields.window_log = clamp(window_log & 'hF, 3, 8);
      fields.threshold = threshold & 'hFFFFFF;
    endfunction

    function prach_fields_t register_fields();
      return fields;
    endfunction

    function logic [31:0] capability();
      return {16'd0, 8'(VERSION), 8'(lanes)};
    endfunction

    function void clear_sequence_errors();
      sequence_errors = 0;
    endfunction

    function int sequence_error_register();
      return sequence_errors > 'hFFFF ? 'hFFFF : sequence_errors;
    endfunction

    function void root_profile(int r, output int unsigned points[POINTS]);
      points = profile[r];
    endfunction

    function int round_count(int root_count);
      return (root_count + lanes - 1) / lanes;
    endfunction

    static function int clamp(int value, int low, int high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    static function int root_sequence(int root_base, int r);
      int u = root_base + r;
      if (u > LAST_TONE) u -= LAST_TONE;
      return u;
    endfunction

    // table phase of every tone, by the hardware recursion
    static function void root_phase(int u, output int phase[TONES]);
      int current = 0;
      int step = u % TONES;
      for (int k = 0; k < TONES; k++) begin
        phase[k] = current;
        current = (current + step) % TONES;
        step = (step + u) % TONES;
      end
    endfunction

    // conjugate root of tone k
    function void zc_coefficient(int u, int k, output int c, output int s);
      int phase[TONES];
      root_phase(u, phase);
      c = zc_cos[phase[k]];
      s = zc_sin[phase[k]];
    endfunction

    // ingest
    function void push_beat(logic [31:0] tdata, logic [15:0] tuser, bit tlast);
      int beam = int'(tuser[3:0]);
      int symbol = int'(tuser[7:4]);
      int occasion = int'(tuser[15:8]);
      bit start = (symbol == 0) && (beam == 0) && previous_tlast;
      previous_tlast = tlast;

      if (in_occasion) begin
        if (symbol == expected_symbol && beam == expected_beam && occasion == expected_occasion
            && tlast == (expected_tone == LAST_TONE)) begin
          combine(tdata);
          return;
        end
        sequence_errors++;
        in_occasion = 0;
      end

      if (!start) return;

      // A start beat with tlast is out of order at its own tone 0, so it starts nothing. It
      // counts only where it broke an occasion in progress.
      if (tlast)
        return;

      snapshot = fields;
      in_occasion = 1;
      expected_symbol = 0;
      expected_beam = 0;
      expected_tone = 0;
      expected_occasion = occasion;
      combine(tdata);
    endfunction

    local function void combine(logic [31:0] tdata);
      int i = int'($signed(tdata[15:0]));
      int q = int'($signed(tdata[31:16]));
      longint power = (longint'(i) * i + longint'(q) * q) >> 8;
      int tone = expected_tone % TONES;
      int beam = expected_beam % BEAMS;

      if (expected_symbol == 0) begin
        entry_i[beam][tone] = i;
        entry_q[beam][tone] = q;
      end else begin
        entry_i[beam][tone] += i;
        entry_q[beam][tone] += q;
      end

      if (expected_symbol == 0 && beam == 0) power_accumulator[tone] = power;
      else power_accumulator[tone] += power;

      // next position
      if (expected_tone < LAST_TONE) begin
        expected_tone++;
        return;
      end
      expected_tone = 0;
      if (expected_beam < BEAMS - 1) begin
        expected_beam++;
        return;
      end
      expected_beam = 0;
      if (expected_symbol < SYMBOLS - 1) begin
        expected_symbol++;
        return;
      end
      in_occasion = 0;
      complete_occasion();
    endfunction

    local function void note_width(string point);
      if (width_errors == 0) first_width_error = point;
      width_errors++;
    endfunction

    local function void check_signed(longint value, int bits, string point);
      longint limit = longint'(1) << (bits - 1);
      if (value >= limit || value < -limit) note_width(point);
    endfunction

    // occasion processing
    local function void complete_occasion();
      prach_occasion_result result = new();
      longint threshold_m;
      int kept;
      int shift = snapshot.stat_shift;
      int unsigned detector_threshold;
      int reports;

      coherent_i = entry_i;
      coherent_q = entry_q;

      // long-term statistic, held only once it has been written
      result.held = !first_occasion && snapshot.stat_hold != 0;
      for (int t = 0; t < TONES; t++) begin
        power_sum[t] = power_accumulator[t];
        if (first_occasion) statistic[t] = power_sum[t];
        else if (!result.held) statistic[t] = statistic[t] - (statistic[t] >> shift) + (power_sum[t] >> shift);
        if (statistic[t] >= (longint'(1) << 32)) note_width("statistic");
      end
      first_occasion = 0;

      // excision
      threshold_m = longint'(snapshot.m_init);
      kept = 0;
      for (int t = 0; t < TONES; t++) begin
        longint screened = statistic[t] >> 8;
        if (screened > (threshold_m << snapshot.m)) begin
          mask_last[t] = 1;
        end else begin
          mask_last[t] = 0;
          threshold_m = threshold_m - (threshold_m >> snapshot.b) + (screened >> snapshot.b);
          kept++;
        end
      end
      kept_last = kept;

      // correlation
      foreach (profile[r, k]) profile[r][k] = 0;
      for (int r = 0; r < snapshot.root_count; r++)
        correlate_root(r, root_sequence(snapshot.root_base, r));

      // detector
      detector_threshold = 32'(longint'(snapshot.threshold) * kept);
      reports = 0;
      for (int r = 0; r < snapshot.root_count; r++) begin
        int size = 1 << snapshot.window_log;
        for (int window = 0; window < POINTS / size; window++) begin
          int unsigned peak = profile[r][window * size];
          logic [7:0] offset = 0;
          for (int position = 1; position < size; position++)
            if (profile[r][window * size + position] > peak) begin
              peak = profile[r][window * size + position];
              offset = 8'(position);
            end
          if (peak > detector_threshold) begin
            result.detections.push_back({1'b0, 7'(r), 8'(window), offset,
                                         8'(expected_occasion), 32'(peak)});
            reports++;
          end
        end
      end

      // result
      result.occasion = expected_occasion;
      result.slot = completed_occasions % 2;
      result.kept = kept;
      result.final_m = int'(threshold_m);
      result.threshold = detector_threshold;
      result.mask = mask_last;
      result.fields = snapshot;
      result.summary = {1'b1, 7'd0, 8'(reports > 255 ? 255 : reports), 8'(kept),
                        8'(expected_occasion), 32'(detector_threshold)};
      results.push_back(result);
      completed_occasions++;
    endfunction

    local function void load_root(int u);
      int phase[TONES];
      root_phase(u, phase);
      for (int k = 0; k < TONES; k++) begin
        root_cos[k] = zc_cos[phase[k]];
        root_sin[k] = zc_sin[phase[k]];
      end
    endfunction

    // multiply and zero into the IFFT work area
    local function void load_input(int beam);
      for (int k = 0; k < POINTS; k++) begin
        if (k < TONES && !mask_last[k]) begin
          longint product_re = longint'(coherent_i[beam][k]) * root_cos[k]
                             - longint'(coherent_q[beam][k]) * root_sin[k];
          longint product_im = longint'(coherent_i[beam][k]) * root_sin[k]
                             + longint'(coherent_q[beam][k]) * root_cos[k];
          work_re[k] = (product_re + 64) >>> 7;
          work_im[k] = (product_im + 64) >>> 7;
          check_signed(work_re[k], 30, "IFFT input");
          check_signed(work_im[k], 30, "IFFT input");
        end else begin
          work_re[k] = 0;
          work_im[k] = 0;
        end
      end
    endfunction

    // IFFT input of one beam and sequence index in the last completed occasion
    function void lane_input(int beam, int u, output longint x_re[POINTS],
                             output longint x_im[POINTS]);
      load_root(u);
      load_input(beam);
      x_re = work_re;
      x_im = work_im;
    endfunction

    local function void correlate_root(int r, int u);
      load_root(u);
      for (int beam = 0; beam < BEAMS; beam++) begin
        load_input(beam);
        transform();

        // power and profile
        for (int k = 0; k < POINTS; k++) begin
          longint scaled_re = (work_re[bit_reverse[k]] + 2048) >>> 12;
          longint scaled_im = (work_im[bit_reverse[k]] + 2048) >>> 12;
          longint power = (scaled_re * scaled_re + scaled_im * scaled_im) >> 5;
          longint sum = longint'(profile[r][k]) + power;
          check_signed(scaled_re, 17, "rounded IFFT output");
          check_signed(scaled_im, 17, "rounded IFFT output");
          if (power >= (longint'(1) << 27)) note_width("point power");
          if (sum >= (longint'(1) << 32)) note_width("profile");
          profile[r][k] = 32'(sum);
        end
      end
    endfunction

    // radix-2 squared decimation in frequency on work_re/work_im, output bit-reversed
    function void transform();
      int round_shift[3] = '{25, 15, 15};
      for (int group = 0; group < 4; group++) begin
        int q = 64 >> (2 * group);
        int width = 31 + 2 * group - (group > 0 ? 10 : 0);
        for (int base = 0; base < POINTS; base += 4 * q)
          for (int n = 0; n < q; n++) begin
            int i0 = base + n;
            int i1 = i0 + q;
            int i2 = i1 + q;
            int i3 = i2 + q;
            longint t0_re = work_re[i0] + work_re[i2];
            longint t0_im = work_im[i0] + work_im[i2];
            longint t2_re = work_re[i0] - work_re[i2];
            longint t2_im = work_im[i0] - work_im[i2];
            longint t1_re = work_re[i1] + work_re[i3];
            longint t1_im = work_im[i1] + work_im[i3];
            longint t3_re = work_re[i1] - work_re[i3];
            longint t3_im = work_im[i1] - work_im[i3];
            check_signed(t0_re, width, "first butterfly");
            check_signed(t0_im, width, "first butterfly");
            check_signed(t1_re, width, "first butterfly");
            check_signed(t1_im, width, "first butterfly");
            check_signed(t2_re, width, "first butterfly");
            check_signed(t2_im, width, "first butterfly");
            check_signed(t3_re, width, "first butterfly");
            check_signed(t3_im, width, "first butterfly");
            work_re[i0] = t0_re + t1_re;
            work_im[i0] = t0_im + t1_im;
            work_re[i1] = t0_re - t1_re;
            work_im[i1] = t0_im - t1_im;
            work_re[i2] = t2_re - t3_im;
            work_im[i2] = t2_im + t3_re;
            work_re[i3] = t2_re + t3_im;
            work_im[i3] = t2_im - t3_re;
            for (int i = i0; i <= i3; i += q) begin
              check_signed(work_re[i], width + 1, "second butterfly");
              check_signed(work_im[i], width + 1, "second butterfly");
            end
          end

        // twiddle
        if (group < 3) begin
          longint half = longint'(1) << (round_shift[group] - 1);
          int twiddle_width = 22 + 2 * group;
          for (int i = 0; i < POINTS; i++) begin
            int e = twiddle_exponent[group][i];
            longint rotated_re = work_re[i] * twiddle_cos[e] - work_im[i] * twiddle_sin[e];
            longint rotated_im = work_re[i] * twiddle_sin[e] + work_im[i] * twiddle_cos[e];
            work_re[i] = (rotated_re + half) >>> round_shift[group];
            work_im[i] = (rotated_im + half) >>> round_shift[group];
            check_signed(work_re[i], twiddle_width, "twiddle");
            check_signed(work_im[i], twiddle_width, "twiddle");
          end
        end
      end
    endfunction

    // natural order in and out
    function void ifft(input longint x_re[POINTS], input longint x_im[POINTS],
                       output longint result_re[POINTS], output longint result_im[POINTS]);
      work_re = x_re;
      work_im = x_im;
      transform();
      for (int k = 0; k < POINTS; k++) begin
        result_re[k] = work_re[bit_reverse[k]];
        result_im[k] = work_im[bit_reverse[k]];
      end
    endfunction

  endclass

endpackage

/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
