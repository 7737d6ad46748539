R6: first global route
======================

R6 took the R5 clock-tree database into global routing on M2 to M7, with a capacity adjustment of
0.25 on every layer. The first try left 64 tracks of overflow, all on M6 over the lane 1
``fakeregfile_128x64``. M6 is the only horizontal layer that may cross a macro, and the straps
already take a third of its tracks there, so a flat 0.25 adjustment left too little for the
signals that have to pass over the memory.

We lowered the adjustment on M6 and M7 to 0.10 and allowed up to 100 congestion iterations. The
route then had no overflow, and repair after routing kept setup at +20.0 ps and hold at its
10 ps margin.

From the run log::

  overflow 64 tracks, all on M6 over the lane 1 fakeregfile_128x64 (only horizontal layer over a
  macro, a third already taken by straps); fix: M6-M7 adjustment 0.10, 100 congestion iterations
  after: overflow 0, setup +20.0, hold +10.0, cells 92,990

.. list-table::
   :header-rows: 1

   * - Figure
     - Adjustment 0.25 everywhere
     - M6 and M7 at 0.10
   * - Overflow
     - 64 tracks, all on M6
     - 0
   * - Setup WNS (SS)
     -
     - +20.0 ps
   * - Worst hold (FF)
     -
     - +10.0 ps
   * - Cells
     -
     - 92,990

The timing rests on global-route parasitics. TNS and utilization were not recorded. No
congestion map was kept from this run, so the M7 bands were still not checked against one.
Detailed routing was not run.
