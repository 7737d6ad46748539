R11: register clock slew beside the SRAM clock pins
===================================================

R11 reran the flow from the clock tree on to take up the clock slew failure of the R10 partial
sign-off, 95.9 ps against 60 ps at TT on 134 of 15,827 clock pins. The worst was in the lane 1
correlator multiplier.

The 134 pins sat on six leaf nets that also drove SRAM clock pins, none of them behind a clock
gate. After building the tree the flow hangs each SRAM clock pin on the leaf net of its nearest
register (R5). An SRAM clock pin loads 25 fF, so a memory's read and write clocks added 50 fF to a
leaf that the tree had sized for about 15 fF, 64 to 68 fF on a BUFx8. Our own TT timing of the R10
database with the flow's parasitics read 133 pins over 60 ps, worst 81.9 ps.

The flow still picks the nearest register's leaf for each SRAM, but the SRAM pins now go on a net
of their own behind a BUFx12 whose input is on the leaf buffer's input net. The buffer is placed
at the SRAM pin and kept from repair. The stage stops if a leaf is not driven by a buffer. This
gave 9 buffers for 15 SRAM clock pins of 9 memories. The other 7 memories keep their own leaves.

From the run log and the clock tree log::

  cts.tcl still picks the nearest register's leaf for each SRAM, but the SRAM pins go on a
    new net sram_clock_N behind a BUFx12 (sram_clock_buffer in settings/cts.tcl)
  SRAM clock pins hung on the register tree: 15, behind 9 SRAM leaf buffers
  detail route 0 violations, antenna report empty; make finish 1 min 47 s on 8 threads

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Worst register clock slew at TT (own timing)
     - 81.9 ps, 133 pins over 60 ps
     - 43.9 ps, none over 60 ps
   * - SRAM clock arrival at TT
     -
     - 180.2 to 185.5 ps, mask memory 136.8 ps
   * - Setup and hold WNS after the tree
     - +19.9 ps, +9.9 ps
     - +22.7 ps, +10.0 ps
   * - Hold buffers
     - 6,051 at the tree
     - 4,705 at the tree, 1,741 at global route
   * - Global route overflow (first route)
     -
     - 2 tracks, no edge short
   * - Setup WNS after extraction (SS)
     - +27.3 ps
     - +21.0 ps, TNS 0
   * - Hold WNS after extraction (worst scene)
     - +7.7 ps
     - +8.0 ps
   * - Cells
     - 94,672
     - 93,134
   * - Utilization
     - 68.1%
     - 67.9%

The partial sign-off (clocks, slack, electrical) on a copy of this layout was not run for lack of
machine time, so the clocks item is unchecked by the sign-off itself. The slew figures above come
from the flow's extraction and our own TT timing, which read 81.9 ps on R10 where the sign-off's
own extraction read 95.9 ps. The ``core_clk`` skew report still names the clock gate pin
``g_lane[0].u_gate.u_icg/CLK`` as its target at 201.5 ps. That is the gate's early pin against
the registers and was the same before. The floorplan settings changed after this run (outline
fixed at the R9 core), so ``build/flow`` no longer matches the sources from the floorplan stage
on. These figures hold for the run made at 13:04 and were not repeated on the new floorplan.
