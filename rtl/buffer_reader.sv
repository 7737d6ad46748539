// Buffer reader: one tone entry and its mask bit per run cycle to every lane.
// A frame reads the 16 bank groups of its beam, one group every nine cycles just ahead of use, and
// the five mask words of the half's slot. Tone k leaves the select stage at frame position
// k + READER_LATENCY - 1 and reaches the lanes one cycle later. The schedule needs READER_LATENCY of 4
// or more, because mask word 0 is read at position READER_LATENCY - 4.
module buffer_reader #(
  parameter int LANES = 2
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       run,

  input  logic                       frame_start,
  input  logic [1:0]                 frame_kind,
  input  logic [3:0]                 frame_beam,
  input  logic                       frame_half,
  input  logic [LANES-1:0]           frame_lane_active,
  input  logic [LANES-1:0][7:0]      frame_lane_root,

  output logic                       buffer_read_ce,
  output logic                       buffer_read_half,
  output logic [7:0]                 buffer_read_addr,
  input  logic [2:0][127:0]          buffer_read_rdata,

  output logic                       mask_read_enable,
  output logic [5:0]                 mask_read_address,
  input  logic [27:0]                mask_read_data,

  output logic [7:0]                 tone_cycle,
  output logic                       tone_valid,
  output logic [19:0]                tone_i,
  output logic [19:0]                tone_q,
  output logic                       tone_excised,
  output logic [LANES-1:0]           tone_lane_active,
  output logic [LANES-1:0][7:0]      tone_lane_root
);

  import prach_pkg::*;

  localparam int SELECT_OFFSET = READER_LATENCY - 1;
  localparam int GROUP_READ = SELECT_OFFSET - 2;
  localparam int MASK_READ = SELECT_OFFSET - 3;

  logic [7:0] stored_position;
  logic [7:0] position;
  logic       beam_frame;

  // frame_start always meets position 0, except after a reset of the reader alone
  assign position = frame_start ? 8'd0 : stored_position;
  assign beam_frame = frame_kind == FRAME_BEAM;

  always_ff @(posedge clock) begin
    if (reset)
      stored_position <= 8'd0;
    else if (run)
      stored_position <= position + 8'd1;
  end

  // group reads two positions ahead of the group's first tone
  logic       group_read;
  logic [3:0] group;

  always_comb begin
    group_read = 1'b0;
    group = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (position == 8'(9 * g + GROUP_READ)) begin
        group_read = 1'b1;
        group = 4'(g);
      end
    end
  end

  assign buffer_read_ce = run & beam_frame & group_read;
  assign buffer_read_half = frame_half;
  assign buffer_read_addr = {frame_beam, group};

  // The buffer output holds until the next read, so the group is taken at the next run cycle.
  logic         capture_pending;
  logic [359:0] group_entries;

  always_ff @(posedge clock) begin
    if (reset)
      capture_pending <= 1'b0;
    else if (run)
      capture_pending <= buffer_read_ce;
  end

  // The group register has its own clock gate, opened by the capture, because its clock pins
  // were one of the largest register loads in the power report of the workload run.
  logic group_clock;

  clock_gate u_group_gate (
    .clock       (clock),
    .enable      (run & capture_pending),
    .test_enable (scan_en),
    .gated_clock (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_entries <= {buffer_read_rdata[2][119:0], buffer_read_rdata[1][119:0], buffer_read_rdata[0][119:0]};
  end

  // mask words three positions ahead of their first tone
  logic       mask_read;
  logic [2:0] mask_word;
  logic       mask_load;

  always_comb begin
    mask_read = 1'b0;
    mask_word = 3'd0;
    mask_load = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (position == 8'(28 * i + MASK_READ)) begin
        mask_read = 1'b1;
        mask_word = 3'(i);
      end
      if (position == 8'(28 * i + SELECT_OFFSET - 1))
        mask_load = 1'b1;
    end
  end

  assign mask_read_enable = run & beam_frame & mask_read;
  assign mask_read_address = {2'b00, frame_half, mask_word};

  // The excision unit and the registers also read the mask memory, so the data is taken in the
  // cycle after the read whatever run does, and moves to the shift register two run cycles later.
  logic        mask_pending;
  logic [27:0] mask_next;
  logic [27:0] mask_shift;

  always_ff @(posedge clock) begin
    if (reset)
      mask_pending <= 1'b0;
    else
      mask_pending <= mask_read_enable;
  end

  always_ff @(posedge clock) begin
    if (mask_pending)
      mask_next <= mask_read_data;
    if (run) begin
      if (mask_load)
        mask_shift <= mask_next;
      else
        mask_shift <= mask_shift >> 1;
    end
  end

  // tone select
  logic [3:0]  entry_index;
  logic [39:0] entry;
  logic        select_valid;

  always_ff @(posedge clock) begin
    if (reset)
      entry_index <= 4'd0;
    else if (run) begin
      if ((position == 8'(SELECT_OFFSET - 1)) | (entry_index == 4'd8))
        entry_index <= 4'd0;
      else
        entry_index <= entry_index + 4'd1;
    end
  end

  always_comb begin
    entry = group_entries[39:0];
    for (int e = 1; e < 9; e++)
      if (entry_index == 4'(e))
        entry = group_entries[40*e +: 40];
  end
  assign select_valid = beam_frame & (position >= 8'(SELECT_OFFSET)) & (position < 8'(SELECT_OFFSET + TONES));

  always_ff @(posedge clock) begin
    if (reset) begin
      tone_cycle <= 8'(-SELECT_OFFSET - 1);
      tone_valid <= 1'b0;
      tone_lane_active <= '0;
      tone_lane_root <= '0;
    end else if (run) begin
      tone_cycle <= position - 8'(SELECT_OFFSET);
      tone_valid <= select_valid;
      if (position == 8'(SELECT_OFFSET)) begin
        tone_lane_active <= beam_frame ? frame_lane_active : '0;
        tone_lane_root <= frame_lane_root;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (run) begin
      tone_i <= select_valid ? entry[19:0] : 20'd0;
      tone_q <= select_valid ? entry[39:20] : 20'd0;
      tone_excised <= select_valid & mask_shift[0];
    end
  end

endmodule
