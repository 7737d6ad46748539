R5: clock tree and hold repair
==============================

R5 built the clock trees after detailed placement and repaired setup and hold at SS and FF, with the
function-mode constraints and ``scan_en`` left free so that the shift paths also see hold
repair. The tree builder would give the SRAM clock pins a shallow tree of their own, far ahead
of the registers, so the flow takes those pins off their nets while the tree is built and then
hangs each on the leaf net of the nearest register that shared its net. 15 pins were hung this
way. The other 7 (the six buffer banks and the statistics memory) sit alone behind their clock
gates and are reached through the gate.

With the tree in place setup missed by 20.8 ps and hold by 45.7 ps at FF. Repair closed setup
at +25.7 ps and hold at its 10 ps margin with 5,842 hold buffers, within the 8,000 that the
specification expects (Floorplan). The excision loop kept +46.8 ps.

From the run log::

  core_clk: 15,617 sinks, 725 buffers, latency 247-262, skew 14.7, max register slew 39.9
  reg_clk: 94 sinks, 16 buffers, latency 108-110
  after the tree: WNS -20.8, worst hold -45.7 (FF)
  after repair: setup WNS +25.7, TNS 0, hold +10.0 (margin), 5,842 hold buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - Setup WNS (SS)
     - -20.8 ps
     - +25.7 ps
   * - Setup TNS (SS)
     -
     - 0
   * - Worst hold (FF)
     - -45.7 ps
     - +10.0 ps
   * - Cells
     -
     - 92,532
   * - Utilization
     -
     - 67.8%
   * - SLVT share
     -
     - 8.8%
   * - ``excision_loop`` setup
     -
     - +46.8 ps

The skew of 14.7 ps is the tree builder's figure over registers. The skew over every sink,
macro clock pins included, was not measured in this run. All figures rest on placement
parasitics and the typical-only SRAM views, so they are estimates until the routed design is
extracted. The clock trunks were not given double spacing. Routing was not run.
