D4: closing run of release 1.4
==============================

``make signoff-1lane SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of the release commit
``a78a92a`` beside the project folder, with an empty build folder: the derivative's flow from
synthesis to the GDS and views at 8 threads, the equivalence check, the bump-source check, the
whole sign-off, the drop with the bump array shifted by half a pitch, and the own checks. It took
1,865 s (31.1 minutes) and ended with exit 0. Release 1.2's ``make signoff-1.2`` ran beside it
(run S11). The clone lies beside the project folder, so the sign-off's ``lock`` check compared
the project's copies with the locked files and passed, with the testbench and the die-area goal
among them.

The layout is that of runs D2 and D3 byte for byte: the final DEF has SHA-256 ``3a452756...``,
so nothing in the flow moved since D3. The layout picture of D4's build, reduced as ``make
derivative-readme-picture`` does, equals the committed ``doc/images/prach_1lane_layout.png``
pixel for pixel. ``record`` wrote the derivative's 17 figures to
``runs/signoff.csv``, and the file came out equal to the committed one.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 48 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach_1lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole report is in ``runs/signoff/D4.txt``, the shifted drop in ``runs/signoff/D4_shifted.txt``
and the loop timing report in ``runs/excision_loop_D4.rpt``.

.. list-table:: Goals and faults
   :header-rows: 1

   * - Item
     - Bound
     - D4
   * - ``die_area_um2``
     - at most 30,794
     - 30,793.5 (214.380 x 143.640 um)
   * - ``bench_lanes``
     - exactly 1
     - 1
   * - ``occasion_time_ns``
     - at most 176,511
     - 174,762.1
   * - ``lane_cycles_per_occasion``
     - at most 264,765
     - 262,143
   * - Fault ``booth_digit5``
     - ``make unit-booth`` fails on it and passes without it
     - caught: exit 2, ``FAIL booth_tb``
   * - Fault ``fifo_reset``
     - ``make unit-report_reset`` fails on it and passes without it
     - caught: exit 2, ``FAIL report_reset_tb``

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - D4
   * - Setup, function mode
     - +50.3 ps at SS, +126.8 ps at TT, +155.8 ps at FF
   * - Setup, shift mode
     - +494.8 ps at SS
   * - Hold
     - +27.6 ps at SS, +15.7 ps at TT, +9.8 ps at FF, both modes
   * - Excision loop
     - setup +73.1 ps at SS and +319.9 ps at FF, hold +28.9 ps at SS and +10.6 ps at FF, over 77
       endpoints
   * - Static drop, bumps as stated
     - VDD 1.74% (11 mV, at a clock buffer of the SRAMs), VSS 2.17% (13.7 mV, at the 32x46
       register file)
   * - Static drop, shifted by half a pitch
     - VDD 2.55% (16.1 mV, at the 32x46 register file), VSS 1.86%
   * - Power
     - 97.24 mW at SS on the workload, an estimate
   * - SLVT share
     - 9.6% of the final cells (5,404 of 56,257)
   * - Skew (own)
     - ``core_clk`` 25.6 ps over 10,783 sinks with 15 macro clock pins, insertion 218.1 to
       243.7 ps; ``reg_clk`` 7.5 ps
   * - Hold buffers
     - 3,697: SRAM pins 314, ports 9, scan 477, others 2,897 (by the count fixed in run H1)
   * - Cells
     - 47,804 synthesized in the sign-off's count (47,767 logic cells), 56,257 after routing,
       68.1% of the core
   * - Bench
     - 15 items, 11 runs at one lane
   * - Coverage, mutants
     - 99.8% lines, 99.7% branches; 29 of 30 and 19 of 20, survivors 10 and 94, one set aside
   * - DRC, router
     - 0 judged markers on the default draw, 0 router violations

Every own check passed: floorplan (36 items, with the ingest group), cells (SLVT at placement
10.0%, after the tree 8.7%, final 9.6%), bands, clocks, loop, scan shift, reset simulation and
views (35 items, with the M8 obstructions over the GDS's M8).

Release bars
------------

``signoff run signoff/prach_1lane.toml --release -j 4 --out build/signoff/prach_1lane_release`` on
the same build, after the closing run had recorded its figures:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 54 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prach_1lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 2,121 s beside release 1.3's sign-off and CI, and ended with exit 0. ``record`` compared
the recorded figures and passed, so nothing is open. Its report is in
``runs/signoff/D4_release.txt``.

Not judged: the drop and power rest on the stated SRAM power, and the timing through the SRAMs
on their typical views. DRC covered the default draw of 66 windows here, and 234 of the 330
windows over 13 draws of D2's layout (``runs/DRC.rst``).

CI
--

``make ci`` through ``.ci/run`` in a fresh clone of ``a78a92a``, with an empty ``HOME``, passed in
5,308 s (88.5 minutes), while release 1.4's release bars and releases 1.2 and 1.3's sign-offs ran
beside it. New in it: ``make unit``, with the Booth coder bench (``PASS booth_tb``) and the report
path bench (``PASS report_reset_tb``) beside the four earlier unit benches, and the views check's
M8 item with its bad-input case on release 1.2's and the grade's views (``fails as expected``).
The rest is as in run D3.

.. code-block:: text

    PASS booth_tb
    PASS report_reset_tb
    PASS  selftest: fails as expected, FAIL  LEF M8 obstructions over the GDS's M8: 4922 M8 shapes in the GDS, 0 M8 obstructions, ...
    exit 0 after 5308 s
