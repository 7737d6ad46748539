R15: timing ECO on the routed database
======================================

The partial sign-off on the layout of R14 (``--only grid,routing,drc,lvs,slack,clocks,electrical,
corners,parasitics``, ``build/signoff-r14b``) passed every check, but its slack was below that of
S2: setup +23.3 ps at SS (S2 +24.3) on the excision loop, and hold +4.5 ps at FF in shift mode
(S2 +5.0) from ``rpt_tready`` to ``u_detector.u_output.spare_valid``. The grid's wider straps
left fewer tracks and moved a few cells. The flow read setup 4.7 ps worse than the sign-off
(+18.6 ps) and that hold path about 10 ps better.

Two ECO stages now follow detailed routing (``flow/eco_setup.tcl``, ``flow/eco_hold.tcl``).
Each extracts the routed database, repairs, lets only new and resized cells move, takes the
wires off every net of a changed cell and routes those nets again. Setup is repaired at SS and
FF in both modes to a margin of 28 ps. Hold is repaired in a session with FF alone to 5 ps.

A first ECO in one stage, with hold repaired in the two-corner session to 14 ps and then 10 ps,
inserted 3,977 and 2,195 hold buffers for 1,830 and 16 endpoints under the margin, and still did
not reach the port path, whose slack that session reads 10 ps high. Those runs were not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - Cells resized by the setup ECO
     -
     - 19 (8 endpoints)
   * - Hold buffers of the hold ECO
     -
     - 380
   * - Nets routed again
     -
     - 92 and 853
   * - Router violations after the ECO
     -
     - 0
   * - Cells
     - 93,042
     - 93,422
   * - Setup, sign-off, SS
     - +23.3 ps
     - +32.9 ps
   * - Hold, sign-off, worst scene
     - +4.5 ps
     - +6.3 ps

``signoff run signoff/prach.toml --only slack,routing,clocks,electrical -D layout=build/snap_r15
--out build/signoff-r15`` passed all four checks. Not run on this layout: power, ir, drc and the
rest, since the netlist changes again in the next run.
