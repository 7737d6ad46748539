// Combiner. It adds the 12 repetitions of every bin into the fill half of the coherent buffer, and
// the bin powers of all symbols and beams into per-tone power sums in the statistics memory. In the
// last beam it blends each tone's power sum into the long-term statistic, writes the spare region
// and hands the new statistic to the excision unit in tone order. An occasion that holds the
// statistic hands on the current one and writes neither region. Beats arrive in order from the
// ingest, and we never stall an occasion once it has started.
module combiner (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic              beat_data,
  input  logic              beat_start,
  input  logic              beat_abort,
  input  logic [15:0]       beat_i,
  input  logic [15:0]       beat_q,
  input  logic [7:0]        beat_tone,
  input  logic [3:0]        beat_beam,
  input  logic [3:0]        beat_symbol,
  input  logic [7:0]        beat_occasion,

  input  logic              fill_available,
  input  logic              fill_half,
  output logic              fill_start,
  output logic              fill_abort,
  output logic              fill_complete,
  output logic [7:0]        fill_occasion,
  input  logic [2:0]        stat_shift,
  input  logic              stat_hold,

  output logic [2:0]        buffer_ce,
  output logic [2:0]        buffer_we,
  output logic [2:0][7:0]   buffer_addr,
  output logic [2:0][127:0] buffer_wdata,
  input  logic [2:0][127:0] buffer_rdata,

  output logic              pass_valid,
  output logic [7:0]        pass_tone,
  output logic [31:0]       pass_statistic,
  output logic              pass_abort,
  output logic              pass_held
);

  localparam logic [7:0] LAST_TONE = 8'd138;

  // The half change that follows fill_complete or fill_abort must not catch buffer writes still in
  // the pipeline, so both pulses leave when the occasion's last write has been issued.
  localparam int END_DELAY = 6;

  // A new start waits until the sequencer has seen the end pulse and offers its next half.
  localparam logic [3:0] START_HOLD = 4'(END_DELAY + 2);

  // occasion control
  logic        filling;
  logic [3:0]  hold_count;
  logic        is_start;
  logic        start_allowed;
  logic        accept;
  logic        take_start;
  logic        take_data;
  logic        abort_now;
  logic        tone_end;
  logic        last_beam;
  logic        last_beat;
  logic        pass_running;
  logic        first_occasion;
  logic        region;
  logic        pass_first;
  logic        pass_region;
  logic        snapshot_load;
  logic [2:0]  shift_amount;
  logic        hold_requested;
  logic        pass_hold;
  logic [END_DELAY-1:0] complete_delay;
  logic [END_DELAY-1:0] abort_delay;

  // position of the incoming beat in its buffer group
  logic [1:0]  entry_count;
  logic [1:0]  bank_count;
  logic [3:0]  group_count;

  // beat pipeline
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;
  logic        valid_7;
  logic        abort_1;
  logic        abort_2;
  logic        abort_3;
  logic        abort_4;
  logic        abort_5;
  logic        abort_6;
  logic [7:0]  tone_1;
  logic [7:0]  tone_2;
  logic [7:0]  tone_3;
  logic [7:0]  tone_4;
  logic [7:0]  tone_5;
  logic [7:0]  tone_6;
  logic [7:0]  tone_7;
  logic        pass_1;
  logic        pass_2;
  logic        pass_3;
  logic        pass_4;
  logic        pass_5;
  logic        pass_6;
  logic        pass_7;
  logic        fresh_1;
  logic        fresh_2;
  logic        fresh_3;
  logic        repeat_1;
  logic        repeat_2;
  logic        repeat_3;
  logic        repeat_4;
  logic [1:0]  bank_1;
  logic [1:0]  bank_2;
  logic [1:0]  bank_3;
  logic [1:0]  bank_4;
  logic [1:0]  entry_1;
  logic [1:0]  entry_2;
  logic [1:0]  entry_3;
  logic [1:0]  entry_4;
  logic [7:0]  address_1;
  logic [7:0]  address_2;
  logic [7:0]  address_3;
  logic [7:0]  address_4;
  logic [15:0] i_1;
  logic [15:0] q_1;
  logic [15:0] i_2;
  logic [15:0] q_2;
  logic [15:0] i_3;
  logic [15:0] q_3;
  logic [15:0] i_4;
  logic [15:0] q_4;

  // coherent sums
  logic [2:0]            bank_read;
  logic [2:0]            bank_write;
  logic [2:0]            write_deferred;
  logic [2:0][7:0]       deferred_address;
  logic [2:0]            capture_flag;
  logic [2:0][119:0]     bank_capture;
  logic [119:0]          selected_word;
  logic [39:0]           selected_entry;
  logic [19:0]           base_i;
  logic [19:0]           base_q;
  logic [19:0]           sum_i;
  logic [19:0]           sum_q;
  logic [2:0][2:0][39:0] entries;

  // squares
  logic [15:0] i_high_high;
  logic [15:0] i_high_low;
  logic [15:0] i_low_low;
  logic [15:0] q_high_high;
  logic [15:0] q_high_low;
  logic [15:0] q_low_low;
  logic [31:0] i_square;
  logic [31:0] q_square;
  logic [23:0] power_4;

  // power sums and statistic
  logic         ps_read;
  logic         lt_read;
  logic         lt_read_pending;
  logic [7:0]   lt_read_address;
  logic         ps_capture_flag;
  logic         lt_capture_flag;
  logic         ps_capture_now;
  logic         lt_capture_now;
  logic [127:0] ps_capture;
  logic [127:0] lt_capture;
  logic [31:0]  ps_base_4;
  logic [31:0]  lt_select;
  logic [31:0]  power_sum;
  logic [31:0]  power_sum_5;
  logic [31:0]  lt_keep_5;
  logic [31:0]  lt_shift_5;
  logic [31:0]  power_sum_6;
  logic [31:0]  power_shift_6;
  logic [31:0]  lt_difference_6;
  logic [31:0]  statistic_new;
  logic [2:0][31:0] ps_hold;
  logic [2:0][31:0] lt_hold;
  logic         ps_group_end;
  logic         lt_group_end;
  logic         write_pending;
  logic         write_issue;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  // statistics memory port
  logic         stats_clock;
  logic         stats_wdata_clock;
  logic         ps_capture_clock;
  logic         lt_capture_clock;
  logic         write_data_clock;
  logic         stats_ce;
  logic         stats_we;
  logic [7:0]   stats_address;
  logic [127:0] stats_wdata;
  logic [127:0] stats_rdata;

  // handshake
  assign is_start = beat_data & beat_start;
  assign start_allowed = fill_available & ~filling & (hold_count == 4'd0);
  assign beat_ready = ~is_start | start_allowed;
  assign accept = beat_valid & beat_ready;
  assign abort_now = beat_valid & beat_abort & filling;
  assign take_start = accept & is_start;
  assign take_data = accept & beat_data & (filling | is_start);
  assign tone_end = beat_tone == LAST_TONE;
  assign last_beam = (beat_symbol == 4'd11) & (beat_beam == 4'd15);
  assign last_beat = take_data & last_beam & tone_end;

  always_ff @(posedge clock) begin
    if (reset) begin
      filling <= 1'b0;
    end else if (take_start) begin
      filling <= 1'b1;
    end else if (abort_now | last_beat) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_count <= 4'd0;
    end else if (last_beat | abort_now) begin
      hold_count <= START_HOLD;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // half handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      complete_delay <= '0;
      abort_delay <= '0;
      fill_start <= 1'b0;
      snapshot_load <= 1'b0;
    end else begin
      complete_delay <= {complete_delay[END_DELAY-2:0], last_beat};
      abort_delay <= {abort_delay[END_DELAY-2:0], abort_now};
      fill_start <= take_start;
      snapshot_load <= fill_start;
    end
  end

  assign fill_complete = complete_delay[END_DELAY-1];
  assign fill_abort = abort_delay[END_DELAY-1];

  always_ff @(posedge clock) begin
    if (take_start) begin
      fill_occasion <= beat_occasion;
    end
  end

  // the snapshot is valid from the cycle after fill_start
  always_ff @(posedge clock) begin
    if (snapshot_load) begin
      shift_amount <= stat_shift;
      hold_requested <= stat_hold;
    end
  end

  // long-term statistic regions
  always_ff @(posedge clock) begin
    if (reset) begin
      first_occasion <= 1'b1;
      region <= 1'b0;
    end else if (last_beat) begin
      first_occasion <= 1'b0;
      if (~pass_hold) begin
        region <= ~region;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pass_running <= 1'b0;
    end else if (take_data & last_beam & (beat_tone == 8'd0)) begin
      pass_running <= 1'b1;
    end else if (abort_now | last_beat) begin
      pass_running <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (take_data & last_beam & (beat_tone == 8'd0)) begin
      pass_first <= first_occasion;
      pass_region <= region;
    end
  end

  // A held pass hands on L' = L and writes no region. The first completed occasion after a
  // reset never holds, so the statistic is written before any pass reads it.
  always_ff @(posedge clock) begin
    if (reset) begin
      pass_hold <= 1'b0;
    end else if (take_data & last_beam & (beat_tone == 8'd0)) begin
      pass_hold <= hold_requested & ~first_occasion;
    end
  end

  // The pass's hold state stands from tone 0 of its last beam until tone 0 of the next
  // occasion's last beam, so it is still the pass's when the excision unit ends that pass.
  assign pass_held = pass_hold;

  // buffer group position
  always_ff @(posedge clock) begin
    if (reset | abort_now | (take_data & tone_end)) begin
      entry_count <= 2'd0;
      bank_count <= 2'd0;
      group_count <= 4'd0;
    end else if (take_data) begin
      if (entry_count != 2'd2) begin
        entry_count <= entry_count + 2'd1;
      end else begin
        entry_count <= 2'd0;
        if (bank_count != 2'd2) begin
          bank_count <= bank_count + 2'd1;
        end else begin
          bank_count <= 2'd0;
          group_count <= group_count + 4'd1;
        end
      end
    end
  end

  // beat pipeline control
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      abort_1 <= 1'b0;
      abort_2 <= 1'b0;
      abort_3 <= 1'b0;
      abort_4 <= 1'b0;
      abort_5 <= 1'b0;
      abort_6 <= 1'b0;
    end else begin
      valid_1 <= take_data;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      abort_1 <= abort_now & pass_running;
      abort_2 <= abort_1;
      abort_3 <= abort_2;
      abort_4 <= abort_3;
      abort_5 <= abort_4;
      abort_6 <= abort_5;
    end
  end

  // beat pipeline data
  always_ff @(posedge clock) begin
    tone_1 <= beat_tone;
    tone_2 <= tone_1;
    tone_3 <= tone_2;
    tone_4 <= tone_3;
    tone_5 <= tone_4;
    tone_6 <= tone_5;
    tone_7 <= tone_6;
    pass_1 <= last_beam;
    pass_2 <= pass_1;
    pass_3 <= pass_2;
    pass_4 <= pass_3;
    pass_5 <= pass_4;
    pass_6 <= pass_5;
    pass_7 <= pass_6;
    fresh_1 <= (beat_symbol == 4'd0) & (beat_beam == 4'd0);
    fresh_2 <= fresh_1;
    fresh_3 <= fresh_2;
    repeat_1 <= beat_symbol != 4'd0;
    repeat_2 <= repeat_1;
    repeat_3 <= repeat_2;
    repeat_4 <= repeat_3;
    bank_1 <= bank_count;
    bank_2 <= bank_1;
    bank_3 <= bank_2;
    bank_4 <= bank_3;
    entry_1 <= entry_count;
    entry_2 <= entry_1;
    entry_3 <= entry_2;
    entry_4 <= entry_3;
    address_1 <= {beat_beam, group_count};
    address_2 <= address_1;
    address_3 <= address_2;
    address_4 <= address_3;
    i_1 <= beat_i;
    q_1 <= beat_q;
    i_2 <= i_1;
    q_2 <= q_1;
    i_3 <= i_2;
    q_3 <= q_2;
    i_4 <= i_3;
    q_4 <= q_3;
  end

  // Coherent sums. A bank is read at its group's first entry and written one cycle after its last
  // entry is added. Only the last group of a beam lets a read of the next group meet that write on
  // one bank, and then the read goes first and the write follows a cycle later.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      bank_read[j] = take_data & (beat_symbol != 4'd0) & (entry_count == 2'd0) & (bank_count == 2'(j));
      bank_write[j] = valid_4 & (bank_4 == 2'(j)) & ((entry_4 == 2'd2) | (tone_4 == LAST_TONE));
    end
    bank_write[2] = bank_write[2] | (valid_4 & (tone_4 == LAST_TONE) & ~repeat_4);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_ce <= 3'b000;
      buffer_we <= 3'b000;
      write_deferred <= 3'b000;
      capture_flag <= 3'b000;
    end else begin
      for (int j = 0; j < 3; j++) begin
        buffer_ce[j] <= bank_read[j] | bank_write[j] | write_deferred[j];
        buffer_we[j] <= ~bank_read[j] & (bank_write[j] | write_deferred[j]);
        write_deferred[j] <= bank_read[j] & bank_write[j];
        capture_flag[j] <= buffer_ce[j] & ~buffer_we[j];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int j = 0; j < 3; j++) begin
      if (bank_read[j]) begin
        buffer_addr[j] <= {beat_beam, group_count};
      end else if (write_deferred[j]) begin
        buffer_addr[j] <= deferred_address[j];
      end else if (bank_write[j]) begin
        buffer_addr[j] <= address_4;
      end
      if (bank_write[j]) begin
        deferred_address[j] <= address_4;
      end
    end
  end

  // The capture, entry, holding and write data registers of this unit load under clock gates
  // opened by their load conditions, because their clock pins were among the largest register
  // loads in the power report of the workload run.
  for (genvar j = 0; j < 3; j++) begin : g_capture
    logic         capture_clock;
    logic [119:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (capture_flag[j]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      word <= buffer_rdata[j][119:0];
    end

    assign bank_capture[j] = word;
  end

  // base entry, zero in repetition 0
  always_comb begin
    case (bank_3)
      2'd1: selected_word = bank_capture[1];
      2'd2: selected_word = bank_capture[2];
      default: selected_word = bank_capture[0];
    endcase
    case (entry_3)
      2'd1: selected_entry = selected_word[79:40];
      2'd2: selected_entry = selected_word[119:80];
      default: selected_entry = selected_word[39:0];
    endcase
  end

  always_ff @(posedge clock) begin
    if (repeat_3) begin
      base_i <= selected_entry[19:0];
      base_q <= selected_entry[39:20];
    end else begin
      base_i <= 20'd0;
      base_q <= 20'd0;
    end
  end

  assign sum_i = base_i + {{4{i_4[15]}}, i_4};
  assign sum_q = base_q + {{4{q_4[15]}}, q_4};

  // The last group of a beam has tones 135 to 138, so tone 138 also clears the unused entries
  // (bank 1 entries 1 and 2, and all of bank 2).
  for (genvar b = 0; b < 3; b++) begin : g_bank
    for (genvar e = 0; e < 3; e++) begin : g_entry
      localparam bit UNUSED_AT_END = (b == 2) || ((b == 1) && (e != 0));

      logic        entry_clock;
      logic        entry_load;
      logic [39:0] sum;

      assign entry_load = valid_4 & (((bank_4 == 2'(b)) & (entry_4 == 2'(e)))
                                     | (UNUSED_AT_END & (tone_4 == LAST_TONE)));

      clock_gate u_gate (
        .clock       (clock),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      if (UNUSED_AT_END) begin : g_cleared
        always_ff @(posedge entry_clock) begin
          if (tone_4 == LAST_TONE) begin
            sum <= 40'd0;
          end else begin
            sum <= {sum_q, sum_i};
          end
        end
      end else begin : g_kept
        always_ff @(posedge entry_clock) begin
          sum <= {sum_q, sum_i};
        end
      end

      assign entries[b][e] = sum;
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      buffer_wdata[j] = {8'd0, entries[j][2], entries[j][1], entries[j][0]};
    end
  end

  // Squares from 8-bit halves: with I = H*256 + L (H signed, L unsigned),
  // I*I = (H*H << 16) + (H*L << 9) + L*L, and H*H << 16 and L*L do not overlap.
  always_ff @(posedge clock) begin
    i_high_high <= 16'($signed(i_1[15:8]) * $signed(i_1[15:8]));
    i_high_low <= 16'($signed(i_1[15:8]) * $signed({1'b0, i_1[7:0]}));
    i_low_low <= i_1[7:0] * i_1[7:0];
    q_high_high <= 16'($signed(q_1[15:8]) * $signed(q_1[15:8]));
    q_high_low <= 16'($signed(q_1[15:8]) * $signed({1'b0, q_1[7:0]}));
    q_low_low <= q_1[7:0] * q_1[7:0];
  end

  always_ff @(posedge clock) begin
    i_square <= {i_high_high, i_low_low} + {{7{i_high_low[15]}}, i_high_low, 9'd0};
    q_square <= {q_high_high, q_low_low} + {{7{q_high_low[15]}}, q_high_low, 9'd0};
  end

  always_ff @(posedge clock) begin
    power_4 <= 24'((i_square + q_square) >> 8);
  end

  // Statistics memory requests. The power sum word is read at the first tone of its group (none in
  // symbol 0 of beam 0) and the long-term word a cycle later (last beam only, none after reset).
  // Writes wait behind reads, at most two cycles.
  assign ps_read = take_data & (beat_tone[1:0] == 2'd0) & ((beat_symbol != 4'd0) | (beat_beam != 4'd0));
  assign lt_read = take_data & (beat_tone[1:0] == 2'd0) & last_beam & ~first_occasion;

  always_ff @(posedge clock) begin
    if (reset) begin
      lt_read_pending <= 1'b0;
    end else begin
      lt_read_pending <= lt_read;
    end
  end

  always_ff @(posedge clock) begin
    if (region) begin
      lt_read_address <= {2'b10, beat_tone[7:2]};
    end else begin
      lt_read_address <= {2'b01, beat_tone[7:2]};
    end
  end

  assign write_issue = ~ps_read & ~lt_read_pending & write_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      stats_ce <= 1'b0;
      stats_we <= 1'b0;
      ps_capture_flag <= 1'b0;
      lt_capture_flag <= 1'b0;
    end else begin
      stats_ce <= ps_read | lt_read_pending | write_pending;
      stats_we <= write_issue;
      ps_capture_flag <= ps_read;
      lt_capture_flag <= lt_read_pending;
    end
  end

  always_ff @(posedge clock) begin
    if (ps_read) begin
      stats_address <= {2'b00, beat_tone[7:2]};
    end else if (lt_read_pending) begin
      stats_address <= lt_read_address;
    end else if (write_pending) begin
      stats_address <= write_address;
    end
  end

  // The last group of a beam ends three cycles after the one before, and the two reads of the next
  // beam's first group can hold that earlier write back for two, so the write is issued in the cycle
  // in which write_data takes the next word. The write data therefore has its own register.
  clock_gate u_stats_wdata_gate (
    .clock       (clock),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clock (stats_wdata_clock)
  );

  always_ff @(posedge stats_wdata_clock) begin
    stats_wdata <= write_data;
  end

  // read data is registered straight from the macro, a cycle after the access
  always_ff @(posedge clock) begin
    if (reset) begin
      ps_capture_now <= 1'b0;
      lt_capture_now <= 1'b0;
    end else begin
      ps_capture_now <= ps_capture_flag;
      lt_capture_now <= lt_capture_flag;
    end
  end

  clock_gate u_ps_capture_gate (
    .clock       (clock),
    .enable      (ps_capture_now),
    .test_enable (scan_en),
    .gated_clock (ps_capture_clock)
  );

  clock_gate u_lt_capture_gate (
    .clock       (clock),
    .enable      (lt_capture_now),
    .test_enable (scan_en),
    .gated_clock (lt_capture_clock)
  );

  always_ff @(posedge ps_capture_clock) begin
    ps_capture <= stats_rdata;
  end

  always_ff @(posedge lt_capture_clock) begin
    lt_capture <= stats_rdata;
  end

  // power sum, first term written afresh
  always_ff @(posedge clock) begin
    if (fresh_3) begin
      ps_base_4 <= 32'd0;
    end else begin
      ps_base_4 <= ps_capture[32*tone_3[1:0] +: 32];
    end
  end

  assign power_sum = ps_base_4 + {8'd0, power_4};
  assign lt_select = lt_capture[32*tone_4[1:0] +: 32];

  always_ff @(posedge clock) begin
    power_sum_5 <= power_sum;
    lt_keep_5 <= lt_select;
    lt_shift_5 <= pass_hold ? 32'd0 : lt_select >> shift_amount;
    power_sum_6 <= power_sum_5;
    power_shift_6 <= pass_hold ? 32'd0 : power_sum_5 >> shift_amount;
    lt_difference_6 <= lt_keep_5 - lt_shift_5;
  end

  // L' = L - (L >> a) + (P >> a), or P for the first completed occasion; a held pass has both
  // shifted terms at zero, so L' = L
  always_ff @(posedge clock) begin
    if (pass_first) begin
      statistic_new <= power_sum_6;
    end else begin
      statistic_new <= lt_difference_6 + power_shift_6;
    end
  end

  // Power sum and statistic words are assembled field by field and written at the group's last
  // tone. Field 3 of word 34 has no tone and is written as zero.
  assign ps_group_end = valid_5 & ~pass_5 & ((tone_5[1:0] == 2'd3) | (tone_5 == LAST_TONE));
  assign lt_group_end = valid_7 & pass_7 & ~pass_hold & ((tone_7[1:0] == 2'd3) | (tone_7 == LAST_TONE));

  // field holding registers, one gate per field
  for (genvar f = 0; f < 3; f++) begin : g_hold
    logic        ps_hold_clock;
    logic        lt_hold_clock;
    logic [31:0] ps_field;
    logic [31:0] lt_field;

    clock_gate u_ps_gate (
      .clock       (clock),
      .enable      (valid_5 & ~pass_5 & (tone_5[1:0] == 2'(f))),
      .test_enable (scan_en),
      .gated_clock (ps_hold_clock)
    );

    clock_gate u_lt_gate (
      .clock       (clock),
      .enable      (valid_7 & pass_7 & (tone_7[1:0] == 2'(f))),
      .test_enable (scan_en),
      .gated_clock (lt_hold_clock)
    );

    always_ff @(posedge ps_hold_clock) begin
      ps_field <= power_sum_5;
    end

    always_ff @(posedge lt_hold_clock) begin
      lt_field <= statistic_new;
    end

    assign ps_hold[f] = ps_field;
    assign lt_hold[f] = lt_field;
  end

  clock_gate u_write_data_gate (
    .clock       (clock),
    .enable      (ps_group_end | lt_group_end),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (ps_group_end) begin
      write_address <= {2'b00, tone_5[7:2]};
      for (int f = 0; f < 4; f++) begin
        if (2'(f) == tone_5[1:0]) begin
          write_data[32*f +: 32] <= power_sum_5;
        end else if (2'(f) < tone_5[1:0]) begin
          write_data[32*f +: 32] <= ps_hold[f];
        end else begin
          write_data[32*f +: 32] <= 32'd0;
        end
      end
    end else begin
      write_address <= {~pass_region, pass_region, tone_7[7:2]};
      for (int f = 0; f < 4; f++) begin
        if (2'(f) == tone_7[1:0]) begin
          write_data[32*f +: 32] <= statistic_new;
        end else if (2'(f) < tone_7[1:0]) begin
          write_data[32*f +: 32] <= lt_hold[f];
        end else begin
          write_data[32*f +: 32] <= 32'd0;
        end
      end
    end
  end

  // A pending write waits at most two cycles, because reads come at most two in a row and group
  // starts are at least three tones apart, so it is issued before or in the cycle of the next group end.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (ps_group_end | lt_group_end) begin
      write_pending <= 1'b1;
    end else if (~ps_read & ~lt_read_pending) begin
      write_pending <= 1'b0;
    end
  end

  // pass to the excision unit
  always_ff @(posedge clock) begin
    if (reset) begin
      pass_valid <= 1'b0;
      pass_abort <= 1'b0;
    end else begin
      pass_valid <= valid_6 & pass_6;
      pass_abort <= abort_6;
    end
  end

  always_ff @(posedge clock) begin
    pass_tone <= tone_6;
  end

  assign pass_statistic = statistic_new;

  // statistics memory
  clock_gate u_stats_gate (
    .clock       (clock),
    .enable      (stats_ce | reset),
    .test_enable (scan_en),
    .gated_clock (stats_clock)
  );

  sram_256x128 u_stats_memory (
    .clock (stats_clock),
    .ce    (stats_ce),
    .we    (stats_we),
    .addr  (stats_address),
    .wdata (stats_wdata),
    .rdata (stats_rdata)
  );

endmodule
