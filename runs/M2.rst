M2: the 2 ps setup gain of release 1.1 on release 1.0's worst path
===================================================================

The worst setup path at SS in function mode runs from the input port ``rpt_tready`` to
``u_detector.u_output.head_data[1]$_DFFE_PP_/D``. It met with +28.4 ps in release 1.0 and
+30.4 ps in release 1.1. Both layouts were extracted and timed here in the same way, and
they gave +28.38 ps and +30.38 ps. The numbers for release 1.1 match its sign-off report
(``timing/func/SS/setup.rpt``, +0.0304 ns) to the last digit.

Result
------

No wire or cell on the path changed. Nearly all of the gain, 1.93 of 1.99 ps, comes from
the input delay's reference point, not from the layout. ``func.sdc`` counts the port budget
(365 ps) from ``at_mean_arrival core_clk``. That is the clock pin of the one register whose
midway (early+late)/2 clock latency is nearest the mean over all rising-edge registers. A
setup check then adds the budget to that pin's *late* latency. The ECO added five registers
(``u_combiner.hold_requested``, ``u_combiner.pass_hold``, ``u_reg_file.config_stat_hold`` and
``u_sequencer.snapshot_stat_hold[0..1]``), so the tree went from 15,735 sinks to 15,740. It
also nudged the clock latencies by hundredths of a ps. Together these moved the mean from
233.151 to 233.286 ps. Dozens of registers sit within 0.01 ps of the mean, so a different
register became the nearest. The old and the new reference have almost the same midway
latency, but their early and late latencies are spread differently. So the launch edge of
``rpt_tready`` moved 1.93 ps earlier.

The other 0.07 ps is the capture clock. It comes from extra coupling capacitance (+0.068 fF)
on ``clknet_leaf_9_core_clk``, the net driven by ``clkbuf_leaf_9_core_clk`` at (221.0,
46.7) um. That coupling is to the spare-cell cluster ``spare_r2c13_*``, which the ECO placed
beside that buffer: its tie nets ``spare_r2c13_lo0`` and ``lo1`` and the pins of
``spare_r2c13_inv2`` and ``spare_r2c13_aoi21``. The wiring of the clock net itself is
unchanged.

.. list-table:: Stages that changed (SS, func; ps; sign-off extraction on both layouts)
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
     - Effect on slack
   * - Input delay reference pin (launch of ``rpt_tready``)
     - ``u_detector.u_fifo.g_entry[8].data[20]$_DFF_P_/CLK``
     - ``g_lane[0].u_lane.u_ifft.u_stage64.g_memory.held_im[26]$_DFF_P_/CLK``
     -
   * - its early / late latency
     - 213.21 / 253.09
     - 215.41 / 251.16
     -
   * - launch time at ``rpt_tready`` (late latency + 365)
     - 618.09
     - 616.16
     - +1.93
   * - data path ``rpt_tready`` to ``head_data[1]/D`` (7 cells, same cells, loads and slews)
     - 201.18
     - 201.18
     - 0.00
   * - capture: ``clkbuf_leaf_9_core_clk/Y`` (load 12.97 to 13.04 fF)
     - 24.13
     - 24.16
     - +0.02
   * - capture: ``clkbuf_5_10__f_core_clk/Y`` (slower input slew from leaf_9)
     - 24.05
     - 24.07
     - +0.02
   * - capture: cell delays of ``clkbuf_0``, ``clkbuf_2_2_0`` and ``clkbuf_3_7__f`` (loads up
       0.01 to 0.02 fF), and the tree's wires
     - 103.10 + wires
     - 103.12 + wires
     - +0.02, wires +0.005
   * - capture clock at ``head_data[1]/CLK``
     - 883.48
     - 883.55
     - +0.07
   * - **slack**
     - **+28.38**
     - **+30.38**
     - **+1.99**

