// Occasion sequencer for the buffer halves, rounds, frames and the drain.
// Each half keeps its state and a copy of the configuration taken when the port accepted the
// occasion's first beat.
// Complete halves are processed in fill order as rounds of 16 beam frames, and a descriptor of every
// frame waits in a short queue until its output side reaches the lanes' profile controls.
// lane_run moves all of it, and the sequencer only stops at a frame boundary after the drain.
module sequencer #(
  parameter int LANES = 2
) (
  input  logic                       clock,
  input  logic                       reset,

  input  logic [2:0]                 config_m,
  input  logic [2:0]                 config_b,
  input  logic [2:0]                 config_stat_shift,
  input  logic                       config_stat_hold,
  input  logic [27:0]                config_m_init,
  input  logic [6:0]                 config_root_count,
  input  logic [7:0]                 config_root_base,
  input  logic [3:0]                 config_window_log,
  input  logic [23:0]                config_threshold,

  input  logic                       start_accepted,

  output logic                       fill_available,
  output logic                       fill_half,
  input  logic                       fill_start,
  input  logic                       fill_abort,
  input  logic                       fill_complete,
  input  logic [7:0]                 fill_occasion,
  output logic [2:0]                 fill_stat_shift,
  output logic                       fill_stat_hold,
  output logic [2:0]                 fill_m,
  output logic [2:0]                 fill_b,
  output logic [27:0]                fill_m_init,

  input  logic                       excision_done,
  input  logic                       excision_slot,
  input  logic [7:0]                 excision_kept,
  output logic [7:0]                 excision_occasion,

  input  logic                       report_room,
  output logic                       lane_run,
  output logic [LANES-1:0]           lane_gate_request,

  output logic                       frame_start,
  output logic [1:0]                 frame_kind,
  output logic [3:0]                 frame_beam,
  output logic                       frame_half,
  output logic [LANES-1:0]           frame_lane_active,
  output logic [LANES-1:0][7:0]      frame_lane_root,

  output logic [7:0]                 out_cycle,
  output logic [LANES-1:0]           out_write,
  output logic                       out_first,
  output logic                       out_write_half,
  output logic [LANES-1:0]           out_read,
  output logic                       out_read_half,

  input  logic [1:0]                 half_unreported,
  output logic                       read_frame,
  output logic                       read_frame_half,
  output logic                       round_written,
  output logic                       round_written_half,

  output logic                       round_info_write,
  output logic                       round_info_half,
  output logic [LANES-1:0]           round_info_active,
  output logic [6:0]                 round_info_first_root,
  output logic                       round_info_last,
  output logic [7:0]                 round_info_occasion,
  output logic [7:0]                 round_info_kept,
  output logic [3:0]                 round_info_window_log,
  output logic [23:0]                round_info_threshold
);

  import prach_pkg::*;

  // pipeline depth in run cycles from a frame start to its output side
  localparam int PIPE_LATENCY = READER_LATENCY + LANE_LATENCY;
  localparam int QUEUE_LAST = (PIPE_LATENCY - 1) / FRAME_CYCLES;
  localparam logic [7:0] OUT_START = 8'((FRAME_CYCLES - (PIPE_LATENCY % FRAME_CYCLES)) % FRAME_CYCLES);

  // The lane returns profile words a few cycles after their read slot, so its gate and the drain
  // stay on for READ_TAIL run cycles past the end of the output frame.
  localparam int READ_TAIL = 16;
  localparam int DRAIN_FRAMES = (PIPE_LATENCY + FRAME_CYCLES + READ_TAIL + FRAME_CYCLES - 1) / FRAME_CYCLES;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_FRAMES + 1);

  localparam logic [2:0] HALF_EMPTY = 3'd0;
  localparam logic [2:0] HALF_FILLING = 3'd1;
  localparam logic [2:0] HALF_EXCISING = 3'd2;
  localparam logic [2:0] HALF_COMPLETE = 3'd3;
  localparam logic [2:0] HALF_PROCESSING = 3'd4;

  localparam logic [1:0] RUN_IDLE = 2'd0;
  localparam logic [1:0] RUN_ROUNDS = 2'd1;
  localparam logic [1:0] RUN_DRAIN = 2'd2;

  typedef struct packed {
    logic [1:0]       kind;
    logic             first_beam;
    logic             last_beam;
    logic             write_half;
    logic [LANES-1:0] write_lanes;
    logic             read_slot;
    logic             read_half;
    logic [LANES-1:0] read_lanes;
  } frame_descriptor_t;

  function automatic logic [7:0] wrap_root(input logic [8:0] sum);
    if (sum > 9'd138)
      wrap_root = 8'(sum - 9'd138);
    else
      wrap_root = sum[7:0];
  endfunction

  // the configuration copy of the latest first beat that the port accepted
  logic [2:0]       accepted_m;
  logic [2:0]       accepted_b;
  logic [2:0]       accepted_stat_shift;
  logic             accepted_stat_hold;
  logic [27:0]      accepted_m_init;
  logic [6:0]       accepted_root_count;
  logic [7:0]       accepted_root_base;
  logic [3:0]       accepted_window_log;
  logic [23:0]      accepted_threshold;

  // half states and snapshots
  logic [1:0][2:0]  half_state;
  logic [1:0][2:0]  snapshot_m;
  logic [1:0][2:0]  snapshot_b;
  logic [1:0][2:0]  snapshot_stat_shift;
  logic [1:0]       snapshot_stat_hold;
  logic [1:0][27:0] snapshot_m_init;
  logic [1:0][6:0]  snapshot_root_count;
  logic [1:0][7:0]  snapshot_root_base;
  logic [1:0][3:0]  snapshot_window_log;
  logic [1:0][23:0] snapshot_threshold;
  logic [1:0][7:0]  snapshot_occasion;
  logic [1:0][7:0]  snapshot_kept;

  logic process_half;
  logic current_half;

  // frame and round state
  logic [1:0]            run_state;
  logic [1:0]            run_state_next;
  logic [7:0]            in_count;
  logic [3:0]            beam;
  logic [7:0]            round_first;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0][7:0] lane_root;
  logic                  round_last;
  logic                  round_half;
  logic [DRAIN_WIDTH-1:0] drain_count;

  // values for the next round and the next occasion, kept one cycle ahead
  logic [LANES-1:0][7:0] next_lane_root;
  logic [LANES-1:0]      next_lane_active;
  logic                  next_round_last;
  logic [LANES-1:0][7:0] start_lane_root;
  logic [LANES-1:0]      start_lane_active;
  logic                  start_round_last;

  // frame decisions
  logic frame_end;
  logic start_ready;
  logic launch;
  logic advance;
  logic occasion_end;
  logic start_occasion;
  logic next_round;
  logic next_beam;
  logic send_drain;
  logic send_none;
  logic stop;
  logic push;

  frame_descriptor_t new_descriptor;
  frame_descriptor_t queue [QUEUE_LAST+1];

  // output side
  frame_descriptor_t leaving;
  logic              out_frame_end;
  logic              out_last_beam;
  logic              read_enable;
  logic [LANES-1:0]  out_previous_uses;
  logic [LANES-1:0]  busy;
  logic [LANES-1:0]  busy_next;

  // fill side
  assign fill_available = (half_state[fill_half] == HALF_EMPTY) | (half_state[fill_half] == HALF_FILLING);
  assign fill_stat_shift = snapshot_stat_shift[fill_half];
  assign fill_stat_hold = snapshot_stat_hold[fill_half];
  assign fill_m = snapshot_m[fill_half];
  assign fill_b = snapshot_b[fill_half];
  assign fill_m_init = snapshot_m_init[fill_half];
  assign excision_occasion = snapshot_occasion[excision_slot];

  // The copy is taken when the ingest queues an occasion's first beat, one cycle after the port
  // accepted it, and the half's snapshot takes it when the combiner starts the fill, which may be
  // a whole occasion's processing later. A write performed by the register file before the copy
  // applies to the occasion, one performed after it to the next. The ingest pipeline holds at
  // most five beats (the pin register and four queue entries), and an occasion has 26,688, so a
  // later first beat can enter the queue before an earlier one starts its fill only when the
  // earlier occasion was broken within those beats. Its abort then empties the half before its
  // last beam, where the combiner and the excision unit first use a snapshot, and the later
  // occasion's fill takes the copy of its own first beat. One copy therefore serves every first
  // beat that can wait in the pipeline.
  always_ff @(posedge clock) begin
    if (start_accepted) begin
      accepted_m <= config_m;
      accepted_b <= config_b;
      accepted_stat_shift <= config_stat_shift;
      accepted_stat_hold <= config_stat_hold;
      accepted_m_init <= config_m_init;
      accepted_root_count <= config_root_count;
      accepted_root_base <= config_root_base;
      accepted_window_log <= config_window_log;
      accepted_threshold <= config_threshold;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      fill_half <= 1'b0;
    else if (fill_complete)
      fill_half <= ~fill_half;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clock) begin
      if (reset) begin
        half_state[h] <= HALF_EMPTY;
      end else begin
        if (occasion_end & (current_half == h))
          half_state[h] <= HALF_EMPTY;
        if (start_occasion & (process_half == h))
          half_state[h] <= HALF_PROCESSING;
        if (fill_half == h) begin
          if (fill_start)
            half_state[h] <= HALF_FILLING;
          else if (fill_abort)
            half_state[h] <= HALF_EMPTY;
          else if (fill_complete)
            half_state[h] <= HALF_EXCISING;
        end
        if (excision_done & (excision_slot == h))
          half_state[h] <= HALF_COMPLETE;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        snapshot_m[h] <= 3'd2;
        snapshot_b[h] <= 3'd3;
        snapshot_stat_shift[h] <= 3'd3;
        snapshot_stat_hold[h] <= 1'b0;
        snapshot_m_init[h] <= 28'h0100000;
        snapshot_root_count[h] <= 7'd64;
        snapshot_root_base[h] <= 8'd1;
        snapshot_window_log[h] <= 4'd8;
        snapshot_threshold[h] <= 24'h000100;
        snapshot_occasion[h] <= 8'd0;
      end else if (fill_start & (fill_half == h)) begin
        snapshot_m[h] <= accepted_m;
        snapshot_b[h] <= accepted_b;
        snapshot_stat_shift[h] <= accepted_stat_shift;
        snapshot_stat_hold[h] <= accepted_stat_hold;
        snapshot_m_init[h] <= accepted_m_init;
        snapshot_root_count[h] <= accepted_root_count;
        snapshot_root_base[h] <= accepted_root_base;
        snapshot_window_log[h] <= accepted_window_log;
        snapshot_threshold[h] <= accepted_threshold;
        snapshot_occasion[h] <= fill_occasion;
      end
    end

    always_ff @(posedge clock) begin
      if (reset)
        snapshot_kept[h] <= 8'd0;
      else if (excision_done & (excision_slot == h))
        snapshot_kept[h] <= excision_kept;
    end
  end

  // look-ahead values
  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      next_lane_root[l] <= wrap_root({1'b0, lane_root[l]} + 9'(LANES));
      next_lane_active[l] <= (round_first + 8'(LANES + l)) < {1'b0, snapshot_root_count[current_half]};
      start_lane_root[l] <= wrap_root({1'b0, snapshot_root_base[process_half]} + 9'(l));
      start_lane_active[l] <= 8'(l) < {1'b0, snapshot_root_count[process_half]};
    end
    next_round_last <= (round_first + 8'(2 * LANES)) >= {1'b0, snapshot_root_count[current_half]};
    start_round_last <= {1'b0, snapshot_root_count[process_half]} <= 8'(LANES);
  end

  // frame decisions
  assign frame_end = lane_run & (in_count == 8'hFF);
  assign start_ready = half_state[process_half] == HALF_COMPLETE;
  assign launch = (run_state == RUN_IDLE) & start_ready;
  assign advance = (run_state != RUN_IDLE) & frame_end;
  assign occasion_end = advance & (run_state == RUN_ROUNDS) & (beam == 4'd15) & round_last;
  assign next_beam = advance & (run_state == RUN_ROUNDS) & ~((beam == 4'd15) & round_last);
  assign next_round = next_beam & (beam == 4'd15);
  assign start_occasion = launch | (advance & ~next_beam & start_ready);
  assign send_drain = occasion_end & ~start_ready;
  assign send_none = advance & (run_state == RUN_DRAIN) & ~start_ready & (drain_count != DRAIN_WIDTH'(DRAIN_FRAMES));
  assign stop = advance & (run_state == RUN_DRAIN) & ~start_ready & (drain_count == DRAIN_WIDTH'(DRAIN_FRAMES));
  assign push = advance;

  always_comb begin
    run_state_next = run_state;
    if (start_occasion)
      run_state_next = RUN_ROUNDS;
    else if (send_drain)
      run_state_next = RUN_DRAIN;
    else if (stop)
      run_state_next = RUN_IDLE;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      run_state <= RUN_IDLE;
      lane_run <= 1'b0;
    end else begin
      run_state <= run_state_next;
      lane_run <= report_room & (run_state_next != RUN_IDLE);
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      in_count <= 8'd0;
    else if (lane_run)
      in_count <= in_count + 8'd1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      drain_count <= '0;
    else if (send_drain)
      drain_count <= DRAIN_WIDTH'(1);
    else if (send_none)
      drain_count <= drain_count + DRAIN_WIDTH'(1);
  end

  // rounds and occasions
  always_ff @(posedge clock) begin
    if (reset) begin
      process_half <= 1'b0;
      current_half <= 1'b0;
      beam <= 4'd0;
      round_first <= 8'd0;
      lane_active <= '0;
      lane_root <= '0;
      round_last <= 1'b0;
      round_half <= 1'b1;
    end else if (start_occasion) begin
      process_half <= ~process_half;
      current_half <= process_half;
      beam <= 4'd0;
      round_first <= 8'd0;
      lane_active <= start_lane_active;
      lane_root <= start_lane_root;
      round_last <= start_round_last;
      round_half <= ~round_half;
    end else if (next_round) begin
      beam <= 4'd0;
      round_first <= round_first + 8'(LANES);
      lane_active <= next_lane_active;
      lane_root <= next_lane_root;
      round_last <= next_round_last;
      round_half <= ~round_half;
    end else if (next_beam) begin
      beam <= beam + 4'd1;
    end
  end

  // frame command to the buffer reader
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_start <= 1'b0;
      frame_kind <= FRAME_NONE;
    end else if (start_occasion | next_beam) begin
      frame_start <= 1'b1;
      frame_kind <= FRAME_BEAM;
    end else if (send_drain) begin
      frame_start <= 1'b1;
      frame_kind <= FRAME_DRAIN;
    end else if (send_none | stop) begin
      frame_start <= send_none;
      frame_kind <= FRAME_NONE;
    end else if (lane_run) begin
      frame_start <= 1'b0;
    end
  end

  assign frame_beam = beam;
  assign frame_half = current_half;
  assign frame_lane_active = lane_active;
  assign frame_lane_root = lane_root;

  // round information, valid while round_info_write is high
  always_ff @(posedge clock) begin
    if (reset)
      round_info_write <= 1'b0;
    else
      round_info_write <= start_occasion | next_round;
  end

  assign round_info_half = round_half;
  assign round_info_active = lane_active;
  assign round_info_first_root = round_first[6:0];
  assign round_info_last = round_last;
  assign round_info_occasion = snapshot_occasion[current_half];
  assign round_info_kept = snapshot_kept[current_half];
  assign round_info_window_log = snapshot_window_log[current_half];
  assign round_info_threshold = snapshot_threshold[current_half];

  // descriptor of the frame being sent
  always_comb begin
    new_descriptor = '0;
    new_descriptor.kind = FRAME_NONE;
    if (start_occasion) begin
      new_descriptor.kind = FRAME_BEAM;
      new_descriptor.first_beam = 1'b1;
      new_descriptor.write_half = ~round_half;
      new_descriptor.write_lanes = start_lane_active;
      new_descriptor.read_slot = 1'b1;
      new_descriptor.read_half = round_half;
      new_descriptor.read_lanes = lane_active;
    end else if (next_round) begin
      new_descriptor.kind = FRAME_BEAM;
      new_descriptor.first_beam = 1'b1;
      new_descriptor.write_half = ~round_half;
      new_descriptor.write_lanes = next_lane_active;
      new_descriptor.read_slot = 1'b1;
      new_descriptor.read_half = round_half;
      new_descriptor.read_lanes = lane_active;
    end else if (next_beam) begin
      new_descriptor.kind = FRAME_BEAM;
      new_descriptor.last_beam = beam == 4'd14;
      new_descriptor.write_half = round_half;
      new_descriptor.write_lanes = lane_active;
    end else if (send_drain) begin
      new_descriptor.kind = FRAME_DRAIN;
      new_descriptor.read_slot = 1'b1;
      new_descriptor.read_half = round_half;
      new_descriptor.read_lanes = lane_active;
    end
  end

  // A launch from idle takes the slot of the empty frame pushed when the lanes stopped, because no
  // run cycle has passed since then.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int k = 0; k <= QUEUE_LAST; k++)
        queue[k] <= '0;
    end else if (push) begin
      queue[0] <= new_descriptor;
      for (int k = 1; k <= QUEUE_LAST; k++)
        queue[k] <= queue[k-1];
    end else if (launch) begin
      queue[0] <= new_descriptor;
    end
  end

  // output side, one frame behind by PIPE_LATENCY run cycles
  assign leaving = queue[QUEUE_LAST];
  assign out_frame_end = lane_run & (out_cycle == 8'hFF);

  // A round that finishes in this very frame has not reached the detector's flag yet, and a half
  // being read now must not be read again by the next frame.
  assign read_enable = leaving.read_slot
                     & (half_unreported[leaving.read_half] | (out_last_beam & (out_write_half == leaving.read_half)))
                     & ~((|out_read) & (out_read_half == leaving.read_half));

  always_ff @(posedge clock) begin
    if (reset)
      out_cycle <= OUT_START;
    else if (lane_run)
      out_cycle <= out_cycle + 8'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      out_write <= '0;
      out_first <= 1'b0;
      out_write_half <= 1'b0;
      out_read <= '0;
      out_read_half <= 1'b0;
      out_last_beam <= 1'b0;
      out_previous_uses <= '0;
    end else if (out_frame_end) begin
      out_write <= (leaving.kind == FRAME_BEAM) ? leaving.write_lanes : '0;
      out_first <= leaving.first_beam;
      out_write_half <= leaving.write_half;
      out_read <= read_enable ? leaving.read_lanes : '0;
      out_read_half <= leaving.read_half;
      out_last_beam <= (leaving.kind == FRAME_BEAM) & leaving.last_beam;
      out_previous_uses <= out_write | out_read;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_frame <= 1'b0;
      read_frame_half <= 1'b0;
      round_written <= 1'b0;
      round_written_half <= 1'b0;
    end else begin
      read_frame <= out_frame_end & read_enable;
      round_written <= out_frame_end & out_last_beam;
      if (out_frame_end) begin
        read_frame_half <= leaving.read_half;
        round_written_half <= out_write_half;
      end
    end
  end

  // lane gates
  always_comb begin
    busy_next = out_write | out_read;
    if (out_cycle < 8'(READ_TAIL))
      busy_next = busy_next | out_previous_uses;
    for (int k = 0; k <= QUEUE_LAST; k++)
      busy_next = busy_next | queue[k].write_lanes | queue[k].read_lanes;
  end

  always_ff @(posedge clock) begin
    if (reset)
      busy <= '0;
    else
      busy <= busy_next;
  end

  assign lane_gate_request = {LANES{lane_run}} & busy;

endmodule
