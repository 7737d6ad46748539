// reset synchronizer: asserts at once, releases after three clock edges
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
      stage3 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign reset = stage3;

endmodule
