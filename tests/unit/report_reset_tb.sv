// unit testbench: core resets of the one-lane detector with reports queued in its report path
`timescale 1ps/1ps
`ifndef CORE_PERIOD_PS
`define CORE_PERIOD_PS 666
`endif
module report_reset_tb;

  localparam int LANES = 1;
  localparam int RESET_CYCLES = 8;
  localparam int FIFO_DEPTH = 16;
  localparam int CASES = 5;
  localparam int CHECKS_PER_CASE = 6;
  localparam int OCCASIONS_AFTER = 3;
  localparam int WAIT_LIMIT = 40000;
  localparam int QUIET_CYCLES = 200;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // clock
  logic core_clock = 1'b0;

  initial forever begin
    #(`CORE_PERIOD_PS / 2) core_clock = 1'b1;
    #(`CORE_PERIOD_PS - `CORE_PERIOD_PS / 2) core_clock = 1'b0;
  end

  // detector
  logic                   detector_reset = 1'b1;
  logic                   run = 1'b0;
  logic                   round_info_write = 1'b0;
  logic                   round_info_half = 1'b0;
  logic [LANES-1:0]       round_info_active = '0;
  logic [6:0]             round_info_first_root = 7'd0;
  logic                   round_info_last = 1'b0;
  logic [7:0]             round_info_occasion = 8'd0;
  logic [7:0]             round_info_kept = 8'd0;
  logic [3:0]             round_info_window_log = 4'd8;
  logic [23:0]            round_info_threshold = 24'd0;
  logic                   round_written = 1'b0;
  logic                   round_written_half = 1'b0;
  logic                   read_frame = 1'b0;
  logic                   read_frame_half = 1'b0;
  logic [1:0]             half_unreported;
  logic [LANES-1:0]       profile_valid = '0;
  logic [LANES-1:0][6:0]  profile_word = '0;
  logic [LANES-1:0][63:0] profile_data = '0;
  logic                   report_room;
  logic                   summary_sent;
  logic                   rpt_tvalid;
  logic [63:0]            rpt_tdata;
  logic                   rpt_tlast;
  logic                   rpt_tready = 1'b0;

  detector #(.LANES(LANES)) u_detector (
    .clock                 (core_clock),
    .reset                 (detector_reset),
    .scan_en               (1'b0),
    .run                   (run),
    .round_info_write      (round_info_write),
    .round_info_half       (round_info_half),
    .round_info_active     (round_info_active),
    .round_info_first_root (round_info_first_root),
    .round_info_last       (round_info_last),
    .round_info_occasion   (round_info_occasion),
    .round_info_kept       (round_info_kept),
    .round_info_window_log (round_info_window_log),
    .round_info_threshold  (round_info_threshold),
    .round_written         (round_written),
    .round_written_half    (round_written_half),
    .read_frame            (read_frame),
    .read_frame_half       (read_frame_half),
    .half_unreported       (half_unreported),
    .profile_valid         (profile_valid),
    .profile_word          (profile_word),
    .profile_data          (profile_data),
    .report_room           (report_room),
    .summary_sent          (summary_sent),
    .rpt_tvalid            (rpt_tvalid),
    .rpt_tdata             (rpt_tdata),
    .rpt_tlast             (rpt_tlast),
    .rpt_tready            (rpt_tready)
  );

  // state of the report path, read from the units
  function automatic int queued();
    return int'(u_detector.fifo_count) + int'(u_detector.u_output.head_valid) +
           int'(u_detector.u_output.spare_valid);
  endfunction

  function automatic bit producing();
    return u_detector.hold_valid != '0 || u_detector.summary_pending;
  endfunction

  // profile data
  typedef struct {
    int occasion;
    int root;
    bit last;
    int window_log;
    int threshold;
    int kept;
    int detections;
  } round_t;

  function automatic int unsigned mix(input int a, input int b, input int c);
    int unsigned hash;
    hash = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    return hash ^ (hash >> 12);
  endfunction

  function automatic longint limit_of(input round_t round);
    return longint'(round.threshold) * longint'(round.kept);
  endfunction

  function automatic int max_detections(input int window_log);
    if (window_log == 8)
      return 1;
    return 2 * (128 >> window_log);
  endfunction

  // Detection k of a round is the k-th report pushed: the lower tracker's window before the
  // upper one's at each window end, so k = 2 * window_in_half + half below 256-point windows.
  function automatic int spike_point(input round_t round, input int k);
    int size;
    size = 1 << round.window_log;
    if (round.window_log == 8)
      return mix(round.occasion, round.root, k) % 256;
    return (k % 2) * 128 + (k / 2) * size + mix(round.occasion, round.root, k) % size;
  endfunction

  function automatic int spike_value(input round_t round, input int k);
    return int'(limit_of(round) + 1 + longint'(mix(round.root, k, round.occasion) % 65536));
  endfunction

  function automatic logic [31:0] profile_point(input round_t round, input int point);
    int k;
    if (round.window_log == 8)
      k = 0;
    else
      k = 2 * ((point % 128) >> round.window_log) + point / 128;
    if (k < round.detections && point == spike_point(round, k))
      return 32'(spike_value(round, k));
    return 32'(longint'(mix(round.occasion, round.root, point + 1000)) % (limit_of(round) + 1));
  endfunction

  // sequencer and lane stand-in: rounds one after another, one profile word per two run cycles
  localparam int FEED_IDLE = 0;
  localparam int FEED_LIMIT = 1;
  localparam int FEED_WORDS = 2;

  round_t round_queue [$];
  round_t current_round;
  int     feed_state = FEED_IDLE;
  int     feed_wait = 0;
  int     position = 0;
  bit     next_half = 1'b0;
  bit     ignore_room = 1'b0;

  task automatic present_word(input int at);
    profile_valid <= LANES'(at < 256 && at % 2 == 0);
    profile_word[0] <= 7'(at / 2);
    profile_data[0] <= {profile_point(current_round, at / 2 + 128), profile_point(current_round, at / 2)};
  endtask

  always @(posedge core_clock) begin
    round_info_write <= 1'b0;
    round_written <= 1'b0;
    read_frame <= 1'b0;
    if (detector_reset) begin
      round_queue.delete();
      feed_state = FEED_IDLE;
      run <= 1'b0;
      profile_valid <= '0;
    end else begin
      case (feed_state)
        FEED_IDLE:
          if (round_queue.size() != 0) begin
            current_round = round_queue.pop_front();
            round_info_write <= 1'b1;
            round_info_half <= next_half;
            round_info_active <= '1;
            round_info_first_root <= 7'(current_round.root);
            round_info_last <= current_round.last;
            round_info_occasion <= 8'(current_round.occasion);
            round_info_kept <= 8'(current_round.kept);
            round_info_window_log <= 4'(current_round.window_log);
            round_info_threshold <= 24'(current_round.threshold);
            feed_wait = 0;
            feed_state = FEED_LIMIT;
          end
        FEED_LIMIT: begin
          // the threshold product takes nine cycles after the round information
          feed_wait++;
          if (feed_wait == 12) begin
            round_written <= 1'b1;
            round_written_half <= next_half;
            read_frame <= 1'b1;
            read_frame_half <= next_half;
            next_half = ~next_half;
            position = 0;
            present_word(0);
            feed_state = FEED_WORDS;
          end
        end
        default: begin
          if (run) begin
            position++;
            present_word(position);
          end
          if (position == 256) begin
            run <= 1'b0;
            feed_state = FEED_IDLE;
          end else begin
            run <= report_room | ignore_room;
          end
        end
      endcase
    end
  end

  function automatic bit feed_idle();
    return feed_state == FEED_IDLE && round_queue.size() == 0;
  endfunction

  // expected reports, {tlast, tdata}, in the order of the stream
  logic [64:0] expected [$];
  bit          before_reset [logic [64:0]];
  bit          occasion_before_reset [int];
  int          sent_by_occasion [int];
  int          next_occasion = 16;

  function automatic int send_occasion(input int window_log, input int threshold, input int kept,
                                       input int detections [$]);
    int total;
    int occasion;
    total = 0;
    occasion = next_occasion;
    next_occasion++;
    for (int r = 0; r < detections.size(); r++) begin
      round_t round;
      round.occasion = occasion;
      round.root = r;
      round.last = r == detections.size() - 1;
      round.window_log = window_log;
      round.threshold = threshold;
      round.kept = kept;
      round.detections = detections[r];
      if (detections[r] > max_detections(window_log))
        fail($sformatf("occasion %0d asks for %0d detections in a round", occasion, detections[r]));
      round_queue.push_back(round);
      for (int k = 0; k < detections[r]; k++) begin
        int point;
        int window;
        int offset;
        point = spike_point(round, k);
        window = (window_log == 8) ? 0 : point >> window_log;
        offset = point & ((1 << window_log) - 1);
        expected.push_back({1'b0, 1'b0, 7'(r), 8'(window), 8'(offset), 8'(occasion),
                            32'(spike_value(round, k))});
        total++;
      end
    end
    expected.push_back({1'b1, 1'b1, 7'd0, 8'((total > 255) ? 255 : total), 8'(kept), 8'(occasion),
                        32'(longint'(threshold) * longint'(kept))});
    return total + 1;
  endfunction

  // report stream check, with the state of the report path at each reset's first edge
  bit          in_reset = 1'b0;
  bit          stall_valid = 1'b0;
  logic [63:0] stall_data;
  logic        stall_last;
  logic        ready_before = 1'b0;
  int          landing_fifo;
  bit          landing_head;
  bit          landing_spare;
  int          landing_hold;
  bit          landing_pending;
  bit          landing_push;
  bit          landing_pop;
  bit          landing_transfer;
  bit          landing_ready;
  int          landing_read_pointer;
  int          landing_write_pointer;
  int          reset_edges = 0;
  int          offered_in_reset = 0;
  int          discarded = 0;
  int          stale_after = 0;
  int          wrong_after = 0;
  int          extra_after = 0;
  int          summaries_after = 0;
  int          transfers_after = 0;
  int          first_group_reports = 0;
  int          first_group_size = 0;
  bit          first_group_whole = 1'b0;
  int          stalls_after = 0;
  int          toggles_after = 0;
  int          reports_total = 0;
  int          summaries_total = 0;

  always @(posedge core_clock) begin
    if (in_reset) begin
      if (detector_reset)
        reset_edges++;
      if (rpt_tvalid !== 1'b0) begin
        offered_in_reset++;
        fail($sformatf("rpt_tvalid %b during the reset", rpt_tvalid));
      end
      if (!detector_reset)
        in_reset = 1'b0;
      stall_valid = 1'b0;
    end else begin
      if (stall_valid && (rpt_tvalid !== 1'b1 || rpt_tdata !== stall_data || rpt_tlast !== stall_last))
        fail("report changed while stalled");
      if (rpt_tvalid & ~rpt_tready)
        stalls_after++;
      if (rpt_tready != ready_before)
        toggles_after++;
      if (rpt_tvalid & rpt_tready) begin
        logic [64:0] report;
        report = {rpt_tlast, rpt_tdata};
        reports_total++;
        transfers_after++;
        if (rpt_tlast !== rpt_tdata[63])
          fail($sformatf("tlast %b on report %h", rpt_tlast, rpt_tdata));
        if (expected.size() != 0 && report === expected[0]) begin
          void'(expected.pop_front());
          sent_by_occasion[int'(rpt_tdata[39:32])]++;
          if (summaries_after == 0)
            first_group_reports++;
          if (rpt_tlast) begin
            summaries_total++;
            summaries_after++;
            if (summaries_after == 1)
              first_group_whole = stale_after == 0 && wrong_after == 0 && extra_after == 0 &&
                                  first_group_reports == first_group_size;
          end
        end else if (before_reset.exists(report) ||
                     occasion_before_reset.exists(int'(rpt_tdata[39:32]))) begin
          stale_after++;
          fail($sformatf("stale report %h (tlast %b) after the reset", rpt_tdata, rpt_tlast));
        end else if (expected.size() == 0) begin
          extra_after++;
          fail($sformatf("report %h with none expected", rpt_tdata));
        end else begin
          wrong_after++;
          fail($sformatf("report %h (tlast %b), expected %h (tlast %b)", rpt_tdata, rpt_tlast,
                         expected[0][63:0], expected[0][64]));
        end
      end
      stall_valid = rpt_tvalid & ~rpt_tready;
      stall_data = rpt_tdata;
      stall_last = rpt_tlast;

      // first edge of a reset: what it meets, then everything not yet sent is dropped
      if (detector_reset) begin
        landing_fifo = int'(u_detector.fifo_count);
        landing_head = u_detector.u_output.head_valid;
        landing_spare = u_detector.u_output.spare_valid;
        landing_hold = $countones(u_detector.hold_valid);
        landing_pending = u_detector.summary_pending;
        landing_push = u_detector.push;
        landing_pop = u_detector.pop;
        landing_transfer = rpt_tvalid & rpt_tready;
        landing_ready = rpt_tready;
        landing_read_pointer = int'(u_detector.u_fifo.read_pointer);
        landing_write_pointer = int'(u_detector.u_fifo.write_pointer);
        discarded += expected.size();
        expected.delete();
        in_reset = 1'b1;
        reset_edges = 1;
        offered_in_reset = 0;
        stale_after = 0;
        wrong_after = 0;
        extra_after = 0;
        summaries_after = 0;
        transfers_after = 0;
        first_group_reports = 0;
        first_group_whole = 1'b0;
        stalls_after = 0;
        toggles_after = 0;
      end
    end
    ready_before = rpt_tready;
  end

  // internal rules of the detector that the cases rely on
  always @(posedge core_clock) begin
    if (!detector_reset) begin
      for (int s = 0; s < 2 * LANES; s++)
        if (u_detector.detect[s] && u_detector.hold_valid[s] && !u_detector.grant[s])
          fail("detector holding register overwritten");
      if (u_detector.push && u_detector.fifo_full)
        fail("push into a full report FIFO");
    end
  end

  // rpt_tready: held by the cases, or random bursts of 1 to 12 cycles
  localparam int READY_HELD = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HIGH = 2;

  int ready_mode = READY_HELD;
  int ready_burst = 0;

  always @(negedge core_clock) begin
    if (ready_mode == READY_HIGH) begin
      rpt_tready = 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      if (ready_burst == 0) begin
        rpt_tready = ~rpt_tready;
        ready_burst = 1 + $urandom % 12;
      end
      ready_burst--;
    end
  end

  // every report planned so far, and its occasion, is stale once a reset lands
  task automatic remember_all(input logic [64:0] reports [$]);
    foreach (reports[i]) begin
      before_reset[reports[i]] = 1'b1;
      occasion_before_reset[int'(reports[i][39:32])] = 1'b1;
    end
  endtask

  logic [64:0] planned [$];

  function automatic int plan(input int window_log, input int threshold, input int kept,
                              input int detections [$]);
    int size;
    int first;
    first = expected.size();
    size = send_occasion(window_log, threshold, kept, detections);
    for (int i = first; i < expected.size(); i++)
      planned.push_back(expected[i]);
    return size;
  endfunction

  // case bookkeeping
  int    cases_run = 0;
  int    cases_passed = 0;
  int    checks_run = 0;
  int    checks_passed = 0;
  int    case_failures = 0;
  string case_name;

  task automatic check(input string what, input bit ok);
    checks_run++;
    if (ok) begin
      checks_passed++;
    end else begin
      case_failures++;
      fail($sformatf("%s: %s", case_name, what));
    end
  endtask

  task automatic wait_negedges(input int cycles);
    repeat (cycles)
      @(negedge core_clock);
  endtask

  // Called just after a falling edge, so the reset meets the state of the following rising edge.
  // rpt_tready goes high from the third cycle of the reset so that a report offered then leaves.
  task automatic land_reset(input bit ready_at_landing);
    remember_all(planned);
    planned.delete();
    ready_mode = READY_HELD;
    detector_reset = 1'b1;
    rpt_tready = ready_at_landing;
    @(negedge core_clock);
    ignore_room = 1'b0;
    rpt_tready = 1'b0;
    @(negedge core_clock);
    rpt_tready = 1'b1;
    wait_negedges(RESET_CYCLES - 2);
    detector_reset = 1'b0;
  endtask

  // three occasions after the reset under random backpressure, then an idle stream
  task automatic after_reset(input int variant);
    int timeout;
    int planned_reports;
    int window_log;
    int most;
    window_log = 3 + variant;
    most = max_detections(window_log);
    ready_mode = READY_RANDOM;
    first_group_size = plan(window_log, 700 + 13 * variant, 9 + variant,
                            '{(3 + variant > most) ? most : 3 + variant,
                              (2 * variant + 1 > most) ? most : 2 * variant + 1});
    planned_reports = first_group_size;
    planned_reports += plan(8 - variant, 90, 200, '{1, 0, 1});
    planned_reports += plan(3, 1500 + variant, 3, '{12, 9 - variant});
    timeout = 0;
    while (summaries_after < OCCASIONS_AFTER && timeout < WAIT_LIMIT) begin
      @(negedge core_clock);
      timeout++;
    end
    ready_mode = READY_HIGH;
    wait_negedges(QUIET_CYCLES);

    check("no report offered or sent during the reset",
          offered_in_reset == 0 && reset_edges == RESET_CYCLES);
    check("no report from before the reset sent after it", stale_after == 0);
    check("first group after the reset whole, in order and ending with its summary",
          first_group_whole);
    check("two further occasions in order under backpressure",
          summaries_after == OCCASIONS_AFTER && wrong_after == 0 &&
          transfers_after == planned_reports && stalls_after > 0 && toggles_after > 4);
    check("stream idle afterwards",
          expected.size() == 0 && extra_after == 0 && queued() == 0 && !producing() && feed_idle());
    $display("%s: reset met fifo %0d (read %0d, write %0d), head %0d, spare %0d, hold %0d, summary pending %0d, push %0d, pop %0d, transfer %0d, and after it %0d reports, %0d stalled cycles",
             case_name, landing_fifo, landing_read_pointer, landing_write_pointer, landing_head,
             landing_spare, landing_hold, landing_pending, landing_push, landing_pop,
             landing_transfer, transfers_after, stalls_after);
  endtask

  task automatic start_case(input string name);
    case_name = name;
    case_failures = 0;
    cases_run++;
  endtask

  task automatic end_case();
    if (case_failures == 0)
      cases_passed++;
    $display("%s: %0d of %0d checks failed", case_name, case_failures, CHECKS_PER_CASE);
  endtask

  task automatic wait_sent(input int occasion, input int reports);
    int timeout;
    timeout = 0;
    while ((!sent_by_occasion.exists(occasion) || sent_by_occasion[occasion] < reports) &&
           timeout < WAIT_LIMIT) begin
      @(negedge core_clock);
      timeout++;
    end
    if (timeout >= WAIT_LIMIT)
      fail($sformatf("occasion %0d: fewer than %0d reports sent", occasion, reports));
  endtask

  // cases
  task automatic one_report();
    int timeout;
    start_case("one report queued");
    ready_mode = READY_HELD;
    rpt_tready = 1'b0;
    void'(plan(8, 300, 20, '{0}));
    timeout = 0;
    do begin
      @(negedge core_clock);
      timeout++;
    end while (!(feed_idle() && !producing() && queued() == 1) && timeout < WAIT_LIMIT);
    if (timeout >= WAIT_LIMIT)
      fail($sformatf("%s: state not reached", case_name));
    wait_negedges(3);
    land_reset(1'b0);
    check("exactly one report queued, rpt_tready low",
          landing_fifo == 0 && landing_head && !landing_spare && landing_hold == 0 &&
          !landing_pending && !landing_ready);
    after_reset(0);
    end_case();
  endtask

  // The feed ignores report_room here so that the FIFO fills up. The sequencer would stop the
  // lanes once more than ten entries are taken at one lane.
  task automatic full_fifo();
    int timeout;
    start_case("FIFO full");
    ready_mode = READY_HELD;
    rpt_tready = 1'b0;
    ignore_room = 1'b1;
    void'(plan(3, 500, 8, '{FIFO_DEPTH + 4}));
    timeout = 0;
    do begin
      @(negedge core_clock);
      timeout++;
    end while (!(feed_idle() && u_detector.summary_pending && u_detector.hold_valid == '1 &&
                 queued() == FIFO_DEPTH + 2) && timeout < WAIT_LIMIT);
    if (timeout >= WAIT_LIMIT)
      fail($sformatf("%s: state not reached", case_name));
    wait_negedges(5);
    land_reset(1'b0);
    check("FIFO and both output entries full, both holding registers and the summary waiting",
          landing_fifo == FIFO_DEPTH && landing_head && landing_spare && landing_hold == 2 &&
          landing_pending && !landing_ready);
    after_reset(1);
    end_case();
  endtask

  task automatic middle_of_group();
    int timeout;
    int occasion;
    int size;
    int sent;
    start_case("reset in the middle of a group");
    ready_mode = READY_RANDOM;
    occasion = next_occasion;
    size = plan(4, 200, 30, '{6, 4});
    wait_sent(occasion, 3);
    ready_mode = READY_HELD;
    rpt_tready = 1'b0;
    timeout = 0;
    do begin
      @(negedge core_clock);
      timeout++;
      sent = sent_by_occasion[occasion];
    end while (!(feed_idle() && !producing() && queued() == size - sent) && timeout < WAIT_LIMIT);
    if (timeout >= WAIT_LIMIT)
      fail($sformatf("%s: state not reached", case_name));
    wait_negedges(2);
    land_reset(1'b0);
    sent = sent_by_occasion[occasion];
    check($sformatf("%0d of %0d reports of the group sent, the rest queued", sent, size),
          sent >= 3 && sent < size && landing_fifo + landing_head + landing_spare == size - sent &&
          landing_hold == 0 && !landing_pending && !landing_ready);
    after_reset(2);
    end_case();
  endtask

  task automatic push_cycle();
    int timeout;
    start_case("reset in a push cycle");
    ready_mode = READY_HELD;
    rpt_tready = 1'b0;
    void'(plan(3, 400, 10, '{8}));
    timeout = 0;
    do begin
      @(negedge core_clock);
      timeout++;
    end while (!(u_detector.push && queued() >= 3) && timeout < WAIT_LIMIT);
    if (timeout >= WAIT_LIMIT)
      fail($sformatf("%s: state not reached", case_name));
    land_reset(1'b0);
    check("push with three reports queued, rpt_tready low",
          landing_push && landing_fifo + landing_head + landing_spare >= 3 && !landing_ready);
    after_reset(3);
    end_case();
  endtask

  task automatic transfer_push_cycle();
    int timeout;
    start_case("reset in a transfer and push cycle");
    ready_mode = READY_HELD;
    rpt_tready = 1'b0;
    void'(plan(3, 400, 12, '{12, 6}));
    timeout = 0;
    do begin
      @(negedge core_clock);
      timeout++;
    end while (!(queued() >= 3 && u_detector.push) && timeout < WAIT_LIMIT);
    if (timeout >= WAIT_LIMIT)
      fail($sformatf("%s: state not reached", case_name));
    land_reset(1'b1);
    check("transfer and push in the reset's first cycle",
          landing_push && landing_transfer && landing_fifo + landing_head + landing_spare >= 3);
    after_reset(4);
    end_case();
  endtask

  initial begin
    int timeout;
    wait_negedges(10);
    detector_reset = 1'b0;
    wait_negedges(10);

    // warm-up, so the FIFO pointers have moved before the first case
    ready_mode = READY_RANDOM;
    void'(plan(5, 100, 40, '{4, 3}));
    void'(plan(3, 900, 5, '{7}));
    timeout = 0;
    while ((expected.size() != 0 || !feed_idle()) && timeout < WAIT_LIMIT) begin
      @(negedge core_clock);
      timeout++;
    end
    if (expected.size() != 0)
      fail("warm-up occasions not sent");
    wait_negedges(20);

    one_report();
    full_fifo();
    middle_of_group();
    push_cycle();
    transfer_push_cycle();

    $display("report_reset_tb: %0d of %0d cases passed, %0d of %0d checks passed, %0d reports and %0d summaries sent, %0d dropped by resets",
             cases_passed, CASES, checks_passed, CASES * CHECKS_PER_CASE, reports_total,
             summaries_total, discarded);
    if (errors == 0 && cases_run == CASES && cases_passed == CASES &&
        checks_run == CASES * CHECKS_PER_CASE && checks_passed == checks_run)
      $display("PASS report_reset_tb");
    else
      $display("FAIL report_reset_tb: %0d errors, %0d of %0d cases run, %0d of %0d checks run",
               errors, cases_run, CASES, checks_run, CASES * CHECKS_PER_CASE);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2_000_000 * `CORE_PERIOD_PS);
    $display("FAIL report_reset_tb: watchdog after 2,000,000 cycles, %0d of %0d cases run", cases_run, CASES);
    $finish;
  end

endmodule
