S15: closing run of release 1.5.1
=================================

Release 1.5.1 is layout L3f (run L3) of the mended RTL with release 1.2's report output and SDF
stages. The sign-off ran in the project folder on that layout, with the figures of its slack,
power, routing, exceptions and constraint checks written to ``runs/signoff.csv`` first by
``signoff run signoff/prach_lp.toml --only slack,power,routing,exceptions,constrained
--record`` (the layout moved them: hold +0.4 against +6.6 ps, 406 excepted endpoints against
408). The own equivalence proof (``make lp-equivalence``) exited 0 after 20 s, and its self-test
(one swapped gate) failed as it must.

Verdict
-------

``signoff run signoff/prach_lp.toml -j 8`` (23 min 57 s), whole summary in
``runs/signoff/S15.txt``:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 214 s
    PASS  rtl          7 of 7 items passed, 903 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 48 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prach_lp: 31 passed; not applicable: antenna, rebuilt, levels

* ``goals``: ``cell_area_um2`` 14,075 (at most 14,250), ``power_mw`` 151.05 (at most 156.5),
  ``die_area_um2`` 41,045, ``bench_lanes`` 2, ``lane_cycles_per_occasion`` 262,144.
* ``frozen``: no change to the pins, their order, the outline, the ports, V8, M9 and V9 against
  release 1.2's layout.
* ``faults``: ``booth_digit5`` and ``fifo_reset`` caught by their unit benches.
* ``record``: 18 of 18 figures within 2% of ``runs/signoff.csv``.

Figures
-------

.. list-table:: Release 1.5 (L2) against release 1.5.1 (S15)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.5.1
   * - Setup, func SS / FF; shift SS
     - +14.5 / +139.5; +368.5 ps
     - +16.6 / +138.0; +349.4 ps
   * - Hold, func SS / TT / FF; shift FF
     - +20.9 / +13.0 / +6.6 ps
     - +13.0 / +6.8 / +0.6; +0.4 ps
   * - Cell area, placed cells
     - 14,054.36 um2, 89,206
     - 14,074.56 um2, 88,992
   * - Power on the workload at SS
     - 151.15 mW
     - 151.05 mW
   * - Hold buffers (SRAM pins, ports, scan, others)
     - 2,487 (452, 10, 228, 1,797)
     - 1,894 (525, 10, 111, 1,248)
   * - Static drop at SS, stated bumps
     - VDD 2.02%, VSS 2.37%
     - VDD 1.99%, VSS 2.72%
   * - Clock skew (sign-off)
     - 28.2 ps
     - 41.0 ps
   * - Synthesized cells
     - 78,670
     - 79,394

After it, the drop with the shifted bump array passed (VDD 2.60%, VSS 2.48%;
``runs/signoff/S15_shifted.txt``), ``make lp-checks`` passed every own check with no listed miss
(skew over every sink 48.9 ps, excision loop setup +28.5 / +302.7 ps and hold +39.9 / +14.9 ps at
SS / FF, starting utilization 61.06%, views against release 1.2's LEF, the reset simulation's ten
runs on the RTL and on the routed netlist), and ``make lp-hold-buffers`` passed (1,894 of at most
3,000). The final DEF (SHA-256 ``8d84af09...``) was rebuilt byte for byte in a fresh clone by the
CI run of ``e408919``, as were the grade's (``8d6303ad...``) and release 1.2's (``cbcf6c41...``).
