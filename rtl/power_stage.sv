// point power w = (X'_I^2 + X'_Q^2) >> 5 with X' = rnd(X, 12), three cycles
module power_stage (
  input  logic               clock,
  input  logic signed [27:0] x_re,
  input  logic signed [27:0] x_im,
  output logic        [26:0] power
);

  // rounding and Booth coding
  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;
  logic        [26:0] coded_re;
  logic        [26:0] coded_im;
  logic signed [16:0] square_re;
  logic signed [16:0] square_im;
  logic        [26:0] digits_re;
  logic        [26:0] digits_im;

  assign rounded_re = 17'((29'(x_re) + 29'sd2048) >>> 12);
  assign rounded_im = 17'((29'(x_im) + 29'sd2048) >>> 12);

  booth_encode #(.WIDTH(17)) u_code_re (
    .value  (rounded_re),
    .digits (coded_re)
  );

  booth_encode #(.WIDTH(17)) u_code_im (
    .value  (rounded_im),
    .digits (coded_im)
  );

  always_ff @(posedge clock) begin
    square_re <= rounded_re;
    square_im <= rounded_im;
    digits_re <= coded_re;
    digits_im <= coded_im;
  end

  // squares
  logic signed [26:0] total;

  product_sum #(
    .DATA_WIDTH   (17),
    .DIGITS       (9),
    .SHIFT        (5),
    .RESULT_WIDTH (27),
    .ROUND        (1'b0)
  ) u_square (
    .clock  (clock),
    .a0     (square_re),
    .b0     (digits_re),
    .a1     (square_im),
    .b1     (digits_im),
    .result (total)
  );

  assign power = total;

endmodule
