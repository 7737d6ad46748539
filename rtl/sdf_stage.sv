// One radix-2 single-path delay feedback butterfly with a delay of DELAY. In the first half of
// each block of 2*DELAY the input goes into the delay line and the line's older content (the
// differences of the previous block) leaves. In the second half the input meets its partner from
// the line, the sum leaves and the difference goes into the line. With ROTATE the second element
// of the last quarter of each 4*DELAY block is multiplied by +j first. The delay lines of 32 and
// more are register files, the shorter ones flip-flops. Latency is DELAY + 1 cycles.
module sdf_stage #(
  parameter int DELAY = 128,
  parameter int IN_WIDTH = 30,
  parameter bit ROTATE = 1'b0,
  localparam int OUT_WIDTH = IN_WIDTH + 1
) (
  input  logic                        clock,
  input  logic [7:0]                  position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int BIT = $clog2(DELAY);

  // block phase of the input, decoded a cycle ahead
  // The half and rotation selects are kept in one register copy for every eight bits of each of
  // their uses, because a single register drove over a hundred loads at 625 ps (run G1).
  localparam int GROUPS = (OUT_WIDTH + 7) / 8;
  logic [7:0]        next_position;
  logic [GROUPS-1:0] second_half_out_re;
  logic [GROUPS-1:0] second_half_out_im;
  logic [GROUPS-1:0] second_half_back_re;
  logic [GROUPS-1:0] second_half_back_im;

  assign next_position = position + 8'd1;

  always_ff @(posedge clock) begin
    second_half_out_re <= {GROUPS{next_position[BIT]}};
    second_half_out_im <= {GROUPS{next_position[BIT]}};
    second_half_back_re <= {GROUPS{next_position[BIT]}};
    second_half_back_im <= {GROUPS{next_position[BIT]}};
  end

  logic [GROUPS-1:0] rotate_operand_re;
  logic [GROUPS-1:0] rotate_operand_im;
  logic [GROUPS-1:0] rotate_sum;
  logic [GROUPS-1:0] rotate_difference;

  if (ROTATE) begin : g_rotate
    always_ff @(posedge clock) begin
      rotate_operand_re <= {GROUPS{next_position[BIT+1] & next_position[BIT]}};
      rotate_operand_im <= {GROUPS{next_position[BIT+1] & next_position[BIT]}};
      rotate_sum <= {GROUPS{next_position[BIT+1] & next_position[BIT]}};
      rotate_difference <= {GROUPS{next_position[BIT+1] & next_position[BIT]}};
    end
  end else begin : g_plain
    assign rotate_operand_re = '0;
    assign rotate_operand_im = '0;
    assign rotate_sum = '0;
    assign rotate_difference = '0;
  end

  // butterfly; j*(a + jb) = -b + ja
  logic signed [OUT_WIDTH-1:0] line_re;
  logic signed [OUT_WIDTH-1:0] line_im;
  logic signed [OUT_WIDTH-1:0] operand_re;
  logic signed [OUT_WIDTH-1:0] operand_im;
  logic signed [OUT_WIDTH-1:0] sum_re;
  logic signed [OUT_WIDTH-1:0] sum_im;
  logic signed [OUT_WIDTH-1:0] difference_re;
  logic signed [OUT_WIDTH-1:0] difference_im;
  logic signed [OUT_WIDTH-1:0] back_re;
  logic signed [OUT_WIDTH-1:0] back_im;

  logic signed [OUT_WIDTH-1:0] wide_re;
  logic signed [OUT_WIDTH-1:0] wide_im;
  logic        [OUT_WIDTH-1:0] sum_invert;
  logic        [OUT_WIDTH-1:0] difference_invert;
  logic                        difference_carry;

  assign wide_re = OUT_WIDTH'(in_re);
  assign wide_im = OUT_WIDTH'(in_im);
  assign difference_carry = ~rotate_difference[0];

  for (genvar i = 0; i < OUT_WIDTH; i++) begin : g_select
    assign operand_re[i] = rotate_operand_re[i / 8] ? wide_im[i] : wide_re[i];
    assign operand_im[i] = rotate_operand_im[i / 8] ? wide_re[i] : wide_im[i];
    assign sum_invert[i] = rotate_sum[i / 8];
    assign difference_invert[i] = ~rotate_difference[i / 8];
  end

  // a - b is a + ~b + 1, so each rotation copy inverts its group and the lowest adds the one
  assign sum_re = line_re + (operand_re ^ sum_invert) + OUT_WIDTH'(rotate_sum[0]);
  assign sum_im = line_im + operand_im;
  assign difference_re = line_re + (operand_re ^ difference_invert) + OUT_WIDTH'(difference_carry);
  assign difference_im = line_im - operand_im;
  for (genvar i = 0; i < OUT_WIDTH; i++) begin : g_half
    assign back_re[i] = second_half_back_re[i / 8] ? difference_re[i] : wide_re[i];
    assign back_im[i] = second_half_back_im[i / 8] ? difference_im[i] : wide_im[i];

    always_ff @(posedge clock) begin
      out_re[i] <= second_half_out_re[i / 8] ? sum_re[i] : line_re[i];
      out_im[i] <= second_half_out_im[i / 8] ? sum_im[i] : line_im[i];
    end
  end

  // delay line: DELAY cycles from back_* to line_*
  if (DELAY <= 16) begin : g_flops
    logic signed [OUT_WIDTH-1:0] chain_re [DELAY];
    logic signed [OUT_WIDTH-1:0] chain_im [DELAY];

    always_ff @(posedge clock) begin
      chain_re[0] <= back_re;
      chain_im[0] <= back_im;
      for (int k = 1; k < DELAY; k++) begin
        chain_re[k] <= chain_re[k-1];
        chain_im[k] <= chain_im[k-1];
      end
    end

    assign line_re = chain_re[DELAY-1];
    assign line_im = chain_im[DELAY-1];
  end else begin : g_memory
    localparam int HALF = DELAY == 32 ? 23 : 32;

    // The word written from input position p is read when position p + DELAY - 2 is at the
    // input, so the macro's read register and our own output register bring it back in time.
    logic signed [OUT_WIDTH-1:0] held_re;
    logic signed [OUT_WIDTH-1:0] held_im;
    logic [BIT-1:0]              write_address;
    logic [BIT-1:0]              read_address;
    logic [2*HALF-1:0]           write_data;
    logic [2*HALF-1:0]           read_data;
    logic signed [OUT_WIDTH-1:0] stored_re;
    logic signed [OUT_WIDTH-1:0] stored_im;

    always_ff @(posedge clock) begin
      held_re <= back_re;
      held_im <= back_im;
      write_address <= position[BIT-1:0];
      read_address <= BIT'(position + 8'd3);
    end

    assign write_data = {HALF'(held_im), HALF'(held_re)};

    if (DELAY == 128) begin : g_128
      sram_rf_128x64 u_line (
        .clock         (clock),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (1'b1),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end else if (DELAY == 64) begin : g_64
      sram_rf_64x64 u_line (
        .clock         (clock),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (1'b1),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end else begin : g_32
      sram_rf_32x46 u_line (
        .clock         (clock),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (1'b1),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end

    always_ff @(posedge clock) begin
      stored_re <= read_data[OUT_WIDTH-1:0];
      stored_im <= read_data[HALF +: OUT_WIDTH];
    end

    assign line_re = stored_re;
    assign line_im = stored_im;

    // the sign copies above OUT_WIDTH are not read back
    if (HALF > OUT_WIDTH) begin : g_spare
      logic unused_sign;

      assign unused_sign = ^{read_data[2*HALF-1:HALF+OUT_WIDTH], read_data[HALF-1:OUT_WIDTH]};
    end
  end

endmodule
