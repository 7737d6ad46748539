R10: lockup latch names, grid pieces at SRAM pin edges, shift-mode hold
=======================================================================

R10 fixed three of the failures of the first whole sign-off (S1). The run log names the R6b
outputs as that sign-off's input, and the S1 record names R9's layout. The two share the RTL
and the final timing and differ in the M7 bands.

The netlist could not be read because scan stitching named each lockup latch and its output net
both ``scan_lockup_N``. The latch keeps that name and its net is now ``scan_lockup_N_q``, and the
finish stage stops if any instance is named like a net. It stops on the old database.

The grid check found 539 cut-off M3 pieces on VDD and 507 on VSS. The pin-edge clearance from R8
took the M2 to M5 vias away but left their M3 pads, and it left 35 nm M5 stubs where a strap was
cut at a macro top. In a clearance zone the whole stack now goes, M3 and M4 pads too, and any M5
piece that no via reaches goes as well. A grid check on VDD and VSS then stops the stage on any
cut-off shape. It stops on the old grid, with 507 parts on VSS.

Shift mode failed removal on the reset synchronizer and hold from ``u_reg_port`` into the
``u_reg_file`` fields. The flow timed and repaired function mode only, every port had 0 min
delay against a 240 ps core tree, and the shift constraints lacked the register-port and reset
treatment that the function-mode constraints have. The shift constraints now bound the
register-port fields to 666.667 ps without latency or hold check, and the resets to 10,000 ps
without latency or removal check, as in function mode. With several corners the flow reads both
modes as four scenes (SS, FF, shift SS, shift FF) and repairs hold in all of them.

From the run log::

  shift.sdc: register-port fields to the D pins of u_reg_file and u_reg_port bounded to
    666.667 ps without latency and without hold, as in func; the lockup latch hops keep
    their hold check.
  grid: in a clearance zone the stack goes whole, M3 and M4 pads too, and M5 pieces that
    no via reaches go (3,306 vias, 1,044 pads, 17 straps cut, 2 stubs)
  check-floorplan PASS 31/31, check-cells PASS 4/4; flow 2 min 31 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure (final, extracted)
     - R9 and R6b
     - R10
   * - Function setup WNS (SS)
     - +25.6 ps
     - +27.3 ps
   * - Function hold WNS (SS, FF)
     - +5.6 ps
     - +20.2 ps, +7.7 ps
   * - Shift hold WNS (SS, FF)
     - not timed, -92.3 ps at FF (own check)
     - +20.2 ps, +7.7 ps (TNS 0)
   * - Hold buffers
     - 6,075 at the tree
     - 6,051 at the tree, 2,066 at global route
   * - Cells
     - 94,453
     - 94,672
   * - Utilization
     - 68.0%
     - 68.1%

A partial sign-off on a copy of this layout (with the ``lef`` folder) ran grid, parasitics,
slack, electrical, clocks, structure, crossings and routing. Grid (7 of 7), parasitics (3),
slack (42), electrical (13) and routing (6) passed. Slack read setup +32.1 ps at SS and hold
+4.0 ps at FF in the worst mode, with no removal failure. Routing passed because the copy held
the layout's register-file view. The S1 routing faults came from a copy without it.

Three items still failed. Structure now read the netlist and failed on lists that the
configuration lacked: the lockup latches and 6 unread inputs. Crossings found 83 function-mode
crossings with no entry (reset and request/acknowledge synchronizers, register fields), and
shift mode was not searched. Clocks failed slew at TT in both modes, 95.9 ps against 60 ps at 134
of 15,827 clock pins, which R11 takes up. The rest of the sign-off was not run on this layout.
The flow reads the shift constraints with ``scan_en`` held high, and the timer still clocks the
registers behind the clock gates (``scan_in[1]`` to a lane 1 SI pin at +20.6 ps at FF).