Setup time (15.83 ps), uncertainty (20 ps) and reconvergence pessimism (0) are the same in
both releases. The register that was the reference in 1.0 also moved by only +0.03 ps in
1.1, and the new one by +0.10 ps. So the latency of the tree did not change: the choice of
reference did. The result is a change in how the constraint is booked. It is not a
physical gain, and another ECO could take it back just as easily.

A cross-check used the flow's own SPEFs (``flow/final.spef`` and ``eco/final.spef``) on the
same layouts instead. The same path went from +29.10 to +29.93 ps (+0.83). Again the
whole gain was a change of reference register, here
``u_detector.g_tracker[1].u_lower.peak[13]$_DFFE_PP_/CLK`` to
``g_lane[1].u_lane.u_ifft.u_twiddle1.u_multiply.u_imaginary.middle[1][35]$_DFF_P_/CLK``.
The launch moved 0.82 ps earlier, the capture clock added +0.01 ps, and the data path
stayed at 202.37 ps. The size of the gain therefore depends on the extraction, but the
mechanism does not.

Method
------

Both layouts are the clean rebuild of run S6 (release 1.0's and release 1.1's final DEFs).

1. Extraction followed the sign-off's ``layout/export.tcl`` and ``parasitics/SS.tcl`` on
   each ``final.def``: the kit's technology, cell (L, R, SL, SRAM) and macro LEFs; the
   same un-escaping of names; cut resistances V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2,
   V8 and V9 6.3 ohm; one process corner with ``rcx_patterns.rules``; and ``write_spef``.
   Release 1.1's SPEF came out identical to the sign-off's ``parasitics/SS.spef``, except
   for the date line.
2. Static timing followed the order in the sign-off's ``timing/func/SS/sta.tcl``: the SS
   libraries (RVT, LVT and SLVT, with the sign-off's corrected SEQ copies, and the macro
   views), the layout, the SPEF, ``/opt/signoff/sdc.tcl``, ``clock_tree_built`` set to 1,
   ``/work/main/constraints/func.sdc`` (the same hash as the flow's inputs), propagated
   clocks and on-chip variation, and the SPEF again. Then
   ``report_checks -path_delay max -from rpt_tready -to head_data[1]/D -format
   full_clock_expanded -fields {slew cap input_pins fanout} -digits 2`` (and ``-digits 4``).
   The ``nets`` field is not known to this timer, so net names came from the DEF.
   The run also wrote the reference pins that the constraint's function chose and the mean, the ten registers
   ranked nearest the mean, and the early and late latency of the two reference pins and
   the capture pin. ``write_sdc`` showed that the two releases' constraints differ only in
   the reference pin.
3. DEF: a script compared every net on the data path and on both clock paths. That is
   the 34 nets on any pin of the 22 cells involved, by their pins and ROUTED text. All
   were identical, and the path cells have the same
   master and place. The registers in the two DEFs were compared for added cells and Vt
   changes. The coupling of ``clknet_leaf_9_core_clk`` and ``clknet_0_core_clk`` was
   compared in the two SPEFs.

Not checked
-----------

- How much of the 0.135 ps move of the mean comes from the five new sinks and how much
  from latency shifts of the existing ones. The TT and FF corners and shift mode were not
  looked at.
- The coupling partners of ``clkbuf_0``, ``clkbuf_2_2_0`` and ``clkbuf_3_7__f``'s nets.
  Their loads rose by 0.01 to 0.02 fF, worth 0.02 ps together.
- Other paths that count from the same reference (all ``ing_*`` and ``rpt_tready`` inputs).
  They should all gain or lose the same 1.93 ps between releases, but this was not
  listed. The only sequential Vt swap is ``u_combiner.shift_amount[0]`` (L to SL), which is
  off this path; its effect was not looked at.
- Whether the reference should be picked by its late latency or pinned to a fixed register,
  so that ECOs stop moving the port budgets. That is a question for the constraints, not
  for this record.
