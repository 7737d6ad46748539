// entry zeroing and correlation with the conjugate root, x = rnd(e * (C + jS), 7)
module zc_multiply (
  input  logic               clock,
  input  logic               keep,
  input  logic signed [19:0] entry_i,
  input  logic signed [19:0] entry_q,
  input  logic        [23:0] cosine,
  input  logic        [23:0] sine,
  output logic signed [29:0] x_re,
  output logic signed [29:0] x_im
);

  // zero the excised, invalid and padding tones, then wait for the coefficient
  logic signed [19:0] kept_i;
  logic signed [19:0] kept_q;
  logic signed [19:0] aligned_i;
  logic signed [19:0] aligned_q;

  always_ff @(posedge clock) begin
    kept_i <= keep ? entry_i : 20'sd0;
    kept_q <= keep ? entry_q : 20'sd0;
    aligned_i <= kept_i;
    aligned_q <= kept_q;
  end

  complex_multiply #(
    .DATA_WIDTH   (20),
    .SHIFT        (7),
    .RESULT_WIDTH (30)
  ) u_multiply (
    .clock  (clock),
    .a_re   (aligned_i),
    .a_im   (aligned_q),
    .cosine (cosine),
    .sine   (sine),
    .out_re (x_re),
    .out_im (x_im)
  );

endmodule
