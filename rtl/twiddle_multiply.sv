// twiddle factor lookup by stream position and rounded complex multiply, two cycles
module twiddle_multiply #(
  parameter int GROUP = 1,
  parameter int IN_WIDTH = 32,
  parameter int OUT_WIDTH = 22,
  parameter int SHIFT = 25
) (
  input  logic                        clock,
  input  logic [7:0]                  position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int BLOCK_SHIFT = 8 - 2 * GROUP;
  localparam int SCALE_SHIFT = 6 - BLOCK_SHIFT;

  // exponent e = (i mod q) * K[(i / q) mod 4] * 64 / q, K = [0, 2, 1, 3], two cycles ahead
  logic [BLOCK_SHIFT+1:0] ahead;
  logic [7:0]             offset;
  logic [7:0]             step;
  logic [7:0]             exponent;

  assign ahead = (BLOCK_SHIFT + 2)'(position + 8'd2);
  assign offset = 8'(ahead[BLOCK_SHIFT-1:0]);

  always_comb begin
    case (ahead[BLOCK_SHIFT+1:BLOCK_SHIFT])
      2'd1: step = offset << 1;
      2'd2: step = offset;
      2'd3: step = offset + (offset << 1);
      default: step = 8'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    exponent <= step << SCALE_SHIFT;
  end

  // first-quadrant lookup; the quadrant swaps and negates the Booth digits
  logic [31:0] coefficient;
  logic [23:0] cosine_digits;
  logic [23:0] sine_digits;
  logic        swap;
  logic [23:0] negate_cosine;
  logic [23:0] negate_sine;
  logic [23:0] cosine;
  logic [23:0] sine;

  twiddle_rom u_rom (
    .exponent    (exponent[5:0]),
    .coefficient (coefficient)
  );

  booth_encode #(.WIDTH(16)) u_cosine (
    .value  (coefficient[31:16]),
    .digits (cosine_digits)
  );

  booth_encode #(.WIDTH(16)) u_sine (
    .value  (coefficient[15:0]),
    .digits (sine_digits)
  );

  assign swap = exponent[6];
  assign negate_cosine = {8{exponent[7] ^ exponent[6], 2'b00}};
  assign negate_sine = {8{exponent[7], 2'b00}};

  always_ff @(posedge clock) begin
    cosine <= (swap ? sine_digits : cosine_digits) ^ negate_cosine;
    sine <= (swap ? cosine_digits : sine_digits) ^ negate_sine;
  end

  complex_multiply #(
    .DATA_WIDTH   (IN_WIDTH),
    .SHIFT        (SHIFT),
    .RESULT_WIDTH (OUT_WIDTH)
  ) u_multiply (
    .clock  (clock),
    .a_re   (in_re),
    .a_im   (in_im),
    .cosine (cosine),
    .sine   (sine),
    .out_re (out_re),
    .out_im (out_im)
  );

endmodule
