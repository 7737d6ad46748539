M3: releases 1.0 and 1.1 rebuilt from their committed netlists
================================================================

Release 1.2 is built on release 1.1's routed database, and release 1.1 on release 1.0's. Since
the tree now holds release 1.2's RTL, the two older layouts are rebuilt from their synthesized
netlists, which ``eco/`` holds compressed (``release-1.0.synth.v.xz``, 626 kB, and
``release-1.1.synth.v.xz``, 632 kB, from about 10.8 MB each).

First, a clean checkout of release 1.1's commit (``3242daa``) in an empty build folder ran
``make THREADS=8 eco-finish``, which synthesizes release 1.0's tree, lays it out, synthesizes the
patched copy and runs release 1.1's ECO (5 min 8 s). Its netlists and layouts give the
checksums below, and its final DEF equals that of the closing run S6 byte for byte. The two
synthesized netlists were then compressed into ``eco/``.

Second, ``make THREADS=8 release-1.1`` on the tree of release 1.2, in an empty build folder,
unpacked both netlists (each held to ``eco/release-netlists.sha256``), ran the layout flow on
release 1.0's netlist in ``build/rel10`` and release 1.1's ECO stages in ``build/eco``, and
checked both layouts against ``eco/release-1.0.sha256`` and ``eco/release-1.1.sha256``
(5 min 13 s).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
     - Rebuild of ``3242daa``
     - Rebuild from ``eco/``
   * - release 1.0 ``synth.v``
     - ``0738a3f2fdbb6350``
     - equal
     - equal (unpacked)
   * - release 1.0 ``final.def``
     - ``647a6b872dab71b9``
     - equal
     - equal
   * - release 1.1 ``synth.v``
     - ``ffbaf3599d438c12``
     - equal
     - equal (unpacked)
   * - release 1.1 ``final.def``
     - ``4a477a426a7a7df0``
     - equal (and equal to S6)
     - equal
   * - release 1.1 ``final.v``
     - ``9622eae09f796701``
     - equal (and equal to S6)
     - equal

``make release-netlists`` regenerates the two files from the release commits; it was not run
here, since the netlists came from the rebuild of ``3242daa`` described above, whose synthesis is
the same step. The GDS of the older releases is not rebuilt by the chain, since release 1.2's
GDS is merged from its own DEF.
