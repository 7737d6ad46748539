S13: release 1.3's sign-off on release 1.5's commit
===================================================

``make signoff SIGNOFF_FLAGS="-j 4"`` in a clean clone of ``94c7c37``, release 1.5's commit,
beside the project folder with an empty build folder: release 1.2's layout and views first (the
frozen start and the reference LEF), then the 1.6 GHz grade through GDS, views and picture, its
equivalence proof, its whole sign-off, the drop with the shifted bump array and its own checks.
It ran beside release 1.5's release bars and CI, took 4,911 s (81.9 minutes) and ended with
exit 0.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prach_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's final DEF has SHA-256 ``710b7651...``, S8's byte for byte, after release 1.5's
changes to the shared flow. ``record`` compared all 19 figures with S8's and passed: setup
+29.4 ps, hold +7.7 ps, 170.35 mW. The shifted drop passed with VDD 2.80% and VSS 2.21%, the
equivalence proof passed (the equivalence checker exited 0 after 29 s), and every own check passed: floorplan (31
items), cells, bands, clocks, loop, scan shift (18 items), reset and views (40 items). The whole
report is in ``runs/signoff/S13.txt``, the shifted drop in ``runs/signoff/S13_shifted.txt``.
