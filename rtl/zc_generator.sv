// Zadoff-Chu phase recursion and coefficient lookup
module zc_generator (
  input  logic        clock,
  input  logic        start,
  input  logic [7:0]  next_root,
  output logic [23:0] cosine,
  output logic [23:0] sine
);

  localparam logic [8:0] LENGTH = 9'd139;

  // The sum and the sum less 139 are formed side by side, and the sign of the second selects,
  // because this recursion is a loop that cannot be pipelined.
  function automatic logic [7:0] add_modulo(logic [7:0] a, logic [7:0] b);
    logic [7:0] sum;
    logic [8:0] wrapped;
    sum = a + b;
    wrapped = {1'b0, a} + {1'b0, b} - LENGTH;
    return wrapped[8] ? sum : wrapped[7:0];
  endfunction

  // phi(k+1) = phi(k) + d(k), d(k+1) = d(k) + u, both modulo 139. phase belongs to the tone in
  // the lane's input registers, so it restarts while tone 0 and its root are still at the ports.
  logic [7:0] root_held;
  logic [7:0] phase;
  logic [7:0] step;

  always_ff @(posedge clock) begin
    if (start) begin
      root_held <= next_root;
      phase <= 8'd0;
      step <= next_root;
    end else begin
      phase <= add_modulo(phase, step);
      step <= add_modulo(step, root_held);
    end
  end

  // phases above 69 use the mirror 139 - phi, whose sine has the other sign
  logic [6:0] index;
  logic       mirror;

  always_ff @(posedge clock) begin
    mirror <= phase > 8'd69;
    index <= phase > 8'd69 ? 7'(LENGTH - 9'(phase)) : phase[6:0];
  end

  // lookup and Booth coding
  logic [31:0] coefficient;
  logic [23:0] cosine_digits;
  logic [23:0] sine_digits;

  zc_rom u_rom (
    .phase       (index),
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

  always_ff @(posedge clock) begin
    cosine <= cosine_digits;
    sine <= sine_digits ^ {8{mirror, 2'b00}};
  end

endmodule
