Building
========

The project needs the installed tools named in ``tools/README.rst`` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures, the GDS merge and the own window
DRC, Yosys for the ECO scripts' proofs, GNU patch, Verilator, and the machine's ``signoff`` command,
which is the project's sign-off. The tool invocations live in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make grade-synth``, ``make grade-place``, ``make grade-finish``
     - The 1.6 GHz grade through synthesis, placement, or the GDS in ``build/1g6``
   * - ``make grade-views``
     - The grade's hand-off views in ``build/1g6/views`` (``doc/integration.rst``)
   * - ``make grade-equivalence``
     - The grade's routed netlist against the tree's RTL
   * - ``make grade-checks``
     - The own checks on the grade, its views against release 1.2's LEF (``doc/checks.rst``)
   * - ``make grade-unit-timing``
     - The grade's synthesized netlist timed by unit (run G1)
   * - ``make grade-bench``, ``make grade-reset-sim``, ``make grade-unit-control``
     - The testbench, the four-state reset simulation and the control unit testbench at 625 ps
   * - ``make grade-hold-buffers``
     - The grade's hold buffers by cause
   * - ``make grade-constraints``, ``make grade-constraints-check``
     - Writes the grade's constraints from release 1.2's, or fails while they differ
   * - ``make release-1.1``
     - Releases 1.0 and 1.1 rebuilt from their RTL patches in ``eco/``, each checked against its checksums
   * - ``make metal-finish``, ``make metal-views``
     - Release 1.2's metal-only stages, GDS, frozen table and views in ``build/metal``
   * - ``make release-1.2``
     - Release 1.2's chain at eight threads, its final DEF and netlist checked against ``eco/release-1.2.sha256``
   * - ``make metal-equivalence``, ``make metal-checks``, ``make metal-drc-windows``
     - Release 1.2's own proof, own checks and own window DRC
   * - ``make release-patches``, ``make release-patches-check``
     - Writes ``eco/release-1.*.rtl.patch`` from the release commits against the tree's ``rtl/``, or fails while one is stale
   * - ``make bench``
     - The testbench in Verilator at release 1.2's period
   * - ``make unit``
     - The unit testbenches in Verilator (``tests/unit/README.rst``): control units, front end, model, lane, the power stage's Booth coders and squarer, the report path under a core reset, and configuration writes at a held first beat and across a first beat's acceptance
   * - ``make power-sources``
     - The chip's bump pads on the M9 straps, at both alignments, for the drop analysis
   * - ``make signoff``
     - The 1.6 GHz grade from an empty build folder (release 1.2's layout first, as its frozen start and reference LEF), the whole sign-off (``signoff/prach_1g6.toml``), the drop with the shifted bumps (``-D bumps=_shifted --only power,ir``) and the own checks
   * - ``make signoff-1.2``
     - Release 1.2 from an empty build folder, its whole sign-off (``signoff/prach_metal.toml``) and its own checks
   * - ``make derivative-synth``, ``make derivative-place``, ``make derivative-finish``, ``make derivative-views``
     - The one-lane derivative through synthesis, placement, the GDS or its views in ``build/1lane``, with ``PRACH_LANES=1`` from ``design_1lane.json``
   * - ``make derivative-unit-timing``, ``make derivative-equivalence``, ``make derivative-checks``
     - The derivative's synthesized netlist timed by unit, its routed netlist against the RTL at one lane, and its own checks
   * - ``make derivative-bench``, ``make derivative-reset-sim``, ``make derivative-hold-buffers``, ``make derivative-hold-hops``
     - The testbench and the four-state reset simulation at one lane, the hold buffers by cause, and every hold buffer's hop, clock leaves and need at FF and SS (run H1)
   * - ``make derivative-power-sources``, ``make derivative-power-sources-check``
     - The chip's bumps on the derivative's own M9 straps at both alignments, or a check that the committed files are current
   * - ``make signoff-1lane``
     - Release 1.4 from an empty folder of its own, its whole sign-off (``signoff/prach_1lane.toml``, with its two planted faults), the drop with the shifted bumps and its own checks
   * - ``make lp-finish``, ``make lp-views``, ``make lp-picture``
     - Release 1.5.1 (the 1.5 GHz recovery) through the GDS, its hand-off views or its picture in ``build/lp``, on its own netlist (``build/rel151``, from ``eco/release-1.5.1.rtl.patch``) with RVT among the libraries (``lp.mk``)
   * - ``make lp-place``, ``make lp-route``, ``make lp-recover``
     - Release 1.5.1 through placement, detailed routing, or the threshold-voltage recovery
   * - ``make lp-equivalence``, ``make lp-checks``, ``make lp-checks-selftest``
     - Release 1.5.1's routed netlist against its RTL, its own checks (with the hold-buffer bar of 3,000 and the reset simulation on its routed netlist), and their bad-input cases
   * - ``make lp-baseline``
     - Release 1.2's layout read by cause: hold buffers by hop, cell area by group and Vt, power by unit and group from a sign-off power table (run L0)
   * - ``make lp-hold-buffers``, ``make lp-hold-hops``, ``make lp-cell-groups``, ``make lp-hold-error``
     - Release 1.5.1's hold buffers by cause and by hop, its cell area and power by group, and the hold estimates' error against the extraction
   * - ``make signoff-lp``
     - Release 1.5.1 from an empty build folder: release 1.2 rebuilt to its checksums and its views, release 1.5.1 to GDS and views, the equivalence check, the whole sign-off (``signoff/prach_lp.toml``, with two planted faults), the drop with the shifted bumps and the own checks

The test command, which CI runs through ``.ci/run``, is:

.. code-block:: text

    make ci

It runs ``signoff run --only lock,design,bench,coverage,mutants`` on three configurations (the
grade's at 625 ps, release 1.5.1's, and the derivative's at one lane), the unit testbenches
(``make unit``), the chain of releases 1.0 to 1.2 and the grade through the GDS and the hand-off
views, the derivative through placement, release 1.5.1 through the GDS, ``signoff run --early`` on
each placed DEF, the sign-off's layout, timing and ``frozen`` checks on the three routed designs
(release 1.2, the grade and release 1.5.1), the own equivalence proof and its self-test on the
three, the floorplan, cell, view and self-test checks of our own (the derivative's floorplan
check with its ingest group and its bad-input cases, release 1.5.1's floorplan check and its
hold-buffer bar on release 1.2's layout as the bad input), and the checks that the grade's
constraints, the release patches and the derivative's bump sources are current.

