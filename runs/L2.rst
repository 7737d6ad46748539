L2: closing run of release 1.5
==============================

``make signoff-lp SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of the release commit
``94c7c37`` at ``/work/rel15``, beside the project folder with ``../shared`` the same folder, and
with an empty build folder of its own. It rebuilt release 1.0 and release 1.2 and checked both
against their committed checksums (``eco/release-1.0.sha256`` and ``eco/release-1.2.sha256``:
release 1.2's final DEF ``cbcf6c41...``), wrote release 1.2's views, laid release 1.5 out to GDS,
views and picture, proved its routed netlist equal to release 1.2's RTL (the equivalence checker exited 0 after
34 s), and ran the whole sign-off, the drop with the shifted bump array and the own checks.

The layout is run L1d's byte for byte: final DEF SHA-256 ``f6cab48a3b4d...`` and the same routed
netlist, and the full-size picture equals L1d's pixel for pixel.

Verdict
-------

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 49 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

* ``lock``: 0 of 6 locked files missing or changed, release 1.5's limits among them.
* ``goals``: ``cell_area_um2`` 14,054 (at most 14,250), ``power_mw`` 151.15 (at most 156.5),
  ``die_area_um2`` 41,045 (at most 41,046), ``bench_lanes`` 2 (exactly 2),
  ``lane_cycles_per_occasion`` 262,144 (at most 264,765).
* ``frozen``: 0 changes to the pins, their order, the outline, the ports, V8, M9 and V9 against
  release 1.2's layout.
* ``faults``: ``booth_digit5`` (``make unit-booth`` exited 2 with ``FAIL booth_tb``) and
  ``fifo_reset`` (``make unit-report_reset`` exited 2 with ``FAIL report_reset_tb``).
* ``record``: not applicable in this run, which wrote the 16 figures of ``prach_lp`` to
  ``runs/signoff.csv`` (committed after the run).

Figures
-------

