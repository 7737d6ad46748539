R2: outline and first placement
===============================

R2 took the netlist of the day (82,191 cells, 15,688 registers) from synthesis through detailed
placement without setup repair, and fixed how the outline is sized. The core holds the LEF area
of the cells and macros at 62% in a 3:2 outline, rounded up to whole rows and sites, with a
1.08 um margin to the die.

The south half under the buffer row came out 79.2 um tall. That is too little for lane 0's
``fakeregfile_128x64`` (33.6 um) to keep a channel under the row and still clear lane 1's copy
by a channel, since 79.2 - 2 x 33.6 - 8.64 = 3.4 um. So that macro now goes flush under the row,
moved east of any channel mouth, and the shorter delay lines keep their channel.

Scan insertion swapped every flop and stitched 16 balanced chains, two of which hold
``reg_clk`` flops behind a lockup latch. Placement without setup repair missed by 17.1 ps, on
the first partial-product stage of the lane 1 twiddle multiplier. The excision loop had
+14.6 ps.

From the run log::

  outline: LEF cell area 12,202.3 + macro area 12,557.9 at 62% -> core 245.052 x 163.350 (3:2)
           die 247.212 x 165.510 (1.08 margin); south half under the buffer row 79.2 tall
  scan: 15,682 DFFHQN -> SDFH, 16 chains of 980/981, 2 lockup latches (reg_clk items in chains 8, 9)
  placed (no setup repair): cells 86,671, util 66.1%, SLVT 9.2%, WNS -17.1, TNS -42.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - R2
   * - Core
     - about 254 x 169 um, from about 14,000 um2 of cells
     - 245.052 x 163.350 um, from 12,202.3 um2 of cells
   * - Die
     -
     - 247.212 x 165.510 um
   * - Utilization, start and placed
     - 62%
     - 61.9%, 66.1%
   * - Scan chains
     - 16, balanced
     - 16 of 980 or 981 flops
   * - Setup WNS and TNS
     -
     - -17.1 ps, -42.2 ps
   * - SLVT share
     - at most 32%
     - 9.2%

Not run or not checked: setup repair, the clock tree, hold, and the M7 band coverage against
the die width (33.1% with this die). The stage took 17 s on four threads.
