G2: first layout of the grade at 625 ps
=======================================

The first whole flow of the grade (``make grade-finish``, 8 threads, commit 7a8ed4e with the grade
targets of the next commit), after the plan's review. Pins come from release 1.0's final layout,
the setup ECO margin is 12 ps, and the final hold pass loads SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - SLVT
     - Note
   * - Placement
     - +26.0
     - +13.1
     - 85,885
     - 10.9%
     - placement parasitics, ideal clocks
   * - Clock tree
     - +15.9
     - +10.0
     - 92,736
     - 8.8%
     -
   * - Global route
     - +12.6
     - +10.0
     - 94,302
     - 12.3%
     - overflow 1 track on 1 edge
   * - Routed, extracted
     - +16.9
     - +8.6
     -
     -
     - router clean; the setup ECO found nothing under its margin
   * - Final
     - +16.9
     - +9.8
     - 97,261
     - 11.9%
     - utilization 68.8%; the final hold pass added 166 buffers

The flow's figures are at SS for setup and over both corners for hold. The final hold pass added
166 buffers on shift-mode paths, which the first hold ECO (a session of FF with function mode
only) does not load.

A sign-off run of the timing checks on this layout
(``signoff run signoff/prach_1g6.toml --only slack,electrical,clocks,frozen,sdc,constrained,exceptions``)
passed ``slack`` (42 of 42 items), ``electrical`` (13 of 13) and ``frozen`` (4 of 4: the grade's
pins, their order, the outline and the ports are release 1.2's). The other checks of that run
are in G3's record.

Hold buffers
------------

``scripts/hold_buffers.py`` counts 8,135 hold buffers: 44 at SRAM pins, 29 at ports, 4,239 on scan
paths and 3,823 others. Of the scan input pins behind hold buffers, 3,440 (4,343 buffers) are on
hops between flops of different clock leaves and 12 on hops within one leaf. The chains are
stitched by location before the tree exists, and the tree's leaves are clusters of 24 sinks, so a
chain that runs up and down a slice of the core leaves a leaf about every second hop (8,299 of the
16,172 hops). That cause can be cut, which run G3 does.

``rpt_tready`` reaches the report head through its port buffer and nine gates, and two of those
gates have a hold buffer in front of them. Hold at FF asks for them, since the port's minimum
input delay is zero and the head registers sit at the end of the tree. They are on branches of
eight bits each, not on the port's net.

IR drop
-------

Release 1.2's layout, judged with the grade's limits and workload and the shifted bump array
(``-D layout=build/metal -D bumps=_shifted``, power and ir only), draws 167.8 mW and drops 3.108%
(19.6 mV) on VDD at ``sram_clock_6_buffer`` (142.506, 16.47), the clock buffer in front of lane
1's 32x46 delay line, as the review of the plan foresaw. The bottom 20 um of the die between x 100
and 160 um is 12 to 19.6 mV down, the rest 4 to 10 mV, since with the shifted array the lowest
row of VDD bumps is at y 37.5 um and the bottom strip is fed from above along the M9, M7 and M5
straps. The grade's own figures are in G3.
