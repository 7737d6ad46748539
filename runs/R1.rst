R1: first synthesis of the full RTL
===================================

This was the first synthesis in which every unit of the top elaborated, at two lanes with the
SS LVT and SLVT libraries and the function-mode constraints. Every register was kept under its
own name and polarity, so that the layout can swap each flop for its scan twin and the
equivalence check can pair registers by name.

The netlist came out at 81,886 cells, 2.4% over the planned 80,000, so two lanes stay. Its
area was 24,478.5 um2 by the Liberty areas, of which the macros take 12,256.6 um2. Synthesis
estimated that the clock is missed by 11 ps, within what layout and repair normally recover.
We decided to size the outline from a full netlist rather than from an area estimate, and
that was done in R2.

From the run log::

  cells 81,886, registers 15,756, area 24,478.5 (Liberty areas, macros 12,256.6 of it)
  SLVT 6,998 cells (8.5%); synthesis estimate misses 667 ps by 11 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - R1
   * - Cells at two lanes
     - about 79,000
     - 81,886
   * - Registers
     -
     - 15,756
   * - SLVT share
     - at most 32%
     - 8.5%
   * - Setup at 667 ps
     - met
     - missed by 11 ps, synthesis estimate

Not checked in this run: any layout, and the timing beyond the synthesis estimate. The run log
records no equivalence check or simulation of this netlist.
