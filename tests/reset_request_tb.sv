// Reset test from a power-up state in which the register port holds a write request
`ifndef CORE_PERIOD_NS
`define CORE_PERIOD_NS 0.666
`endif
module reset_request_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MINIMUM_RESET = 8;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int CORE_ALONE_CYCLES = 64;
  localparam int MAX_REPORTS = 10;
  localparam logic [15:0] DETECTOR_THRESHOLD = 16'h0014;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0100;
  localparam logic [31:0] THRESHOLD_WRITTEN = 32'h0000_0123;
  localparam realtime CORE_PERIOD = `CORE_PERIOD_NS;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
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
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // power-up state and the register file's acknowledge, written by scripts/reset_sim.py
  reset_hooks hooks ();

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Two reg_clk edges at 10 ps and 30 ps load the power-up state, since a netlist's flop models
  // take no value but through their D pins. The clock then runs at 5 ns with edges at 5, 10, ...
  initial begin
    repeat (2) begin
      #0.01 reg_clk = 1'b1;
      #0.01 reg_clk = 1'b0;
    end
    #2.46;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // power-up
  initial begin
    hooks.hold();
    if ($test$plusargs("acknowledge_low"))
      hooks.hold_acknowledge();
    #0.045;
    hooks.let_go();
  end

  // Each kind of error is reported at its first occurrence and counted after that, so that a
  // monitor failing in every cycle does not hide the rest.
  int errors = 0;
  int reported[string];

  function automatic void fail(string kind, string message);
    errors++;
    if (!reported.exists(kind) && (reported.num() < MAX_REPORTS)) begin
      reported[kind] = 1;
      $display("error: %s at %0t ps", message, $realtime);
    end
  endfunction

  // order of the resets
  string order;
  event reg_reset_start;
  bit core_in_reset = 1'b0;
  bit core_released = 1'b0;
  bit port_reset_applied = 1'b0;
  bit reg_released = 1'b0;

  // the core reset at its minimum length; in core_first reg_rst_n falls 20 ps before its end
  task automatic reset_core(realtime fall);
    #fall;
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_in_reset = 1'b1;
    repeat (MINIMUM_RESET - 3) @(posedge core_clk);
    if (order == "core_first") begin
      #0.08;
      -> reg_reset_start;
      #0.02;
    end else begin
      #0.1;
    end
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_released = 1'b1;
  endtask

  // the register port reset at its minimum length
  task automatic reset_register_port(realtime fall);
    if (order == "core_first")
      @(reg_reset_start);
    else
      #fall;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    port_reset_applied = 1'b1;
    repeat (MINIMUM_RESET - 3) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "together";
    case (order)
      "together": fork
        reset_register_port(0.060);
        reset_core(0.065);
      join_none
      "reg_first": fork
        reset_register_port(0.060);
        reset_core(0.065 + 3 * CORE_PERIOD);
      join_none
      "core_first": fork
        reset_register_port(0.0);
        reset_core(0.065);
      join_none
      default: begin
        $display("RESET FAIL: order '%s' is none of together, reg_first and core_first", order);
        $finish;
      end
    endcase
  end

  // no transfer while the logic behind a port is in reset, and reg_ack known from its reset on
  bit access_in_core_reset = 1'b0;

  always @(negedge reg_clk) begin
    if (port_reset_applied & $isunknown(reg_ack))
      fail("reg_ack unknown", $sformatf("reg_ack is %b after the register port's reset", reg_ack));
    else if (port_reset_applied & ~reg_released & (reg_ack !== 1'b0))
      fail("reg_ack in port reset", "reg_ack is high while the register port is in reset");
    else if (access_in_core_reset & (reg_ack !== 1'b0))
      fail("reg_ack in core reset", "reg_ack is high while the core is in reset");
  end

  always @(negedge core_clk) begin
    if (core_in_reset & (ing_tready !== 1'b0))
      fail("ing_tready in core reset",
           $sformatf("ing_tready is %b while the core is in reset", ing_tready));
    if (core_in_reset & (rpt_tvalid !== 1'b0))
      fail("rpt_tvalid in core reset",
           $sformatf("rpt_tvalid is %b while the core is in reset", rpt_tvalid));
  end

  // accesses performed by the register file, counted from the end of the first core reset
  int performed = 0;
  int made = 0;
  logic file_acknowledge_before = 1'b0;

  always @(negedge core_clk) begin
    if (core_released) begin
      if ((hooks.file_acknowledge === 1'b1) & (file_acknowledge_before !== 1'b1))
        performed++;
      file_acknowledge_before = hooks.file_acknowledge;
    end
  end

  // one host access by the four-phase handshake
  task automatic access(input bit write, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    int limit;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = DETECTOR_THRESHOLD;
    reg_wdata = wdata;
    made++;
    limit = ACCESS_TIMEOUT + (access_in_core_reset ? CORE_ALONE_CYCLES : 0);
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while ((reg_ack !== 1'b1) && (cycles < limit));
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail("no acknowledge",
           $sformatf("no acknowledge within %0d register cycles, reg_ack %b", cycles, reg_ack));
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while ((reg_ack !== 1'b0) && (cycles < ACCESS_TIMEOUT));
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high", $sformatf("reg_ack does not fall, reg_ack %b", reg_ack));
  endtask

  logic [31:0] after_resets;
  logic [31:0] after_core_reset;
  int performed_before_access;
  int performed_across;

  initial begin
    logic [31:0] unused;

    // a read in the first reg_clk cycle after both resets
    wait (reg_released & core_released);
    @(negedge reg_clk);
    performed_before_access = performed;
    if (performed_before_access != 0)
      fail("access not made", $sformatf("the register file performed %0d accesses that the host did not make",
                                        performed_before_access));
    access(1'b0, 32'd0, after_resets);
    if (after_resets !== THRESHOLD_RESET)
      fail("read after the resets", $sformatf("DETECTOR_THRESHOLD reads %h after the resets, not %h",
                                              after_resets, THRESHOLD_RESET));

    // a write that stands across a core reset alone is performed once after it
    repeat (4) @(posedge reg_clk);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_in_reset = 1'b1;
    performed_across = performed;
    fork
      begin
        access_in_core_reset = 1'b1;
        access(1'b1, THRESHOLD_WRITTEN, unused);
      end
      begin
        repeat (CORE_ALONE_CYCLES - 3) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        access_in_core_reset = 1'b0;
      end
    join
    repeat (4) @(posedge core_clk);
    if (performed - performed_across != 1)
      fail("write across a core reset", $sformatf("a write across a core reset was performed %0d times",
                                                  performed - performed_across));
    access(1'b0, 32'd0, after_core_reset);
    if (after_core_reset !== THRESHOLD_WRITTEN)
      fail("read after the write", $sformatf("DETECTOR_THRESHOLD reads %h after the core reset alone, not %h",
                                             after_core_reset, THRESHOLD_WRITTEN));

    repeat (8) @(posedge reg_clk);
    if (performed != made)
      fail("accesses counted", $sformatf("the register file performed %0d accesses, the host made %0d",
                                         performed, made));
    $display("checked order %s: DETECTOR_THRESHOLD %h after the resets and %h after the core reset alone,",
             order, after_resets, after_core_reset, " %0d accesses made and %0d performed", made, performed);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

  // a bench that hangs still gives a result
  initial begin
    #5000;
    $display("RESET FAIL: no result by %0t ps, %0d errors", $realtime, errors);
    $finish;
  end

endmodule
