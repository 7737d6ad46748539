// Peak detector behind the lanes' profile memories.
// Each profile word carries points j and j+128, so every lane runs one window tracker over the lower
// half of the profile and one over the upper half, and for 256-point windows the two peaks are merged.
// Window peaks above the occasion's threshold become detection reports, and the last round of an
// occasion adds the summary report. Reports queue in a FIFO ahead of the two-entry output stage.
module detector #(
  parameter int LANES = 2
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   run,

  input  logic                   round_info_write,
  input  logic                   round_info_half,
  input  logic [LANES-1:0]       round_info_active,
  input  logic [6:0]             round_info_first_root,
  input  logic                   round_info_last,
  input  logic [7:0]             round_info_occasion,
  input  logic [7:0]             round_info_kept,
  input  logic [3:0]             round_info_window_log,
  input  logic [23:0]            round_info_threshold,

  input  logic                   round_written,
  input  logic                   round_written_half,
  input  logic                   read_frame,
  input  logic                   read_frame_half,
  output logic [1:0]             half_unreported,

  input  logic [LANES-1:0]       profile_valid,
  input  logic [LANES-1:0][6:0]  profile_word,
  input  logic [LANES-1:0][63:0] profile_data,

  output logic                   report_room,
  output logic                   summary_sent,
  output logic                   rpt_tvalid,
  output logic [63:0]            rpt_tdata,
  output logic                   rpt_tlast,
  input  logic                   rpt_tready
);

  localparam int SOURCES = 2 * LANES;
  localparam int FIFO_DEPTH = 16;

  // After report_room falls the lanes still deliver up to three run cycles of words, so every
  // tracker may finish one window in flight and one more, plus the summary.
  localparam int ROOM_RESERVE = 2 * SOURCES + 2;
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH) + 1;

  // round information per profile half
  logic [1:0][LANES-1:0] info_active;
  logic [1:0][6:0]       info_first_root;
  logic [1:0]            info_last;
  logic [1:0][7:0]       info_occasion;
  logic [1:0][7:0]       info_kept;
  logic [1:0][3:0]       info_window_log;
  logic [1:0][31:0]      info_limit;

  always_ff @(posedge clock) begin
    if (reset) begin
      info_active <= '0;
      info_first_root <= '0;
      info_last <= '0;
      info_occasion <= '0;
      info_kept <= '0;
      info_window_log <= {2{4'd8}};
    end else if (round_info_write) begin
      info_active[round_info_half] <= round_info_active;
      info_first_root[round_info_half] <= round_info_first_root;
      info_last[round_info_half] <= round_info_last;
      info_occasion[round_info_half] <= round_info_occasion;
      info_kept[round_info_half] <= round_info_kept;
      info_window_log[round_info_half] <= round_info_window_log;
    end
  end

  // threshold T = THR * K by shift and add, one bit of K a cycle
  logic        multiply_busy;
  logic [3:0]  multiply_step;
  logic        multiply_half;
  logic [31:0] multiply_sum;
  logic [31:0] multiply_term;
  logic [7:0]  multiply_bits;

  always_ff @(posedge clock) begin
    if (reset) begin
      multiply_busy <= 1'b0;
      multiply_step <= 4'd0;
      multiply_half <= 1'b0;
      info_limit <= '0;
    end else if (round_info_write) begin
      multiply_busy <= 1'b1;
      multiply_step <= 4'd0;
      multiply_half <= round_info_half;
    end else if (multiply_busy) begin
      multiply_step <= multiply_step + 4'd1;
      if (multiply_step == 4'd8) begin
        multiply_busy <= 1'b0;
        info_limit[multiply_half] <= multiply_sum;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (round_info_write) begin
      multiply_sum <= 32'd0;
      multiply_term <= {8'd0, round_info_threshold};
      multiply_bits <= round_info_kept;
    end else if (multiply_busy) begin
      if (multiply_bits[0])
        multiply_sum <= multiply_sum + multiply_term;
      multiply_term <= multiply_term << 1;
      multiply_bits <= multiply_bits >> 1;
    end
  end

  // read context, copied when a read frame starts
  logic                  reading;
  logic                  read_half;
  logic [LANES-1:0]      read_active;
  logic [LANES-1:0][6:0] read_root;
  logic                  read_last;
  logic [7:0]            read_occasion;
  logic [7:0]            read_kept;
  logic [3:0]            read_window_log;
  logic [6:0]            read_tracker_mask;
  logic [7:0]            read_offset_mask;
  logic                  read_merge;
  logic [31:0]           read_limit;
  logic [3:0]            frame_window_log;
  logic                  end_a;

  assign frame_window_log = info_window_log[read_frame_half];

  always_ff @(posedge clock) begin
    if (reset) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      read_active <= '0;
      read_root <= '0;
      read_last <= 1'b0;
      read_occasion <= 8'd0;
      read_kept <= 8'd0;
      read_window_log <= 4'd8;
      read_tracker_mask <= 7'h7F;
      read_offset_mask <= 8'hFF;
      read_merge <= 1'b1;
      read_limit <= 32'd0;
    end else if (read_frame) begin
      reading <= 1'b1;
      read_half <= read_frame_half;
      read_active <= info_active[read_frame_half];
      for (int l = 0; l < LANES; l++)
        read_root[l] <= info_first_root[read_frame_half] + 7'(l);
      read_last <= info_last[read_frame_half];
      read_occasion <= info_occasion[read_frame_half];
      read_kept <= info_kept[read_frame_half];
      read_window_log <= frame_window_log;
      read_tracker_mask <= (frame_window_log >= 4'd7) ? 7'h7F : 7'((8'd1 << frame_window_log) - 8'd1);
      read_offset_mask <= 8'((9'd1 << frame_window_log) - 9'd1);
      read_merge <= frame_window_log == 4'd8;
      read_limit <= info_limit[read_frame_half];
    end else if (end_a) begin
      reading <= 1'b0;
    end
  end

  // unreported flags
  always_ff @(posedge clock) begin
    if (reset) begin
      half_unreported <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (round_written & (round_written_half == 1'(h)))
          half_unreported[h] <= 1'b1;
        else if (end_a & (read_half == 1'(h)))
          half_unreported[h] <= 1'b0;
      end
    end
  end

  // profile words, taken once per run cycle; lane 0 has a root in every round
  logic [LANES-1:0]       valid_a;
  logic [LANES-1:0][6:0]  word_a;
  logic [LANES-1:0][63:0] data_a;
  logic                   end_b;
  logic                   end_c;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid_a <= '0;
      end_a <= 1'b0;
      end_b <= 1'b0;
      end_c <= 1'b0;
    end else begin
      valid_a <= {LANES{run & reading}} & read_active & profile_valid;
      end_a <= run & reading & profile_valid[0] & (profile_word[0] == 7'd127);
      end_b <= end_a;
      end_c <= end_b;
    end
  end

  always_ff @(posedge clock) begin
    if (run) begin
      word_a <= profile_word;
      data_a <= profile_data;
    end
  end

  // window trackers
  logic [LANES-1:0]       lower_done;
  logic [LANES-1:0][31:0] lower_peak;
  logic [LANES-1:0][6:0]  lower_index;
  logic [LANES-1:0]       upper_done;
  logic [LANES-1:0][31:0] upper_peak;
  logic [LANES-1:0][6:0]  upper_index;

  for (genvar l = 0; l < LANES; l++) begin : g_tracker
    window_tracker u_lower (
      .clock       (clock),
      .reset       (reset),
      .valid       (valid_a[l]),
      .index       (word_a[l]),
      .point       (data_a[l][31:0]),
      .window_mask (read_tracker_mask),
      .done        (lower_done[l]),
      .peak        (lower_peak[l]),
      .peak_index  (lower_index[l])
    );

    window_tracker u_upper (
      .clock       (clock),
      .reset       (reset),
      .valid       (valid_a[l]),
      .index       (word_a[l]),
      .point       (data_a[l][63:32]),
      .window_mask (read_tracker_mask),
      .done        (upper_done[l]),
      .peak        (upper_peak[l]),
      .peak_index  (upper_index[l])
    );
  end

  // window candidates, with the two halves merged for 256-point windows
  logic [SOURCES-1:0]       candidate_valid;
  logic [SOURCES-1:0][31:0] candidate_peak;
  logic [SOURCES-1:0][7:0]  candidate_point;

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        candidate_valid[2*l] <= lower_done[l];
        candidate_valid[2*l+1] <= upper_done[l] & ~read_merge;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      if (read_merge & (upper_peak[l] > lower_peak[l])) begin
        candidate_peak[2*l] <= upper_peak[l];
        candidate_point[2*l] <= {1'b1, upper_index[l]};
      end else begin
        candidate_peak[2*l] <= lower_peak[l];
        candidate_point[2*l] <= {1'b0, lower_index[l]};
      end
      candidate_peak[2*l+1] <= upper_peak[l];
      candidate_point[2*l+1] <= {1'b1, upper_index[l]};
    end
  end

  // threshold compare into one holding register per tracker
  logic [SOURCES-1:0]       hold_valid;
  logic [SOURCES-1:0][63:0] hold_data;
  logic [SOURCES-1:0]       detect;
  logic [SOURCES-1:0]       grant;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic                     fifo_full;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [7:0] window;
    logic [7:0] offset;

    assign window = candidate_point[s] >> read_window_log;
    assign offset = candidate_point[s] & read_offset_mask;
    assign detect[s] = candidate_valid[s] & (candidate_peak[s] > read_limit);

    always_ff @(posedge clock) begin
      if (reset)
        hold_valid[s] <= 1'b0;
      else if (detect[s])
        hold_valid[s] <= 1'b1;
      else if (grant[s])
        hold_valid[s] <= 1'b0;
    end

    always_ff @(posedge clock) begin
      if (detect[s])
        hold_data[s] <= {1'b0, read_root[s/2], window, offset, read_occasion, candidate_peak[s]};
    end
  end

  // one report a cycle into the FIFO, the summary after the last detection
  logic        summary_pending;
  logic [7:0]  summary_kept;
  logic [7:0]  summary_occasion;
  logic [31:0] summary_limit;
  logic [7:0]  detection_count;
  logic        push_detection;
  logic        push_summary;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  assign fifo_full = fifo_count == COUNT_WIDTH'(FIFO_DEPTH);

  always_comb begin
    grant = '0;
    push_data = {1'b1, 7'd0, detection_count, summary_kept, summary_occasion, summary_limit};
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (hold_valid[s]) begin
        grant = '0;
        grant[s] = ~fifo_full;
        push_data = hold_data[s];
      end
    end
  end

  assign push_detection = (|hold_valid) & ~fifo_full;
  assign push_summary = summary_pending & ~(|hold_valid) & ~fifo_full;
  assign push = push_detection | push_summary;
  assign push_last = push_summary;

  always_ff @(posedge clock) begin
    if (reset) begin
      summary_pending <= 1'b0;
      detection_count <= 8'd0;
    end else begin
      if (end_c & read_last)
        summary_pending <= 1'b1;
      else if (push_summary)
        summary_pending <= 1'b0;
      if (push_summary)
        detection_count <= 8'd0;
      else if (push_detection & (detection_count != 8'hFF))
        detection_count <= detection_count + 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (end_c & read_last) begin
      summary_kept <= read_kept;
      summary_occasion <= read_occasion;
      summary_limit <= read_limit;
    end
  end

  // report FIFO and output stage
  logic [64:0] fifo_head;
  logic        stage_ready;
  logic        pop;

  assign pop = (fifo_count != '0) & stage_ready;

  report_fifo #(.WIDTH(65), .DEPTH(FIFO_DEPTH)) u_fifo (
    .clock     (clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_last, push_data}),
    .pop       (pop),
    .head      (fifo_head),
    .count     (fifo_count)
  );

  report_output u_output (
    .clock        (clock),
    .reset        (reset),
    .in_valid     (fifo_count != '0),
    .in_data      (fifo_head[63:0]),
    .in_last      (fifo_head[64]),
    .in_ready     (stage_ready),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tready   (rpt_tready),
    .summary_sent (summary_sent)
  );

  always_ff @(posedge clock) begin
    if (reset)
      report_room <= 1'b0;
    else
      report_room <= fifo_count <= COUNT_WIDTH'(FIFO_DEPTH - ROOM_RESERVE);
  end

endmodule
