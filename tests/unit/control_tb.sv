// unit testbench for the control units: register path, sequencer, buffer reader and detector
`timescale 1ps/1ps
`ifndef CORE_PERIOD_PS
`define CORE_PERIOD_PS 666
`endif
module control_tb;

  import prach_pkg::*;

  localparam int LANES = 2;
  localparam int READ_LATENCY = 6;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // clocks
  logic core_clock = 1'b0;
  logic reg_clock = 1'b0;

  initial forever begin
    #(`CORE_PERIOD_PS / 2) core_clock = 1'b1;
    #(`CORE_PERIOD_PS - `CORE_PERIOD_PS / 2) core_clock = 1'b0;
  end
  always #2503 reg_clock = ~reg_clock;

  // ---------------------------------------------------------------------------------------------
  // register path
  // ---------------------------------------------------------------------------------------------

  logic        port_reset = 1'b1;
  logic        file_reset = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_wdata;
  logic        port_acknowledge;
  logic [31:0] port_rdata;

  logic [2:0]  file_m;
  logic [2:0]  file_b;
  logic [2:0]  file_stat_shift;
  logic        file_stat_hold;
  logic [27:0] file_m_init;
  logic [6:0]  file_root_count;
  logic [7:0]  file_root_base;
  logic [3:0]  file_window_log;
  logic [23:0] file_threshold;

  logic        file_sequence_error = 1'b0;
  logic        clear_collision = 1'b0;
  logic        file_summary_sent = 1'b0;
  logic        file_excision_done = 1'b0;
  logic        file_excision_slot = 1'b0;
  logic [7:0]  file_excision_kept = 8'd0;
  logic [27:0] file_excision_threshold = 28'd0;
  logic [7:0]  file_excision_occasion = 8'd0;
  logic        file_excision_held = 1'b0;
  logic        file_mask_request;
  logic [5:0]  file_mask_address;
  logic        file_mask_done = 1'b0;
  logic [27:0] file_mask_data = 28'd0;
  int          mask_requests = 0;

  reg_port u_reg_port (
    .clock            (reg_clock),
    .reset            (port_reset),
    .clear            (port_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (port_request),
    .core_write       (port_write),
    .core_address     (port_address),
    .core_wdata       (port_wdata),
    .core_acknowledge (port_acknowledge),
    .core_rdata       (port_rdata)
  );

  reg_file #(.LANES(LANES)) u_reg_file (
    .clock              (core_clock),
    .reset              (file_reset),
    .request            (port_request),
    .write              (port_write),
    .address            (port_address),
    .wdata              (port_wdata),
    .acknowledge        (port_acknowledge),
    .rdata              (port_rdata),
    .config_m           (file_m),
    .config_b           (file_b),
    .config_stat_shift  (file_stat_shift),
    .config_stat_hold   (file_stat_hold),
    .config_m_init      (file_m_init),
    .config_root_count  (file_root_count),
    .config_root_base   (file_root_base),
    .config_window_log  (file_window_log),
    .config_threshold   (file_threshold),
    .sequence_error     (file_sequence_error | (clear_collision & u_reg_file.perform_write)),
    .summary_sent       (file_summary_sent),
    .excision_done      (file_excision_done),
    .excision_slot      (file_excision_slot),
    .excision_kept      (file_excision_kept),
    .excision_threshold (file_excision_threshold),
    .excision_occasion  (file_excision_occasion),
    .excision_held      (file_excision_held),
    .mask_request       (file_mask_request),
    .mask_address       (file_mask_address),
    .mask_done          (file_mask_done),
    .mask_data          (file_mask_data)
  );

  // mask reads served after a few cycles, as the excision unit would
  int mask_wait = 0;

  always @(posedge core_clock) begin
    file_mask_done <= 1'b0;
    if (file_mask_request & ~file_mask_done) begin
      if (mask_wait == 0) begin
        mask_wait <= 1 + ($urandom % 5);
        mask_requests <= mask_requests + 1;
      end else if (mask_wait == 1) begin
        file_mask_done <= 1'b1;
        file_mask_data <= 28'h0A00000 | 28'(file_mask_address) * 28'h111;
        mask_wait <= 0;
      end else begin
        mask_wait <= mask_wait - 1;
      end
    end
  end

  // core reset released by a timer, with no acknowledge allowed meanwhile
  int file_reset_timer = 0;

  always @(posedge core_clock) begin
    if (file_reset_timer > 0) begin
      if (port_acknowledge)
        fail("acknowledge while the core is in reset");
      if (file_reset_timer == 1)
        file_reset <= 1'b0;
      file_reset_timer <= file_reset_timer - 1;
    end
  end

  // host side of the four-phase handshake
  task automatic reg_access(input logic write_access, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    int timeout;
    @(negedge reg_clock);
    reg_req = 1'b1;
    reg_write = write_access;
    reg_addr = address;
    reg_wdata = data;
    timeout = 0;
    do begin
      @(negedge reg_clock);
      timeout++;
    end while (!reg_ack && timeout < 1000);
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %h", address));
    result = reg_rdata;
    reg_req = 1'b0;
    timeout = 0;
    do begin
      @(negedge reg_clock);
      timeout++;
    end while (reg_ack && timeout < 1000);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if (value !== expected)
      fail($sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  task automatic core_pulse(ref logic signal_to_pulse);
    @(negedge core_clock);
    signal_to_pulse = 1'b1;
    @(negedge core_clock);
    signal_to_pulse = 1'b0;
  endtask

  task automatic register_tests();
    logic [31:0] value;
    int requests_before;

    // reset values
    reg_expect(16'h0000, 32'h0000_0300 | LANES);
    reg_expect(16'h0004, 32'h0000_0332);
    reg_expect(16'h0008, 32'h0010_0000);
    reg_expect(16'h000C, 32'h0000_0140);
    reg_expect(16'h0010, 32'h0000_0008);
    reg_expect(16'h0014, 32'h0000_0100);
    reg_expect(16'h0020, 32'h0);
    reg_expect(16'h0024, 32'h0);
    reg_expect(16'h0028, 32'h0);
    reg_expect(16'h002C, 32'h0);
    reg_expect(16'h0018, 32'h0);

    // writes, unused bits and ignored address bits
    reg_write_word(16'h0004, 32'hFFFF_F765);
    reg_expect(16'h0004, 32'h0000_1765);
    if (file_m !== 3'd5 || file_b !== 3'd6 || file_stat_shift !== 3'd7 || file_stat_hold !== 1'b1)
      fail("EXCISION_CONFIG outputs");
    reg_write_word(16'h000B, 32'hFFFF_FFFF);
    reg_expect(16'h0008, 32'h0FFF_FFFF);
    reg_write_word(16'h0014, 32'hABCD_EF12);
    reg_expect(16'h0016, 32'h00CD_EF12);
    reg_write_word(16'h0030, 32'h1234_5678);
    reg_expect(16'h0030, 32'h0);
    reg_write_word(16'h0000, 32'h1234_5678);
    reg_expect(16'h0000, 32'h0000_0300 | LANES);

    // clamping
    reg_write_word(16'h000C, 32'h0000_0000);
    reg_expect(16'h000C, 32'h0000_0101);
    reg_write_word(16'h000C, 32'h0000_C841);
    reg_expect(16'h000C, 32'h0000_8A40);
    reg_write_word(16'h000C, 32'h0000_8A7F);
    reg_expect(16'h000C, 32'h0000_8A40);
    reg_write_word(16'h000C, 32'h0000_8B40);
    reg_expect(16'h000C, 32'h0000_8A40);
    reg_write_word(16'h000C, 32'h0000_0525);
    reg_expect(16'h000C, 32'h0000_0525);
    if (file_root_count !== 7'd37 || file_root_base !== 8'd5)
      fail("ROOT_CONFIG outputs");
    reg_write_word(16'h0010, 32'h0000_0002);
    reg_expect(16'h0010, 32'h0000_0003);
    reg_write_word(16'h0010, 32'h0000_000F);
    reg_expect(16'h0010, 32'h0000_0008);
    reg_write_word(16'h0010, 32'h0000_0005);
    reg_expect(16'h0010, 32'h0000_0005);
    if (file_window_log !== 4'd5)
      fail("DETECTOR_CONFIG output");

    // sequence errors: count, clear, saturation, clear winning over a new error
    repeat (5)
      core_pulse(file_sequence_error);
    reg_expect(16'h0020, 32'd5);
    reg_write_word(16'h0020, 32'd0);
    reg_expect(16'h0020, 32'd0);
    @(negedge core_clock);
    file_sequence_error = 1'b1;
    repeat (65540)
      @(negedge core_clock);
    file_sequence_error = 1'b0;
    reg_expect(16'h0020, 32'h0000_FFFF);
    clear_collision = 1'b1;
    reg_write_word(16'h0020, 32'd0);
    clear_collision = 1'b0;
    reg_expect(16'h0020, 32'd0);

    // occasion count and last excision
    repeat (3)
      core_pulse(file_summary_sent);
    reg_expect(16'h0024, 32'd3);
    requests_before = mask_requests;
    reg_expect(16'h0100, 32'd0);
    reg_expect(16'h0134, 32'd0);
    if (mask_requests != requests_before)
      fail("MASK read of an unwritten slot reached the memory");
    @(negedge core_clock);
    file_excision_slot = 1'b1;
    file_excision_kept = 8'd123;
    file_excision_threshold = 28'hABCDEF1;
    file_excision_occasion = 8'h5A;
    file_excision_held = 1'b1;
    core_pulse(file_excision_done);
    reg_expect(16'h0028, 32'h0003_5A7B);
    reg_expect(16'h002C, 32'h0ABC_DEF1);

    // held loads with the other fields on excision_done, and only then
    @(negedge core_clock);
    file_excision_held = 1'b0;
    reg_expect(16'h0028, 32'h0003_5A7B);
    file_excision_kept = 8'd7;
    file_excision_occasion = 8'h21;
    core_pulse(file_excision_done);
    file_excision_held = 1'b1;
    reg_expect(16'h0028, 32'h0001_2107);
    file_excision_kept = 8'd123;
    file_excision_occasion = 8'h5A;
    core_pulse(file_excision_done);
    reg_expect(16'h0028, 32'h0003_5A7B);

    // mask window
    reg_expect(16'h0120, 32'h0A00000 | 32'h8 * 32'h111);
    reg_expect(16'h012C, 32'h0A00000 | 32'hB * 32'h111);
    reg_expect(16'h0134, 32'h0A00000 | 32'hD * 32'h111);
    requests_before = mask_requests;
    reg_expect(16'h0138, 32'd0);
    reg_expect(16'h013C, 32'd0);
    reg_expect(16'h0104, 32'd0);
    if (mask_requests != requests_before)
      fail("MASK words 6, 7 or an unwritten slot reached the memory");

    // a request while the core is in reset waits and is performed once afterwards
    @(negedge core_clock);
    file_reset = 1'b1;
    file_reset_timer = 200;
    reg_access(1'b1, 16'h0014, 32'h0000_0777, value);
    if (file_reset_timer != 0)
      fail("acknowledge before the core reset ended");
    reg_expect(16'h0014, 32'h0000_0777);
    reg_expect(16'h0004, 32'h0000_0332);
    reg_expect(16'h0028, 32'h0);
    reg_expect(16'h002C, 32'h0);

    // a port reset in the middle of an access leaves the port usable
    @(negedge reg_clock);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    repeat (3)
      @(negedge reg_clock);
    port_reset = 1'b1;
    reg_req = 1'b0;
    repeat (8)
      @(negedge reg_clock);
    if (reg_ack)
      fail("acknowledge during a port reset");
    port_reset = 1'b0;
    reg_expect(16'h0000, 32'h0000_0300 | LANES);
    reg_write_word(16'h0010, 32'h0000_0004);
    reg_expect(16'h0010, 32'h0000_0004);
  endtask

  // ---------------------------------------------------------------------------------------------
  // control path: sequencer, buffer reader, detector, model lanes
  // ---------------------------------------------------------------------------------------------

  logic core_reset = 1'b1;

  logic [2:0]  config_m = 3'd2;
  logic [2:0]  config_b = 3'd3;
  logic [2:0]  config_stat_shift = 3'd3;
  logic        config_stat_hold = 1'b0;
  logic [27:0] config_m_init = 28'h0100000;
  logic [6:0]  config_root_count = 7'd64;
  logic [7:0]  config_root_base = 8'd1;
  logic [3:0]  config_window_log = 4'd8;
  logic [23:0] config_threshold = 24'h100;

  logic        fill_available;
  logic        fill_half;
  logic        start_accepted = 1'b0;
  logic        fill_start = 1'b0;
  logic        fill_abort = 1'b0;
  logic        fill_complete = 1'b0;
  logic [7:0]  fill_occasion = 8'd0;
  logic [2:0]  fill_stat_shift;
  logic        fill_stat_hold;
  logic [2:0]  fill_m;
  logic [2:0]  fill_b;
  logic [27:0] fill_m_init;
  logic        excision_done = 1'b0;
  logic        excision_slot = 1'b0;
  logic [7:0]  excision_kept = 8'd0;
  logic [7:0]  excision_occasion;

  logic                  report_room;
  logic                  stall_inject;
  logic                  lane_run;
  logic [LANES-1:0]      lane_gate_request;
  logic                  frame_start;
  logic [1:0]            frame_kind;
  logic [3:0]            frame_beam;
  logic                  frame_half;
  logic [LANES-1:0]      frame_lane_active;
  logic [LANES-1:0][7:0] frame_lane_root;
  logic [7:0]            out_cycle;
  logic [LANES-1:0]      out_write;
  logic                  out_first;
  logic                  out_write_half;
  logic [LANES-1:0]      out_read;
  logic                  out_read_half;
  logic [1:0]            half_unreported;
  logic                  read_frame;
  logic                  read_frame_half;
  logic                  round_written;
  logic                  round_written_half;
  logic                  round_info_write;
  logic                  round_info_half;
  logic [LANES-1:0]      round_info_active;
  logic [6:0]            round_info_first_root;
  logic                  round_info_last;
  logic [7:0]            round_info_occasion;
  logic [7:0]            round_info_kept;
  logic [3:0]            round_info_window_log;
  logic [23:0]           round_info_threshold;

  logic                  buffer_read_ce;
  logic                  buffer_read_half;
  logic [7:0]            buffer_read_addr;
  logic [2:0][127:0]     buffer_read_rdata;
  logic                  mask_read_enable;
  logic [5:0]            mask_read_address;
  logic [27:0]           mask_read_data;
  logic [7:0]            tone_cycle;
  logic                  tone_valid;
  logic [19:0]           tone_i;
  logic [19:0]           tone_q;
  logic                  tone_excised;
  logic [LANES-1:0]      tone_lane_active;
  logic [LANES-1:0][7:0] tone_lane_root;

  logic [LANES-1:0]       profile_valid;
  logic [LANES-1:0][6:0]  profile_word;
  logic [LANES-1:0][63:0] profile_data;
  logic                   summary_sent;
  logic                   rpt_tvalid;
  logic [63:0]            rpt_tdata;
  logic                   rpt_tlast;
  logic                   rpt_tready = 1'b1;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .config_m              (config_m),
    .config_b              (config_b),
    .config_stat_shift     (config_stat_shift),
    .config_stat_hold      (config_stat_hold),
    .config_m_init         (config_m_init),
    .config_root_count     (config_root_count),
    .config_root_base      (config_root_base),
    .config_window_log     (config_window_log),
    .config_threshold      (config_threshold),
    .fill_available        (fill_available),
    .fill_half             (fill_half),
    .start_accepted        (start_accepted),
    .fill_start            (fill_start),
    .fill_abort            (fill_abort),
    .fill_complete         (fill_complete),
    .fill_occasion         (fill_occasion),
    .fill_stat_shift       (fill_stat_shift),
    .fill_stat_hold        (fill_stat_hold),
    .fill_m                (fill_m),
    .fill_b                (fill_b),
    .fill_m_init           (fill_m_init),
    .excision_done         (excision_done),
    .excision_slot         (excision_slot),
    .excision_kept         (excision_kept),
    .excision_occasion     (excision_occasion),
    .report_room           (report_room & ~stall_inject),
    .lane_run              (lane_run),
    .lane_gate_request     (lane_gate_request),
    .frame_start           (frame_start),
    .frame_kind            (frame_kind),
    .frame_beam            (frame_beam),
    .frame_half            (frame_half),
    .frame_lane_active     (frame_lane_active),
    .frame_lane_root       (frame_lane_root),
    .out_cycle             (out_cycle),
    .out_write             (out_write),
    .out_first             (out_first),
    .out_write_half        (out_write_half),
    .out_read              (out_read),
    .out_read_half         (out_read_half),
    .half_unreported       (half_unreported),
    .read_frame            (read_frame),
    .read_frame_half       (read_frame_half),
    .round_written         (round_written),
    .round_written_half    (round_written_half),
    .round_info_write      (round_info_write),
    .round_info_half       (round_info_half),
    .round_info_active     (round_info_active),
    .round_info_first_root (round_info_first_root),
    .round_info_last       (round_info_last),
    .round_info_occasion   (round_info_occasion),
    .round_info_kept       (round_info_kept),
    .round_info_window_log (round_info_window_log),
    .round_info_threshold  (round_info_threshold)
  );

  buffer_reader #(.LANES(LANES)) u_reader (
    .clock             (core_clock),
    .reset             (core_reset),
    .scan_en           (1'b0),
    .run               (lane_run),
    .frame_start       (frame_start),
    .frame_kind        (frame_kind),
    .frame_beam        (frame_beam),
    .frame_half        (frame_half),
    .frame_lane_active (frame_lane_active),
    .frame_lane_root   (frame_lane_root),
    .buffer_read_ce    (buffer_read_ce),
    .buffer_read_half  (buffer_read_half),
    .buffer_read_addr  (buffer_read_addr),
    .buffer_read_rdata (buffer_read_rdata),
    .mask_read_enable  (mask_read_enable),
    .mask_read_address (mask_read_address),
    .mask_read_data    (mask_read_data),
    .tone_cycle        (tone_cycle),
    .tone_valid        (tone_valid),
    .tone_i            (tone_i),
    .tone_q            (tone_q),
    .tone_excised      (tone_excised),
    .tone_lane_active  (tone_lane_active),
    .tone_lane_root    (tone_lane_root)
  );

  detector #(.LANES(LANES)) u_detector (
    .clock                 (core_clock),
    .reset                 (core_reset),
    .scan_en               (1'b0),
    .run                   (lane_run),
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

  // test data
  function automatic logic [19:0] entry_i(input int occasion, input int beam, input int tone);
    return 20'((occasion * 7919 + beam * 311 + tone * 13) & 32'hFFFFF);
  endfunction

  function automatic logic [19:0] entry_q(input int occasion, input int beam, input int tone);
    return ~entry_i(occasion, beam, tone) ^ 20'(tone << 3);
  endfunction

  function automatic logic mask_bit(input int occasion, input int tone);
    return ((tone + occasion) % 6) == 0;
  endfunction

  function automatic logic [31:0] profile_point(input int root, input int point);
    logic [31:0] hash;
    hash = 32'(root) * 32'd1103515245 + 32'(point) * 32'd12345 + 32'(root * point) * 32'd2654435761;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'h5bd1e995;
    hash = hash ^ (hash >> 15);
    if ((point % 64) == 10)
      return 32'hE000_0000 + 32'(root);
    if ((hash % 997) == 0)
      return 32'hF000_0000 | {16'd0, hash[15:0]};
    if ((hash % 29) == 0)
      return 32'd20000 + (hash % 100000);
    return hash % 4000;
  endfunction

  function automatic int wrap_root(input int sum);
    return (sum > 138) ? sum - 138 : sum;
  endfunction

  // buffer and mask memory models
  logic [127:0] buffer_memory [2][3][256];
  logic [27:0]  mask_memory [64];
  logic         other_mask_reads = 1'b1;
  int           other_reads = 0;

  always @(posedge core_clock) begin
    if (buffer_read_ce)
      for (int j = 0; j < 3; j++)
        buffer_read_rdata[j] <= buffer_memory[buffer_read_half][j][buffer_read_addr];
    if (mask_read_enable) begin
      mask_read_data <= mask_memory[mask_read_address];
    end else if (other_mask_reads && ($urandom % 3) == 0) begin
      mask_read_data <= mask_memory[$urandom % 64];
      other_reads <= other_reads + 1;
    end
  end

  task automatic write_half(input int half, input int occasion);
    for (int beam = 0; beam < 16; beam++)
      for (int group = 0; group < 16; group++)
        for (int bank = 0; bank < 3; bank++) begin
          logic [127:0] word;
          word = {$urandom, $urandom, $urandom, $urandom};
          word[127:120] = 8'd0;
          for (int slot = 0; slot < 3; slot++) begin
            int tone;
            tone = 9 * group + 3 * bank + slot;
            if (tone < TONES)
              word[40*slot +: 40] = {entry_q(occasion, beam, tone), entry_i(occasion, beam, tone)};
          end
          buffer_memory[half][bank][16 * beam + group] = word;
        end
  endtask

  task automatic write_mask(input int slot, input int occasion);
    for (int word = 0; word < 5; word++) begin
      logic [27:0] bits;
      bits = '0;
      for (int b = 0; b < 28; b++)
        if (28 * word + b < TONES)
          bits[b] = mask_bit(occasion, 28 * word + b);
      mask_memory[8 * slot + word] = bits;
    end
    mask_memory[8 * slot + 5] = 28'(occasion);
  endtask

  // expected occasions, in the order they must be reported
  typedef struct {
    int occasion;
    int half;
    int root_count;
    int root_base;
    int window_log;
    int threshold;
    int kept;
    longint unsigned limit;
  } occasion_t;

  occasion_t expected_queue [$];
  occasion_t in_reader [$];
  int        pending_detections [logic [63:0]];
  int        expected_detections = 0;
  int        reports_seen = 0;
  int        summaries_seen = 0;
  int        occasions_done = 0;

  task automatic build_expected(input occasion_t item);
    int window_size;
    pending_detections.delete();
    expected_detections = 0;
    window_size = 1 << item.window_log;
    for (int r = 0; r < item.root_count; r++) begin
      int root;
      root = wrap_root(item.root_base + r);
      for (int v = 0; v < 256 / window_size; v++) begin
        logic [31:0] peak;
        int offset;
        peak = profile_point(root, v * window_size);
        offset = 0;
        for (int k = 1; k < window_size; k++)
          if (profile_point(root, v * window_size + k) > peak) begin
            peak = profile_point(root, v * window_size + k);
            offset = k;
          end
        if (longint'(peak) > item.limit) begin
          pending_detections[{1'b0, 7'(r), 8'(v), 8'(offset), 8'(item.occasion), peak}] = 1;
          expected_detections++;
        end
      end
    end
  endtask

  // report stream
  logic [63:0] held_data;
  logic        held_last;
  logic        held_valid = 1'b0;
  bit          expected_ready = 1'b0;

  always @(posedge core_clock) begin
    if (!core_reset) begin
      if (held_valid && (rpt_tvalid !== 1'b1 || rpt_tdata !== held_data || rpt_tlast !== held_last))
        fail("report changed while stalled");
      held_valid <= rpt_tvalid & ~rpt_tready;
      held_data <= rpt_tdata;
      held_last <= rpt_tlast;
      if (rpt_tvalid & rpt_tready) begin
        reports_seen++;
        if (expected_queue.size() == 0) begin
          fail($sformatf("unexpected report %h", rpt_tdata));
        end else begin
          if (!expected_ready) begin
            build_expected(expected_queue[0]);
            expected_ready = 1'b1;
          end
          if (rpt_tdata[63]) begin
            occasion_t item;
            logic [63:0] summary;
            item = expected_queue.pop_front();
            summary = {1'b1, 7'd0, 8'((expected_detections > 255) ? 255 : expected_detections),
                       8'(item.kept), 8'(item.occasion), 32'(item.limit)};
            if (!rpt_tlast)
              fail("summary without tlast");
            if (rpt_tdata !== summary)
              fail($sformatf("summary %h, expected %h", rpt_tdata, summary));
            if (pending_detections.size() != 0)
              fail($sformatf("occasion %0d: %0d detections missing", item.occasion, pending_detections.size()));
            summaries_seen++;
            expected_ready = 1'b0;
          end else begin
            if (rpt_tlast)
              fail("detection with tlast");
            if (pending_detections.exists(rpt_tdata))
              pending_detections.delete(rpt_tdata);
            else
              fail($sformatf("detection %h not expected or repeated", rpt_tdata));
          end
        end
      end
    end
  end

  // frames sent by the sequencer, checked where the reader hands them to the lanes
  typedef struct {
    logic [1:0]            kind;
    int                    beam;
    int                    half;
    logic [LANES-1:0]      active;
    logic [LANES-1:0][7:0] root;
    int                    occasion;
  } frame_t;

  frame_t frames_sent [$];
  frame_t frame_at_lanes;
  int     frame_count = 0;
  int     drain_frames = 0;
  int     expect_beam = 0;
  int     expect_round = 0;
  bit     frame_valid_at_lanes = 1'b0;
  int     current_occasion_index = 0;

  always @(posedge core_clock) begin
    if (!core_reset && lane_run && frame_start) begin
      frame_t item;
      item.kind = frame_kind;
      item.beam = frame_beam;
      item.half = frame_half;
      item.active = frame_lane_active;
      item.root = frame_lane_root;
      item.occasion = 0;
      frame_count++;
      if (frame_kind == FRAME_DRAIN)
        drain_frames++;
      if (frame_kind == FRAME_BEAM) begin
        occasion_t current;
        if (frame_beam == 0 && expect_beam == 0 && expect_round == 0) begin
          if (in_reader.size() == 0)
            fail("beam frame without a complete occasion");
        end
        if (in_reader.size() != 0) begin
          current = in_reader[0];
          item.occasion = current.occasion;
          if (frame_beam != expect_beam)
            fail($sformatf("beam %0d, expected %0d", frame_beam, expect_beam));
          if (frame_half != current.half)
            fail("frame half differs from the occasion's half");
          for (int l = 0; l < LANES; l++) begin
            int r;
            r = expect_round * LANES + l;
            if (frame_lane_active[l] != (r < current.root_count))
              fail($sformatf("lane %0d active flag wrong in round %0d", l, expect_round));
            if (r < current.root_count && frame_lane_root[l] != 8'(wrap_root(current.root_base + r)))
              fail($sformatf("lane %0d root %0d, expected %0d", l, frame_lane_root[l], wrap_root(current.root_base + r)));
          end
          if (expect_beam == 15) begin
            expect_beam = 0;
            expect_round++;
            if (expect_round * LANES >= current.root_count) begin
              void'(in_reader.pop_front());
              expect_round = 0;
            end
          end else begin
            expect_beam++;
          end
        end
      end else if (expect_beam != 0 || expect_round != 0) begin
        fail("non-beam frame inside an occasion");
      end
      frames_sent.push_back(item);
    end
  end

  always @(posedge core_clock) begin
    if (!core_reset && lane_run) begin
      if (tone_cycle == 8'd0) begin
        if (frames_sent.size() == 0) begin
          frame_valid_at_lanes = 1'b0;
        end else begin
          frame_at_lanes = frames_sent.pop_front();
          frame_valid_at_lanes = 1'b1;
        end
      end
      if (frame_valid_at_lanes) begin
        logic expect_valid;
        expect_valid = frame_at_lanes.kind == FRAME_BEAM && tone_cycle < TONES;
        if (tone_valid !== expect_valid)
          fail($sformatf("tone_valid %b at tone %0d", tone_valid, tone_cycle));
        if (frame_at_lanes.kind == FRAME_BEAM &&
            (tone_lane_active !== frame_at_lanes.active || tone_lane_root !== frame_at_lanes.root))
          fail("lane root or active flag at the lanes");
        if (expect_valid) begin
          if (tone_i !== entry_i(frame_at_lanes.occasion, frame_at_lanes.beam, tone_cycle) ||
              tone_q !== entry_q(frame_at_lanes.occasion, frame_at_lanes.beam, tone_cycle))
            fail($sformatf("tone %0d of beam %0d has wrong data", tone_cycle, frame_at_lanes.beam));
          if (tone_excised !== mask_bit(frame_at_lanes.occasion, tone_cycle))
            fail($sformatf("tone %0d mask bit wrong", tone_cycle));
        end
      end
    end
  end

  // model lanes: frames leave LANE_LATENCY lane cycles after they enter, profiles come from a table
  typedef struct {
    longint entry_cycle;
    int     root;
  } lane_frame_t;

  lane_frame_t lane_frames [LANES][$];
  longint      lane_cycles [LANES];
  int          profile_root [LANES][2];
  int          profile_beams [LANES][2];
  bit          profile_read_done [LANES][2];
  int          out_root [LANES];
  bit          out_active [LANES];
  bit          out_busy [LANES];
  int          last_out_cycle [LANES];
  int          last_tone_cycle [LANES];
  bit          lane_seen [LANES];
  logic        read_pipe_valid [LANES][READ_LATENCY];
  logic [6:0]  read_pipe_word [LANES][READ_LATENCY];
  logic [63:0] read_pipe_data [LANES][READ_LATENCY];
  int          lane_reads = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_model_lane
    assign profile_valid[l] = read_pipe_valid[l][READ_LATENCY-1];
    assign profile_word[l] = read_pipe_word[l][READ_LATENCY-1];
    assign profile_data[l] = read_pipe_data[l][READ_LATENCY-1];

    always @(posedge core_clock) begin
      if (core_reset) begin
        lane_cycles[l] = 0;
        lane_seen[l] = 1'b0;
        out_busy[l] = 1'b0;
        for (int h = 0; h < 2; h++) begin
          profile_beams[l][h] = 0;
          profile_read_done[l][h] = 1'b1;
        end
        for (int i = 0; i < READ_LATENCY; i++)
          read_pipe_valid[l][i] <= 1'b0;
      end else if (lane_gate_request[l]) begin
        bit pending;
        pending = lane_frames[l].size() != 0 || out_busy[l];
        for (int i = 0; i < READ_LATENCY; i++)
          pending = pending | read_pipe_valid[l][i];

        // a lane with work in flight must see every run cycle
        if (lane_seen[l] && pending) begin
          if (int'(out_cycle) != ((last_out_cycle[l] + 1) % 256))
            fail($sformatf("lane %0d missed an output cycle", l));
          if (int'(tone_cycle) != ((last_tone_cycle[l] + 1) % 256))
            fail($sformatf("lane %0d missed an input cycle", l));
        end
        last_out_cycle[l] = out_cycle;
        last_tone_cycle[l] = tone_cycle;
        lane_seen[l] = 1'b1;

        // input side
        if (tone_cycle == 8'd0 && tone_valid && tone_lane_active[l]) begin
          lane_frame_t item;
          item.entry_cycle = lane_cycles[l];
          item.root = tone_lane_root[l];
          lane_frames[l].push_back(item);
        end

        // output side
        if (out_cycle == 8'd0) begin
          bit matched;
          matched = 1'b0;
          if (lane_frames[l].size() != 0) begin
            if (lane_frames[l][0].entry_cycle + LANE_LATENCY == lane_cycles[l]) begin
              matched = 1'b1;
              out_root[l] = lane_frames[l][0].root;
              void'(lane_frames[l].pop_front());
            end else if (lane_frames[l][0].entry_cycle + LANE_LATENCY < lane_cycles[l]) begin
              fail($sformatf("lane %0d lost a frame", l));
              void'(lane_frames[l].pop_front());
            end
          end
          out_active[l] = matched;
          out_busy[l] = out_write[l] | out_read[l];
          if (out_write[l] !== matched)
            fail($sformatf("lane %0d out_write %b, frame present %b", l, out_write[l], matched));
          if (out_write[l]) begin
            if (out_first) begin
              if (profile_beams[l][out_write_half] != 0 && profile_beams[l][out_write_half] != 16)
                fail("profile half restarted before 16 beams");
              if (profile_beams[l][out_write_half] == 16 && !profile_read_done[l][out_write_half])
                fail($sformatf("lane %0d profile half %0d overwritten before it was read", l, out_write_half));
              profile_root[l][out_write_half] = out_root[l];
              profile_beams[l][out_write_half] = 1;
              profile_read_done[l][out_write_half] = 1'b0;
            end else begin
              if (profile_root[l][out_write_half] != out_root[l])
                fail("profile half written by two roots");
              profile_beams[l][out_write_half]++;
            end
          end
          if (out_read[l]) begin
            lane_reads++;
            if (profile_beams[l][out_read_half] != 16)
              fail($sformatf("lane %0d reads an incomplete half", l));
            if (profile_read_done[l][out_read_half])
              fail($sformatf("lane %0d reads half %0d twice", l, out_read_half));
            profile_read_done[l][out_read_half] = 1'b1;
          end
        end else if (out_cycle == 8'd255) begin
          out_busy[l] = 1'b0;
        end

        // profile reads on even output positions
        for (int i = READ_LATENCY - 1; i > 0; i--) begin
          read_pipe_valid[l][i] <= read_pipe_valid[l][i-1];
          read_pipe_word[l][i] <= read_pipe_word[l][i-1];
          read_pipe_data[l][i] <= read_pipe_data[l][i-1];
        end
        read_pipe_valid[l][0] <= out_read[l] & ~out_cycle[0];
        read_pipe_word[l][0] <= out_cycle[7:1];
        read_pipe_data[l][0] <= {profile_point(profile_root[l][out_read_half], out_cycle[7:1] + 128),
                                 profile_point(profile_root[l][out_read_half], out_cycle[7:1])};
        lane_cycles[l]++;
      end
    end
  end

  // Extra stalls right after buffer and mask reads, so that a read's capture cycle does not run.
  bit  inject_mode = 1'b0;
  bit  inject_coin = 1'b0;
  int  inject_hold = 0;
  int  injected_reads = 0;

  assign stall_inject = inject_mode & (((mask_read_enable | buffer_read_ce) & inject_coin) | (inject_hold != 0));

  always @(posedge core_clock) begin
    inject_coin <= ($urandom % 3) == 0;
    if (inject_hold != 0)
      inject_hold <= inject_hold - 1;
    else if (stall_inject) begin
      inject_hold <= $urandom % 6;
      injected_reads++;
    end
  end

  // internal checks of the detector
  int  drain_starts = 0;
  int  drain_frame_starts = 0;
  int  stall_cycles = 0;
  int  fifo_peak = 0;

  always @(posedge core_clock) begin
    if (!core_reset) begin
      for (int s = 0; s < 2 * LANES; s++)
        if (u_detector.detect[s] && u_detector.hold_valid[s] && !u_detector.grant[s])
          fail("detector holding register overwritten");
      if (u_detector.push && u_detector.fifo_full)
        fail("push into a full report FIFO");
      if (int'(u_detector.fifo_count) > fifo_peak)
        fifo_peak = u_detector.fifo_count;
      if (!lane_run && u_sequencer.run_state != 2'd0)
        stall_cycles++;
      if (u_sequencer.start_occasion && u_sequencer.run_state == 2'd2)
        drain_starts++;
      if (u_sequencer.start_occasion && u_sequencer.run_state == 2'd2 && u_sequencer.drain_count == 1)
        drain_frame_starts++;
      if (!lane_run && lane_gate_request != '0)
        fail("gate request without lane_run");
    end
  end

  // backpressure patterns
  int ready_mode = 0;
  int ready_count = 0;

  always @(posedge core_clock) begin
    ready_count <= ready_count + 1;
    case (ready_mode)
      0: rpt_tready <= 1'b1;
      1: rpt_tready <= ($urandom % 2) == 0;
      2: rpt_tready <= (ready_count % 3300) >= 3000;
      default: rpt_tready <= 1'b0;
    endcase
  end

  // stand-in for the combiner and the excision unit
  int        next_occasion = 1;
  longint    cycle_count = 0;
  occasion_t excision_queue [$];
  longint    excision_due [$];
  int        excised_occasion = 0;

  always @(posedge core_clock) begin
    cycle_count <= cycle_count + 1;
    excision_done <= 1'b0;
    if (excision_done && excision_occasion !== 8'(excised_occasion))
      fail("occasion of the excised slot");
    if (excision_queue.size() != 0 && cycle_count >= excision_due[0]) begin
      occasion_t item;
      item = excision_queue.pop_front();
      void'(excision_due.pop_front());
      write_mask(item.half, item.occasion);
      expected_queue.push_back(item);
      in_reader.push_back(item);
      excised_occasion <= item.occasion;
      excision_slot <= 1'(item.half);
      excision_kept <= 8'(item.kept);
      excision_done <= 1'b1;
    end
  end

  task automatic run_occasion(input int root_count, input int root_base, input int window_log,
                              input int threshold, input int kept, input bit abort_first,
                              input int fill_cycles, input int excision_cycles,
                              input bit complete_at_drain = 1'b0);
    occasion_t item;
    int half;
    int timeout;
    timeout = 0;
    while (!fill_available && timeout < 2000000) begin
      @(negedge core_clock);
      timeout++;
    end
    if (!fill_available)
      fail("no half offered");
    if (abort_first) begin
      @(negedge core_clock);
      config_root_count = 7'd2;
      start_accepted = 1'b1;
      @(negedge core_clock);
      start_accepted = 1'b0;
      fill_occasion = 8'(next_occasion);
      fill_start = 1'b1;
      @(negedge core_clock);
      fill_start = 1'b0;
      repeat (40)
        @(negedge core_clock);
      fill_abort = 1'b1;
      @(negedge core_clock);
      fill_abort = 1'b0;
      next_occasion++;
      repeat (5)
        @(negedge core_clock);
    end
    half = fill_half;
    @(negedge core_clock);
    config_root_count = 7'(root_count);
    config_root_base = 8'(root_base);
    config_window_log = 4'(window_log);
    config_threshold = 24'(threshold);
    config_m = 3'(next_occasion % 8);
    config_b = 3'((next_occasion + 3) % 8);
    config_stat_shift = 3'((next_occasion + 5) % 8);
    config_stat_hold = 1'((next_occasion / 3) % 2);
    config_m_init = 28'(next_occasion * 4099);
    start_accepted = 1'b1;
    @(negedge core_clock);
    start_accepted = 1'b0;
    fill_occasion = 8'(next_occasion);
    fill_start = 1'b1;
    @(negedge core_clock);
    fill_start = 1'b0;
    config_root_count = 7'd64;
    config_root_base = 8'd99;
    config_window_log = 4'd3;
    config_threshold = 24'd7;
    config_stat_hold = ~1'((next_occasion / 3) % 2);
    @(negedge core_clock);
    if (fill_m !== 3'(next_occasion % 8) || fill_b !== 3'((next_occasion + 3) % 8) ||
        fill_stat_shift !== 3'((next_occasion + 5) % 8) ||
        fill_m_init !== 28'(next_occasion * 4099) || fill_stat_hold !== 1'((next_occasion / 3) % 2))
      fail("snapshot not presented to the fill side");
    if (fill_half != half)
      fail("fill half moved at the start");
    item.occasion = next_occasion;
    item.half = half;
    item.root_count = root_count;
    item.root_base = root_base;
    item.window_log = window_log;
    item.threshold = threshold;
    item.kept = kept;
    item.limit = longint'(threshold) * longint'(kept);
    next_occasion++;
    write_half(half, item.occasion);
    repeat (fill_cycles)
      @(negedge core_clock);
    if (complete_at_drain) begin
      timeout = 0;
      while (!(frame_start && frame_kind == FRAME_DRAIN) && timeout < 2000000) begin
        @(negedge core_clock);
        timeout++;
      end
    end
    fill_complete = 1'b1;
    @(negedge core_clock);
    fill_complete = 1'b0;
    @(negedge core_clock);
    if (fill_half == half)
      fail("fill half did not move after the last beat");
    excision_queue.push_back(item);
    excision_due.push_back(cycle_count + excision_cycles);
  endtask

  task automatic wait_reports(input int count);
    int timeout;
    timeout = 0;
    while (summaries_seen < count && timeout < 3000000) begin
      @(negedge core_clock);
      timeout++;
    end
    if (summaries_seen < count)
      fail($sformatf("only %0d of %0d summaries arrived", summaries_seen, count));
  endtask

  task automatic wait_idle();
    int timeout;
    timeout = 0;
    while ((u_sequencer.run_state != 2'd0 || lane_gate_request != '0) && timeout < 100000) begin
      @(negedge core_clock);
      timeout++;
    end
    if (u_sequencer.run_state != 2'd0)
      fail("lanes did not stop after the drain");
  endtask

  task automatic control_tests();
    int drains_before;

    repeat (10)
      @(negedge core_clock);
    core_reset = 1'b0;
    repeat (10)
      @(negedge core_clock);

    // one occasion alone, odd root count, drained
    drains_before = drain_frames;
    run_occasion(3, 1, 8, 1000, 40, 1'b0, 300, 100);
    wait_reports(1);
    wait_idle();
    if (drain_frames != drains_before + 1)
      fail("single occasion without exactly one drain frame");
    if (lane_run)
      fail("lane_run high while idle");

    // back to back occasions with a random report stream
    ready_mode = 1;
    drains_before = drain_frames;
    run_occasion(1, 138, 3, 500, 100, 1'b0, 200, 50);
    run_occasion(5, 136, 5, 0, 17, 1'b1, 300, 80);
    run_occasion(9, 130, 3, 1, 0, 1'b0, 250, 60);
    run_occasion(2, 50, 4, 300, 139, 1'b0, 250, 60);
    wait_reports(5);
    wait_idle();
    if (drain_frames != drains_before + 1)
      fail($sformatf("back-to-back occasions drained %0d times", drain_frames - drains_before));

    // long stalls of the report stream
    ready_mode = 2;
    run_occasion(7, 10, 3, 0, 5, 1'b0, 300, 100);
    run_occasion(4, 77, 6, 24'hFFFFFF, 139, 1'b0, 300, 100);
    wait_reports(7);
    ready_mode = 1;
    wait_idle();

    // an occasion completes while the previous one drains
    ready_mode = 0;
    run_occasion(2, 120, 7, 2000, 30, 1'b0, 300, 100);
    repeat (4420)
      @(negedge core_clock);
    run_occasion(1, 3, 8, 900, 50, 1'b0, 50, 20);
    wait_reports(9);
    wait_idle();

    // an occasion completes during the drain frame, with stalls after buffer and mask reads
    inject_mode = 1'b1;
    run_occasion(3, 60, 3, 0, 9, 1'b0, 300, 100);
    run_occasion(2, 61, 6, 700, 60, 1'b0, 10, 20, 1'b1);
    wait_reports(11);
    wait_idle();
    inject_mode = 1'b0;

    // a full occasion of 64 roots under random backpressure
    ready_mode = 1;
    run_occasion(64, 1, 7, 20000, 3, 1'b0, 500, 100);
    wait_reports(12);
    ready_mode = 0;
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------------------------

  bit register_done = 1'b0;
  bit control_done = 1'b0;

  initial begin
    repeat (12)
      @(negedge reg_clock);
    port_reset = 1'b0;
    file_reset = 1'b0;
    register_tests();
    register_done = 1'b1;
  end

  initial begin
    control_tests();
    control_done = 1'b1;
  end

  initial begin
    wait (register_done && control_done);
    for (int l = 0; l < LANES; l++)
      if (lane_frames[l].size() != 0)
        fail($sformatf("lane %0d still holds %0d frames", l, lane_frames[l].size()));
    if (expected_queue.size() != 0)
      fail("occasions left unreported");
    if (stall_cycles == 0)
      fail("the report stream never stalled the lanes");
    if (drain_starts == 0)
      fail("no occasion started during a drain");
    if (drain_frame_starts == 0)
      fail("no occasion started right after a drain frame");
    if (injected_reads < 100)
      fail("too few stalls after buffer and mask reads");

    $display("control_tb: %0d reports, %0d summaries, %0d frames, %0d drain frames, %0d lane reads",
             reports_seen, summaries_seen, frame_count, drain_frames, lane_reads);
    $display("control_tb: %0d stalled cycles, FIFO peak %0d, %0d foreign mask reads, %0d stalls after reads",
             stall_cycles, fifo_peak, other_reads, injected_reads);
    $display("control_tb: %0d starts during a drain, %0d of them right after the drain frame",
             drain_starts, drain_frame_starts);
    if (errors == 0)
      $display("PASS control_tb");
    else
      $display("FAIL control_tb (%0d errors)", errors);
    $finish;
  end

endmodule
