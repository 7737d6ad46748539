S1: first whole sign-off run
============================

``signoff run signoff/prach.toml`` on a copy of the layout of run R6b (the RTL of run R9, 81,957 cells, 0
router faults, function-mode WNS +25.6 ps after extraction), with ``-j 6``. It was the first time
the block met the whole sign-off, so we expected it to be dirty, and it was. We stopped it after
47 minutes in ``drc``: four of its 79 windows had run for over 35 minutes each on a GDS that
``lvs`` had already shown to be wrong, so no DRC result came out of this run.

What passed
-----------

``lock``, ``design``, ``size``, ``placement``, ``macros``, ``electrical``, ``corners``,
``constrained`` and ``exceptions`` passed. Function-mode setup and hold passed at SS, TT and FF.

What failed, and why
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line (shortened)
     - Cause
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final)
     - ``Cannot add cell `\scan_lockup_8' because a signal with the same name was already created``
     - The scan stitching gave the lockup latches the names of nets, so the netlist could not be
       read. The same two nets had no parasitics (``parasitics``).
   * - bench, coverage, mutants, gatesim (synth)
     - ``tb/prach_tb.sv:244:39: Internal: Unexpected Call``; ``ing_tready fell within an occasion``
     - The bench was being rewritten during the run. The second line was the bench's ready rule,
       since settled in the interface specification.
   * - grid
     - ``connected/VDD: 539 pins and shapes are cut off: M3 (17.727um, 74.773um) ...``
     - Via stacks left behind where the grid clears power metal in front of SRAM pin edges.
   * - slack
     - ``removal/shift/SS: -0.060878 ns ... core_rst_n to u_core_reset_sync.stage2``;
       ``hold/shift/SS: -0.095075 ns ... u_reg_port.core_address[8] to u_reg_file.sampled_word[6]``
     - The flow repaired hold in function mode only, and the shift constraints time the
       register-port crossing for hold.
   * - clocks
     - ``slew/func/TT: 92.765 ps (at most 60) ... u_correlate.u_multiply ... /CLK; 134 of 15827``
     - One lane leaf of the clock tree drives too many flops.
   * - sdc
     - ``load/shift: ing_tready: 5 fF (above 0 and at least 10)``
     - The shift constraints kept the function-mode ingest load.
   * - routing
     - ``rules/Metal_Spacing/M4: 70 ... VDD and _009196_ at 75.862 9.180 um``
     - The run was started before the configuration named the layout's own register-file view
       (its rails start 96 nm from the pin edge), so the kit view was checked.
   * - lvs
     - ``gds/wires: 5476929 wires, vias or pins of the database are missing from the GDS``
     - The GDS merge read the DEF with the wrong database unit.

Fixes that followed
-------------------

Distinct lockup latch names, the whole via stack removed where the grid is cleared, hold repair
in both modes, the shift-mode load, the layout's register-file view in the configuration, and an
exact GDS merge. Their results are in the runs after this one.
