// unit testbench: configuration writes that meet an occasion's first beat held by the combiner
`timescale 1ps/1ps
`ifndef CORE_PERIOD_PS
`define CORE_PERIOD_PS 666
`endif
module held_start_tb;

  import prach_model_pkg::*;

`ifdef PRACH_LANES
  localparam int LANES = `PRACH_LANES;
`else
  localparam int LANES = 2;
`endif

  localparam logic [15:0] CAPABILITY = 16'h0000;
  localparam logic [15:0] ROOT_CONFIG = 16'h000C;
  localparam logic [15:0] DETECTOR_THRESHOLD = 16'h0014;
  localparam logic [15:0] SEQUENCE_ERRORS = 16'h0020;
  localparam logic [15:0] OCCASION_COUNT = 16'h0024;

  localparam int BEATS = SYMBOLS * BEAMS * TONES;
  localparam int AMPLITUDE = 2000;
  localparam int PREAMBLE = 6000;
  localparam int PREAMBLE_ROOT = 1;
  localparam int HELD_BEATS = 8;
  localparam int REGISTER_TIMEOUT = 1000;
  localparam longint WATCHDOG_CYCLES = 3000000;
  localparam int QUIET_CYCLES = 2000;

  int errors = 0;
  int checks = 0;
  int checks_failed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      checks_failed++;
      fail(message);
    end
  endfunction

  // clocks
  logic core_clock = 1'b0;
  logic reg_clock = 1'b0;

  initial forever begin
    #(`CORE_PERIOD_PS / 2) core_clock = 1'b1;
    #(`CORE_PERIOD_PS - `CORE_PERIOD_PS / 2) core_clock = 1'b0;
  end
  always #2503 reg_clock = ~reg_clock;

  longint cycle = 0;

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("FAIL held_start_tb: watchdog expired after %0d core cycles", cycle);
      $finish;
    end
  end

  // block
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        ing_tvalid = 1'b0;
  logic [31:0] ing_tdata = '0;
  logic [15:0] ing_tuser = '0;
  logic        ing_tlast = 1'b0;
  logic        ing_tready;
  logic        rpt_tvalid;
  logic [63:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  prach dut (
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clock),
    .reg_rst_n  (reg_rst_n),
    .ing_tvalid (ing_tvalid),
    .ing_tdata  (ing_tdata),
    .ing_tuser  (ing_tuser),
    .ing_tlast  (ing_tlast),
    .ing_tready (ing_tready),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (rpt_tready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  prach_model model;
  int next_result = 0;

  // what each occasion number did in the current case
  longint first_accepted [256];
  longint fill_started [256];
  int     accepted_beats [256];
  int     stalled_cycles [256];
  bit     late_stall [256];
  int     rounds [256];
  int     roots [256];
  int     round_threshold [256];
  logic [63:0] summary [256];
  bit     summarized [256];

  task automatic clear_history();
    for (int n = 0; n < 256; n++) begin
      first_accepted[n] = -1;
      fill_started[n] = -1;
      accepted_beats[n] = 0;
      stalled_cycles[n] = 0;
      late_stall[n] = 1'b0;
      rounds[n] = 0;
      roots[n] = 0;
      round_threshold[n] = -1;
      summary[n] = '0;
      summarized[n] = 1'b0;
    end
  endtask

  // ingest beats
  typedef struct {
    logic [31:0] data;
    logic [15:0] user;
    bit          last;
    int          occasion;
    int          index;
  } beat_t;

  beat_t pending [$];
  int unsigned noise_state = 32'h2545F491;
  int preamble_i [TONES];
  int preamble_q [TONES];

  // Every occasion carries a preamble of root index 1 (u = 2 at root_base 1), so that an
  // occasion run with one root detects nothing and one with two or more detects root 1.
  task automatic make_preamble();
    int c;
    int s;
    for (int k = 0; k < TONES; k++) begin
      model.zc_coefficient(prach_model::root_sequence(1, PREAMBLE_ROOT), k, c, s);
      preamble_i[k] = (PREAMBLE * c) / 32767;
      preamble_q[k] = -(PREAMBLE * s) / 32767;
    end
  endtask

  function automatic logic [15:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return 16'(int'(noise_state % (2 * AMPLITUDE + 1)) - AMPLITUDE);
  endfunction

  function automatic beat_t make_beat(input int occasion, input int index);
    beat_t beat;
    int tone = index % TONES;
    int beam = (index / TONES) % BEAMS;
    int symbol = index / (TONES * BEAMS);
    beat.data[15:0] = noise() + 16'(preamble_i[tone]);
    beat.data[31:16] = noise() + 16'(preamble_q[tone]);
    beat.user = {8'(occasion), 4'(symbol), 4'(beam)};
    beat.last = tone == LAST_TONE;
    beat.occasion = occasion;
    beat.index = index;
    return beat;
  endfunction

  task automatic queue_beats(input int occasion, input int first, input int last);
    for (int index = first; index <= last; index++)
      pending.push_back(make_beat(occasion, index));
  endtask

  task automatic queue_occasion(input int occasion);
    queue_beats(occasion, 0, BEATS - 1);
  endtask

  // An early tlast breaks the occasion, and the beat after it may start the next one.
  task automatic queue_break(input int occasion, input int index);
    beat_t beat = make_beat(occasion, index);
    beat.last = 1'b1;
    pending.push_back(beat);
  endtask

  // ingest driver and monitor
  always @(posedge core_clock) begin
    beat_t beat;
    if (ing_tvalid && ing_tready) begin
      beat = pending.pop_front();
      model.push_beat(beat.data, beat.user, beat.last);
      if (beat.index == 0)
        first_accepted[beat.occasion] = cycle;
      accepted_beats[beat.occasion]++;
    end else if (ing_tvalid && pending.size() != 0) begin
      // ing_tready may be low only at an occasion's first beats
      stalled_cycles[pending[0].occasion]++;
      if ((pending[0].index == 0 || pending[0].index >= HELD_BEATS) && !late_stall[pending[0].occasion]) begin
        late_stall[pending[0].occasion] = 1'b1;
        fail($sformatf("ing_tready low at beat %0d of occasion %0d", pending[0].index,
                       pending[0].occasion));
      end
    end
    if (pending.size() != 0 && core_rst_n) begin
      ing_tvalid <= 1'b1;
      ing_tdata <= pending[0].data;
      ing_tuser <= pending[0].user;
      ing_tlast <= pending[0].last;
    end else begin
      ing_tvalid <= 1'b0;
    end
  end

  task automatic wait_sent();
    while (pending.size() != 0)
      @(posedge core_clock);
  endtask

  task automatic wait_first_beat(input int occasion);
    while (first_accepted[occasion] < 0)
      @(posedge core_clock);
  endtask

  // fills and rounds, read inside the block
  always @(posedge core_clock) begin
    if (dut.fill_start && fill_started[dut.fill_occasion] < 0)
      fill_started[dut.fill_occasion] = cycle;
    if (dut.round_info_write) begin
      rounds[dut.round_info_occasion]++;
      roots[dut.round_info_occasion] += $countones(dut.round_info_active);
      round_threshold[dut.round_info_occasion] = int'(dut.round_info_threshold);
    end
  end

  // report stream against the model
  logic [63:0] detections [$];
  int reports_seen = 0;

  always @(posedge core_clock) begin
    if (rpt_tvalid && rpt_tready) begin
      reports_seen++;
      if (rpt_tlast !== rpt_tdata[63])
        fail($sformatf("tlast %b on report %h", rpt_tlast, rpt_tdata));
      if (!rpt_tdata[63]) begin
        detections.push_back(rpt_tdata);
      end else begin
        summary[rpt_tdata[39:32]] = rpt_tdata;
        summarized[rpt_tdata[39:32]] = 1'b1;
        compare_occasion(rpt_tdata);
        detections.delete();
      end
    end
  end

  function automatic void compare_occasion(input logic [63:0] received);
    prach_occasion_result expected;
    if (next_result >= model.results.size()) begin
      fail($sformatf("summary %h with no occasion expected", received));
      return;
    end
    expected = model.results[next_result];
    next_result++;
    if (received !== expected.summary)
      fail($sformatf("occasion %0d: summary %h, expected %h", expected.occasion, received,
                     expected.summary));
    detections.sort();
    if (detections.size() != expected.detections.size()) begin
      fail($sformatf("occasion %0d: %0d detection reports, expected %0d", expected.occasion,
                     detections.size(), expected.detections.size()));
    end else begin
      foreach (detections[k])
        if (detections[k] !== expected.detections[k])
          fail($sformatf("occasion %0d: detection %h, expected %h", expected.occasion,
                         detections[k], expected.detections[k]));
    end
  endfunction

  task automatic wait_summaries(input int count);
    longint limit = cycle + 400000 * ((2 + LANES - 1) / LANES);
    while (next_result < count && cycle < limit)
      @(posedge core_clock);
    check(next_result == count, $sformatf("%0d of %0d summaries arrived", next_result, count));
    repeat (QUIET_CYCLES)
      @(posedge core_clock);
    check(reports_seen == reports_expected(), $sformatf("%0d reports, expected %0d", reports_seen,
                                                        reports_expected()));
    check(ing_tready && !rpt_tvalid, "block not idle at the end of the case");
  endtask

  function automatic int reports_expected();
    int total = 0;
    foreach (model.results[k])
      total += model.results[k].detections.size() + 1;
    return total;
  endfunction

  // register host, four-phase
  longint requested_at;
  longint acknowledged_at;

  task automatic reg_access(input logic write_access, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    int timeout = 0;
    @(negedge reg_clock);
    reg_req = 1'b1;
    reg_write = write_access;
    reg_addr = address;
    reg_wdata = data;
    requested_at = cycle;
    do begin
      @(negedge reg_clock);
      timeout++;
    end while (!reg_ack && timeout < REGISTER_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %h", address));
    acknowledged_at = cycle;
    result = reg_rdata;
    reg_req = 1'b0;
    timeout = 0;
    do begin
      @(negedge reg_clock);
      timeout++;
    end while (reg_ack && timeout < REGISTER_TIMEOUT);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  // The model takes each write once it is acknowledged, as the host sees it.
  task automatic write_threshold(input int threshold);
    logic [31:0] unused;
    reg_access(1'b1, DETECTOR_THRESHOLD, 32'(threshold), unused);
    model.set_detector(8, threshold);
  endtask

  task automatic write_roots(input int count);
    logic [31:0] unused;
    reg_access(1'b1, ROOT_CONFIG, {16'd0, 8'd1, 8'(count)}, unused);
    model.set_roots(count, 1);
  endtask

  task automatic reset_block();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10)
      @(negedge reg_clock);
    pending.delete();
    detections.delete();
    model.core_reset();
    model.results.delete();
    next_result = 0;
    reports_seen = 0;
    clear_history();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_expect(CAPABILITY, model.capability(), "CAPABILITY");
  endtask

  // occasion checks
  function automatic int rounds_of(input int root_count);
    return (root_count + LANES - 1) / LANES;
  endfunction

  function automatic void check_occasion(input int occasion, input int threshold,
                                         input int root_count);
    int kept = int'(summary[occasion][47:40]);
    string name = $sformatf("occasion %0d", occasion);
    check(summarized[occasion], $sformatf("%s sent no summary", name));
    check(summary[occasion][31:0] == 32'(threshold * kept),
          $sformatf("%s: T = %0d, expected 0x%0h x %0d = %0d", name, summary[occasion][31:0],
                    threshold, kept, threshold * kept));
    check(roots[occasion] == root_count && rounds[occasion] == rounds_of(root_count),
          $sformatf("%s ran %0d roots in %0d rounds, expected %0d in %0d", name, roots[occasion],
                    rounds[occasion], root_count, rounds_of(root_count)));
    check(summary[occasion][55:48] == 8'(root_count > PREAMBLE_ROOT),
          $sformatf("%s: %0d detections, expected %0d", name, summary[occasion][55:48],
                    root_count > PREAMBLE_ROOT));
    check(round_threshold[occasion] == threshold,
          $sformatf("%s: detector threshold 0x%0h, expected 0x%0h", name, round_threshold[occasion],
                    threshold));
  endfunction

  function automatic string describe(input int occasion);
    return $sformatf("%0d summary %h (T 0x%0h x %0d, %0d roots in %0d rounds)", occasion,
                     summary[occasion], round_threshold[occasion], summary[occasion][47:40],
                     roots[occasion], rounds[occasion]);
  endfunction

  // Case 1: A keeps the lanes busy and B fills the other half, so C's first beat waits in the
  // block while the host writes. C must run with the values of its first beat and D with the
  // new ones.
  localparam int CASE1_A = 10;
  localparam int CASE1_B = 11;
  localparam int CASE1_C = 12;
  localparam int CASE1_D = 13;

  task automatic held_write_case();
    longint writes_done;
    longint writes_requested;
    int a_rounds_at_writes;

    reset_block();
    write_threshold('h40);
    write_roots(64);

    queue_occasion(CASE1_A);
    wait_first_beat(CASE1_A);
    write_roots(1);
    queue_occasion(CASE1_B);
    queue_occasion(CASE1_C);
    queue_occasion(CASE1_D);

    // writes while C's first beat is held
    wait_first_beat(CASE1_C);
    while (stalled_cycles[CASE1_C] == 0 && cycle < first_accepted[CASE1_C] + 1000)
      @(posedge core_clock);
    check(stalled_cycles[CASE1_C] != 0, "ing_tready did not fall at C's first beats");
    write_threshold('h41);
    writes_requested = requested_at;
    write_roots(2);
    writes_done = acknowledged_at;
    a_rounds_at_writes = rounds[CASE1_A];

    wait_sent();
    wait_summaries(4);

    check(first_accepted[CASE1_C] < writes_requested && writes_done < fill_started[CASE1_C],
          $sformatf("writes from cycle %0d to %0d not inside the hold of C (first beat %0d, fill %0d)",
                    writes_requested, writes_done, first_accepted[CASE1_C], fill_started[CASE1_C]));
    check(a_rounds_at_writes < rounds_of(64),
          $sformatf("writes ended in round %0d of A", a_rounds_at_writes));
    check(accepted_beats[CASE1_C] == BEATS && accepted_beats[CASE1_D] == BEATS,
          "C or D not sent whole");
    check_occasion(CASE1_A, 'h40, 64);
    check_occasion(CASE1_B, 'h40, 1);
    check_occasion(CASE1_C, 'h40, 1);
    check_occasion(CASE1_D, 'h41, 2);
    reg_expect(SEQUENCE_ERRORS, 32'd0, "SEQUENCE_ERRORS");
    reg_expect(OCCASION_COUNT, 32'd4, "OCCASION_COUNT");

    $display("held_start_tb case 1, %0d lanes: C held %0d cycles, writes in cycles %0d to %0d, A in round %0d",
             LANES, fill_started[CASE1_C] - first_accepted[CASE1_C], writes_requested, writes_done,
             a_rounds_at_writes);
    $display("held_start_tb case 1, %0d lanes: C %s", LANES, describe(CASE1_C));
    $display("held_start_tb case 1, %0d lanes: D %s", LANES, describe(CASE1_D));
  endtask

  // Case 2: C's first beat is held, C breaks at its third beat, and D's first beat is queued
  // behind it. A write between the two first beats belongs to D, a write after D's first beat to E.
  localparam int CASE2_A = 20;
  localparam int CASE2_B = 21;
  localparam int CASE2_C = 22;
  localparam int CASE2_D = 23;
  localparam int CASE2_E = 24;

  task automatic broken_start_case();
    longint early_requested;
    longint early_done;
    longint late_requested;
    longint late_done;

    reset_block();
    write_threshold('h40);
    write_roots(64);

    queue_occasion(CASE2_A);
    wait_first_beat(CASE2_A);
    write_roots(1);
    queue_occasion(CASE2_B);
    queue_beats(CASE2_C, 0, 0);
    wait_sent();

    // between the first beats of C and D
    write_threshold('h41);
    early_requested = requested_at;
    write_roots(2);
    early_done = acknowledged_at;

    queue_beats(CASE2_C, 1, 1);
    queue_break(CASE2_C, 2);
    queue_occasion(CASE2_D);
    queue_occasion(CASE2_E);

    // after D's first beat, while it waits
    wait_first_beat(CASE2_D);
    write_threshold('h42);
    late_requested = requested_at;
    write_roots(3);
    late_done = acknowledged_at;

    wait_sent();
    wait_summaries(4);

    check(first_accepted[CASE2_C] < early_requested && early_done < first_accepted[CASE2_D],
          $sformatf("first writes from cycle %0d to %0d not between the first beats of C (%0d) and D (%0d)",
                    early_requested, early_done, first_accepted[CASE2_C], first_accepted[CASE2_D]));
    check(first_accepted[CASE2_D] < late_requested && late_done < fill_started[CASE2_C],
          $sformatf("second writes from cycle %0d to %0d not between D's first beat (%0d) and C's fill (%0d)",
                    late_requested, late_done, first_accepted[CASE2_D], fill_started[CASE2_C]));
    check(fill_started[CASE2_C] >= 0 && fill_started[CASE2_C] < fill_started[CASE2_D],
          $sformatf("fills of C in cycle %0d and D in cycle %0d", fill_started[CASE2_C],
                    fill_started[CASE2_D]));
    check(stalled_cycles[CASE2_D] > 0, "D's first beats never waited");
    check(!summarized[CASE2_C], "the broken occasion sent a summary");
    check_occasion(CASE2_A, 'h40, 64);
    check_occasion(CASE2_B, 'h40, 1);
    check_occasion(CASE2_D, 'h41, 2);
    check_occasion(CASE2_E, 'h42, 3);
    reg_expect(SEQUENCE_ERRORS, 32'd1, "SEQUENCE_ERRORS");
    reg_expect(OCCASION_COUNT, 32'd4, "OCCASION_COUNT");

    $display("held_start_tb case 2, %0d lanes: first beats of C and D in cycles %0d and %0d, fills in %0d and %0d",
             LANES, first_accepted[CASE2_C], first_accepted[CASE2_D], fill_started[CASE2_C],
             fill_started[CASE2_D]);
    $display("held_start_tb case 2, %0d lanes: writes in cycles %0d to %0d and %0d to %0d",
             LANES, early_requested, early_done, late_requested, late_done);
    $display("held_start_tb case 2, %0d lanes: D %s", LANES, describe(CASE2_D));
    $display("held_start_tb case 2, %0d lanes: E %s", LANES, describe(CASE2_E));
  endtask

  initial begin
    int cases = 0;
    model = new(LANES);
    make_preamble();
    clear_history();

    held_write_case();
    cases++;
    broken_start_case();
    cases++;

    check(model.width_errors == 0, $sformatf("model width error: %s", model.first_width_error));
    $display("held_start_tb: %0d of 2 cases run, %0d of %0d checks passed, %0d errors, %0d core cycles",
             cases, checks - checks_failed, checks, errors, cycle);
    if (errors == 0 && cases == 2)
      $display("PASS held_start_tb");
    else
      $display("FAIL held_start_tb (%0d errors)", errors);
    $finish;
  end

endmodule