.. list-table:: Release 1.5 (L2) against release 1.2 (S7, S11, L0)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.5
   * - Setup, func SS / TT / FF
     - +29.7 ps at SS
     - +14.5 / +98.6 / +139.5 ps (SS: lane 1's twiddle 3 multiplier)
   * - Setup, shift SS
     - +481.1 ps
     - +368.5 ps
   * - Hold, SS / TT / FF
     - +9.5 ps worst (FF)
     - +20.9 / +13.0 / +6.6 ps (FF: a twiddle 1 register into a scan input)
   * - Clock skew and port skew (sign-off)
     - 31.7 ps
     - 28.2 ps, port registers 11.3 ps
   * - Cell area
     - 14,554.09 um2, 93,851 cells
     - 14,054.36 um2, 89,206 cells
   * - Power on the workload at SS
     - 157.78 mW
     - 151.15 mW (macros 91.01, standard cells 60.14, leakage 2.76 of it)
   * - Static drop, stated bumps
     - VDD 2.28%, VSS 2.50%
     - VDD 2.02%, VSS 2.37%
   * - Router and DRC, LVS
     - 0, clean
     - 0 router markers, 258 rules clean on the sign-off's windows; no open or short
   * - Bench, coverage, mutants
     - 11 runs, 99.8% and 99.7%, 100% and 90%
     - 11 runs, 99.8% and 99.7%, 100% and 90%
   * - Equivalence
     - ``equiv``, ``rtl`` pass
     - ``equiv``, ``rtl`` pass (16,223 of 16,238 next states proved, the rest in 64 random runs)

Cell area and power by group (``scripts/cell_groups.py`` on the final DEF with the sign-off's
instance power; release 1.2 from run L0):

.. list-table:: um2 and mW at SS
   :header-rows: 1

   * - Group
     - Area, 1.2
     - Area, 1.5
     - Power, 1.2
     - Power, 1.5
     - Leakage, 1.2
     - Leakage, 1.5
   * - Logic
     - 7,521.12
     - 7,551.74
     - 27.139
     - 24.226
     - 0.812
     - 0.362
   * - Registers
     - 5,785.75
     - 5,790.61
     - 28.813
     - 26.853
     - 0.529
     - 0.271
   * - Clock tree and gates
     - 201.89
     - 184.26
     - 9.126
     - 8.653
     - 0.046
     - 0.042
   * - Hold buffers
     - 730.43
     - 210.68
     - 1.692
     - 0.385
     - 0.100
     - 0.004
   * - Spares
     - 266.87
     - 268.96
     - 0.024
     - 0.022
     - 0.022
     - 0.022
   * - Tie cells
     - 48.03
     - 48.11
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 14,554.09
     - 14,054.36
     - 66.793
     - 60.139
     - 1.509
     - 0.702

Leakage by threshold voltage: SLVT 0.517 to 0.396 mW (7,851 to 5,225 cells), LVT 0.992 to
0.198 mW (86,000 to 18,764 cells), RVT none to 0.108 mW (65,217 cells, 73.1%). By unit, both
lanes take 96.81 mW (100.89 in release 1.2) and the flow's clock tree 8.52 mW (9.00).

Hold buffers by cause: 2,487 (SRAM pins 452, ports 10, scan 228, others 1,797), against 8,558
(268, 6, 4,396, 3,888). All but one are RVT.

Cell changes by class over the whole flow (``make lp-swap-classes`` on L1d's stages, which are
L2's): LVT to RVT 63,616, LVT to SLVT 3,737, RVT to LVT 6,066, RVT to SLVT 325, SLVT to LVT
4,800, SLVT to RVT 2,002; smaller cells 1,377 in the same flavour and 575 with a flavour change;
larger cells 17,650 in the same flavour (15,825 of them the scan flops that replace plain ones)
and 1,540 with a flavour change; 12,903 cells added and 2,367 removed. The last stage's recovery
alone: LVT to RVT 14,800, SLVT to LVT 1,009, SLVT to RVT 847.

Hold buffers by hop and class (``make lp-hold-hops`` on L1d's layout, which is L2's, at FF in
function mode, run H1's method; release 1.2 from run L0):

.. list-table:: Buffers on function paths, and what the hops ask for
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.5
   * - Into memories, from ports, scan, register to register
     - 3,418, 290, 4,446, 345
     - 2,059, 176, 189, 24
   * - None needed, short path, skew by derates, nominal skew
     - 3,564, 2,780, 1,810, 345
     - 426, 1,052, 500, 470
   * - Needed at 0, 5 and 10 ps
     - 2,699, 4,024, 5,961
     - 1,153, 1,658, 2,105
   * - Added at the tree, global routing, the routed hold ECOs
     - 6,183, 2,054, 321
     - 2,128, 1, 358

The memory hops still ask for most: 1,024 of the 1,153 needed at 0 ps, 78 with a 25 ps memory hold.

The ingest registers (review row LP-3)
--------------------------------------

``scripts/ingest_probe.tcl`` (``PROBE_DEF=build/lp/final.def PROBE_SPEF=build/lp/final.spef
PROBE_CORNER=FF PROBE_MARGIN=2``, function mode) reads the hops around the 50 ingest pin
registers on L2's layout:

.. code-block:: text

    INFO  ports into the pin registers: 49 ends, least 19.2 ps, median 24.4 ps
    INFO  pin registers into the next stage: 317 ends, least 22.2 ps, median 55.8 ps
    INFO  50 pin registers, 290 registers in the next stage
    INFO  next stage onwards: 709 ends, least 16.0 ps, median 43.7 ps
    INFO  both stages 10 ps earlier: 0 ends onward from the next stage under 2 ps
    INFO  both stages 20 ps earlier: 20 ends onward from the next stage under 2 ps
    INFO  both stages 30 ps earlier: 237 ends onward from the next stage under 2 ps

The 166 buffers on the port hops (99 needed at 0 ps) sit in front of registers clocked about 30
ps after the ports' reference arrival. Moving the pin registers and their first downstream stage
(290 registers, since the pin registers fan out into the whole entry word) 30 ps earlier would
free those buffers and leave 237 ends beyond the moved stage under the margin, so the change
would not lower the count, and it was not made.

Releases 1.0 to 1.2 in this run
-------------------------------

The run rebuilt release 1.0 and release 1.1's ECO on it and release 1.2's metal-only change, and
each passed its checksum check (``eco/release-1.0.sha256``, ``eco/release-1.1.sha256``,
``eco/release-1.2.sha256``), with each release's synthesized netlist equal to
``eco/release-netlists.sha256``.

Release bars
------------

``signoff run signoff/prach_lp.toml --release -j 4 --out build/signoff/prach_lp_release`` on the
same build gave ``SIGNOFF PASS prach_lp: 31 passed; not applicable: antenna, rebuilt, levels``,
with ``record`` passing 18 of 18 items against the figures that L2 wrote, and nothing open. It
took 2,599 s beside CI. The whole report is in ``runs/signoff/L2_release.txt``, L2's in
``runs/signoff/L2.txt`` and the shifted drop in ``runs/signoff/L2_shifted.txt``.

A first attempt with ``-j 6`` was ended by the kernel's out-of-memory killer after 34 minutes,
while release 1.3's sign-off (run S13) and CI ran beside it in the 47 GB of the machine; its
checks had passed up to ``ir``. It was run again as above once S13's sign-off had ended.

CI
--

``.ci/run`` (``make ci``) in a fresh clone of ``94c7c37`` with an empty ``HOME`` passed in 6,387 s
(106.5 minutes), beside runs S12, S13 and the release bars. Besides the earlier configurations it
took release 1.5 through detailed routing, its early check (``SIGNOFF PARTIAL``, every check that
ran passed), its floorplan check (31 items, the listed utilization miss) and the hold-buffer bar's
bad-input case: ``PASS  selftest: fails as expected, FAIL  hold buffers 8558 (SRAM pins 268, ports
6, scan 4396, others 3888), at most 3000``.
