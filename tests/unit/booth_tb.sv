// Unit testbench of the Booth coder, the power stage and its product sum
module booth_tb;

  // The coder runs exhaustively at both widths the RTL instantiates (17 in the power stage, 16 in
  // the twiddle multiplier and the ZC generator). The power stage runs every rounded value that a
  // 28-bit input can give (-32768 to 32768) on one input while the other is held, at both edges
  // of each rounding step. The pairs of two free inputs (2**56 raw, 65537**2 rounded) and the
  // product sum's 2**68 inputs are not exhaustive, so those phases use corners and seeded random
  // vectors. The product sum is run only at the power stage's parameters.

  localparam int POWER_LATENCY = 3;
  localparam int PRODUCT_LATENCY = 2;
  localparam longint INPUT_MAX = (longint'(1) << 27) - 1;
  localparam longint INPUT_MIN = -(longint'(1) << 27);
  localparam int ROUNDED_MAX = 32768;
  // 25,165,824 rounds to 6144, whose digit 6 is +2. The last two held inputs are arbitrary.
  localparam int HELD = 6;
  localparam longint HELD_INPUT [HELD] = '{0, INPUT_MAX, INPUT_MIN, 25_165_824, 94_741_925,
                                           -61_234_567};
  localparam int CORNERS = 9;
  localparam int CORNER_VALUE [CORNERS] = '{0, 1, -1, 32768, -32768, 65535, -65536, 21845, -21846};

  // plan
  localparam int PHASES = 6;
  localparam string PHASE_NAME [PHASES] = '{"coder 17", "coder 16", "power sweep", "power random",
                                            "product corners", "product random"};
  localparam int CODER_17 = 0;
  localparam int CODER_16 = 1;
  localparam int POWER_SWEEP = 2;
  localparam int POWER_RANDOM = 3;
  localparam int PRODUCT_CORNERS = 4;
  localparam int PRODUCT_RANDOM = 5;
  localparam int RANDOM_POWER_VECTORS = 4_000_000;
  localparam int RANDOM_PRODUCT_VECTORS = 2_000_000;
  localparam int PLANNED [PHASES] = '{
    1 << 17,
    1 << 16,
    2 * HELD * (2 * ROUNDED_MAX + 1) * 2,
    RANDOM_POWER_VECTORS,
    CORNERS ** 4,
    RANDOM_PRODUCT_VECTORS
  };

  int counts [PHASES] = '{default: 0};
  int phase_mismatches [PHASES] = '{default: 0};
  int mismatches = 0;
  string first_mismatch = "";
  bit done = 1'b0;

  task automatic mismatch(input int phase, input string message);
    phase_mismatches[phase]++;
    mismatches++;
    if (mismatches == 1) first_mismatch = {PHASE_NAME[phase], ": ", message};
    if (mismatches <= 10) $display("MISMATCH %s: %s", PHASE_NAME[phase], message);
  endtask

  // random numbers
  longint unsigned state;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic longint random_signed(int width);
    longint unsigned bits = next_random() >> (64 - width);
    return longint'(bits << (64 - width)) >>> (64 - width);
  endfunction

  // reference Booth digits
  function automatic int value_bit(longint value, int position);
    if (position < 0) return 0;
    return int'((value >>> position) & 1);
  endfunction

  function automatic int digit_value(longint value, int i);
    return -2 * value_bit(value, 2 * i + 1) + value_bit(value, 2 * i) + value_bit(value, 2 * i - 1);
  endfunction

  // Bits 111 give a zero digit with neg set, because neg follows b[2i+1] in the product sum's rows.
  function automatic logic [2:0] reference_digit(longint value, int i);
    int digit = digit_value(value, i);
    return {value_bit(value, 2 * i + 1) == 1, digit == 2 || digit == -2, digit == 1 || digit == -1};
  endfunction

  function automatic logic [26:0] reference_digits(longint value);
    logic [26:0] digits;
    for (int i = 0; i < 9; i++) digits[3*i +: 3] = reference_digit(value, i);
    return digits;
  endfunction

  function automatic longint decode_digit(logic [2:0] digit);
    longint magnitude = 2 * longint'(digit[1]) + longint'(digit[0]);
    return digit[2] ? -magnitude : magnitude;
  endfunction

  // reference arithmetic
  function automatic longint round12(longint x);
    return (x + 2048) >>> 12;
  endfunction

  function automatic longint reference_power(longint x_re, longint x_im);
    return (round12(x_re) * round12(x_re) + round12(x_im) * round12(x_im)) >> 5;
  endfunction

  // Compared modulo 2**32 ahead of the shift, which is the product sum's own range.
  function automatic longint reference_product(longint a0, longint b0, longint a1, longint b1);
    return ((a0 * b0 + a1 * b1) >>> 5) & ((longint'(1) << 27) - 1);
  endfunction

  // clock
  logic clock = 1'b0;

  always #1 clock = ~clock;

  // coders
  logic [16:0] value_17;
  logic [26:0] digits_17;
  logic [15:0] value_16;
  logic [23:0] digits_16;

  booth_encode #(.WIDTH(17)) u_coder_17 (
    .value  (value_17),
    .digits (digits_17)
  );

  booth_encode #(.WIDTH(16)) u_coder_16 (
    .value  (value_16),
    .digits (digits_16)
  );

  task automatic check_coder(int phase, int width, longint value, logic [26:0] digits);
    int count = (width + 1) / 2;
    longint total = 0;
    bit good = 1'b1;

    for (int i = 0; i < count; i++) begin
      logic [2:0] digit = digits[3*i +: 3];
      if (digit !== reference_digit(value, i) || decode_digit(digit) != digit_value(value, i)) begin
        good = 1'b0;
        mismatch(phase, $sformatf("value %0d digit %0d is %b, expected %b", value, i, digit,
                                  reference_digit(value, i)));
      end
      total += decode_digit(digit) << (2 * i);
    end

    if (good && total != value) begin
      mismatch(phase, $sformatf("value %0d recomposes to %0d", value, total));
    end
    counts[phase]++;
  endtask

  // power stage
  typedef struct {
    int     phase;
    longint x_re;
    longint x_im;
    longint expected;
  } power_vector_t;

  logic signed [27:0] x_re = '0;
  logic signed [27:0] x_im = '0;
  logic        [26:0] power;
  power_vector_t      power_queue [$];
  longint             largest_power = 0;

  power_stage u_power (
    .clock  (clock),
    .x_re   (x_re),
    .x_im   (x_im),
    .power  (power)
  );

  task automatic check_power(power_vector_t vector);
    if ($bits(power) != 27 || longint'(power) != vector.expected) begin
      mismatch(vector.phase,
               $sformatf("x_re %0d x_im %0d (rounded %0d, %0d) power %0d, expected %0d",
                         vector.x_re, vector.x_im, round12(vector.x_re), round12(vector.x_im),
                         power, vector.expected));
    end
    counts[vector.phase]++;
  endtask

  task automatic drive_power(int phase, longint re, longint im);
    power_vector_t vector;

    if (re < INPUT_MIN || re > INPUT_MAX || im < INPUT_MIN || im > INPUT_MAX) begin
      mismatch(phase, $sformatf("testbench input %0d, %0d outside 28 bits", re, im));
    end
    vector = '{phase, re, im, reference_power(re, im)};
    if (vector.expected >= (longint'(1) << 27)) begin
      mismatch(phase, $sformatf("reference power %0d wider than 27 bits", vector.expected));
    end
    if (vector.expected > largest_power) largest_power = vector.expected;

    @(negedge clock);
    if (power_queue.size() == POWER_LATENCY) check_power(power_queue.pop_front());
    x_re = 28'(re);
    x_im = 28'(im);
    power_queue.push_back(vector);
  endtask

  task automatic finish_power();
    repeat (POWER_LATENCY) begin
      @(negedge clock);
      check_power(power_queue.pop_front());
    end
  endtask

  // product sum
  typedef struct {
    int     phase;
    longint a0;
    longint b0;
    longint a1;
    longint b1;
    longint expected;
  } product_vector_t;

  logic signed [16:0] a0 = '0;
  logic signed [16:0] a1 = '0;
  logic        [26:0] b0 = '0;
  logic        [26:0] b1 = '0;
  logic signed [26:0] product;
  product_vector_t    product_queue [$];

  product_sum #(
    .DATA_WIDTH   (17),
    .DIGITS       (9),
    .SHIFT        (5),
    .RESULT_WIDTH (27),
    .ROUND        (1'b0)
  ) u_product (
    .clock  (clock),
    .a0     (a0),
    .b0     (b0),
    .a1     (a1),
    .b1     (b1),
    .result (product)
  );

  task automatic check_product(product_vector_t vector);
    if ($bits(product) != 27 || longint'(unsigned'(product)) != vector.expected) begin
      mismatch(vector.phase,
               $sformatf("%0d * %0d + %0d * %0d gives %0d, expected %0d (bits 31 to 5)",
                         vector.a0, vector.b0, vector.a1, vector.b1, unsigned'(product),
                         vector.expected));
    end
    counts[vector.phase]++;
  endtask

  task automatic drive_product(int phase, longint a_first, longint b_first, longint a_second,
                               longint b_second);
    product_vector_t vector = '{phase, a_first, b_first, a_second, b_second,
                                reference_product(a_first, b_first, a_second, b_second)};

    @(negedge clock);
    if (product_queue.size() == PRODUCT_LATENCY) check_product(product_queue.pop_front());
    a0 = 17'(a_first);
    b0 = reference_digits(b_first);
    a1 = 17'(a_second);
    b1 = reference_digits(b_second);
    product_queue.push_back(vector);
  endtask

  task automatic finish_product();
    repeat (PRODUCT_LATENCY) begin
      @(negedge clock);
      check_product(product_queue.pop_front());
    end
  endtask

  // a run that stops before the summary must not pass silently
  final begin
    if (!done) $display("FAIL booth_tb: the run ended before its summary");
  end

  initial begin
    int seed = 1;
    bit counts_good = 1'b1;
    string missing = "";
    string summary;

    void'($value$plusargs("seed=%d", seed));
    state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    if (state == 0) state = 1;

    // coder, exhaustive
    for (int value = -(1 << 16); value < (1 << 16); value++) begin
      value_17 = 17'(value);
      #1;
      check_coder(CODER_17, 17, value, digits_17);
    end

    for (int value = -(1 << 15); value < (1 << 15); value++) begin
      value_16 = 16'(value);
      #1;
      check_coder(CODER_16, 16, value, 27'(digits_16));
    end

    // power stage, one input swept
    for (int side = 0; side < 2; side++) begin
      for (int held = 0; held < HELD; held++) begin
        for (int rounded = -ROUNDED_MAX; rounded <= ROUNDED_MAX; rounded++) begin
          longint low;
          longint high;

          // Both edges of each rounding step are driven, clipped to the 28-bit input range.
          low = longint'(rounded) * 4096 - 2048;
          high = longint'(rounded) * 4096 + 2047;
          if (low < INPUT_MIN) low = INPUT_MIN;
          if (high > INPUT_MAX) high = INPUT_MAX;
          if (round12(low) != rounded || round12(high) != rounded) begin
            mismatch(POWER_SWEEP, $sformatf("testbench edges %0d, %0d do not round to %0d", low,
                                            high, rounded));
          end

          if (side == 0) begin
            drive_power(POWER_SWEEP, low, HELD_INPUT[held]);
            drive_power(POWER_SWEEP, high, HELD_INPUT[held]);
          end else begin
            drive_power(POWER_SWEEP, HELD_INPUT[held], low);
            drive_power(POWER_SWEEP, HELD_INPUT[held], high);
          end
        end
      end
    end

    // power stage, random pairs
    for (int n = 0; n < RANDOM_POWER_VECTORS; n++) begin
      drive_power(POWER_RANDOM, random_signed(28), random_signed(28));
    end
    finish_power();

    // product sum, corners
    foreach (CORNER_VALUE[i]) begin
      foreach (CORNER_VALUE[j]) begin
        foreach (CORNER_VALUE[k]) begin
          foreach (CORNER_VALUE[l]) begin
            drive_product(PRODUCT_CORNERS, CORNER_VALUE[i], CORNER_VALUE[j], CORNER_VALUE[k],
                          CORNER_VALUE[l]);
          end
        end
      end
    end

    // product sum, random
    for (int n = 0; n < RANDOM_PRODUCT_VECTORS; n++) begin
      drive_product(PRODUCT_RANDOM, random_signed(17), random_signed(17), random_signed(17),
                    random_signed(17));
    end
    finish_product();

    // summary
    for (int phase = 0; phase < PHASES; phase++) begin
      if (counts[phase] != PLANNED[phase] || counts[phase] == 0) begin
        if (!counts_good) missing = {missing, ", "};
        counts_good = 1'b0;
        missing = $sformatf("%s%s %0d of %0d planned", missing, PHASE_NAME[phase], counts[phase],
                            PLANNED[phase]);
      end
    end

    summary = $sformatf("booth_tb seed %0d:", seed);
    for (int phase = 0; phase < PHASES; phase++) begin
      summary = $sformatf("%s %s %0d (%0d bad),", summary, PHASE_NAME[phase], counts[phase],
                          phase_mismatches[phase]);
    end
    $display("%s largest power %0d, %0d mismatches", summary, largest_power, mismatches);
    done = 1'b1;

    // The simulator carries on past $finish to the end of the block, so the failure is an else.
    if (mismatches == 0 && counts_good) begin
      $display("PASS booth_tb");
      $finish;
    end else begin
      if (!counts_good) $display("FAIL booth_tb: counts off plan: %s", missing);
      if (mismatches != 0) begin
        $display("FAIL booth_tb: %0d mismatches, first: %s", mismatches, first_mismatch);
      end
      $fatal(1, "booth_tb failed");
    end
  end

endmodule
