// unit testbench: one configuration write swept across the acceptance of an occasion's first beat
`timescale 1ps/1ps
`ifndef CORE_PERIOD_PS
`define CORE_PERIOD_PS 666
`endif
module write_window_tb;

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

  localparam longint CORE_PERIOD = `CORE_PERIOD_PS;
  localparam longint REG_HALF = 2503;
  localparam longint REG_PERIOD = 2 * REG_HALF;

  localparam int BEATS = SYMBOLS * BEAMS * TONES;
  localparam int AMPLITUDE = 2000;
  localparam int PREAMBLE = 6000;
  localparam int HELD_BEATS = 8;
  localparam int REGISTER_TIMEOUT = 1000;
  localparam longint WATCHDOG_CYCLES = 40000000;
  localparam int QUIET_CYCLES = 300;

  // A placement releases its first beat LEAD reg_clk cycles after a reference edge, and the host
  // requests the write LEAD plus offset cycles after the same edge.
  localparam int LEAD = 12;
  localparam int FIRST_OFFSET = -7;
  localparam int LAST_OFFSET = 6;
  localparam int PHASES [3] = '{2, 4, 6};
  localparam int LATE_OFFSETS [2] = '{30, 150};

  // Processing of a held occasion must outlast the ingest of the next, so the held sets run at
  // least this many rounds.
  localparam int HELD_ROUNDS = 7;

  int errors = 0;
  int checks = 0;
  int checks_failed = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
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
    #(CORE_PERIOD / 2) core_clock = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clock = 1'b0;
  end
  always #REG_HALF reg_clock = ~reg_clock;

  longint cycle = 0;

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("FAIL write_window_tb: watchdog expired after %0d core cycles", cycle);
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

  // settings and models
  typedef struct {
    int root_count;
    int root_base;
    int threshold;
  } setting_t;

  // The models differ only in what they hold at a placement's first beat: the old setting, the
  // new one, and the two mixes of a ROOT_CONFIG write.
  localparam int OLD = 0;
  localparam int NEW = 1;
  localparam int MIX_COUNT = 2;
  localparam int MIX_BASE = 3;
  localparam int MODELS = 4;

  prach_model models [MODELS];

  function automatic void apply(input int index, input setting_t setting);
    models[index].set_roots(setting.root_count, setting.root_base);
    models[index].set_detector(8, setting.threshold);
  endfunction

  function automatic void apply_all(input setting_t setting);
    for (int index = 0; index < MODELS; index++)
      apply(index, setting);
  endfunction

  function automatic string show(input setting_t setting);
    return $sformatf("root_count %0d root_base %0d threshold 0x%0h", setting.root_count,
                     setting.root_base, setting.threshold);
  endfunction

  // ingest beats
  typedef struct {
    logic [31:0] data;
    logic [15:0] user;
    bit          last;
    int          serial;
    int          index;
  } beat_t;

  beat_t pending [$];
  int unsigned noise_state = 32'h2545F491;
  int preamble_i [TONES];
  int preamble_q [TONES];

  task automatic make_preamble(input int sequences [$]);
    int c;
    int s;
    foreach (preamble_i[k]) begin
      preamble_i[k] = 0;
      preamble_q[k] = 0;
    end
    foreach (sequences[n])
      for (int k = 0; k < TONES; k++) begin
        models[OLD].zc_coefficient(sequences[n], k, c, s);
        preamble_i[k] += (PREAMBLE * c) / 32767;
        preamble_q[k] -= (PREAMBLE * s) / 32767;
      end
  endtask

  function automatic logic [15:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return 16'(int'(noise_state % (2 * AMPLITUDE + 1)) - AMPLITUDE);
  endfunction

  function automatic beat_t make_beat(input int serial, input int index);
    beat_t beat;
    int tone = index % TONES;
    int beam = (index / TONES) % BEAMS;
    int symbol = index / (TONES * BEAMS);
    beat.data[15:0] = noise() + 16'(preamble_i[tone]);
    beat.data[31:16] = noise() + 16'(preamble_q[tone]);
    beat.user = {8'(serial), 4'(symbol), 4'(beam)};
    beat.last = tone == LAST_TONE;
    beat.serial = serial;
    beat.index = index;
    return beat;
  endfunction

  task automatic queue_occasion(input int serial);
    for (int index = 0; index < BEATS; index++)
      pending.push_back(make_beat(serial, index));
  endtask

  // what each occasion of the current set did at the ingest port
  localparam int MAX_OCCASIONS = 512;
  longint offered_at [MAX_OCCASIONS];
  longint accepted_at [MAX_OCCASIONS];
  longint stall_ended_at [MAX_OCCASIONS];
  int     stalled_cycles [MAX_OCCASIONS];
  int     accepted_beats [MAX_OCCASIONS];
  bit     late_stall [MAX_OCCASIONS];

  task automatic clear_history();
    for (int n = 0; n < MAX_OCCASIONS; n++) begin
      offered_at[n] = -1;
      accepted_at[n] = -1;
      stall_ended_at[n] = -1;
      stalled_cycles[n] = 0;
      accepted_beats[n] = 0;
      late_stall[n] = 1'b0;
    end
  endtask

  // The first beat of occasion switch_serial switches the models that held another setting.
  int switch_serial = -1;
  setting_t switch_setting;

  // The mixed models see the occasions up to this one only, the X of the second placement of a
  // ROOT_CONFIG set, to keep the run short.
  int mix_last_serial = -1;
  longint release_at = 0;
  bit waiting = 1'b0;

  // ingest driver and monitor
  always @(posedge core_clock) begin
    beat_t beat;
    if (ing_tvalid && ing_tready) begin
      beat = pending.pop_front();
      for (int index = 0; index < MODELS; index++)
        if (index < MIX_COUNT || beat.serial <= mix_last_serial)
          models[index].push_beat(beat.data, beat.user, beat.last);
      if (beat.index == 0) begin
        accepted_at[beat.serial] = $time;
        if (beat.serial == switch_serial) begin
          apply_all(switch_setting);
          switch_serial = -1;
        end
      end
      if (waiting)
        stall_ended_at[beat.serial] = $time;
      waiting = 1'b0;
      accepted_beats[beat.serial]++;
    end else if (ing_tvalid) begin
      waiting = 1'b1;
      stalled_cycles[pending[0].serial]++;
      if ((pending[0].index == 0 || pending[0].index >= HELD_BEATS) && !late_stall[pending[0].serial]) begin
        late_stall[pending[0].serial] = 1'b1;
        fail($sformatf("ing_tready low at beat %0d of occasion %0d", pending[0].index,
                       pending[0].serial));
      end
    end
    if (pending.size() != 0 && core_rst_n && $time >= release_at) begin
      if (!ing_tvalid || ing_tready)
        if (pending[0].index == 0)
          offered_at[pending[0].serial] = $time;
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

  // report stream
  class received_occasion;
    logic [63:0] summary;
    logic [63:0] detections [$];
  endclass

  received_occasion received [$];
  logic [63:0] detections [$];
  int reports_seen = 0;

  always @(posedge core_clock) begin
    received_occasion entry;
    if (rpt_tvalid && rpt_tready) begin
      reports_seen++;
      if (rpt_tlast !== rpt_tdata[63])
        fail($sformatf("tlast %b on report %h", rpt_tlast, rpt_tdata));
      if (!rpt_tdata[63]) begin
        detections.push_back(rpt_tdata);
      end else begin
        entry = new();
        entry.summary = rpt_tdata;
        detections.sort();
        entry.detections = detections;
        received.push_back(entry);
        detections.delete();
      end
    end
  end

  function automatic bit same(input received_occasion actual, input prach_occasion_result expected);
    if (actual.summary !== expected.summary || actual.detections.size() != expected.detections.size())
      return 1'b0;
    foreach (actual.detections[k])
      if (actual.detections[k] !== expected.detections[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_result(input prach_occasion_result first,
                                     input prach_occasion_result second);
    if (first.summary !== second.summary || first.detections.size() != second.detections.size())
      return 1'b0;
    foreach (first.detections[k])
      if (first.detections[k] !== second.detections[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string show_received(input received_occasion actual);
    string text = $sformatf("summary %h", actual.summary);
    foreach (actual.detections[k])
      text = {text, $sformatf(" %h", actual.detections[k])};
    return text;
  endfunction

  function automatic string show_expected(input prach_occasion_result expected);
    string text = $sformatf("summary %h", expected.summary);
    foreach (expected.detections[k])
      text = {text, $sformatf(" %h", expected.detections[k])};
    return text;
  endfunction

  // register host, four-phase, with the port's edges as the block shows them
  longint request_rose;
  longint request_fell;
  longint acknowledge_rose;
  longint acknowledge_fell;

  always @(posedge reg_req) request_rose = $time;
  always @(negedge reg_req) request_fell = $time;
  always @(posedge reg_ack) acknowledge_rose = $time;
  always @(negedge reg_ack) acknowledge_fell = $time;

  task automatic reg_access(input logic write_access, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    int timeout = 0;
    @(negedge reg_clock);
    reg_req = 1'b1;
    reg_write = write_access;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clock);
      timeout++;
    end while (!reg_ack && timeout < REGISTER_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %h", address));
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

  task automatic write_register(input bit roots, input setting_t setting);
    logic [31:0] unused;
    if (roots)
      reg_access(1'b1, ROOT_CONFIG, {16'd0, 8'(setting.root_base), 8'(setting.root_count)}, unused);
    else
      reg_access(1'b1, DETECTOR_THRESHOLD, 32'(setting.threshold), unused);
  endtask

  task automatic reset_block();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (10)
      @(negedge reg_clock);
    pending.delete();
    detections.delete();
    received.delete();
    for (int index = 0; index < MODELS; index++) begin
      models[index].core_reset();
      models[index].results.delete();
    end
    reports_seen = 0;
    switch_serial = -1;
    waiting = 1'b0;
    clear_history();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_expect(CAPABILITY, models[NEW].capability(), "CAPABILITY");
  endtask

  // placements
  typedef enum int {BEFORE, AFTER, EITHER} placement_class_t;

  class placement;
    int offset;
    int phase;
    int serial;
    int next;
    setting_t old_setting;
    setting_t new_setting;
    longint reference;
    longint requested;
    longint acknowledged;
    longint request_dropped;
    longint acknowledge_dropped;
    longint accepted;
    placement_class_t kind;
    string outcome;
  endclass

  placement placements [$];
  int class_count [3];
  int set_class_count [3];
  string class_name [3] = '{"before", "after", "either"};

  // state of the set in progress
  string set_name;
  bit set_held;
  bit set_roots;
  setting_t settings [2];
  int setting_index;
  int next_serial;
  int compared;

  task automatic wait_idle();
    longint limit = cycle + 4000000;
    while (received.size() < next_serial && cycle < limit)
      @(posedge core_clock);
    check(received.size() == next_serial,
          $sformatf("%s: %0d of %0d summaries arrived", set_name, received.size(), next_serial));
    repeat (QUIET_CYCLES)
      @(posedge core_clock);
  endtask

  task automatic send_plain_occasion();
    queue_occasion(next_serial);
    next_serial++;
  endtask

  // One placement: the sweep write requested LEAD + offset reg_clk cycles after a reference
  // edge, and occasion X released LEAD reg_clk cycles and phase core cycles after it, then an
  // occasion Y with no write near its first beat.
  task automatic place(input int offset, input int phase);
    placement entry = new();
    setting_t old_setting = settings[setting_index];
    setting_t new_setting = settings[1 - setting_index];
    setting_t mixed;

    wait_sent();
    if (!set_held)
      wait_idle();

    @(negedge reg_clock);
    entry.reference = $time;
    entry.offset = offset;
    entry.phase = phase;
    entry.serial = next_serial;
    entry.old_setting = old_setting;
    entry.new_setting = new_setting;

    // models at the first beat of X: old, new and the two mixes
    apply(NEW, new_setting);
    mixed = new_setting;
    mixed.root_base = old_setting.root_base;
    apply(MIX_COUNT, mixed);
    mixed = new_setting;
    mixed.root_count = old_setting.root_count;
    apply(MIX_BASE, mixed);
    switch_setting = new_setting;
    switch_serial = next_serial;

    if (set_roots && placements.size() == 1)
      mix_last_serial = next_serial;

    release_at = entry.reference + LEAD * REG_PERIOD + phase * CORE_PERIOD;
    send_plain_occasion();

    // reg_access waits for one more falling edge before it raises reg_req
    repeat (LEAD + offset - 1)
      @(negedge reg_clock);
    write_register(set_roots, new_setting);
    while (accepted_at[entry.serial] < 0)
      @(posedge core_clock);
    release_at = 0;

    entry.requested = request_rose;
    entry.acknowledged = acknowledge_rose;
    entry.request_dropped = request_fell;
    entry.acknowledge_dropped = acknowledge_fell;
    entry.accepted = accepted_at[entry.serial];
    if (entry.acknowledged < entry.accepted)
      entry.kind = BEFORE;
    else if (entry.requested > entry.accepted)
      entry.kind = AFTER;
    else
      entry.kind = EITHER;
    set_class_count[entry.kind]++;
    placements.push_back(entry);

    // A write acknowledged before the first beat leaves nothing to the next occasion.
    entry.next = -1;
    if (entry.kind != BEFORE) begin
      entry.next = next_serial;
      send_plain_occasion();
    end
    setting_index = 1 - setting_index;
  endtask

  function automatic string trace(input placement entry);
    return $sformatf("reference %0t, reg_req rose %0t, reg_ack rose %0t, reg_req fell %0t, reg_ack fell %0t, first beat offered %0t and accepted %0t",
                     entry.reference, entry.requested, entry.acknowledged, entry.request_dropped,
                     entry.acknowledge_dropped, offered_at[entry.serial], entry.accepted);
  endfunction

  function automatic string where(input placement entry);
    return $sformatf("%s offset %0d phase %0d (occasion %0d, %s)", set_name, entry.offset,
                     entry.phase, entry.serial, class_name[entry.kind]);
  endfunction

  // Judge one placement against the models once its occasions have been reported.
  function automatic void judge(input placement entry);
    int x = entry.serial;
    int y = entry.next;
    bit as_old = same(received[x], models[OLD].results[x]);
    bit as_new = same(received[x], models[NEW].results[x]);
    bit ok;
    string name = where(entry);

    check(!same_result(models[OLD].results[x], models[NEW].results[x]),
          $sformatf("%s: old and new settings give the same reports", name));
    if (x <= mix_last_serial)
      check(!same_result(models[MIX_COUNT].results[x], models[OLD].results[x])
            && !same_result(models[MIX_COUNT].results[x], models[NEW].results[x])
            && !same_result(models[MIX_BASE].results[x], models[OLD].results[x])
            && !same_result(models[MIX_BASE].results[x], models[NEW].results[x]),
            $sformatf("%s: a mixed setting gives the reports of old or new", name));

    if (as_old)
      entry.outcome = "old";
    else if (as_new)
      entry.outcome = "new";
    else
      entry.outcome = "neither";
    case (entry.kind)
      BEFORE: ok = as_new;
      AFTER: ok = as_old;
      default: ok = as_old || as_new;
    endcase
    check(ok, $sformatf("%s: occasion %0d ran with the %s setting", name, x, entry.outcome));
    if (y >= 0)
      check(same(received[y], models[NEW].results[y]),
            $sformatf("%s: next occasion %0d differs from the new setting", name, y));
    if (!ok || (y >= 0 && !same(received[y], models[NEW].results[y]))) begin
      $display("  write of %s over %s", show(entry.new_setting), show(entry.old_setting));
      $display("  %s", trace(entry));
      $display("  occasion %0d received %s", x, show_received(received[x]));
      $display("  occasion %0d old      %s", x, show_expected(models[OLD].results[x]));
      $display("  occasion %0d new      %s", x, show_expected(models[NEW].results[x]));
      if (x <= mix_last_serial) begin
        $display("  occasion %0d mix count %s", x, show_expected(models[MIX_COUNT].results[x]));
        $display("  occasion %0d mix base  %s", x, show_expected(models[MIX_BASE].results[x]));
      end
      if (y >= 0) begin
        $display("  occasion %0d received %s", y, show_received(received[y]));
        $display("  occasion %0d new      %s", y, show_expected(models[NEW].results[y]));
      end
    end

    if (set_held) begin
      check(stalled_cycles[x] > 0, $sformatf("%s: the first beat was not held", name));
    end else begin
      check(stalled_cycles[x] == 0 && entry.accepted == offered_at[x] + CORE_PERIOD,
            $sformatf("%s: the first beat was not taken at once (%0d stalled cycles)", name,
                      stalled_cycles[x]));
    end
  endfunction

  task automatic start_set(input string name, input bit held, input bit roots,
                           input setting_t first, input setting_t second,
                           input int sequences [$]);
    set_name = name;
    set_held = held;
    set_roots = roots;
    settings[0] = first;
    settings[1] = second;
    setting_index = 0;
    next_serial = 0;
    mix_last_serial = roots ? MAX_OCCASIONS : -1;
    placements.delete();
    set_class_count = '{0, 0, 0};

    reset_block();
    make_preamble(sequences);
    write_register(1'b1, first);
    write_register(1'b0, first);
    apply_all(first);

    // two occasions fill both halves, so every later first beat waits
    if (held) begin
      send_plain_occasion();
      send_plain_occasion();
    end
  endtask

  // The window in steps of one reg_clk cycle, then core-cycle steps of the first beat at the
  // first offset after the last before and at the first after, then the late writes of a held
  // set.
  task automatic sweep();
    int offsets [$];
    int phases [$];
    int last_before = FIRST_OFFSET - 1;
    int first_after = LAST_OFFSET + 1;

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      offsets.push_back(offset);
      phases.push_back(0);
    end

    for (int n = 0; n < offsets.size(); n++) begin
      place(offsets[n], phases[n]);
      if (placements[$].kind == BEFORE && phases[n] == 0)
        last_before = offsets[n];
      if (placements[$].kind == AFTER && phases[n] == 0 && first_after > offsets[n])
        first_after = offsets[n];
      if (n == LAST_OFFSET - FIRST_OFFSET) begin
        foreach (PHASES[k]) begin
          offsets.push_back(last_before + 1);
          phases.push_back(PHASES[k]);
        end
        foreach (PHASES[k]) begin
          offsets.push_back(first_after);
          phases.push_back(PHASES[k]);
        end
        if (set_held)
          foreach (LATE_OFFSETS[k]) begin
            offsets.push_back(LATE_OFFSETS[k]);
            phases.push_back(0);
          end
      end
    end
  endtask

  task automatic finish_set();
    wait_sent();
    wait_idle();
    if (received.size() < next_serial || models[NEW].results.size() < next_serial) begin
      fail($sformatf("%s: %0d summaries and %0d model results for %0d occasions", set_name,
                     received.size(), models[NEW].results.size(), next_serial));
      return;
    end

    foreach (placements[n])
      judge(placements[n]);

    // occasions outside the placements ran with the setting of the time
    for (int serial = 0; serial < next_serial; serial++) begin
      bit placed = 1'b0;
      foreach (placements[n])
        if (placements[n].serial == serial)
          placed = 1'b1;
      check(received[serial].summary[39:32] == 8'(serial),
            $sformatf("%s: summary %0d is of occasion %0d", set_name, serial,
                      received[serial].summary[39:32]));
      check(accepted_beats[serial] == BEATS,
            $sformatf("%s: occasion %0d sent %0d beats", set_name, serial, accepted_beats[serial]));
      if (!placed)
        check(same(received[serial], models[NEW].results[serial])
              && same_result(models[OLD].results[serial], models[NEW].results[serial]),
              $sformatf("%s: occasion %0d differs from the models", set_name, serial));
    end

    // the late writes were acknowledged while their first beat still waited
    if (set_held)
      foreach (placements[n])
        if (placements[n].offset >= LATE_OFFSETS[0])
          check(placements[n].acknowledged < stall_ended_at[placements[n].serial],
                $sformatf("%s: acknowledge at %0t after the hold ended at %0t", where(placements[n]),
                          placements[n].acknowledged, stall_ended_at[placements[n].serial]));

    check(reports_seen == received.size() + count_detections(),
          $sformatf("%s: %0d reports", set_name, reports_seen));
    check(ing_tready && !rpt_tvalid, $sformatf("%s: block not idle at the end", set_name));
    reg_expect(SEQUENCE_ERRORS, 32'd0, "SEQUENCE_ERRORS");
    reg_expect(OCCASION_COUNT, 32'(next_serial), "OCCASION_COUNT");

    foreach (set_class_count[k]) begin
      check(set_class_count[k] > 0, $sformatf("%s: no placement %s", set_name, class_name[k]));
      class_count[k] += set_class_count[k];
    end
    if (set_held) begin
      longint shortest = -1;
      foreach (placements[n])
        if (shortest < 0 || stall_ended_at[placements[n].serial] - placements[n].accepted < shortest)
          shortest = stall_ended_at[placements[n].serial] - placements[n].accepted;
      $display("write_window_tb %0d lanes, %s: shortest hold %0d ps", LANES, set_name, shortest);
    end
    $display("write_window_tb %0d lanes, %s: %0d placements, %0d before, %0d after, %0d either, %0d occasions, %0d core cycles",
             LANES, set_name, placements.size(), set_class_count[BEFORE], set_class_count[AFTER],
             set_class_count[EITHER], next_serial, cycle);
    foreach (placements[n])
      $display("  offset %0d phase %0d: %s, ran %s, request %0d ps and acknowledge %0d ps from acceptance",
               placements[n].offset, placements[n].phase, class_name[placements[n].kind],
               placements[n].outcome, placements[n].requested - placements[n].accepted,
               placements[n].acknowledged - placements[n].accepted);
    compared += placements.size();
  endtask

  function automatic int count_detections();
    int total = 0;
    foreach (received[k])
      total += received[k].detections.size();
    return total;
  endfunction

  function automatic setting_t make_setting(input int count, input int base, input int threshold);
    setting_t setting;
    setting.root_count = count;
    setting.root_base = base;
    setting.threshold = threshold;
    return setting;
  endfunction

  // A ROOT_CONFIG sweep moves between count c on base 1 and c + 3 on base 3. With preambles on
  // sequences 2, c + 3 and c + 4 the first detects root 1 and the second roots c and c + 1,
  // while the mixes detect roots 1 and c + 2 (c + 3 on base 1) or nothing (c on base 3). The
  // threshold keeps noise below T, so a mix cannot pass for either setting.
  task automatic run_sets();
    int free_count = 2;
    int held_count = HELD_ROUNDS * LANES;
    setting_t first;
    setting_t second;
    int sequences [$];
    string situation;
    string register;

    for (int set = 0; set < 4; set++) begin
      bit held = set >= 2;
      bit roots = set % 2 == 0;
      int count = held ? held_count : free_count;
      first = make_setting(count, 1, 'h200);
      second = roots ? make_setting(count + 3, 3, 'h200) : make_setting(count, 1, 'h240);
      sequences = '{2, count + 3, count + 4};
      situation = held ? "held" : "free";
      register = roots ? "ROOT_CONFIG" : "DETECTOR_THRESHOLD";
      start_set({situation, " ", register}, held, roots, first, second, sequences);
      sweep();
      finish_set();
    end
  endtask

  initial begin
    for (int index = 0; index < MODELS; index++)
      models[index] = new(LANES);
    class_count = '{0, 0, 0};
    compared = 0;
    clear_history();

    run_sets();

    foreach (models[index])
      check(models[index].width_errors == 0,
            $sformatf("model width error: %s", models[index].first_width_error));
    foreach (class_count[k])
      check(class_count[k] > 0, $sformatf("no placement %s", class_name[k]));
    $display("write_window_tb %0d lanes: %0d placements, %0d before, %0d after, %0d either, %0d of %0d checks passed, %0d errors, %0d core cycles",
             LANES, compared, class_count[BEFORE], class_count[AFTER], class_count[EITHER],
             checks - checks_failed, checks, errors, cycle);
    if (errors == 0 && compared > 0)
      $display("PASS write_window_tb");
    else
      $display("FAIL write_window_tb (%0d errors)", errors);
    $finish;
  end

endmodule
