// Shift test of every scan chain of the layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int PATTERN = 2 * LONGEST + 64;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         ing_tready;
  wire         rpt_tvalid;
  wire  [63:0] rpt_tdata;
  wire         rpt_tlast;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Both clock pins get the one shift clock, as in shift mode.
  prach dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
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
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] sent [PATTERN];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // Bit k goes in before rising edge k+1 and leaves the last flop of a chain of length L
  // after edge k+L, so it is at scan_out[i] in cycle k+L, inverted as the chain inverts.
  initial begin
    for (int cycle = 0; cycle < PATTERN + LONGEST; cycle++) begin
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        logic expected;
        k = cycle - LENGTH[chain];
        if (k >= 0 && k < PATTERN) begin
          expected = sent[k][chain] ^ INVERTING[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0)
              first_wrong[chain] = cycle;
            wrong[chain]++;
          end
        end
      end
      if (cycle < PATTERN) begin
        sent[cycle] = CHAINS'($urandom);
        scan_in = sent[cycle];
      end
      #2.5 clock = 1'b1;
      #5.0 clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == PATTERN)
        $display("chain %0d PASS: %0d flops, %0d bits out as sent", chain, LENGTH[chain], checked[chain]);
      else
        $display("chain %0d FAIL: %0d flops, %0d of %0d bits wrong, the first in cycle %0d", chain,
                 LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
    end
    if (wrong.sum() == 0 && checked.sum() == CHAINS * PATTERN)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
