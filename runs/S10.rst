S10: release 1.3's sign-off on release 1.4's commit
===================================================

``make signoff SIGNOFF_FLAGS="-j 4"`` in a clean clone of ``a78a92a``, release 1.4's commit,
beside the project folder with an empty build folder: release 1.2's layout and views first (the
frozen start and the reference LEF), then the 1.6 GHz grade through GDS, views and picture, its
equivalence proof, its whole sign-off, the drop with the shifted bump array and its own checks.
It ran beside release 1.4's release bars (run D4), release 1.2's sign-off (run S11) and CI, took
4,594 s (76.6 minutes) and ended with exit 0.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 243 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prach_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's final DEF has SHA-256 ``710b7651...``, S8's byte for byte, on a commit whose
testbench is the locked one with its lane scaling. ``record`` compared all 19 figures with S8's
and passed: setup +29.4 ps, hold +7.7 ps, 170.35 mW. The whole report is in
``runs/signoff/S10.txt``, the shifted drop in ``runs/signoff/S10_shifted.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S10
   * - Static drop, bumps as stated
     - VDD 2.19%, VSS 2.56%
   * - Static drop, shifted by half a pitch
     - VDD 2.80%, VSS 2.21%
   * - Excision loop
     - setup +39.8 / +278.2 ps, hold +32.3 / +12.1 ps (SS / FF)
   * - SLVT share
     - 13.2% (12,339 of 93,422 cells)
   * - Skew (own)
     - ``core_clk`` 34.4 ps over every sink

Every own check passed with no listed miss: floorplan, cells, bands, clocks, loop, scan shift,
reset simulation and views (40 items, against release 1.2's LEF and with the new M8 item). These
are S8's figures, so release 1.3 stays buildable and signed off on release 1.4's commit.
