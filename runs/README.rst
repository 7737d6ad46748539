Layout runs
===========

Each row is one run of the flow at full size with ``LANES`` = 2, on 2026-12-23. Times are at SS
in ps, with placement parasitics up to the clock tree and ideal clocks before it. Every run
here decided something and has a record of its own under its run id, and the cell counts for
each lane count have a page of their own (Cells for each lane count).

.. list-table::
   :header-rows: 1
   :widths: 5 9 14 7 7 9 7 6 14 9 23

   * - Run
     - Date
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
     - Note
   * - R1
     - 2026-12-23
     - Synthesis
     - -11, estimate
     -
     -
     -
     -
     - 24,478.5 um2 Liberty area, macros 12,256.6 of it
     - 81,886
     - First full RTL. The outline is taken from a full netlist
   * - R2
     - 2026-12-23
     - Detailed placement, no setup repair
     - -17.1
     - -42.2
     - Not measured
     -
     -
     - 66.1% of the core
     - 86,671 (82,191 synthesized)
     - Outline 245.052 x 163.350 um. Lane 0's ``fakeregfile_128x64`` flush under the row
   * - R3
     - 2026-12-23
     - Detailed placement
     - -89.6, +47.3 after repair
     - -920.0, 0 after repair
     - Not measured
     -
     -
     - 66.0% of the core after repair
     - 85,081 after repair (81,371 synthesized)
     - Full-adder chains in the twiddle multiplier. Setup repair added to detailed placement
   * - R4
     - 2026-12-23
     - Detailed placement with setup repair
     - +48.6
     - 0
     - Not measured
     -
     -
     - 66.2% of the core
     - 85,882 (81,447 synthesized)
     - M7 bands moved east to start at 46% of the core width
   * - R5
     - 2026-12-23
     - Clock tree with repair
     - +25.7
     - 0
     - +10.0, from -45.7 at FF
     -
     -
     - 67.8% of the core
     - 92,532
     - SRAM clock pins hung on the register tree, 5,842 hold buffers

No recorded run has reached global routing, so there is no overflow or DRC figure yet.
