S9: release 1.2's sign-off on release 1.3's commit
==================================================

``make signoff-1.2 SIGNOFF_FLAGS="-j 8"`` in a clean clone of ``09e59b1``, release 1.3's commit,
with an empty build folder (42 min 49 s): releases 1.0 and 1.1 rebuilt from their RTL patches and
held to their checksums, release 1.2's synthesis of its own patched RTL (``build/rel12/src``), its
metal-only stages, views, picture and own equivalence proof, its whole sign-off under its own
configuration (``signoff/prach_metal.toml``), its own checks and the own window DRC.

.. code-block:: text

    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS prach_metal: 31 passed; not applicable: antenna, levels, faults

The final DEF equals run S7's byte for byte (SHA-256 ``cbcf6c41...``), and the ``record`` check,
which S7 wrote with ``--record``, finds every figure of this run equal to S7's (setup +29.7 ps,
hold +9.5 ps, 157.78 mW). So the grade's changes to the tree (its RTL, the flow scripts with their
grade settings, the generated constraints, the grid's M7 setting and the scan order stage, all
left off for the releases) keep release 1.2 as it was released. Every own check passed, with the
one listed miss of starting utilization (60.8%) as in S7, and the own window DRC found no marker
added. The whole summary is ``runs/signoff/S9.txt``.
