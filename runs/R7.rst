R7: first detailed route
========================

R7 was the first run to reach detailed routing. The router stopped with 5 faults. Two shorts and
one spacing fault on M4 sat at the seam where the two profile memories were stacked flush, one
on top of the other, so their pin-side power rails met. The other two were a minimum-area and a
width-table fault on the ``core_clk`` port pin, which was drawn 0.048 um wide.

We moved the profile memories 8.64 um apart (lane 0's memory now rises east of the buffer row)
and redrew the ``core_clk`` pin as 0.024 x 0.084 um, one track wide and long enough for the
minimum area.

From the run log::

  detail_route, first routed run: 5 faults (2 shorts and 1 spacing on M4 at the seam of the two
  flush-stacked profile memories, min area and width table on the core_clk pin of 0.048 um)
  fix: profile memories 8.64 apart (lane 0's rises east of the buffer row), core_clk pin 0.024 x 0.084

.. list-table::
   :header-rows: 1

   * - Fault
     - R7
     - Fix
   * - M4 short
     - 2, at the profile memory seam
     - Memories 8.64 um apart
   * - M4 spacing
     - 1, at the same seam
     - Memories 8.64 um apart
   * - Minimum area
     - 1, ``core_clk`` pin
     - Pin 0.024 x 0.084 um
   * - Width table
     - 1, ``core_clk`` pin
     - Pin 0.024 x 0.084 um

The fix was not routed on this RTL. The next routed run (R8) followed an RTL update and stopped
on other faults, so the result of this fix is first seen in R9, with 0 faults. Timing, area and
cell counts of R7 were not recorded.
