R9: whole flow to an extracted, routed block
============================================

R9 ran the whole flow, from RTL to GDS, on an RTL of 81,957 cells and 15,825 registers, with the
M7 bands starting at 58% of the width (four bands of 20.67 um). It was the first run to finish
with 0 router faults and timing from extracted parasitics. The RTL and the outline were frozen
after this run.

Legalized placement missed by 46.9 ps in the lane 0 16-point butterfly, a full-adder ripple
followed by an AO32 select. Setup repair closed it at +37.1 ps, and every later stage kept a
margin. After extraction setup met at +25.6 ps and hold at +5.6 ps in function mode at SS and
FF, and the excision loop kept +71.3 ps. Whole flow, RTL to route, took 75 s.

Shift mode was not closed. Our own check with the shift constraints at FF gave a worst hold of
-92.3 ps and a TNS of -4,055 ps. The paths were the register-port crossings into ``u_reg_file``,
both reset synchronizers (removal, with the ports at 0 min delay against a 240 ps tree) and a few
scan hops in the lanes. The flow repaired hold in function mode only, and that was fixed in R10.

From the run log::

  legal: WNS -46.9, TNS -76.0 (g_lane[0] u_ifft.u_stage16 butterfly: FAx1 ripple plus AO32 select)
  detail_route: 0 faults, 10 s on 8 threads; whole flow RTL to route 75 s
  final (extracted, SPEF read back, func, SS+FF): setup WNS +25.6, hold +5.6, antenna 0,
    excision_loop +71.3; GDS merged (6 SRAM cells empty, as the kit has no layout for them)

.. list-table::
   :header-rows: 1

   * - Figure
     - Legalized
     - Detailed placement
     - Clock tree
     - Global route
     - Final, extracted
   * - Setup WNS (SS)
     - -46.9 ps
     - +37.1 ps
     - +21.7 ps
     - +24.2 ps
     - +25.6 ps
   * - Setup TNS (SS)
     - -76.0 ps
     - 0
     -
     -
     -
   * - Worst hold, function mode
     -
     -
     - +10 ps
     - +10.0 ps
     - +5.6 ps
   * - Worst hold, shift mode at FF
     -
     -
     -
     -
     - -92.3 ps, own check
   * - Cells
     -
     - 85,712
     -
     - 94,453
     -
   * - Utilization
     -
     - 66.0%
     -
     - 68.0%
     -
   * - SLVT share
     -
     - 8.0%
     -
     - 6.7%
     -

The clock tree had 6,075 hold buffers, a ``core_clk`` latency of 233 to 245 ps and a skew of
12.1 ps over registers. Global routing had no overflow, although one run reported a total of 1
for a single horizontal gcell edge at 1 over. Six SRAM cells are empty in the GDS because the kit
has no layout for them, so the GDS is not complete enough for a full LVS or DRC of the memories.
Shift mode, as above, failed. The M7 bands were not checked against the die width in this run
(see R6b).
