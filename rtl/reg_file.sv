// Register file on core_clk.
// A request from the register port is seen through a synchronizer, and only then are its fields
// sampled. The access is performed, read data is held in a register and the acknowledge stays high
// until the request falls. MASK reads go through the excision unit, which owns the mask memory.
module reg_file #(
  parameter int LANES = 2
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  output logic        acknowledge,
  output logic [31:0] rdata,

  output logic [2:0]  config_m,
  output logic [2:0]  config_b,
  output logic [2:0]  config_stat_shift,
  output logic        config_stat_hold,
  output logic [27:0] config_m_init,
  output logic [6:0]  config_root_count,
  output logic [7:0]  config_root_base,
  output logic [3:0]  config_window_log,
  output logic [23:0] config_threshold,

  input  logic        sequence_error,
  input  logic        summary_sent,
  input  logic        excision_done,
  input  logic        excision_slot,
  input  logic [7:0]  excision_kept,
  input  logic [27:0] excision_threshold,
  input  logic [7:0]  excision_occasion,
  input  logic        excision_held,

  output logic        mask_request,
  output logic [5:0]  mask_address,
  input  logic        mask_done,
  input  logic [27:0] mask_data
);

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_PERFORM = 2'd1;
  localparam logic [1:0] ACCESS_MASK = 2'd2;
  localparam logic [1:0] ACCESS_DONE = 2'd3;

  localparam logic [13:0] WORD_CAPABILITY = 14'h0000;
  localparam logic [13:0] WORD_EXCISION_CONFIG = 14'h0001;
  localparam logic [13:0] WORD_THRESHOLD_INIT = 14'h0002;
  localparam logic [13:0] WORD_ROOT_CONFIG = 14'h0003;
  localparam logic [13:0] WORD_DETECTOR_CONFIG = 14'h0004;
  localparam logic [13:0] WORD_DETECTOR_THRESHOLD = 14'h0005;
  localparam logic [13:0] WORD_SEQUENCE_ERRORS = 14'h0008;
  localparam logic [13:0] WORD_OCCASION_COUNT = 14'h0009;
  localparam logic [13:0] WORD_LAST_EXCISION = 14'h000A;
  localparam logic [13:0] WORD_LAST_THRESHOLD = 14'h000B;

  logic [1:0]  state;
  logic        request_seen;
  logic        sampled_write;
  logic [13:0] sampled_word;
  logic [27:0] sampled_wdata;

  sync_bit u_request_sync (
    .clock    (clock),
    .reset    (reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  // fields are stable once the synchronizer has seen the request
  always_ff @(posedge clock) begin
    if ((state == ACCESS_IDLE) & request_seen) begin
      sampled_write <= write;
      sampled_word <= address[15:2];
      sampled_wdata <= wdata[27:0];
    end
  end

  // decode
  logic       perform;
  logic       perform_write;
  logic       mask_window;
  logic       mask_slot;
  logic [2:0] mask_word;
  logic [1:0] mask_written;
  logic       mask_fetch;

  assign perform = state == ACCESS_PERFORM;
  assign perform_write = perform & sampled_write;
  assign mask_window = sampled_word[13:4] == 10'h004;
  assign mask_slot = sampled_word[3];
  assign mask_word = sampled_word[2:0];
  assign mask_fetch = mask_window & mask_written[mask_slot] & (mask_word <= 3'd5);

  // clamped fields
  logic [6:0] write_root_count;
  logic [7:0] write_root_base;
  logic [3:0] write_window_log;

  always_comb begin
    write_root_count = sampled_wdata[6:0];
    if (sampled_wdata[6:0] == 7'd0)
      write_root_count = 7'd1;
    else if (sampled_wdata[6:0] > 7'd64)
      write_root_count = 7'd64;

    write_root_base = sampled_wdata[15:8];
    if (sampled_wdata[15:8] == 8'd0)
      write_root_base = 8'd1;
    else if (sampled_wdata[15:8] > 8'd138)
      write_root_base = 8'd138;

    write_window_log = sampled_wdata[3:0];
    if (sampled_wdata[3:0] < 4'd3)
      write_window_log = 4'd3;
    else if (sampled_wdata[3:0] > 4'd8)
      write_window_log = 4'd8;
  end

  // configuration
  always_ff @(posedge clock) begin
    if (reset) begin
      config_m <= 3'd2;
      config_b <= 3'd3;
      config_stat_shift <= 3'd3;
      config_stat_hold <= 1'b0;
      config_m_init <= 28'h0100000;
      config_root_count <= 7'd64;
      config_root_base <= 8'd1;
      config_window_log <= 4'd8;
      config_threshold <= 24'h000100;
    end else if (perform_write) begin
      case (sampled_word)
        WORD_EXCISION_CONFIG: begin
          config_m <= sampled_wdata[2:0];
          config_b <= sampled_wdata[6:4];
          config_stat_shift <= sampled_wdata[10:8];
          config_stat_hold <= sampled_wdata[12];
        end
        WORD_THRESHOLD_INIT: config_m_init <= sampled_wdata[27:0];
        WORD_ROOT_CONFIG: begin
          config_root_count <= write_root_count;
          config_root_base <= write_root_base;
        end
        WORD_DETECTOR_CONFIG: config_window_log <= write_window_log;
        WORD_DETECTOR_THRESHOLD: config_threshold <= sampled_wdata[23:0];
        default: ;
      endcase
    end
  end

  // counters and status
  logic [15:0] sequence_errors;
  logic [15:0] occasion_count;
  logic [7:0]  last_kept;
  logic [7:0]  last_occasion;
  logic        last_slot;
  logic        last_held;
  logic [27:0] last_threshold;

  always_ff @(posedge clock) begin
    if (reset)
      sequence_errors <= 16'd0;
    else if (perform_write & (sampled_word == WORD_SEQUENCE_ERRORS))
      sequence_errors <= 16'd0;
    else if (sequence_error & (sequence_errors != 16'hFFFF))
      sequence_errors <= sequence_errors + 16'd1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      occasion_count <= 16'd0;
    else if (summary_sent)
      occasion_count <= occasion_count + 16'd1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      last_kept <= 8'd0;
      last_occasion <= 8'd0;
      last_slot <= 1'b0;
      last_held <= 1'b0;
      last_threshold <= 28'd0;
      mask_written <= 2'b00;
    end else if (excision_done) begin
      last_kept <= excision_kept;
      last_occasion <= excision_occasion;
      last_slot <= excision_slot;
      last_held <= excision_held;
      last_threshold <= excision_threshold;
      mask_written[excision_slot] <= 1'b1;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (sampled_word)
      WORD_CAPABILITY: read_value = {16'd0, 8'd3, 8'(LANES)};
      WORD_EXCISION_CONFIG: read_value = {19'd0, config_stat_hold, 1'b0, config_stat_shift, 1'b0, config_b, 1'b0,
                                            config_m};
      WORD_THRESHOLD_INIT: read_value = {4'd0, config_m_init};
      WORD_ROOT_CONFIG: read_value = {16'd0, config_root_base, 1'b0, config_root_count};
      WORD_DETECTOR_CONFIG: read_value = {28'd0, config_window_log};
      WORD_DETECTOR_THRESHOLD: read_value = {8'd0, config_threshold};
      WORD_SEQUENCE_ERRORS: read_value = {16'd0, sequence_errors};
      WORD_OCCASION_COUNT: read_value = {16'd0, occasion_count};
      WORD_LAST_EXCISION: read_value = {14'd0, last_held, last_slot, last_occasion, last_kept};
      WORD_LAST_THRESHOLD: read_value = {4'd0, last_threshold};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (perform)
      rdata <= (sampled_write | mask_window) ? 32'd0 : read_value;
    else if ((state == ACCESS_MASK) & mask_done)
      rdata <= {4'd0, mask_data};
  end

  // access sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      mask_request <= 1'b0;
      mask_address <= 6'd0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_seen)
            state <= ACCESS_PERFORM;
        end
        ACCESS_PERFORM: begin
          if (~sampled_write & mask_fetch) begin
            mask_request <= 1'b1;
            mask_address <= {2'b00, mask_slot, mask_word};
            state <= ACCESS_MASK;
          end else begin
            acknowledge <= 1'b1;
            state <= ACCESS_DONE;
          end
        end
        ACCESS_MASK: begin
          if (mask_done) begin
            mask_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= ACCESS_DONE;
          end
        end
        default: begin
          if (~request_seen) begin
            acknowledge <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
