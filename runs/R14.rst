R14: M7 over the last delay lines, wider macro straps
=====================================================

Two changes to R13, from its drop table: one more M7 pair west of the first band, ending 1.0 um
short of it (over the 32x46 delay lines), and the macro grid's M5 straps 0.216 um wide (the
layout rules allow 0.024, 0.12, 0.216 and 0.312 um). A first try at 0.264 um stopped in the grid
stage (PDN-0114, not a valid width).

``make THREADS=8 finish`` took 2 min 22 s: 93,042 cells, 67.9%, global route 5 M6 tracks over,
the router clean, setup +18.6 ps (excision loop) and hold +8.9 ps in the flow.

``signoff run signoff/prach.toml --only power,ir -D layout=build/snap_r14 --out
build/signoff-r14``: power 162.27 mW, and ``ir`` passed on both rails (its items failed only
because the pending rows of S2 no longer had a failure under them).

.. list-table:: Drop in mV at the worst point, from ``scripts/ir_path.py``
   :header-rows: 1

   * - Rail
     - Sign-off
     - Share of 0.63 V
     - M9
     - M8
     - M7
     - M6
     - M5-M6 vias
     - M5
     - M4-M5 vias
     - Macro M4 rails
   * - VDD
     - 13.0
     - 2.06%
     - 1.6
     - 2.6
     - 1.4
     - 0.4
     - 0.2
     - 1.0
     - 1.2
     - 4.7
   * - VSS
     - 15.9
     - 2.52%
     - 3.6
     - 2.6
     - 0.8
     - 2.3
     - 0.2
     - 2.8
     - 0.4
     - 2.5

Both rails meet 3% (18.9 mV) with 3 to 6 mV to spare. The worst point is still lane 1's 32x46
delay line, now fed from above. The mask memory follows at 11.4 mV (VDD) and 15.0 mV (VSS), most
of it in the memory's own M4 rails, where the sign-off lets its current in at one point. A
standard cell in front of the delay-line pins reads 12.9 mV, 11 mV of it in the rails that span
the pin-edge clearance.

Not judged in this run: DRC of the new grid, timing and the rest of the sign-off, which follow in
a partial run on the same copy.
