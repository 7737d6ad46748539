S12: release 1.4's sign-off on release 1.5's commit
===================================================

``make signoff-1lane SIGNOFF_FLAGS="-j 4"`` in a clean clone of ``94c7c37``, release 1.5's
commit, beside the project folder with an empty build folder: the one-lane derivative through
GDS, views and picture, its equivalence proof, the check that its bump sources are current, its
whole sign-off with its two planted faults, the drop with the shifted bump array and its own
checks. It ran beside release 1.5's closing run (L2) and, from its sign-off on, CI. It took
3,531 s (58.9 minutes) and ended with exit 0.

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 62 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prach_1lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative's final DEF has SHA-256 ``3a452756...``, D4's byte for byte, after release 1.5's
changes to the shared flow (the threshold voltages from ``FLOW_VTS``, the hold margins and the
setup repair's scope as settings, the views reading the configuration's settings). ``record``
compared all 19 figures with D4's and passed: setup +50.3 ps, hold +9.8 ps, 97.24 mW, cell area
9,066.46 um2. The shifted drop passed with VDD 2.55% and VSS 1.86%. The equivalence proof passed
(the equivalence checker exited 0 after 21 s), and every own check passed: floorplan (36 items), cells, bands,
clocks, loop, scan shift (18 items), reset and views (35 items). The whole report is in
``runs/signoff/S12.txt``, the shifted drop in ``runs/signoff/S12_shifted.txt``.
