S11: release 1.2's sign-off on release 1.4's commit
===================================================

``make signoff-1.2 SIGNOFF_FLAGS="-j 4"`` in a clean clone of ``a78a92a``, release 1.4's commit,
beside the project folder with an empty build folder, run beside release 1.4's closing run (D4)
and then beside release 1.3's (S10) and CI. It took 3,490 s (58.2 minutes) and ended with exit 0:
releases 1.0 and 1.1 rebuilt from their RTL patches and held to their checksums, release 1.2's
synthesis of its own patched RTL, its metal-only stages, views, picture and own equivalence
proof, its whole sign-off under its own configuration (``signoff/prach_metal.toml``), its own
checks and the own window DRC.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 308 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prach_metal: 31 passed; not applicable: antenna, levels, faults

The final DEF has SHA-256 ``cbcf6c41...``, release 1.2's own (``eco/release-1.2.sha256``), and
``record`` compared all 18 figures with S7's and passed: setup +29.7 ps, hold +9.5 ps, 157.78 mW,
drop 2.28% on VDD and 2.50% on VSS. The whole report is in ``runs/signoff/S11.txt``.

Every own check passed, with the one listed miss of release 1.2 (starting utilization 60.84%
against 62 +- 1, the outline frozen at RTL freeze): floorplan, cells, bands, clocks, loop, scan
shift, reset simulation, views (35 items, the new M8 item among them) and the window DRC of
window 3,8 (no marker added).

So release 1.2 stays buildable and signed off on release 1.4's commit, with the locked
testbench at two lanes and the new views item.
