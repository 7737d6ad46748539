// PRACH detector with narrowband-interference excision
// The number of correlation lanes defaults to the define PRACH_LANES, and to 2 where it is not
// defined, since a design description passes defines and no parameters (specification, section
// "One-lane derivative").
module prach #(
`ifdef PRACH_LANES
  parameter int LANES = `PRACH_LANES
`else
  parameter int LANES = 2
`endif
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        ing_tvalid,
  input  logic [31:0] ing_tdata,
  input  logic [15:0] ing_tuser,
  input  logic        ing_tlast,
  output logic        ing_tready,

  output logic        rpt_tvalid,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  input  logic        rpt_tready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import prach_pkg::*;

  // scan chains are stitched by the layout flow
  assign scan_out = '0;

  // core reset tree
  logic core_reset_root;
  logic core_reset_trunk;
  logic reset_ingest;
  logic reset_combiner;
  logic reset_excision;
  logic reset_buffer;
  logic reset_reader;
  logic reset_sequencer;
  logic reset_detector;
  logic reset_regfile;
  logic [LANES-1:0] reset_lane;

  reset_sync u_core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset_root)
  );

  always_ff @(posedge core_clk) core_reset_trunk <= core_reset_root;
  always_ff @(posedge core_clk) reset_ingest <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_combiner <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_excision <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_buffer <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_reader <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_sequencer <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_detector <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_regfile <= core_reset_trunk;
  always_ff @(posedge core_clk) reset_lane <= {LANES{core_reset_trunk}};

  // register clock reset tree
  logic reg_reset_root;
  logic reg_reset_trunk;
  logic reset_port;

  reset_sync u_reg_reset_sync (
    .clock   (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset_root)
  );

  always_ff @(posedge reg_clk) reg_reset_trunk <= reg_reset_root;
  always_ff @(posedge reg_clk) reset_port <= reg_reset_trunk;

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
  logic        start_accepted;
  logic        sequence_error;

  ingest u_ingest (
    .clock          (core_clk),
    .reset          (reset_ingest),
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
    .start_accepted (start_accepted),
    .sequence_error (sequence_error)
  );

  // half handshake and snapshots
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

  // coherent buffer, fill side
  logic [2:0]        buffer_fill_ce;
  logic [2:0]        buffer_fill_we;
  logic [2:0][7:0]   buffer_fill_addr;
  logic [2:0][127:0] buffer_fill_wdata;
  logic [2:0][127:0] buffer_fill_rdata;

  // statistic pass to excision
  logic        pass_valid;
  logic [7:0]  pass_tone;
  logic [31:0] pass_statistic;
  logic        pass_abort;
  logic        pass_held;

  combiner u_combiner (
    .clock          (core_clk),
    .reset          (reset_combiner),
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
    .pass_abort     (pass_abort),
    .pass_held      (pass_held)
  );

  // excision and the mask memory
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

  excision u_excision (
    .clock             (core_clk),
    .reset             (reset_excision),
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

  // coherent buffer
  logic              lane_run;
  logic              buffer_read_ce;
  logic              buffer_read_half;
  logic [7:0]        buffer_read_addr;
  logic [2:0][127:0] buffer_read_rdata;

  coherent_buffer u_buffer (
    .clock       (core_clk),
    .reset       (reset_buffer),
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

  // register file outputs
  logic [2:0]  config_m;
  logic [2:0]  config_b;
  logic [2:0]  config_stat_shift;
  logic        config_stat_hold;
  logic [27:0] config_m_init;
  logic [6:0]  config_root_count;
  logic [7:0]  config_root_base;
  logic [3:0]  config_window_log;
  logic [23:0] config_threshold;
  logic        summary_sent;
  logic [7:0]  excision_occasion;

  // sequencer to buffer reader
  logic              frame_start;
  logic [1:0]        frame_kind;
  logic [3:0]        frame_beam;
  logic              frame_half;
  logic [LANES-1:0]  frame_lane_active;
  logic [LANES-1:0][7:0] frame_lane_root;

  // buffer reader to lanes
  logic [7:0]            tone_cycle;
  logic                  tone_valid;
  logic [19:0]           tone_i;
  logic [19:0]           tone_q;
  logic                  tone_excised;
  logic [LANES-1:0]      tone_lane_active;
  logic [LANES-1:0][7:0] tone_lane_root;

  // output side of the lanes
  logic [7:0]       out_cycle;
  logic [LANES-1:0] out_write;
  logic             out_first;
  logic             out_write_half;
  logic [LANES-1:0] out_read;
  logic             out_read_half;
  logic [LANES-1:0] lane_gate_request;

  // profile reads into the detector
  logic [LANES-1:0]       profile_valid;
  logic [LANES-1:0][6:0]  profile_word;
  logic [LANES-1:0][63:0] profile_data;

  // sequencer to detector
  logic        round_info_write;
  logic        round_info_half;
  logic [LANES-1:0] round_info_active;
  logic [6:0]  round_info_first_root;
  logic        round_info_last;
  logic [7:0]  round_info_occasion;
  logic [7:0]  round_info_kept;
  logic [3:0]  round_info_window_log;
  logic [23:0] round_info_threshold;
  logic        round_written;
  logic        round_written_half;
  logic        read_frame;
  logic        read_frame_half;
  logic [1:0]  half_unreported;
  logic        report_room;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clock                 (core_clk),
    .reset                 (reset_sequencer),
    .config_m              (config_m),
    .config_b              (config_b),
    .config_stat_shift     (config_stat_shift),
    .config_stat_hold      (config_stat_hold),
    .config_m_init         (config_m_init),
    .config_root_count     (config_root_count),
    .config_root_base      (config_root_base),
    .config_window_log     (config_window_log),
    .config_threshold      (config_threshold),
    .start_accepted        (start_accepted),
    .fill_available        (fill_available),
    .fill_half             (fill_half),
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
    .report_room           (report_room),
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
    .clock             (core_clk),
    .reset             (reset_reader),
    .scan_en           (scan_en),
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

  // correlation lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clock;

    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (lane_gate_request[l] | reset_lane[l]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    lane u_lane (
      .clock          (lane_clock),
      .reset          (reset_lane[l]),
      .in_cycle       (tone_cycle),
      .in_valid       (tone_valid & tone_lane_active[l]),
      .in_i           (tone_i),
      .in_q           (tone_q),
      .in_excised     (tone_excised),
      .in_root        (tone_lane_root[l]),
      .out_cycle      (out_cycle),
      .out_write      (out_write[l]),
      .out_first      (out_first),
      .out_write_half (out_write_half),
      .out_read       (out_read[l]),
      .out_read_half  (out_read_half),
      .read_valid     (profile_valid[l]),
      .read_word      (profile_word[l]),
      .read_data      (profile_data[l])
    );
  end

  detector #(.LANES(LANES)) u_detector (
    .clock                 (core_clk),
    .reset                 (reset_detector),
    .scan_en               (scan_en),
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

  // register port and file
  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_wdata;
  logic        port_acknowledge;
  logic [31:0] port_rdata;

  reg_port u_reg_port (
    .clock            (reg_clk),
    .reset            (reset_port),
    .clear            (reg_reset_root),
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
    .clock              (core_clk),
    .reset              (reset_regfile),
    .request            (port_request),
    .write              (port_write),
    .address            (port_address),
    .wdata              (port_wdata),
    .acknowledge        (port_acknowledge),
    .rdata              (port_rdata),
    .config_m           (config_m),
    .config_b           (config_b),
    .config_stat_shift  (config_stat_shift),
    .config_stat_hold   (config_stat_hold),
    .config_m_init      (config_m_init),
    .config_root_count  (config_root_count),
    .config_root_base   (config_root_base),
    .config_window_log  (config_window_log),
    .config_threshold   (config_threshold),
    .sequence_error     (sequence_error),
    .summary_sent       (summary_sent),
    .excision_done      (excision_done),
    .excision_slot      (excision_slot),
    .excision_kept      (excision_kept),
    .excision_threshold (excision_threshold),
    .excision_occasion  (excision_occasion),
    .excision_held      (pass_held),
    .mask_request       (reg_mask_request),
    .mask_address       (reg_mask_address),
    .mask_done          (reg_mask_done),
    .mask_data          (reg_mask_data)
  );

endmodule
