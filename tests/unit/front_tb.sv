// Unit testbench of the front units: ingest, combiner, excision and coherent buffer
module front_tb;

  localparam int TONES = 139;
  localparam int BEAMS = 16;
  localparam int SYMBOLS = 12;
  localparam int TIMEOUT_CYCLES = 2_000_000;
  // stat_hold of occasion n is bit n: set on the first occasion (which must still write the
  // statistic), on a pass abandoned in its last beam, on edge case 2 and on occasions 6, 10, 12
  localparam logic [12:0] STAT_HOLD = 13'b1_0100_0101_1010;

  // burst: no random gap before the beat; idle: this many empty cycles before it
  typedef struct packed {
    logic [31:0] data;
    logic [15:0] user;
    logic        last;
    logic        burst;
    logic [3:0]  idle;
  } beat_t;

  // expected results of one occasion that reaches its last beam
  class occasion_expect;
    int              number;
    bit              complete;
    int              pass_tones;
    logic [2:0]      stat_shift;
    logic [2:0]      m;
    logic [2:0]      b;
    logic [27:0]     m_init;
    logic [19:0]     coherent_i [BEAMS][TONES];
    logic [19:0]     coherent_q [BEAMS][TONES];
    logic [31:0]     statistic [TONES];
    logic [27:0]     mask [5];
    logic [7:0]      kept;
    logic [27:0]     final_m;
    int              hold;
    bit              stat_hold;
    bit              holds;
  endclass

  logic clock = 1'b0;
  logic reset;

  always #1 clock = ~clock;

  // ingest pins
  logic        ing_tvalid;
  logic [31:0] ing_tdata;
  logic [15:0] ing_tuser;
  logic        ing_tlast;
  logic        ing_tready;

  // ingest to combiner
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_data;
  logic        beat_start;
  logic        beat_abort;
  logic [15:0] beat_i;
  logic [15:0] beat_q;
  logic [7:0]  beat_tone;
  logic [3:0]  beat_beam;
  logic [3:0]  beat_symbol;
  logic [7:0]  beat_occasion;
  logic        sequence_error;

  // half handshake
  logic        fill_available;
  logic        fill_half;
  logic        fill_start;
  logic        fill_abort;
  logic        fill_complete;
  logic [7:0]  fill_occasion;
  logic [2:0]  fill_stat_shift;
  logic        fill_stat_hold;
  logic [2:0]  fill_m;
  logic [2:0]  fill_b;
  logic [27:0] fill_m_init;

  // buffer fill side
  logic [2:0]        buffer_fill_ce;
  logic [2:0]        buffer_fill_we;
  logic [2:0][7:0]   buffer_fill_addr;
  logic [2:0][127:0] buffer_fill_wdata;
  logic [2:0][127:0] buffer_fill_rdata;

  // pass
  logic        pass_valid;
  logic [7:0]  pass_tone;
  logic [31:0] pass_statistic;
  logic        pass_abort;

  // excision
  logic        excision_done;
  logic        excision_slot;
  logic [7:0]  excision_kept;
  logic [27:0] excision_threshold;
  logic        mask_read_enable;
  logic [5:0]  mask_read_address;
  logic [27:0] mask_read_data;
  logic        reg_mask_request;
  logic [5:0]  reg_mask_address;
  logic        reg_mask_done;
  logic [27:0] reg_mask_data;

  // buffer read side
  logic              buffer_read_ce;
  logic              buffer_read_half;
  logic [7:0]        buffer_read_addr;
  logic [2:0][127:0] buffer_read_rdata;

  logic scan_en;

  assign scan_en = 1'b0;

  ingest u_ingest (
    .clock          (clock),
    .reset          (reset),
    .ing_tvalid     (ing_tvalid),
    .ing_tdata      (ing_tdata),
    .ing_tuser      (ing_tuser),
    .ing_tlast      (ing_tlast),
    .ing_tready     (ing_tready),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_start     (beat_start),
    .beat_abort     (beat_abort),
    .beat_i         (beat_i),
    .beat_q         (beat_q),
    .beat_tone      (beat_tone),
    .beat_beam      (beat_beam),
    .beat_symbol    (beat_symbol),
    .beat_occasion  (beat_occasion),
    .sequence_error (sequence_error)
  );

  combiner u_combiner (
    .clock          (clock),
    .reset          (reset),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_start     (beat_start),
    .beat_abort     (beat_abort),
    .beat_i         (beat_i),
    .beat_q         (beat_q),
    .beat_tone      (beat_tone),
    .beat_beam      (beat_beam),
    .beat_symbol    (beat_symbol),
    .beat_occasion  (beat_occasion),
    .fill_available (fill_available),
    .fill_half      (fill_half),
    .fill_start     (fill_start),
    .fill_abort     (fill_abort),
    .fill_complete  (fill_complete),
    .fill_occasion  (fill_occasion),
    .stat_shift     (fill_stat_shift),
    .stat_hold      (fill_stat_hold),
    .buffer_ce      (buffer_fill_ce),
    .buffer_we      (buffer_fill_we),
    .buffer_addr    (buffer_fill_addr),
    .buffer_wdata   (buffer_fill_wdata),
    .buffer_rdata   (buffer_fill_rdata),
    .pass_valid     (pass_valid),
    .pass_tone      (pass_tone),
    .pass_statistic (pass_statistic),
    .pass_abort     (pass_abort)
  );

  excision u_excision (
    .clock             (clock),
    .reset             (reset),
    .pass_valid        (pass_valid),
    .pass_tone         (pass_tone),
    .pass_statistic    (pass_statistic),
    .pass_abort        (pass_abort),
    .slot              (fill_half),
    .cfg_m             (fill_m),
    .cfg_b             (fill_b),
    .cfg_m_init        (fill_m_init),
    .done              (excision_done),
    .done_slot         (excision_slot),
    .kept_count        (excision_kept),
    .final_threshold   (excision_threshold),
    .mask_read_enable  (mask_read_enable),
    .mask_read_address (mask_read_address),
    .mask_read_data    (mask_read_data),
    .reg_mask_request  (reg_mask_request),
    .reg_mask_address  (reg_mask_address),
    .reg_mask_done     (reg_mask_done),
    .reg_mask_data     (reg_mask_data)
  );

  coherent_buffer u_buffer (
    .clock       (clock),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_half   (fill_half),
    .fill_ce     (buffer_fill_ce),
    .fill_we     (buffer_fill_we),
    .fill_addr   (buffer_fill_addr),
    .fill_wdata  (buffer_fill_wdata),
    .fill_rdata  (buffer_fill_rdata),
    .read_half   (buffer_read_half),
    .read_ce     (buffer_read_ce),
    .read_addr   (buffer_read_addr),
    .read_rdata  (buffer_read_rdata)
  );

  // bookkeeping
  int  errors = 0;
  int  cycle = 0;
  bit  broken = 1'b0;
  int  seed = 1;
  beat_t stream [$];
  occasion_expect pass_expect [$];
  occasion_expect done_expect [$];
  occasion_expect config_table [256];
  int  expected_sequence_errors = 0;
  int  sequence_errors = 0;
  int  good_occasions = 0;
  int  processed_occasions = 0;

  // long-term statistic of the model
  logic [31:0] model_statistic [TONES];
  bit          model_first = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------- stimulus and model

  function automatic logic [15:0] random_bin(input int scale);
    int value;
    value = $signed(16'($urandom()));
    return 16'(value >>> scale);
  endfunction

  // Builds an occasion's beats. kind: 0 good, 1 early TLAST at tone 100 of the last beam,
  // 2 beam 6 of symbol 3 skipped, 3 TLAST missing on symbol 5 beam 2, 4 cut after symbol 3 beam 4
  // (the next start breaks it). edge 1 sets M_init = S of tone 0 with m = 0, so that S equals
  // M << m, and edge 2 sets M_init = S >> m with a nonzero remainder.
  task automatic add_occasion(input int number, input int kind, input int hold_cycles, input int edge_case = 0);
    occasion_expect e;
    int scale [TONES];
    logic [63:0] power [TONES];
    logic [15:0] bin_i;
    logic [15:0] bin_q;
    logic [31:0] i_square;
    logic [31:0] q_square;
    logic [63:0] threshold;
    logic [63:0] s_value;
    int kept;
    bit stop;
    beat_t beat;

    e = new;
    e.number = number;
    e.complete = kind == 0;
    e.pass_tones = (kind == 0) ? TONES : ((kind == 1) ? 100 : 0);
    e.stat_shift = 3'($urandom_range(7));
    e.m = 3'($urandom_range(7));
    e.b = 3'($urandom_range(7));
    e.m_init = 28'($urandom_range(1 << 22) >> $urandom_range(12));
    e.hold = hold_cycles;
    e.stat_hold = STAT_HOLD[number];
    config_table[number] = e;

    for (int t = 0; t < TONES; t++) begin
      scale[t] = $urandom_range(9);
      power[t] = 0;
      for (int beam = 0; beam < BEAMS; beam++) begin
        e.coherent_i[beam][t] = 0;
        e.coherent_q[beam][t] = 0;
      end
    end
    scale[5] = -1;

    stop = 1'b0;
    for (int symbol = 0; symbol < SYMBOLS && !stop; symbol++) begin
      for (int beam = 0; beam < BEAMS && !stop; beam++) begin
        if (kind == 2 && symbol == 3 && beam == 6) begin
          continue;
        end
        if (kind == 4 && symbol == 3 && beam == 5) begin
          stop = 1'b1;
          break;
        end
        for (int t = 0; t < TONES; t++) begin
          if (scale[t] < 0) begin
            bin_i = 16'h8000;
            bin_q = 16'h8000;
          end else begin
            bin_i = random_bin(scale[t]);
            bin_q = random_bin(scale[t]);
          end
          beat.data = {bin_q, bin_i};
          beat.user = {8'(number), 4'(symbol), 4'(beam)};
          beat.last = t == TONES - 1;
          beat.burst = 1'b0;
          beat.idle = 4'd0;
          // Even occasions end beam 14 of symbol 11 without gaps and start beam 15 two cycles
          // later, which makes the two reads of the first group meet the writes of groups 33 and 34.
          if (number % 2 == 0 && symbol == SYMBOLS - 1 && ((beam == BEAMS - 2 && t >= 126) || (beam == BEAMS - 1 && t == 0))) begin
            beat.burst = 1'b1;
            beat.idle = (beam == BEAMS - 1) ? 4'd2 : 4'd0;
          end
          if (kind == 3 && symbol == 5 && beam == 2 && t == TONES - 1) begin
            beat.last = 1'b0;
          end
          if (kind == 1 && symbol == SYMBOLS - 1 && beam == BEAMS - 1 && t == 100) begin
            beat.last = 1'b1;
            stream.push_back(beat);
            stop = 1'b1;
            break;
          end
          stream.push_back(beat);
          e.coherent_i[beam][t] = e.coherent_i[beam][t] + {{4{bin_i[15]}}, bin_i};
          e.coherent_q[beam][t] = e.coherent_q[beam][t] + {{4{bin_q[15]}}, bin_q};
          i_square = 32'($signed(bin_i) * $signed(bin_i));
          q_square = 32'($signed(bin_q) * $signed(bin_q));
          power[t] = power[t] + 64'((i_square + q_square) >> 8);
        end
      end
    end

    if (kind == 2 || kind == 3 || kind == 4) begin
      expected_sequence_errors++;
      return;
    end
    if (kind == 1) begin
      expected_sequence_errors++;
    end

    // statistic and excision; a held pass, never the first, hands on the statistic unchanged
    e.holds = e.stat_hold && !model_first;
    for (int t = 0; t < TONES; t++) begin
      if (model_first) begin
        e.statistic[t] = power[t][31:0];
      end else if (e.holds) begin
        e.statistic[t] = model_statistic[t];
      end else begin
        e.statistic[t] = model_statistic[t] - (model_statistic[t] >> e.stat_shift) + (power[t][31:0] >> e.stat_shift);
      end
    end
    pass_expect.push_back(e);
    if (kind != 0) begin
      return;
    end

    for (int t = 0; t < TONES; t++) begin
      model_statistic[t] = e.statistic[t];
    end
    model_first = 1'b0;

    if (edge_case == 1) begin
      e.m = 3'd0;
      e.m_init = {4'd0, e.statistic[0][31:8]};
    end else if (edge_case == 2) begin
      e.m = 3'd7;
      while (e.m > 3'd1 && e.statistic[0][8 +: 7] % (7'd1 << e.m) == 7'd0) begin
        e.m = e.m - 3'd1;
      end
      e.m_init = 28'(e.statistic[0][31:8] >> e.m);
    end

    threshold = {36'd0, e.m_init};
    kept = 0;
    for (int i = 0; i < 5; i++) begin
      e.mask[i] = 28'd0;
    end
    for (int t = 0; t < TONES; t++) begin
      s_value = {40'd0, e.statistic[t][31:8]};
      if (s_value > (threshold << e.m)) begin
        e.mask[t / 28][t % 28] = 1'b1;
      end else begin
        threshold = threshold - (threshold >> e.b) + (s_value >> e.b);
        kept++;
      end
    end
    e.kept = 8'(kept);
    e.final_m = threshold[27:0];
    if (broken && good_occasions == 0) begin
      e.kept = e.kept + 8'd1;
    end
    done_expect.push_back(e);
    good_occasions++;
  endtask

  // beats outside any occasion, the last one with TLAST so that a start may follow
  task automatic add_stray(input int count, input int symbol);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.data = $urandom();
      beat.user = {8'($urandom()), 4'(symbol), 4'($urandom())};
      beat.last = (k == count - 1) ? 1'b1 : 1'($urandom_range(1));
      beat.burst = 1'b0;
      beat.idle = 4'd0;
      stream.push_back(beat);
    end
  endtask

  // ---------------------------------------------------------------- stream driver

  int valid_percent = 100;
  int idle_spent = 0;

  always @(posedge clock) begin
    if (reset) begin
      ing_tvalid <= 1'b0;
    end else begin
      if (ing_tvalid && ing_tready) begin
        void'(stream.pop_front());
      end
      if (!ing_tvalid || ing_tready) begin
        if (stream.size() != 0 && idle_spent < int'(stream[0].idle)) begin
          idle_spent++;
          ing_tvalid <= 1'b0;
        end else if (stream.size() != 0 && (stream[0].burst || $urandom_range(99) < valid_percent)) begin
          idle_spent = 0;
          ing_tvalid <= 1'b1;
          ing_tdata <= stream[0].data;
          ing_tuser <= stream[0].user;
          ing_tlast <= stream[0].last;
        end else begin
          ing_tvalid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- sequencer stand-in

  typedef enum logic [1:0] {EMPTY, FILLING, COMPLETE, PROCESSING} half_state_t;
  half_state_t half_state [2];
  logic [2:0]  snapshot_shift [2];
  logic        snapshot_hold [2];
  logic [2:0]  snapshot_m [2];
  logic [2:0]  snapshot_b [2];
  logic [27:0] snapshot_m_init [2];
  int          half_occasion [2];
  int          processing_slot [$];
  occasion_expect processing_expect [$];
  bit          release_half [2];

  assign fill_available = half_state[fill_half] == EMPTY;
  assign fill_stat_shift = snapshot_shift[fill_half];
  assign fill_stat_hold = snapshot_hold[fill_half];
  assign fill_m = snapshot_m[fill_half];
  assign fill_b = snapshot_b[fill_half];
  assign fill_m_init = snapshot_m_init[fill_half];

  always @(posedge clock) begin
    if (reset) begin
      fill_half <= 1'b0;
      half_state[0] <= EMPTY;
      half_state[1] <= EMPTY;
    end else begin
      if (fill_start) begin
        if (half_state[fill_half] != EMPTY) begin
          fail("fill_start on a half that is not empty");
        end
        half_state[fill_half] <= FILLING;
        half_occasion[fill_half] <= int'(fill_occasion);
        snapshot_shift[fill_half] <= config_table[fill_occasion].stat_shift;
        snapshot_hold[fill_half] <= config_table[fill_occasion].stat_hold;
        snapshot_m[fill_half] <= config_table[fill_occasion].m;
        snapshot_b[fill_half] <= config_table[fill_occasion].b;
        snapshot_m_init[fill_half] <= config_table[fill_occasion].m_init;
      end
      if (fill_abort) begin
        half_state[fill_half] <= EMPTY;
      end
      if (fill_complete) begin
        half_state[fill_half] <= COMPLETE;
        fill_half <= ~fill_half;
      end
      if (excision_done) begin
        if (half_state[excision_slot] != COMPLETE) begin
          fail("excision done for a half that is not complete");
        end
        half_state[excision_slot] <= PROCESSING;
      end
      for (int h = 0; h < 2; h++) begin
        if (release_half[h]) begin
          half_state[h] <= EMPTY;
        end
      end
    end
  end

  // ---------------------------------------------------------------- pass and excision checks

  occasion_expect pass_current;
  int pass_count = 0;
  int held_passes = 0;

  always @(posedge clock) begin
    if (!reset) begin
      if (pass_valid) begin
        if (pass_tone == 8'd0) begin
          if (pass_expect.size() == 0) begin
            fail("pass without an expected occasion");
          end else begin
            pass_current = pass_expect.pop_front();
            pass_count = 0;
            if (pass_current.holds) begin
              held_passes++;
            end
          end
        end
        if (pass_current != null) begin
          if (int'(pass_tone) != pass_count) begin
            fail($sformatf("pass tone %0d, expected %0d", pass_tone, pass_count));
          end else if (pass_statistic != pass_current.statistic[pass_count]) begin
            fail($sformatf("occasion %0d tone %0d statistic %0d, expected %0d", pass_current.number, pass_tone, pass_statistic, pass_current.statistic[pass_count]));
          end
          pass_count++;
        end
      end
      if (pass_abort) begin
        if (pass_current == null || pass_current.complete || pass_count != pass_current.pass_tones) begin
          fail("unexpected pass_abort");
        end
        pass_current = null;
      end
      // A held pass writes neither long-term region (words 64 and up); its power sums were
      // written before the pass, and the next occasion's come after its first beats.
      if (pass_current != null && pass_current.holds && u_combiner.u_stats_memory.ce &&
          u_combiner.u_stats_memory.we && u_combiner.u_stats_memory.addr >= 8'd64) begin
        fail($sformatf("held occasion %0d wrote statistics word %0d", pass_current.number,
                       u_combiner.u_stats_memory.addr));
      end
    end
  end

  occasion_expect done_current;
  bit slot_valid [2];
  bit slot_stable [2];
  occasion_expect slot_expect [2];

  always @(posedge clock) begin
    if (reset) begin
      slot_valid[0] = 1'b0;
      slot_valid[1] = 1'b0;
      slot_stable[0] = 1'b0;
      slot_stable[1] = 1'b0;
    end
    if (!reset && pass_valid && pass_tone == 8'd0) begin
      slot_stable[fill_half] = 1'b0;
    end
    if (!reset && excision_done) begin
      if (done_expect.size() == 0) begin
        fail("excision done without an expected occasion");
      end else begin
        done_current = done_expect.pop_front();
        if (half_occasion[excision_slot] != done_current.number) begin
          fail($sformatf("done slot %0d holds occasion %0d, expected %0d", excision_slot, half_occasion[excision_slot], done_current.number));
        end
        if (excision_kept != done_current.kept) begin
          fail($sformatf("occasion %0d kept count %0d, expected %0d", done_current.number, excision_kept, done_current.kept));
        end
        if (excision_threshold != done_current.final_m) begin
          fail($sformatf("occasion %0d final threshold %0d, expected %0d", done_current.number, excision_threshold, done_current.final_m));
        end
        slot_valid[excision_slot] = 1'b1;
        slot_stable[excision_slot] = 1'b1;
        slot_expect[excision_slot] = done_current;
        processing_slot.push_back(int'(excision_slot));
        processing_expect.push_back(done_current);
        $display("occasion %0d done in slot %0d: kept %0d, final threshold %0d", done_current.number, excision_slot, excision_kept, excision_threshold);
      end
    end
  end

  always @(posedge clock) begin
    if (!reset && sequence_error) begin
      sequence_errors++;
    end
  end

  // one pending mask word: a new word must never meet a pending one
  always @(posedge clock) begin
    if (!reset && u_excision.tone_valid && u_excision.tone_word_end && u_excision.word_pending) begin
      fail("mask word produced while the previous one is pending");
    end
  end

  // ---------------------------------------------------------------- buffer reader stand-in

  // The stand-ins below drive and sample on the falling edge, which keeps them clear of the edge
  // at which the gated macro clocks rise.

  logic [27:0] expected_word;

  task automatic check_buffer(input int h, input occasion_expect e);
    logic [2:0][127:0] word;
    int tone;
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int g = 0; g < 16; g++) begin
        buffer_read_ce = 1'b1;
        buffer_read_half = 1'(h);
        buffer_read_addr = 8'(16 * beam + g);
        @(negedge clock);
        buffer_read_ce = 1'b0;
        word = buffer_read_rdata;
        @(negedge clock);
        for (int j = 0; j < 3; j++) begin
          if (word[j][127:120] != 8'd0) begin
            fail("buffer bits 127:120 not zero");
          end
          for (int k = 0; k < 3; k++) begin
            tone = 9 * g + 3 * j + k;
            if (tone < TONES) begin
              if (word[j][40*k +: 20] != e.coherent_i[beam][tone] || word[j][40*k+20 +: 20] != e.coherent_q[beam][tone]) begin
                fail($sformatf("occasion %0d buffer beam %0d tone %0d: %h, expected %h %h", e.number, beam, tone, word[j][40*k +: 40], e.coherent_q[beam][tone], e.coherent_i[beam][tone]));
              end
            end else if (word[j][40*k +: 40] != 40'd0) begin
              fail("unused buffer entry not zero");
            end
          end
        end
      end
    end
  endtask

  // reads words 0 to 5 of the slot at most every other cycle, for the given number of cycles
  task automatic check_masks(input int h, input occasion_expect e, input int cycles);
    int word;
    int spent;
    word = 0;
    spent = 0;
    while (spent < cycles) begin
      mask_read_enable = 1'b1;
      mask_read_address = 6'(8 * h + word);
      @(negedge clock);
      mask_read_enable = 1'b0;
      expected_word = (word == 5) ? {20'd0, e.kept} : e.mask[word];
      if (mask_read_data != expected_word) begin
        fail($sformatf("occasion %0d mask word %0d: %h, expected %h", e.number, word, mask_read_data, expected_word));
      end
      word = (word + 1) % 6;
      spent += 2;
      @(negedge clock);
      if ($urandom_range(3) == 0) begin
        @(negedge clock);
        spent++;
      end
    end
  endtask

  initial begin
    buffer_read_ce = 1'b0;
    buffer_read_half = 1'b0;
    buffer_read_addr = 8'd0;
    mask_read_enable = 1'b0;
    mask_read_address = 6'd0;
    release_half[0] = 1'b0;
    release_half[1] = 1'b0;
    forever begin
      @(negedge clock);
      if (processing_slot.size() != 0) begin
        int h;
        occasion_expect e;
        h = processing_slot.pop_front();
        e = processing_expect.pop_front();
        check_masks(h, e, 12 + e.hold);
        check_buffer(h, e);
        release_half[h] = 1'b1;
        @(negedge clock);
        release_half[h] = 1'b0;
        processed_occasions++;
      end
    end
  end

  // ---------------------------------------------------------------- register window

  int window_reads = 0;
  int window_checked = 0;

  initial begin
    int address;
    int slot;
    int word;
    logic [27:0] expected;
    bit valid_before;
    bit stable_before;
    occasion_expect expect_before;
    reg_mask_request = 1'b0;
    reg_mask_address = 6'd0;
    @(negedge reset);
    forever begin
      repeat ($urandom_range(40, 200)) @(negedge clock);
      address = $urandom_range(15);
      slot = address / 8;
      word = address % 8;
      valid_before = slot_valid[slot];
      stable_before = slot_stable[slot];
      expect_before = slot_expect[slot];
      reg_mask_request = 1'b1;
      reg_mask_address = 6'(address);
      @(negedge clock);
      while (!reg_mask_done) begin
        @(negedge clock);
      end
      window_reads++;
      if (word >= 6 || (!valid_before && !slot_valid[slot])) begin
        expected = 28'd0;
        window_checked++;
        if (reg_mask_data != expected) begin
          fail($sformatf("register window address %0d: %h, expected 0", address, reg_mask_data));
        end
      end else if (valid_before && stable_before && slot_stable[slot] && expect_before == slot_expect[slot]) begin
        expected = (word == 5) ? {20'd0, expect_before.kept} : expect_before.mask[word];
        window_checked++;
        if (reg_mask_data != expected) begin
          fail($sformatf("register window address %0d: %h, expected %h", address, reg_mask_data, expected));
        end
      end
      reg_mask_request = 1'b0;
      @(negedge clock);
    end
  end

  // ---------------------------------------------------------------- memory reads reach written words only

  bit stats_written [256];
  bit mask_written [64];
  bit [255:0] bank_written [6];

  always @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k < 256; k++) begin
        stats_written[k] <= 1'b0;
      end
      for (int k = 0; k < 64; k++) begin
        mask_written[k] <= 1'b0;
      end
      for (int k = 0; k < 6; k++) begin
        bank_written[k] <= '0;
      end
    end else begin
      if (u_combiner.u_stats_memory.ce) begin
        if (u_combiner.u_stats_memory.we) begin
          stats_written[u_combiner.u_stats_memory.addr] <= 1'b1;
        end else if (!stats_written[u_combiner.u_stats_memory.addr]) begin
          fail($sformatf("statistics word %0d read before it was written", u_combiner.u_stats_memory.addr));
        end
      end
      if (u_excision.u_mask_memory.ce) begin
        if (u_excision.u_mask_memory.we) begin
          mask_written[u_excision.u_mask_memory.addr] <= 1'b1;
        end else if (!mask_written[u_excision.u_mask_memory.addr]) begin
          fail($sformatf("mask word %0d read before it was written", u_excision.u_mask_memory.addr));
        end
      end
      for (int h = 0; h < 2; h++) begin
        for (int j = 0; j < 3; j++) begin
          if (u_buffer.bank_ce[h][j]) begin
            if (u_buffer.bank_we[h][j]) begin
              bank_written[3 * h + j][u_buffer.bank_addr[h][j]] <= 1'b1;
            end else if (!bank_written[3 * h + j][u_buffer.bank_addr[h][j]]) begin
              fail($sformatf("buffer bank %0d word %0d read before it was written", 3 * h + j, u_buffer.bank_addr[h][j]));
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- TREADY within an occasion

  int start_age = 0;
  int ready_low_in_occasion = 0;

  always @(posedge clock) begin
    start_age <= fill_start ? 0 : start_age + 1;
    if (!reset && u_combiner.filling && !fill_start && start_age > 6 && !ing_tready) begin
      ready_low_in_occasion <= ready_low_in_occasion + 1;
    end
  end

  // ---------------------------------------------------------------- no unknown control after reset

  int settled = 0;

  always @(posedge clock) begin
    settled <= reset ? 0 : settled + 1;
    if (settled > 2) begin
      if ($isunknown({ing_tready, beat_valid, sequence_error, fill_start, fill_abort, fill_complete, buffer_fill_ce, buffer_fill_we, pass_valid, pass_abort, excision_done, reg_mask_done})) begin
        fail("unknown control output");
      end
      if ($isunknown({u_combiner.stats_ce, u_excision.memory_ce, u_buffer.bank_ce, u_buffer.half_enable})) begin
        fail("unknown memory enable");
      end
    end
  end

  // ---------------------------------------------------------------- coverage of the rare cases

  int start_waits = 0;
  int buffer_writes_deferred = 0;
  int stats_writes_held = 0;
  int mask_writes_held = 0;
  int window_zero_answers = 0;
  int equal_with_remainder = 0;
  int stats_write_at_group_end = 0;
  int equal_exactly = 0;

  always @(posedge clock) begin
    if (!reset) begin
      if (beat_valid && beat_data && beat_start && !u_combiner.filling && !fill_available) begin
        start_waits++;
      end
      if (u_combiner.write_deferred != 3'b000) begin
        buffer_writes_deferred++;
      end
      if (u_combiner.write_pending && (u_combiner.ps_read || u_combiner.lt_read_pending)) begin
        stats_writes_held++;
      end
      if (u_combiner.write_pending && !u_combiner.ps_read && !u_combiner.lt_read_pending && (u_combiner.ps_group_end || u_combiner.lt_group_end)) begin
        stats_write_at_group_end++;
      end
      if ((u_excision.word_pending || u_excision.count_pending) && mask_read_enable) begin
        mask_writes_held++;
      end
      if (u_excision.window_want && u_excision.window_zero) begin
        window_zero_answers++;
      end
      if (u_excision.tone_valid && {4'd0, u_excision.statistic_over_m} == u_excision.threshold) begin
        if (u_excision.statistic_remainder) begin
          equal_with_remainder++;
        end else begin
          equal_exactly++;
        end
      end
    end
  end

  task automatic require(input string name, input int count);
    $display("coverage %s: %0d", name, count);
    if (count == 0) begin
      fail($sformatf("%s never happened", name));
    end
  endtask

  // ---------------------------------------------------------------- test sequence

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    broken = $test$plusargs("broken");

    add_stray(40, 5);
    add_occasion(1, 0, 45000);
    add_occasion(2, 0, 0, 1);
    add_occasion(3, 1, 0);
    add_occasion(4, 0, 0, 2);
    add_occasion(5, 2, 0);
    add_stray(3, 9);
    add_occasion(6, 0, 60000);
    add_occasion(7, 3, 0);
    add_stray(2, 1);
    add_occasion(8, 4, 0);
    add_occasion(9, 0, 0);
    add_stray(5, 7);
    add_occasion(10, 0, 45000);
    add_occasion(11, 0, 0, 2);
    add_occasion(12, 0, 0);

    reset = 1'b1;
    repeat (8) @(posedge clock);
    reset <= 1'b0;

    while (processed_occasions < good_occasions && cycle < TIMEOUT_CYCLES) begin
      @(posedge clock);
      if (cycle % 50000 == 0) begin
        valid_percent = $urandom_range(70, 100);
      end
    end
    repeat (50) @(posedge clock);

    if (cycle >= TIMEOUT_CYCLES) begin
      fail("time-out");
    end
    if (stream.size() != 0) begin
      fail($sformatf("%0d beats were never taken", stream.size()));
    end
    if (pass_expect.size() != 0) begin
      fail("an expected pass did not run");
    end
    if (done_expect.size() != 0) begin
      fail("an expected excision pass did not finish");
    end
    if (sequence_errors != expected_sequence_errors) begin
      fail($sformatf("%0d sequence errors, expected %0d", sequence_errors, expected_sequence_errors));
    end
    require("start held for a free half", start_waits);
    require("buffer write deferred behind a read", buffer_writes_deferred);
    require("statistics write held behind a read", stats_writes_held);
    require("statistics write issued at the next group end", stats_write_at_group_end);
    require("mask write held behind a reader read", mask_writes_held);
    require("register window answered without a read", window_zero_answers);
    require("S >> m equal to M with a remainder", equal_with_remainder);
    require("S equal to M << m", equal_exactly);
    require("held pass", held_passes);
    if (ready_low_in_occasion != 0) begin
      fail($sformatf("ing_tready low for %0d cycles within an occasion", ready_low_in_occasion));
    end
    $display("%0d cycles, %0d occasions checked, %0d sequence errors, %0d register window reads (%0d compared)", cycle, processed_occasions, sequence_errors, window_reads, window_checked);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1, "front testbench failed");
    end
  end

endmodule
