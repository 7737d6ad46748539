// three-stage level synchronizer
module sync_bit (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign data_out = stage3;

endmodule
