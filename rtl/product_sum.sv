// Pipelined sum of two signed products, a0*b0 + a1*b1, rounded or shifted right by SHIFT.
// The b operands arrive as radix-4 Booth digits {neg, two, one}. Stage one forms the
// partial-product rows and runs FIRST_LEVELS carry-save levels, stage two reduces the rest to
// two rows and adds them. All arithmetic is modulo 2**(SHIFT + RESULT_WIDTH), which is exact
// because the result is known to fit in RESULT_WIDTH bits. Latency is two cycles.
module product_sum #(
  parameter int DATA_WIDTH = 20,
  parameter int DIGITS = 8,
  parameter int SHIFT = 7,
  parameter int RESULT_WIDTH = 30,
  parameter bit ROUND = 1'b1,
  parameter int FIRST_LEVELS = 4
) (
  input  logic                           clock,
  input  logic signed [DATA_WIDTH-1:0]   a0,
  input  logic        [3*DIGITS-1:0]     b0,
  input  logic signed [DATA_WIDTH-1:0]   a1,
  input  logic        [3*DIGITS-1:0]     b1,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int WIDTH = SHIFT + RESULT_WIDTH;
  localparam int ROWS = 2 * DIGITS + 3;

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int MIDDLE_ROWS = rows_after(FIRST_LEVELS);

  // Each row is kept free of sign extension: its sign bit is inverted and the missing
  // 2**(DATA_WIDTH + 2i) is subtracted once, here, together with the rounding offset.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = '0;
    if (ROUND) begin
      value[SHIFT-1] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < DIGITS; i++) begin
        if (DATA_WIDTH + 2 * i < WIDTH) begin
          value = value - (WIDTH'(1) << (DATA_WIDTH + 2 * i));
        end
      end
    end
    return value;
  endfunction

  function automatic logic [DATA_WIDTH:0] booth_row(logic [DATA_WIDTH-1:0] data, logic [2:0] digit);
    logic [DATA_WIDTH:0] single;
    logic [DATA_WIDTH:0] double;
    logic [DATA_WIDTH:0] row;
    single = {data[DATA_WIDTH-1], data};
    double = {data, 1'b0};
    row = ({(DATA_WIDTH+1){digit[0]}} & single) | ({(DATA_WIDTH+1){digit[1]}} & double);
    row = row ^ {(DATA_WIDTH+1){digit[2]}};
    return {~row[DATA_WIDTH], row[DATA_WIDTH-1:0]};
  endfunction

  // partial products
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = '0;
    end
    rows[ROWS-1] = constant_row();

    for (int i = 0; i < DIGITS; i++) begin
      rows[i] = WIDTH'(booth_row(a0, b0[3*i +: 3])) << (2 * i);
      rows[DIGITS+i] = WIDTH'(booth_row(a1, b1[3*i +: 3])) << (2 * i);
    end

    // the +1 of a negated row goes into a free position of the next row
    for (int i = 0; i < DIGITS - 1; i++) begin
      rows[i+1][2*i] = b0[3*i+2];
      rows[DIGITS+i+1][2*i] = b1[3*i+2];
    end
    rows[2*DIGITS][2*DIGITS-2] = b0[3*DIGITS-1];
    rows[2*DIGITS+1][2*DIGITS-2] = b1[3*DIGITS-1];
  end

  // stage one
  logic [WIDTH-1:0] middle_next [MIDDLE_ROWS];
  logic [WIDTH-1:0] middle [MIDDLE_ROWS];

  carry_save_reduce #(
    .WIDTH    (WIDTH),
    .IN_ROWS  (ROWS),
    .OUT_ROWS (MIDDLE_ROWS)
  ) u_first (
    .rows_in  (rows),
    .rows_out (middle_next)
  );

  always_ff @(posedge clock) begin
    middle <= middle_next;
  end

  // stage two
  logic [WIDTH-1:0] pair [2];

  carry_save_reduce #(
    .WIDTH    (WIDTH),
    .IN_ROWS  (MIDDLE_ROWS),
    .OUT_ROWS (2)
  ) u_second (
    .rows_in  (middle),
    .rows_out (pair)
  );

  always_ff @(posedge clock) begin
    result <= RESULT_WIDTH'((pair[0] + pair[1]) >> SHIFT);
  end

endmodule
