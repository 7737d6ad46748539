// Four-state reset test: no control output of prach is unknown once the resets have been held
`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 0.666
`endif
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MINIMUM_RESET = 8;
  localparam int IDLE_REG_CYCLES = 400;
  localparam int MAX_REPORTS = 10;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  wire         ing_tready;
  wire         rpt_tvalid;
  wire  [63:0] rpt_tdata;
  wire         rpt_tlast;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  prach dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ing_tvalid (1'b0),
    .ing_tdata  (32'd0),
    .ing_tuser  (16'd0),
    .ing_tlast  (1'b0),
    .ing_tready (ing_tready),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // clocks, started apart since they are asynchronous
  always #(`CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #1.7;
    forever #2.5 reg_clk = ~reg_clk;
  end

  int errors = 0;
  bit core_checked = 1'b0;
  bit reg_checked = 1'b0;
  longint core_samples = 0;
  longint reg_samples = 0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_REPORTS)
        $display("error: %s is %b at %0t ps", name, value, $realtime);
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      errors++;
      if (errors <= MAX_REPORTS)
        $display("error: %s is %b at the end of its reset, %0t ps", name, value, $realtime);
    end
  endtask

  // resets, each held for its minimum length from the start
  initial begin
    repeat (MINIMUM_RESET) @(posedge core_clk);
    #0.1;
    expect_low("ing_tready", ing_tready);
    expect_low("rpt_tvalid", rpt_tvalid);
    expect_known("rpt_tlast", rpt_tlast);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (MINIMUM_RESET) @(posedge reg_clk);
    #0.1;
    expect_low("reg_ack", reg_ack);
    reg_rst_n = 1'b1;
    reg_checked = 1'b1;
  end

  // outputs known in every cycle after each reset
  always @(negedge core_clk) begin
    if (core_checked) begin
      expect_known("ing_tready", ing_tready);
      expect_known("rpt_tvalid", rpt_tvalid);
      expect_known("rpt_tlast", rpt_tlast);
      core_samples++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      expect_known("reg_ack", reg_ack);
      reg_samples++;
    end
  end

  initial begin
    wait (reg_checked);
    repeat (IDLE_REG_CYCLES) @(posedge reg_clk);
    $display("checked %0d core cycles and %0d register cycles after the resets", core_samples, reg_samples);
    $display("ing_tready %b, rpt_tvalid %b, rpt_tlast %b, reg_ack %b", ing_tready, rpt_tvalid, rpt_tlast, reg_ack);
    if (errors == 0 && core_samples > 0 && reg_samples > 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
