// complex product (a_re + j a_im) * (C + j S) with Booth-coded C and S, two cycles
module complex_multiply #(
  parameter int DATA_WIDTH = 20,
  parameter int SHIFT = 7,
  parameter int RESULT_WIDTH = 30,
  parameter int FIRST_LEVELS = 4
) (
  input  logic                           clock,
  input  logic signed [DATA_WIDTH-1:0]   a_re,
  input  logic signed [DATA_WIDTH-1:0]   a_im,
  input  logic        [23:0]             cosine,
  input  logic        [23:0]             sine,
  output logic signed [RESULT_WIDTH-1:0] out_re,
  output logic signed [RESULT_WIDTH-1:0] out_im
);

  // -S: every digit changes sign, which a zero digit also tolerates
  logic [23:0] minus_sine;

  assign minus_sine = sine ^ {8{3'b100}};

  product_sum #(
    .DATA_WIDTH   (DATA_WIDTH),
    .DIGITS       (8),
    .SHIFT        (SHIFT),
    .RESULT_WIDTH (RESULT_WIDTH),
    .ROUND        (1'b1),
    .FIRST_LEVELS (FIRST_LEVELS)
  ) u_real (
    .clock  (clock),
    .a0     (a_re),
    .b0     (cosine),
    .a1     (a_im),
    .b1     (minus_sine),
    .result (out_re)
  );

  product_sum #(
    .DATA_WIDTH   (DATA_WIDTH),
    .DIGITS       (8),
    .SHIFT        (SHIFT),
    .RESULT_WIDTH (RESULT_WIDTH),
    .ROUND        (1'b1),
    .FIRST_LEVELS (FIRST_LEVELS)
  ) u_imaginary (
    .clock  (clock),
    .a0     (a_re),
    .b0     (sine),
    .a1     (a_im),
    .b1     (cosine),
    .result (out_im)
  );

endmodule
