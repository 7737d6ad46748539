// radix-4 Booth digits of a signed value; digit i is {neg, two, one} in bits [3i+2:3i]
module booth_encode #(
  parameter int WIDTH = 16,
  localparam int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]    value,
  output logic [3*DIGITS-1:0] digits
);

  // A digit of three ones is zero with neg set, which the multipliers take exactly.
  logic [2*DIGITS:0] bits;

  assign bits = {(2*DIGITS)'(signed'(value)), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = bits[2*i+2];
    assign middle = bits[2*i+1];
    assign low = bits[2*i];
    assign digits[3*i+2] = high;
    assign digits[3*i+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*i] = middle ^ low;
  end

endmodule
