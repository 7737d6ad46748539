S7: the closing run of release 1.2
==================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of ``0ce91d8`` with an empty build
folder (34 min 48 s): releases 1.0 and 1.1 rebuilt from their committed netlists and held to their
checksums, release 1.2's metal-only stages, the views, the picture, the equivalence proof (exit 0),
the whole sign-off and every own check. The final DEF and netlist equal those of run M6 byte for
byte (SHA-256 ``cbcf6c41...`` and ``4741481e...``), so the DRC draws of run M6's layout hold for
this one.

.. code-block:: text

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach_metal: 30 passed; not applicable: antenna, levels, faults, record

The whole summary is ``runs/signoff/S7.txt``, the loop report ``runs/excision_loop_S7.rpt``. Every
own check passed: floorplan (31 items, the one listed miss of starting utilization), cells, bands,
clocks (skew 34.9 ps over every sink, 255 unused spare flops left out and the used one judged),
loop, scan shift (chain 6 of 990 flops), reset and views (34 items).

.. list-table:: Release 1.1 (S6) against release 1.2 (S7)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func SS
     - +30.4 ps
     - +29.7 ps (same path; reference register of the input delays, run M6)
   * - Hold, FF
     - +9.5 ps
     - +9.5 ps
   * - ``excision_loop`` setup SS / FF
     - +33.3 / +307.0 ps
     - +33.2 / +306.9 ps
   * - ``excision_loop`` hold SS / FF
     - +31.6 / +13.2 ps
     - +31.6 / +13.3 ps
   * - Clock skew, sign-off / own
     - 31.7 / 34.9 ps
     - 31.7 / 34.9 ps
   * - Port skew
     - 9.4 ps
     - 9.4 ps
   * - Clock-pin slew at TT
     - 28.8 ps
     - 28.8 ps
   * - IR drop VDD / VSS
     - 2.28% / 2.50%
     - 2.28% / 2.50%
   * - Power at SS
     - 157.8 mW
     - 157.8 mW
   * - Synthesized / placed cells
     - 78,797 / 93,851
     - 78,670 / 93,851
   * - Wire length
     - 518,436 um
     - 518,786 um
   * - Timed end points
     - 65,834
     - 65,838
   * - Coverage, lines / branches
     - 99.8% / 99.7%
     - 99.8% / 99.7%
   * - Mutants, all / control
     - 100% / 95%
     - 100% / 90% (survivors 95 and 100)
   * - Frozen
     - 2,567 added, 90 removed, 4 resized, 0 moved, 1,288 nets rerouted
     - 0 added, 0 removed, 0 resized, 0 moved, 38 nets rerouted; V7, M8, V8, M9, V9 kept

The loop's setup at SS lost 0.1 ps and its hold at FF gained 0.1 ps. No net of the change is on
its paths; the cause was not traced. The control
mutant share fell from 95% to 90% because mutant 100, new in the redrawn set, survives (the bench
README argues that no input can show it).

The own window DRC of window 3,8 (``make metal-drc-windows``) came after this commit, and ran on
run M6's layout, whose DEF equals this run's (the GDS files differ only in their date records). It
passed: no marker added, 2,594 stock markers in both releases.

CI: ``.ci/run`` in a fresh clone of ``65dbc33`` (the code of release 1.2's commit; what follows it
changes records only) with an empty ``HOME`` passed in 2,525 s, beside three DRC draws. An earlier
attempt stopped after 6 minutes when the machine's disk filled during the DRC draws.
