G5 and G6: the grade's whole sign-off before the closing run, and the M7 pattern
================================================================================

G5 is ``make grade-finish`` at 8 threads on commit 9bb6ed1 (scan chains by leaf, M7 pairs
every 2.7 um counted back from the first band). A whole sign-off on it
(``signoff run signoff/prach_1g6.toml -j 8``, not from a clean checkout) passed 29 checks and
failed only ``record``, which asks for a first run with ``--record``:

.. code-block:: text

   figures: ... synth_cells=82319 ... power_mw=169.89 period_ns=0.625 setup_slack_ns=0.022962
   hold_slack_ns=0.008991 ... lane_cycles_per_occasion=2.6214e+05 occasion_time_ns=81920
   SIGNOFF FAIL prach_1g6 (not signed off): 29 passed; failed: record; not applicable: antenna,
   rebuilt, levels, faults

The own views check then found the grade's LEF unequal to release 1.2's on M8: the abstract
blocks M8 from the first VDD M7 strap's edge eastward, and counting the pairs back from the band
had moved that strap 0.104 um. G6 (``flow/grid.tcl`` with ``m7_offset_pitch``, 6 threads in its
own folder) keeps release 1.2's M7 places and adds one pair between each two of them. Its LEF
equals release 1.2's in size, all 240 pins, and the M7, M8 and M9 obstructions. A trial of the
sign-off's ``frozen`` check with layers M8, V8, M9 and V9 held found only two kinds of change, the
V7 vias that the new M7 straps land on M8 (``via7_8`` new at 6.752 and 5.664 um), so the grade's
frozen table holds V8, M9 and V9 with the pins, pin order, outline and ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, flow
     - Hold, flow
     - Stated VDD
     - Stated VSS
     - Shifted VDD
     - Shifted VSS
   * - G5
     - +17.3 ps
     - +9.9 ps
     -
     -
     - 2.803%
     - 2.244%
   * - G6
     - +24.9 ps
     - +9.6 ps
     - 2.188%
     - 2.563%
     - 2.805%
     - 2.214%

G6's last pair beside the band (VSS 146.064, VDD 147.152 um) stands 0.104 um west of release 1.2's
extra pair, which the grade leaves out, and keeps both its straps. The closing run repeats G6's
settings at 8 threads from a clean checkout.
