R13: the grid sized from the drop budget
========================================

The grid of the specification's drop budget (Power grid), first version: M8 and M9 straps of
2.0 um every 6.4 um for each rail (the widest that the layout rules allow, at the 1.0 um space
that they ask beside wide wires), M6 straps of 0.544 um, M7 pairs every 5.4 um west of the first
band and one in each gap between bands, M5 to M6 vias of 16 small cuts in place of two wide ones,
and the macro grid's M5 straps every 1.08 um. The bumps are modelled as 16 um landing pads, with
points every 2 um on every M9 strap of the rail under each pad (406 VDD and 360 VSS points).

``make THREADS=8 finish`` took 2 min 47 s. Global route overflowed 2 M6 tracks (3 in R11), M7
carried 9.8% of its capacity, and the router finished with no violation. Setup +22.4 ps and hold
+8.0 ps in the flow, 92,710 cells, 67.7%.

``signoff run signoff/prach.toml --only power,ir -D layout=build/snap_r13 --out
build/signoff-r13``: power 162.25 mW, ``ir`` failed.

    fail drop/VDD: 3.3875 % (at most 3), 21.3 mV at g_lane[1] ... u_stage32 ... u_macro (147.184, 9.648)
    fail drop/VSS: 3.6721 % (at most 3), 23.1 mV at g_lane[1] ... u_stage32 ... u_macro (147.184, 8.88)

.. list-table:: Drop in mV at the worst point, from ``scripts/ir_path.py``
   :header-rows: 1

   * - Rail
     - Sign-off
     - M9
     - M8
     - M7
     - M6
     - M5-M6 vias
     - M5
     - M4-M5 vias
     - Macro M4 rails
   * - VDD
     - 21.3
     - 0.4
     - 2.0
     - 1.5
     - 3.6
     - 0.4
     - 8.3
     - 0.7
     - 3.9
   * - VSS
     - 23.1
     - 1.8
     - 2.6
     - 0.4
     - 8.6
     - 0.4
     - 3.1
     - 0.9
     - 4.3

The mesh now drops 3 to 5 mV, inside its budget. The worst point is the 32x46 delay line of each
lane, 6.08 um wide at x 144.1 to 150.2, which straddles the west edge of the first band. The last
M7 pair west of the bands stood at 143.4 um, 4 um short of the band, so the memory's 15 mA ran
along M6 and down its few 0.12 um macro straps. The fix is one more M7 pair as close to the band
as the clearance allows, over that memory, and macro straps of 0.216 um (run R14).
