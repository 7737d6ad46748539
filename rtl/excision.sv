// Excision unit. It screens the tones of an occasion in order with the new long-term statistic,
// updating the threshold M once per tone in a single-cycle loop, and collects the mask bits and the
// kept count into the mask memory slot of the fill half. The loop register is `threshold`. We also
// own the mask memory and share its one port between the buffer reader, our writes and the register
// window, in that order.
module excision (
  input  logic        clock,
  input  logic        reset,

  input  logic        pass_valid,
  input  logic [7:0]  pass_tone,
  input  logic [31:0] pass_statistic,
  input  logic        pass_abort,
  input  logic        slot,
  input  logic [2:0]  cfg_m,
  input  logic [2:0]  cfg_b,
  input  logic [27:0] cfg_m_init,

  output logic        done,
  output logic        done_slot,
  output logic [7:0]  kept_count,
  output logic [27:0] final_threshold,

  input  logic        mask_read_enable,
  input  logic [5:0]  mask_read_address,
  output logic [27:0] mask_read_data,

  input  logic        reg_mask_request,
  input  logic [5:0]  reg_mask_address,
  output logic        reg_mask_done,
  output logic [27:0] reg_mask_data
);

  localparam logic [7:0] LAST_TONE = 8'd138;

  // pass state
  logic        busy;
  logic        accept;
  logic        first_tone;
  logic        loop_active;
  logic        wrapping;
  logic        capture_final;
  logic        pass_slot;

  // snapshot fields, held through the pass
  logic [2:0]  shift_m;
  logic [2:0]  shift_b;
  logic [7:0]  shift_select;
  logic [27:0] threshold_init;

  // statistic stage
  logic        statistic_valid;
  logic        statistic_first;
  logic        statistic_word_end;
  logic        statistic_last;
  logic [23:0] statistic;

  // shifted statistic stage
  logic        tone_valid;
  logic        tone_word_end;
  logic        tone_last;
  logic [23:0] statistic_over_m;
  logic        statistic_remainder;
  logic [23:0] statistic_over_b;
  logic [6:0]  remainder_mask;

  // loop
  logic [27:0] threshold;
  logic [27:0] threshold_shifted;
  logic [27:0] addend_hold;
  logic [27:0] addend_drop;
  logic [27:0] addend_statistic;
  logic [27:0] partial_sum;
  logic [27:0] partial_carry;
  logic [27:0] threshold_updated;
  logic        excise;
  logic        keep;

  // mask and count
  logic [26:0] mask_bits;
  logic [2:0]  word_index;
  logic        word_pending;
  logic [27:0] word_data;
  logic [5:0]  word_address;
  logic        count_pending;

  // memory port
  logic        memory_ce;
  logic        memory_we;
  logic [5:0]  memory_address;
  logic [27:0] memory_wdata;
  logic [27:0] memory_rdata;
  logic        write_go;

  // register window
  logic [1:0]  slot_written;
  logic        window_served;
  logic        window_inflight;
  logic        window_zero;
  logic        window_want;
  logic        window_go;

  // pass input
  assign first_tone = pass_tone == 8'd0;
  assign accept = pass_valid & ~pass_abort & (busy ? ~first_tone : first_tone);

  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      busy <= 1'b0;
    end else if (accept & first_tone) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // The snapshot fields follow the fill half's snapshot while idle and freeze from tone 0 on.
  always_ff @(posedge clock) begin
    if (~busy) begin
      shift_m <= cfg_m;
      shift_b <= cfg_b;
      threshold_init <= cfg_m_init;
    end
  end

  always_ff @(posedge clock) begin
    if (~busy) begin
      for (int j = 0; j < 8; j++) begin
        shift_select[j] <= cfg_b == 3'(j);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (~busy & accept) begin
      pass_slot <= slot;
    end
  end

  // statistic register
  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      statistic_valid <= 1'b0;
    end else begin
      statistic_valid <= accept;
    end
  end

  always_ff @(posedge clock) begin
    statistic <= pass_statistic[31:8];
    statistic_first <= first_tone;
    statistic_last <= pass_tone == LAST_TONE;
    statistic_word_end <= (pass_tone == 8'd27) | (pass_tone == 8'd55) | (pass_tone == 8'd83) | (pass_tone == 8'd111) | (pass_tone == LAST_TONE);
  end

  // shifts ahead of the loop
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      remainder_mask[k] = 3'(k) < shift_m;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= statistic_valid;
    end
  end

  always_ff @(posedge clock) begin
    statistic_over_m <= statistic >> shift_m;
    statistic_remainder <= |(statistic[6:0] & remainder_mask);
    statistic_over_b <= statistic >> shift_b;
    tone_word_end <= statistic_word_end;
    tone_last <= statistic_last;
  end

  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      loop_active <= 1'b0;
    end else if (statistic_valid & statistic_first) begin
      loop_active <= 1'b1;
    end else if (tone_valid & tone_last) begin
      loop_active <= 1'b0;
    end
  end

  // M >> b, one AND-OR level from the one-hot select
  always_comb begin
    threshold_shifted = '0;
    for (int k = 0; k < 28; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (k + j < 28) begin
          threshold_shifted[k] = threshold_shifted[k] | (shift_select[j] & threshold[k+j]);
        end
      end
    end
  end

  // M - (M >> b) + (S >> b): 3:2 compressor, the +1 of the negation enters as carry bit 0
  assign addend_hold = threshold;
  assign addend_drop = ~threshold_shifted;
  assign addend_statistic = {4'd0, statistic_over_b};
  assign partial_sum = addend_hold ^ addend_drop ^ addend_statistic;
  assign partial_carry = {(addend_hold[26:0] & addend_drop[26:0]) | (addend_hold[26:0] & addend_statistic[26:0]) | (addend_drop[26:0] & addend_statistic[26:0]), 1'b1};
  assign threshold_updated = partial_sum + partial_carry;

  // S > (M << m) as {S >> m, remainder} > {M, 0}
  assign excise = {4'd0, statistic_over_m, statistic_remainder} > {threshold, 1'b0};
  assign keep = tone_valid & ~excise;

  // loop register: load while idle, update on a kept tone, otherwise hold
  always_ff @(posedge clock) begin
    if (~loop_active) begin
      threshold <= threshold_init;
    end else if (keep) begin
      threshold <= threshold_updated;
    end
  end

  // kept count
  always_ff @(posedge clock) begin
    if (reset) begin
      kept_count <= 8'd0;
    end else if (statistic_valid & statistic_first) begin
      kept_count <= 8'd0;
    end else if (keep) begin
      kept_count <= kept_count + 8'd1;
    end
  end

  // mask words, first tone of a word ends in bit 0
  always_ff @(posedge clock) begin
    if (tone_valid) begin
      mask_bits <= {excise, mask_bits[26:1]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      word_index <= 3'd0;
    end else if (statistic_valid & statistic_first) begin
      word_index <= 3'd0;
    end else if (tone_valid & tone_word_end) begin
      word_index <= word_index + 3'd1;
    end
  end

  // Only the buffer reader can hold a pending word back, and it reads at most every other cycle,
  // so a word waits at most one cycle. Words are at least 28 tones apart, and the kept count has
  // its own pending flag behind the last word, so one pending word is enough.
  always_ff @(posedge clock) begin
    if (tone_valid & tone_word_end) begin
      word_address <= {2'd0, pass_slot, word_index};
      if (tone_last) begin
        word_data <= {1'b0, excise, mask_bits[26:1]};
      end else begin
        word_data <= {excise, mask_bits};
      end
    end
  end

  assign write_go = ~mask_read_enable;

  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      word_pending <= 1'b0;
    end else if (tone_valid & tone_word_end) begin
      word_pending <= 1'b1;
    end else if (write_go) begin
      word_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      count_pending <= 1'b0;
    end else if (tone_valid & tone_last) begin
      count_pending <= 1'b1;
    end else if (write_go & ~word_pending) begin
      count_pending <= 1'b0;
    end
  end

  // end of pass
  always_ff @(posedge clock) begin
    if (reset | pass_abort) begin
      wrapping <= 1'b0;
      capture_final <= 1'b0;
    end else begin
      capture_final <= tone_valid & tone_last;
      if (tone_valid & tone_last) begin
        wrapping <= 1'b1;
      end else if (done) begin
        wrapping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (capture_final) begin
      final_threshold <= threshold;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= wrapping & ~done & ~capture_final & ~word_pending & ~count_pending;
    end
  end

  assign done_slot = pass_slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_written <= 2'b00;
    end else if (done) begin
      slot_written[pass_slot] <= 1'b1;
    end
  end

  // Register window. Words 6 and 7, and slots that no pass has completed, answer 0 without a read
  // so that no unwritten word is read. A served request must fall before the next is taken.
  assign window_zero = (reg_mask_address[5:4] != 2'd0) | (reg_mask_address[2:1] == 2'b11) | ~slot_written[reg_mask_address[3]];
  assign window_want = reg_mask_request & ~window_served & ~window_inflight;
  assign window_go = window_want & ~window_zero & ~mask_read_enable & ~word_pending & ~count_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      window_served <= 1'b0;
      window_inflight <= 1'b0;
      reg_mask_done <= 1'b0;
    end else begin
      window_inflight <= window_go;
      reg_mask_done <= window_inflight | (window_want & window_zero);
      if (~reg_mask_request) begin
        window_served <= 1'b0;
      end else if (window_inflight | (window_want & window_zero)) begin
        window_served <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (window_inflight) begin
      reg_mask_data <= memory_rdata;
    end else if (window_want & window_zero) begin
      reg_mask_data <= 28'd0;
    end
  end

  // mask memory port, the buffer reader first
  assign memory_ce = mask_read_enable | word_pending | count_pending | window_go;
  assign memory_we = ~mask_read_enable & (word_pending | count_pending);

  always_comb begin
    if (mask_read_enable) begin
      memory_address = mask_read_address;
    end else if (word_pending) begin
      memory_address = word_address;
    end else if (count_pending) begin
      memory_address = {2'd0, pass_slot, 3'd5};
    end else begin
      memory_address = reg_mask_address;
    end
  end

  assign memory_wdata = word_pending ? word_data : {20'd0, kept_count};

  sram_64x28 u_mask_memory (
    .clock (clock),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  assign mask_read_data = memory_rdata;

endmodule
