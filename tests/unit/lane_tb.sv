// Unit testbench of the correlation lane against the specification's arithmetic
module lane_tb;

  import prach_pkg::*;

  localparam int ROUNDS = 4;
  localparam int FRAMES = ROUNDS * BEAMS;
  localparam int FIRST_FRAME = FRAME_CYCLES;
  localparam int LAST_CYCLE = FIRST_FRAME + (FRAMES + 1) * FRAME_CYCLES + LANE_LATENCY + 64;

  // profile words reach read_* this many cycles after their read position was on out_cycle
  localparam int READ_LATENCY = 3;
  localparam real PI = 3.14159265358979323846;

  // Stimulus. Round 1 holds the special beams: beam 3 has every tone excised, beam 7 has in_valid
  // low, beam 11 is correlated coherently at full scale so that every IFFT width is pushed. Round
  // 3 has in_valid low throughout and must read back as zero.
  int entry_i  [FRAMES][TONES];
  int entry_q  [FRAMES][TONES];
  bit excised  [FRAMES][TONES];
  bit active   [FRAMES];
  int root     [ROUNDS];

  // reference results
  longint profile [ROUNDS][FRAME_CYCLES];
  longint zc_cos [TONES];
  longint zc_sin [TONES];
  longint tw_cos [FRAME_CYCLES];
  longint tw_sin [FRAME_CYCLES];
  int     errors;
  int     width_errors;
  real    worst_dft_error;

  function automatic longint rounded(real value);
    return longint'($floor(32767.0 * value + 0.5));
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int bitrev8(int value);
    int result;
    result = 0;
    for (int b = 0; b < 8; b++) begin
      result = result | (((value >> b) & 1) << (7 - b));
    end
    return result;
  endfunction

  function automatic void check_width(longint value, int bits, string where);
    if (value >= (longint'(1) <<< (bits - 1)) || value < -(longint'(1) <<< (bits - 1))) begin
      width_errors++;
      if (width_errors <= 5) begin
        $display("width: %s value %0d exceeds %0d bits", where, value, bits);
      end
    end
  endfunction

  function automatic int zc_phase(int u, int k);
    return int'((longint'(u) * k * (k + 1) / 2) % 139);
  endfunction

  // Point powers of one frame, by the array algorithm of the specification.
  task automatic frame_power(input int frame, input int u, output longint power [FRAME_CYCLES]);
    longint a_re [FRAME_CYCLES];
    longint a_im [FRAME_CYCLES];
    longint x_re [FRAME_CYCLES];
    longint x_im [FRAME_CYCLES];
    int     phase;
    int     step;
    int     first_width;
    int     second_width;
    int     twiddle_width;
    real    peak;
    real    dft_re;
    real    dft_im;
    real    error;

    // correlation by the hardware recursion, checked against the closed form
    phase = 0;
    step = u;
    for (int n = 0; n < FRAME_CYCLES; n++) begin
      x_re[n] = 0;
      x_im[n] = 0;
      if (n < TONES) begin
        if (phase != zc_phase(u, n)) begin
          $display("reference: phase recursion differs at tone %0d", n);
          errors++;
        end
        if (active[frame] && !excised[frame][n]) begin
          x_re[n] = rnd(entry_i[frame][n] * zc_cos[phase] - entry_q[frame][n] * zc_sin[phase], 7);
          x_im[n] = rnd(entry_i[frame][n] * zc_sin[phase] + entry_q[frame][n] * zc_cos[phase], 7);
        end
        phase = (phase + step) % 139;
        step = (step + u) % 139;
      end
      check_width(x_re[n], 30, "x");
      check_width(x_im[n], 30, "x");
      a_re[n] = x_re[n];
      a_im[n] = x_im[n];
    end

    // four groups of two butterflies, twiddles after groups 1 to 3
    for (int group = 0; group < 4; group++) begin
      int q;
      q = 64 >> (2 * group);
      case (group)
        0: begin first_width = 31; second_width = 32; twiddle_width = 22; end
        1: begin first_width = 23; second_width = 24; twiddle_width = 24; end
        2: begin first_width = 25; second_width = 26; twiddle_width = 26; end
        default: begin first_width = 27; second_width = 28; twiddle_width = 28; end
      endcase
      for (int base = 0; base < FRAME_CYCLES; base += 4 * q) begin
        for (int n = 0; n < q; n++) begin
          longint t0_re;
          longint t0_im;
          longint t1_re;
          longint t1_im;
          longint t2_re;
          longint t2_im;
          longint t3_re;
          longint t3_im;
          t0_re = a_re[base+n] + a_re[base+n+2*q];
          t0_im = a_im[base+n] + a_im[base+n+2*q];
          t2_re = a_re[base+n] - a_re[base+n+2*q];
          t2_im = a_im[base+n] - a_im[base+n+2*q];
          t1_re = a_re[base+n+q] + a_re[base+n+3*q];
          t1_im = a_im[base+n+q] + a_im[base+n+3*q];
          t3_re = a_re[base+n+q] - a_re[base+n+3*q];
          t3_im = a_im[base+n+q] - a_im[base+n+3*q];
          check_width(t0_re, first_width, "first butterfly");
          check_width(t0_im, first_width, "first butterfly");
          check_width(t1_re, first_width, "first butterfly");
          check_width(t1_im, first_width, "first butterfly");
          check_width(t2_re, first_width, "first butterfly");
          check_width(t2_im, first_width, "first butterfly");
          check_width(t3_re, first_width, "first butterfly");
          check_width(t3_im, first_width, "first butterfly");
          a_re[base+n] = t0_re + t1_re;
          a_im[base+n] = t0_im + t1_im;
          a_re[base+n+q] = t0_re - t1_re;
          a_im[base+n+q] = t0_im - t1_im;
          a_re[base+n+2*q] = t2_re - t3_im;
          a_im[base+n+2*q] = t2_im + t3_re;
          a_re[base+n+3*q] = t2_re + t3_im;
          a_im[base+n+3*q] = t2_im - t3_re;
        end
      end
      for (int i = 0; i < FRAME_CYCLES; i++) begin
        check_width(a_re[i], second_width, "second butterfly");
        check_width(a_im[i], second_width, "second butterfly");
      end
      if (group < 3) begin
        for (int i = 0; i < FRAME_CYCLES; i++) begin
          int     e;
          longint product_re;
          longint product_im;
          e = (i % q) * (((i / q) % 4 == 1) ? 2 : ((i / q) % 4 == 2) ? 1 : ((i / q) % 4 == 3) ? 3 : 0) * (64 / q);
          product_re = a_re[i] * tw_cos[e] - a_im[i] * tw_sin[e];
          product_im = a_re[i] * tw_sin[e] + a_im[i] * tw_cos[e];
          a_re[i] = rnd(product_re, group == 0 ? 25 : 15);
          a_im[i] = rnd(product_im, group == 0 ? 25 : 15);
          check_width(a_re[i], twiddle_width, "twiddle");
          check_width(a_im[i], twiddle_width, "twiddle");
        end
      end
    end

    // The fixed-point result must follow the plain transform, scaled by 2**-10 in group 1. This
    // guards the reference itself against a wrong reading of the algorithm.
    peak = 1.0;
    for (int k = 0; k < FRAME_CYCLES; k++) begin
      dft_re = 0.0;
      dft_im = 0.0;
      for (int n = 0; n < TONES; n++) begin
        dft_re += real'(x_re[n]) * $cos(2.0 * PI * n * k / 256.0) - real'(x_im[n]) * $sin(2.0 * PI * n * k / 256.0);
        dft_im += real'(x_re[n]) * $sin(2.0 * PI * n * k / 256.0) + real'(x_im[n]) * $cos(2.0 * PI * n * k / 256.0);
      end
      dft_re = dft_re / 1024.0;
      dft_im = dft_im / 1024.0;
      if ($sqrt(dft_re * dft_re + dft_im * dft_im) > peak) begin
        peak = $sqrt(dft_re * dft_re + dft_im * dft_im);
      end
      error = $sqrt((dft_re - a_re[bitrev8(k)]) ** 2 + (dft_im - a_im[bitrev8(k)]) ** 2);
      if (error > 64.0 + 1.0e-3 * peak) begin
        $display("reference: frame %0d point %0d is (%0d, %0d), the plain transform gives (%f, %f)",
                 frame, k, a_re[bitrev8(k)], a_im[bitrev8(k)], dft_re, dft_im);
        errors++;
      end
      if (error / peak > worst_dft_error) begin
        worst_dft_error = error / peak;
      end
    end

    // point powers, X[k] = a[bitrev8(k)]
    for (int k = 0; k < FRAME_CYCLES; k++) begin
      longint rounded_re;
      longint rounded_im;
      rounded_re = rnd(a_re[bitrev8(k)], 12);
      rounded_im = rnd(a_im[bitrev8(k)], 12);
      check_width(rounded_re, 17, "rounded point");
      check_width(rounded_im, 17, "rounded point");
      power[k] = (rounded_re * rounded_re + rounded_im * rounded_im) >> 5;
      if (power[k] >= (longint'(1) <<< 27)) begin
        $display("width: point power %0d exceeds 27 bits", power[k]);
        width_errors++;
      end
    end
  endtask

  // stimulus and reference
  task automatic prepare(input int seed);
    longint power [FRAME_CYCLES];
    int     unused_seed;

    unused_seed = $urandom(seed);
    for (int n = 0; n < TONES; n++) begin
      zc_cos[n] = rounded($cos(2.0 * PI * n / 139.0));
      zc_sin[n] = rounded($sin(2.0 * PI * n / 139.0));
    end
    for (int e = 0; e < FRAME_CYCLES; e++) begin
      tw_cos[e] = rounded($cos(2.0 * PI * e / 256.0));
      tw_sin[e] = rounded($sin(2.0 * PI * e / 256.0));
    end

    for (int r = 0; r < ROUNDS; r++) begin
      root[r] = 1 + int'($urandom % 138);
    end
    root[2] = 138;

    for (int f = 0; f < FRAMES; f++) begin
      int r;
      int b;
      r = f / BEAMS;
      b = f % BEAMS;
      active[f] = !(r == 3 || (r == 1 && b == 7));
      for (int n = 0; n < TONES; n++) begin
        entry_i[f][n] = int'($urandom) >>> 12;
        entry_q[f][n] = int'($urandom) >>> 12;
        excised[f][n] = ($urandom % 5) == 0;
        if (r == 1 && b == 3) begin
          excised[f][n] = 1'b1;
        end
        if (r == 1 && b == 11) begin
          real angle;
          angle = 2.0 * PI * zc_phase(root[r], n) / 139.0;
          entry_i[f][n] = int'($floor(524287.0 * $cos(angle)));
          entry_q[f][n] = int'($floor(-524287.0 * $sin(angle)));
          excised[f][n] = 1'b0;
        end
        if (r == 2 && b == 5) begin
          entry_i[f][n] = -524288;
          entry_q[f][n] = (n % 2 == 0) ? 524287 : -524288;
          excised[f][n] = 1'b0;
        end
      end
    end

    for (int r = 0; r < ROUNDS; r++) begin
      for (int k = 0; k < FRAME_CYCLES; k++) begin
        profile[r][k] = 0;
      end
      for (int b = 0; b < BEAMS; b++) begin
        frame_power(r * BEAMS + b, root[r], power);
        for (int k = 0; k < FRAME_CYCLES; k++) begin
          profile[r][k] += power[k];
        end
      end
      for (int k = 0; k < FRAME_CYCLES; k++) begin
        if (profile[r][k] >= (longint'(1) <<< 32)) begin
          $display("width: profile point %0d of round %0d exceeds 32 bits", k, r);
          width_errors++;
        end
      end
    end
  endtask

  // design under test
  logic        clock;
  logic        reset;
  logic [7:0]  in_cycle;
  logic        in_valid;
  logic [19:0] in_i;
  logic [19:0] in_q;
  logic        in_excised;
  logic [7:0]  in_root;
  logic [7:0]  out_cycle;
  logic        out_write;
  logic        out_first;
  logic        out_write_half;
  logic        out_read;
  logic        out_read_half;
  logic        read_valid;
  logic [6:0]  read_word;
  logic [63:0] read_data;

  lane dut (.*);

  initial begin
    clock = 1'b0;
    forever #1 clock = ~clock;
  end

  // The profile memory must never read a word that was not written since reset.
  bit written [256];

  always @(posedge clock) begin
    if (!reset && dut.u_profile.memory_enable !== 1'b0) begin
      if (dut.u_profile.memory_enable !== 1'b1 || ^dut.u_profile.memory_address === 1'bx) begin
        $display("error: profile memory enable or address unknown");
        errors++;
      end else if (dut.u_profile.memory_write) begin
        written[dut.u_profile.memory_address] = 1'b1;
      end else if (!written[dut.u_profile.memory_address]) begin
        $display("error: profile word %0d read before it was written", dut.u_profile.memory_address);
        errors++;
      end
    end
  end

  // drive one cycle at a time; the output side follows the input side by LANE_LATENCY
  int reads;
  int seed;

  initial begin
    int mismatches;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    errors = 0;
    width_errors = 0;
    worst_dft_error = 0.0;
    reads = 0;
    mismatches = 0;
    prepare(seed);

    reset = 1'b1;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    in_excised = 1'b0;
    in_root = '0;
    out_write = 1'b0;
    out_first = 1'b0;
    out_write_half = 1'b0;
    out_read = 1'b0;
    out_read_half = 1'b0;

    for (int cycle = 0; cycle < LAST_CYCLE; cycle++) begin
      int in_frame;
      int tone;
      int out_frame;
      int out_position;

      @(negedge clock);

      // check what the previous edge produced
      if (!reset && read_valid !== 1'b0) begin
        int r;
        int word;
        r = reads / 128;
        word = reads % 128;
        if (read_valid !== 1'b1) begin
          $display("error: read_valid unknown");
          errors++;
        end else if (r >= ROUNDS) begin
          $display("error: read beyond the last round");
          errors++;
        end else if (8'(cycle - READ_LATENCY - FIRST_FRAME - LANE_LATENCY) != 8'(2 * word)) begin
          $display("error: word %0d of round %0d arrived at the wrong cycle", word, r);
          errors++;
        end else if (read_word !== 7'(word) ||
                     read_data !== {32'(profile[r][word+128]), 32'(profile[r][word])}) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("mismatch: round %0d word %0d (got word %0d) data %h expected %h", r, word,
                     read_word, read_data, {32'(profile[r][word+128]), 32'(profile[r][word])});
          end
        end
        reads++;
      end

      reset = cycle < 16;

      // input side
      in_frame = (cycle - FIRST_FRAME) / FRAME_CYCLES;
      tone = (cycle - FIRST_FRAME) % FRAME_CYCLES;
      // Before the first frame in_cycle stands still, as the reader's does in reset, so that
      // tone 0 of the first frame follows no position 255.
      in_cycle = cycle < FIRST_FRAME ? 8'd251 : 8'(cycle);
      in_valid = 1'b0;
      in_excised = 1'b0;
      in_i = 20'($urandom);
      in_q = 20'($urandom);
      in_root = 8'($urandom);
      if (cycle >= FIRST_FRAME && in_frame < FRAMES) begin
        // the root is only promised at tone 0; stable roots elsewhere would hide a late read
        if (tone == 0) begin
          in_root = 8'(root[in_frame / BEAMS]);
        end
        if (tone < TONES) begin
          in_valid = active[in_frame];
          in_excised = excised[in_frame][tone];
          in_i = 20'(entry_i[in_frame][tone]);
          in_q = 20'(entry_q[in_frame][tone]);
        end
      end

      // output side
      out_position = cycle - FIRST_FRAME - LANE_LATENCY;
      out_cycle = 8'(out_position);
      if (out_position >= 0 && out_position % FRAME_CYCLES == 0) begin
        out_frame = out_position / FRAME_CYCLES;
        out_write = out_frame < FRAMES;
        out_first = out_frame < FRAMES && out_frame % BEAMS == 0;
        out_write_half = (out_frame / BEAMS) % 2 == 1;
        out_read = (out_frame < FRAMES && out_frame % BEAMS == 0 && out_frame > 0) || out_frame == FRAMES;
        out_read_half = (out_frame / BEAMS) % 2 == 0;
      end
    end

    if (reads != ROUNDS * 128) begin
      $display("error: %0d profile words read, %0d expected", reads, ROUNDS * 128);
      errors++;
    end
    $display("reference follows the plain transform within %.2e of the peak", worst_dft_error);
    if (errors == 0 && width_errors == 0 && mismatches == 0) begin
      $display("PASS lane_tb: seed %0d, %0d rounds of %0d beams, %0d profile words", seed, ROUNDS, BEAMS, reads);
      $finish;
    end else begin
      $display("FAIL lane_tb: seed %0d, %0d mismatches, %0d errors, %0d width errors", seed, mismatches,
               errors, width_errors);
      $fatal(1, "lane_tb failed");
    end
  end

endmodule
