// Radix-2 squared single-path delay feedback IFFT of 256 points, natural order in and bit-reversed
// order out. Each group is a pair of butterflies with delays 2q and q, and groups 1 to 3 end with
// a twiddle multiply. position is the stream position of x in this cycle; the stages take theirs
// from it by their latencies, because frames follow each other without gaps. Latency is 269 cycles.
module ifft256 (
  input  logic               clock,
  input  logic [7:0]         position,
  input  logic signed [29:0] x_re,
  input  logic signed [29:0] x_im,
  output logic signed [27:0] out_re,
  output logic signed [27:0] out_im
);

  // input position of each stage relative to x
  localparam int TWIDDLE = 2;
  localparam int AT_STAGE64 = 129;
  localparam int AT_TWIDDLE1 = AT_STAGE64 + 65;
  localparam int AT_STAGE32 = AT_TWIDDLE1 + TWIDDLE;
  localparam int AT_STAGE16 = AT_STAGE32 + 33;
  localparam int AT_TWIDDLE2 = AT_STAGE16 + 17;
  localparam int AT_STAGE8 = AT_TWIDDLE2 + TWIDDLE;
  localparam int AT_STAGE4 = AT_STAGE8 + 9;
  localparam int AT_TWIDDLE3 = AT_STAGE4 + 5;
  localparam int AT_STAGE2 = AT_TWIDDLE3 + TWIDDLE;
  localparam int AT_STAGE1 = AT_STAGE2 + 3;

  // group 1, q = 64
  logic signed [30:0] a128_re;
  logic signed [30:0] a128_im;
  logic signed [31:0] a64_re;
  logic signed [31:0] a64_im;
  logic signed [21:0] t1_re;
  logic signed [21:0] t1_im;

  sdf_stage #(.DELAY(128), .IN_WIDTH(30), .ROTATE(1'b0)) u_stage128 (
    .clock    (clock),
    .position (position),
    .in_re    (x_re),
    .in_im    (x_im),
    .out_re   (a128_re),
    .out_im   (a128_im)
  );

  sdf_stage #(.DELAY(64), .IN_WIDTH(31), .ROTATE(1'b1)) u_stage64 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE64)),
    .in_re    (a128_re),
    .in_im    (a128_im),
    .out_re   (a64_re),
    .out_im   (a64_im)
  );

  twiddle_multiply #(.GROUP(1), .IN_WIDTH(32), .OUT_WIDTH(22), .SHIFT(25)) u_twiddle1 (
    .clock    (clock),
    .position (position - 8'(AT_TWIDDLE1)),
    .in_re    (a64_re),
    .in_im    (a64_im),
    .out_re   (t1_re),
    .out_im   (t1_im)
  );

  // group 2, q = 16
  logic signed [22:0] a32_re;
  logic signed [22:0] a32_im;
  logic signed [23:0] a16_re;
  logic signed [23:0] a16_im;
  logic signed [23:0] t2_re;
  logic signed [23:0] t2_im;

  sdf_stage #(.DELAY(32), .IN_WIDTH(22), .ROTATE(1'b0)) u_stage32 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE32)),
    .in_re    (t1_re),
    .in_im    (t1_im),
    .out_re   (a32_re),
    .out_im   (a32_im)
  );

  sdf_stage #(.DELAY(16), .IN_WIDTH(23), .ROTATE(1'b1)) u_stage16 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE16)),
    .in_re    (a32_re),
    .in_im    (a32_im),
    .out_re   (a16_re),
    .out_im   (a16_im)
  );

  twiddle_multiply #(.GROUP(2), .IN_WIDTH(24), .OUT_WIDTH(24), .SHIFT(15)) u_twiddle2 (
    .clock    (clock),
    .position (position - 8'(AT_TWIDDLE2)),
    .in_re    (a16_re),
    .in_im    (a16_im),
    .out_re   (t2_re),
    .out_im   (t2_im)
  );

  // group 3, q = 4
  logic signed [24:0] a8_re;
  logic signed [24:0] a8_im;
  logic signed [25:0] a4_re;
  logic signed [25:0] a4_im;
  logic signed [25:0] t3_re;
  logic signed [25:0] t3_im;

  sdf_stage #(.DELAY(8), .IN_WIDTH(24), .ROTATE(1'b0)) u_stage8 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE8)),
    .in_re    (t2_re),
    .in_im    (t2_im),
    .out_re   (a8_re),
    .out_im   (a8_im)
  );

  sdf_stage #(.DELAY(4), .IN_WIDTH(25), .ROTATE(1'b1)) u_stage4 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE4)),
    .in_re    (a8_re),
    .in_im    (a8_im),
    .out_re   (a4_re),
    .out_im   (a4_im)
  );

  twiddle_multiply #(.GROUP(3), .IN_WIDTH(26), .OUT_WIDTH(26), .SHIFT(15)) u_twiddle3 (
    .clock    (clock),
    .position (position - 8'(AT_TWIDDLE3)),
    .in_re    (a4_re),
    .in_im    (a4_im),
    .out_re   (t3_re),
    .out_im   (t3_im)
  );

  // group 4, q = 1
  logic signed [26:0] a2_re;
  logic signed [26:0] a2_im;

  sdf_stage #(.DELAY(2), .IN_WIDTH(26), .ROTATE(1'b0)) u_stage2 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE2)),
    .in_re    (t3_re),
    .in_im    (t3_im),
    .out_re   (a2_re),
    .out_im   (a2_im)
  );

  sdf_stage #(.DELAY(1), .IN_WIDTH(27), .ROTATE(1'b1)) u_stage1 (
    .clock    (clock),
    .position (position - 8'(AT_STAGE1)),
    .in_re    (a2_re),
    .in_im    (a2_im),
    .out_re   (out_re),
    .out_im   (out_im)
  );

endmodule
