R12: where the static drop accrues, and a denser mesh
=====================================================

The whole sign-off S2 failed ``ir`` with 24.7% on VDD and 26.8% on VSS against 3%. Its
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` give the current in every grid segment. We
split the drop at the worst points along the path of the current with ``scripts/ir_path.py``,
which gives each segment its resistance from the kit's sheet and cut values and the DEF's
widths and via arrays. In a grid fed by ideal sources the drop at a node is the smallest sum of
``|I| x R`` over the paths from a source, so the parts below add up to the drop. The column
"sum" is that total, beside the sign-off's own figure, and the two agree within a few percent
except where a macro's current enters at one point.

Run R12 was the first trial: the M8 and M9 mesh every 6.4 um in place of 24 um, everything else
as in R11 (``make finish`` in 3 minutes, router clean, setup +22.2 ps and hold +7.4 ps in the
flow). Sources were still one point a bump.

.. list-table:: Drop in mV at the worst points (S2 on the layout of R11, and R12)
   :header-rows: 1

   * - Run, rail, point
     - Sign-off
     - Sum
     - M9
     - M8
     - M8-M9 vias
     - M7 and M7-M8 vias
     - M6-M7 vias
     - M6
     - M5-M6 vias
     - M5
     - M4-M5 vias
     - Macro M4 rails
   * - S2 VDD, lane 1 stage 32 delay line (147.2, 9.6)
     - 155.6
     - 162.4
     - 75.5
     - 22.9
     - 0.8
     - 28.3
     - 1.1
     - 16.5
     - 8.3
     - 6.3
     - 0.8
     - 1.8
   * - S2 VSS, lane 1 stage 64 delay line (113.8, 15.0)
     - 168.8
     - 173.7
     - 101.3
     - 11.3
     - 2.0
     - 6.5
     - 0.3
     - 38.1
     - 8.9
     - 2.7
     - 2.7
     - 0.0
   * - S2 VDD, mask memory (8.4, 77.8)
     - 144.8
     - 145.9
     - 24.9
     - 14.7
     - 0.6
     - 19.8
     - 3.1
     - 54.2
     - 9.2
     - 5.3
     - 1.7
     - 12.4
   * - R12 VDD, mask memory (8.4, 77.8)
     - 94.7
     - 94.3
     - 8.6
     - 4.2
     - 0.2
     - 1.3
     - 2.8
     - 49.0
     - 9.1
     - 5.0
     - 1.7
     - 12.4
   * - R12 VSS, mask memory (8.4, 77.4)
     - 90.9
     - 93.3
     - 8.2
     - 8.6
     - 0.9
     - 9.2
     - 2.6
     - 36.6
     - 9.6
     - 4.5
     - 1.5
     - 11.4
   * - R12 VDD, lane 1 stage 32 delay line (147.2, 9.6)
     - 37.3
     - 44.0
     - 0.0
     - 17.6
     - 0.2
     - 0.0
     - 1.7
     - 3.9
     - 11.5
     - 8.1
     - 1.1
     - 0.0

The via stacks from M2 to M4 and the rails added nothing at these points. In S2 half of the drop
lay in the mesh, because every bump fed one 1.6 um point of a strap and the straps were 24 um
apart. With the mesh at 6.4 um (R12) that part fell to about 13 mV, and the drop moved to the
SRAM feeds. The mask memory is 6 um tall, so exactly one M6 strap of each rail crosses it, and
that 0.288 um strap carried the memory's 9.8 mA up to 13 um sideways to the nearest M7 strap,
which stood only once every band period (25.8 um). The M5 to M6 vias of the core grid had two
wide cuts (5.9 ohm), and a macro's current entered the M4 rails several microns from the
nearest M5 strap of the macro grid (every 2.7 um, and wider apart behind the pin-edge clearance).

Conclusion: every part below M8 needs metal in proportion to its current, and the grid is sized
from a budget in the specification (Power grid). R12 was not landed: its DRC was not run, and its
drop was five times the limit. The next runs are R13 and R14.
