// Two-entry report output stage beside the east edge.
// rpt_tready only moves the head entry and the two valid bits, so the port sees a small load.
// The FIFO feeds the stage whenever the spare entry is free, which is known from a register.
// The head's valid bit is kept in nine copies, each making the load enable of eight head bits,
// so that rpt_tready reaches the head registers through one gate and no buffer tree.
module report_output (
  input  logic        clock,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic        rpt_tvalid,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  input  logic        rpt_tready,
  output logic        summary_sent
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        transfer;
  logic        take;
  logic        head_load;
  logic [8:0]  head_valid_copy;
  logic [8:0]  group_load;

  assign in_ready = ~spare_valid;
  assign take = in_valid & ~spare_valid;
  assign transfer = head_valid & rpt_tready;
  assign head_load = ~head_valid | transfer;
  assign group_load = ~head_valid_copy | {9{rpt_tready}};

  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_valid_copy <= '0;
      head_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      summary_sent <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= spare_valid | take;
      for (int group = 0; group < 9; group++)
        if (group_load[group])
          head_valid_copy[group] <= spare_valid | take;
      if (group_load[8])
        head_last <= spare_valid ? spare_last : (take & in_last);
      if (spare_valid)
        spare_valid <= ~transfer;
      else
        spare_valid <= take & ~head_load;
      if (~spare_valid)
        spare_last <= take & in_last;
      summary_sent <= transfer & head_last;
    end
  end

  // spare copies every offered entry, and only keeps it when the head is busy
  always_ff @(posedge clock) begin
    for (int group = 0; group < 8; group++)
      if (group_load[group])
        head_data[group*8 +: 8] <= spare_valid ? spare_data[group*8 +: 8] : in_data[group*8 +: 8];
    if (~spare_valid)
      spare_data <= in_data;
  end

  assign rpt_tvalid = head_valid;
  assign rpt_tdata = head_data;
  assign rpt_tlast = head_last;

endmodule
