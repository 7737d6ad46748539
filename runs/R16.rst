R16: the kit's own fakeregfile_128x64 view
==========================================

Until R15 the layout and the sign-off read a run-time copy of the ``fakeregfile_128x64`` LEF with
its M4 rails moved from 48 nm to 96 nm off the pin edge. The pins are 24 nm squares on every
third M4 track, and 105 of the 184 signal pins lie within 24 nm of a 96 nm wide rail. With the
kit's view the router reached those pins by a via from M5, whose M4 pad must run 11 nm past the
cut and meet the M4 minimum area, so the pad ran into the rail or the obstruction beside it.

Attempt: V4 blocked over the pin column of each such macro (one rectangle an instance, in the
floorplan stage), so that the router enters the pins on plain M4, which ends on the pin and
keeps the spacing. ``rail_pullback`` is empty, the run-time copy is byte-identical to the kit's
file, and ``signoff/prach.toml`` no longer overrides the macro's LEF.

.. list-table:: Router markers at the kit's view, by rule
   :header-rows: 1

   * - Rule and layer
     - Without the V4 blockage
     - With it
   * - Metal spacing M4
     - 328
     - 0
   * - Short M4
     - 156
     - 0
   * - End-of-line keep-out M4, M5, M6
     - 192
     - 0
   * - Short M5, M6
     - 97
     - 0
   * - Cut spacing V4, V5, V6
     - 52
     - 0
   * - Other
     - 58
     - 0
   * - All
     - 883
     - 0

The run without the blockage stopped after four rounds, its count no longer falling. With the
blockage ``make THREADS=8 finish`` took 3 min 9 s on the grid of R14 and the ECO stages of R15:
93,516 cells, setup +27.9 ps and hold +10.2 ps in the flow, no router marker.

``signoff run signoff/prach.toml --only power,ir,routing,drc,lvs,grid,slack -D
layout=build/snap_r16 --out build/signoff-r16`` passed all seven: power 162.3 mW, drop 2.07% on VDD
and 2.72% on VSS (17.1 mV at a clock buffer in front of a delay line's pins), setup +31.6 ps,
hold +6.1 ps, routing and LVS clean, DRC clean on the 85 windows drawn.
