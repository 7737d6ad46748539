// running peak over the windows of one half of a profile
module window_tracker (
  input  logic        clock,
  input  logic        reset,
  input  logic        valid,
  input  logic [6:0]  index,
  input  logic [31:0] point,
  input  logic [6:0]  window_mask,
  output logic        done,
  output logic [31:0] peak,
  output logic [6:0]  peak_index
);

  logic window_first;
  logic window_last;
  logic take;

  // a later point replaces the peak only when strictly larger
  assign window_first = (index & window_mask) == 7'd0;
  assign window_last = (index & window_mask) == window_mask;
  assign take = window_first | (point > peak);

  always_ff @(posedge clock) begin
    if (valid & take) begin
      peak <= point;
      peak_index <= index;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      done <= 1'b0;
    else
      done <= valid & window_last;
  end

endmodule
