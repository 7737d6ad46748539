P1: releases 1.0, 1.1 and 1.2 rebuilt from their RTL patches
==============================================================

The committed synthesized netlists of releases 1.0 and 1.1 (``eco/release-1.*.synth.v.xz``, run
M3) are gone. Each release's RTL is now a patch against the tree's ``rtl/``
(``eco/release-1.0.rtl.patch``, ``release-1.1.rtl.patch``, ``release-1.2.rtl.patch``), which
``make release-patches`` writes from the release commits: ``rtl/`` of ``d3cb611``, of
``3242daa`` with that commit's ``eco/stat_hold.patch`` and ``eco/stat_hold_bench.patch``
applied in that order (what its ``make eco-src`` did), and of ``1df9e6b``. Release 1.2's patch is
empty, since the tree holds its RTL. ``make`` copies the tree's ``rtl/``, ``constraints/func.sdc``
and ``tools/synth.tcl`` to ``build/rel10/src``, ``build/eco/src`` and ``build/rel12/src``,
applies each patch with no fuzz, and synthesizes each copy with the tree's synthesis. Release
1.2's metal patch, its equivalence proof and its sign-off now read ``build/rel12``.

The first run was made in a worktree of branch ``releases-from-sources`` at ``27ed377``, in an
empty build folder, at eight threads, one job at a time, while the tree's ``rtl/`` still equalled
release 1.2's; the commits after it up to the merge change only the include order of the make
files and the notes.

.. code-block:: text

    make THREADS=8 release-1.0 release-1.1    # 5 min 17 s
    make THREADS=8 metal-finish                # 4 min 12 s
    make THREADS=8 release-1.2                 # 3 s, nothing to rebuild; checksums only

Each synthesis took 10 to 12 s. Every netlist, final DEF and final netlist equals the one from
before, byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
     - Held by
     - Result
   * - release 1.0 ``build/rel10/synth.v``
     - ``0738a3f2fdbb6350``
     - ``eco/release-netlists.sha256``
     - equal
   * - release 1.0 ``final.def`` / ``final.v``
     - ``647a6b872dab71b9`` / ``566aa64bdc821958``
     - ``eco/release-1.0.sha256``
     - equal
   * - release 1.1 ``build/eco/synth.v``
     - ``ffbaf3599d438c12``
     - ``eco/release-netlists.sha256``
     - equal
   * - release 1.1 ``final.def`` / ``final.v``
     - ``4a477a426a7a7df0`` / ``9622eae09f796701``
     - ``eco/release-1.1.sha256``
     - equal
   * - release 1.2 ``build/rel12/synth.v``
     - ``11037492c1f68aa5``
     - ``eco/release-netlists.sha256`` (new line; run S7's ``build/flow/synth.v``)
     - equal, and its 25 stage files equal S7's
   * - release 1.2 ``build/metal/final.def`` / ``final.v``
     - ``cbcf6c41bc244fdf`` / ``4741481e9be4edce``
     - ``eco/release-1.2.sha256`` (new; run S7's)
     - equal
   * - release 1.2 ``prach_metal.frozen.toml``
     - ``38aaf2063e8fcdbc``
     - ``signoff/prach_metal.frozen.toml``
     - equal

The branch then took in main (``b46630a``), whose RTL had moved on with the 1.6 GHz grade's
timing changes (``report_output.sv`` and ``sdf_stage.sv``). ``make release-patches-check`` failed on
all three patches, ``make release-patches`` wrote them again (release 1.2's now holds the way back
from those two files, ``a3e364f``), and the chain ran once more in an empty build folder: ``make
THREADS=8 release-1.0 release-1.1`` in 5 min 39 s, ``make THREADS=8 metal-finish`` in 4 min 28 s
and ``make THREADS=8 release-1.2`` in 2 s. Every file in the table came out equal again, and
release 1.2's copy in ``build/rel12/src/rtl`` equalled ``rtl/`` of ``1df9e6b`` file for file while
the tree's differed in the two files.

``metal_changes.tcl`` differs from S7's only in its first two lines, which name the new netlist's
path (``build/rel12/synth.v`` for ``build/flow/synth.v``).

``make release-patches-check`` passed on the committed patches. In a scratch worktree of the
branch, one line of ``rtl/reg_file.sv`` was changed (the ``CAPABILITY`` version from 3 to 4,
standing for the tree's RTL moving on). The check then failed on all three patches, and a build
of release 1.2 with its stale, empty patch stopped at its netlist (moved to ``synth.v.wrong``).
After ``make release-patches``, release 1.2's patch held the way back. The three syntheses gave
the held netlists again (32 s for all three), and release 1.2's copy equalled ``rtl/`` of
``1df9e6b`` file for file. The scratch worktree was then removed.

On the first rebuilt layout, ``signoff run signoff/prach_metal.toml --only design,equiv,rtl -j 4
--out build/signoff-rel12-src`` (6 min 10 s) read ``design_1v2.json``, the RTL in
``build/rel12/src/rtl`` and ``build/rel12/synth.v``, with the same notes as run S7:

.. code-block:: text

    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  rtl          7 of 7 items passed, 362 s
            note: not a full proof: 16 of 49148 compare points rest on 20000 random cycles (u_combiner.i_high_low[10], u_combiner.i_high_low[11], u_combiner.i_high_low[12] and 13 more)
    SIGNOFF PARTIAL prach_metal (not signed off): 3 passed

``make metal-equivalence``, now on the copy's RTL and ``build/rel12/stages``, ended with the
checker's exit 0 after 29 s (equivalent, netlist ``4741481e9be4edce``). The two own checks whose
RTL changed passed on release 1.2's variables: ``reset-sim`` from ``design_1v2.json`` (4 of 4) and
``check-floorplan`` with the copy's synchronizers (31 items, with the one listed miss of starting
utilization, as in S7).

These three, the own proof and the two own checks were not repeated after the merge: the files
that they read (``design_1v2.json``, the copy's RTL, ``build/rel12/synth.v`` and its stages, the
final netlist and DEF) came out byte for byte the same, and none reads the tree's ``rtl/`` but
for the macro models in ``rtl/models``, which the merge left unchanged.

Not checked here: the whole sign-off, ``make signoff`` and ``make ci`` as a whole (``ci-bench``'s
bench, coverage and mutants on the copy included), the views, the picture, the equivalence
self-test, the other own checks and the DRC windows. The GDS has no held checksum and was not
compared. ``release-patches-check`` is not part of ``make ci``, because it needs the release
commits in git's history.
