// carry-save reduction of IN_ROWS addends to OUT_ROWS, modulo 2**WIDTH, one level per instance
module carry_save_reduce #(
  parameter int WIDTH = 32,
  parameter int IN_ROWS = 3,
  parameter int OUT_ROWS = 2
) (
  input  logic [WIDTH-1:0] rows_in  [IN_ROWS],
  output logic [WIDTH-1:0] rows_out [OUT_ROWS]
);

  localparam int GROUPS = IN_ROWS / 3;
  localparam int NEXT_ROWS = IN_ROWS - GROUPS;

  if (IN_ROWS <= OUT_ROWS) begin : g_done
    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
      assign rows_out[r] = r < IN_ROWS ? rows_in[r] : '0;
    end
  end else begin : g_level
    logic [WIDTH-1:0] next [NEXT_ROWS];

    // each group of three rows becomes a sum row and a carry row
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3*g];
      assign y = rows_in[3*g+1];
      assign z = rows_in[3*g+2];
      assign next[2*g] = x ^ y ^ z;
      assign next[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign next[r-GROUPS] = rows_in[r];
    end

    carry_save_reduce #(
      .WIDTH    (WIDTH),
      .IN_ROWS  (NEXT_ROWS),
      .OUT_ROWS (OUT_ROWS)
    ) u_rest (
      .rows_in  (next),
      .rows_out (rows_out)
    );
  end

endmodule
