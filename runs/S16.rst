S16: closing run of release 1.4.1, the one-lane derivative on the mended RTL
============================================================================

Layout D5 is the derivative's flow as it stood, on the mended tree at one lane: ``make THREADS=8
derivative-finish derivative-views derivative-picture`` in the project folder (4 min, synthesis
48,261 cells). Once the layout scripts had gained the settings of run L3 (which default to the
earlier behaviour), the flow ran again from the tree stage and wrote the same final DEF
(``66c3917d...``). 56,680 cells, 9,093.25 um2 of cells, 3,416 hold buffers (SRAM pins 363,
ports 4, scan 567, others 2,482; release 1.4 had 3,697).

The layout moved the figures of five checks past the record (setup +22.8 ps against +50.3 ps,
and 400 excepted endpoints against 402), so ``signoff run signoff/prach_1lane.toml --only
slack,power,routing --record`` and ``--only exceptions,constrained --record`` wrote them first.
The own equivalence proof (``make derivative-equivalence``) exited 0.

Verdict
-------

``signoff run signoff/prach_1lane.toml -j 8`` (17 min 10 s), whole summary in
``runs/signoff/S16.txt``:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 592 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 37 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prach_1lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Release 1.4 (D4) against release 1.4.1 (S16)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - Setup, func SS / FF; shift SS
     - +50.3 / +155.8; +494.8 ps
     - +22.8 / +145.3; +477.1 ps
   * - Hold, func SS / FF
     - +27.6 / +9.8 ps
     - +27.6 / +9.7 ps
   * - Cell area, placed cells
     - 9,066.46 um2
     - 9,093.25 um2, 56,680
   * - Power on the workload at SS
     - 97.24 mW
     - 96.60 mW
   * - Static drop at SS, stated bumps
     - VDD 1.74%, VSS 2.17%
     - VDD 1.60%, VSS 2.18%
   * - Clock skew (sign-off)
     -
     - 21.7 ps

After it, ``signoff run signoff/prach_1lane.toml -D bumps=_shifted --only power,ir`` passed (VDD
2.56%, VSS 1.58%; ``runs/signoff/S16_shifted.txt``), ``make derivative-power-sources-check``
passed, and ``make derivative-checks`` passed every own check with no listed miss: SLVT 6.5%,
skew over every sink 25.8 ps, excision loop setup +37.5 / +305.3 ps and hold +31.4 / +12.6 ps at
SS / FF, the ingest pin group, scan shift, views, and the reset simulation with all ten runs on
the RTL and on the routed netlist.
