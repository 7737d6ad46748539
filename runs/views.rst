V1: hand-off views and their own check
======================================

V1 built the block's hand-off views from the routed layout in ``build/flow`` and ran the new
view check on them. The layout is the finish stage's database of 13:33 on 2026-12-23 (93,142
cells, setup WNS +22.2 ps and hold WNS +7.4 ps after extraction, from ``final.figures.txt``). It
was a copy of a finished build with only the final products and the stage hashes, so the views
were made with ``make views -o build/flow/final.odb -o build/flow/final.gds`` on 4 threads, and
not from a clean build. The views took 30 s, ``make -f checks.mk check-views`` 49 s on 2
threads, and the two new self-test cases 52 s.

Two things changed in the views since R6b. The abstract writer merges the M7 bands, which are
routing blockages in the block, into its M7 obstruction like metal, so the R6b LEF blocked the
bands for the chip too. ``flow/abstract_bands.py`` now replaces the M7 obstruction by the die less
the bands. And the SPEF is now written at each corner. The kit ships one set of extraction rules
with one model (``rcx_patterns.rules``, ``DensityModel 0`` only), so per-corner extraction is not
possible. Each corner's session extracts with the same rules and writes the result under its
corner's name. The FF file equals the finish stage's SPEF line for line. The SS and TT files
differ from it in a few hundred of its 3.7 million lines, in the order of some resistors and a
few capacitance values.

From the check's output::

  PASS  M7 bands free in the LEF: band 148.528-169.200: 0.000 um2 blocked; band 174.298-194.970: 0.000 um2 blocked; ...
  PASS  LEF M7 blocked outside the bands: 5 M7 obstructions, with the bands 41045.470 of 41045.470 um2
  PASS  GDS outline against the LEF size: 235/0 holds (0, 0, 247590, 165780), LEF (0, 0, 247590, 165780) nm
  PASS  port arcs SS reports: 134 arcs, worst +0.48 ps at rpt_tdata[1] late (at most 5.0 ps)
  check_views PASS (0 of 34 items failed)

.. list-table:: LEF M7 obstruction
   :header-rows: 1

   * - Figure
     - Abstract as written
     - LEF view
   * - M7 obstruction shapes
     - 1,792
     - 5
   * - Band area blocked on M7
     - All four bands
     - None
   * - Die area blocked on M7 outside the bands
     - Only the block's own shapes
     - All of it

The port arcs were compared at zero slews and at each output's load from the constraints, with
the flat timing of the routed database and the finish stage's SPEF. Each corner has 95 setup and
95 hold arcs on inputs and 100 late and 100 early clock-to-output arcs. Each difference is the
Liberty figure, scaled by the constraints' derate where the chip scales it, less the flat figure.
The columns without derate show the model's delay arcs as written.

.. list-table:: Worst difference of each arc kind (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Late
     - Early
     - Late, no derate
     - Early, no derate
   * - SS
     - -0.01
     - -0.01
     - +0.48
     - -0.16
     - -19.71
     - +18.13
   * - TT
     - +0.01
     - -0.01
     - +0.49
     - -0.18
     - -14.00
     - +13.36
   * - FF
     - -0.01
     - +0.01
     - +0.33
     - -0.09
     - -10.93
     - +10.55

The model's setup and hold arcs match the flat timing with the block's derates in them. Its
delay arcs carry no derate, and were confirmed so by a model written with the derates removed,
whose delay arcs came out the same. They match once scaled by 1.05 (late) and 0.95 (early), which
is what the chip's own global derate does to them, and the integration notes now say so.

The check failed on both new bad inputs, as it must. With an M7 rectangle across the block in the
LEF it reported 20.672 um2 blocked in every band. With a ``BUFx4`` on both clock ports in the flat
timing, all 102 ingest arcs at SS were off by 23 to 26 ps (``ing_tdata[0]`` setup +22.80, hold
-25.94), about the driving cell's share that the views' constraints leave out.

Not checked: the clock pins' own arcs (tree latency, pulse width, minimum period), the arcs of the
resets and scan pins, which function mode bounds by exceptions alone, and any shift-mode model,
since the Liberty is of function mode only. Coverage of the LEF obstructions on layers other than
M7 was not measured. The LEF carries no antenna figures. The SRAMs are empty structures in the
GDS, and no DRC or LVS was run on it here. The views were not read by a chip-level flow.
