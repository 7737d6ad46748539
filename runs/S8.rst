S8: the closing run of release 1.3, the 1.6 GHz grade
=====================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of ``2e53824`` with an empty build
folder (58 min 1 s): releases 1.0 and 1.1 rebuilt from their RTL patches and held to their
checksums, release 1.2's metal-only stages and views (the frozen start and the reference LEF), the
grade's synthesis and layout at 8 threads, its views and picture, the own equivalence proof
(exit 0), the grade's whole sign-off, the drop with the shifted bump array, and every own check.
The grade's final DEF equals that of run G6 byte for byte (SHA-256 ``710b7651...``), which was
laid out at 6 threads.

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole summaries are ``runs/signoff/S8.txt`` and ``runs/signoff/S8_shifted.txt`` (power and ir
with ``-D bumps=_shifted``), the loop report ``runs/excision_loop_S8.rpt``. Every own check passed
with no listed miss: floorplan (31 items, starting utilization 61.6%), cells (SLVT 10.9% placed,
13.2% final), bands, clocks, loop, scan shift (16 chains of 1,010 or 1,011 flops), reset at 625 ps,
and views (39 items, the LEF equal to release 1.2's in size, pins and M7 to M9).

.. list-table:: Release 1.2 (S7) against release 1.3 (S8)
   :header-rows: 1

   * - Figure
     - Release 1.2, 666.7 ps
     - Release 1.3, 625 ps
   * - Setup, func SS
     - +29.7 ps (``rpt_tready`` to ``head_data[1]``)
     - +29.4 ps (``rpt_tready`` to ``head_data[22]``)
   * - Setup, report outputs SS
     -
     - +66.4 ps (``head_data[63]`` to ``rpt_tdata[63]``)
   * - Hold, FF
     - +9.5 ps
     - +7.7 ps (combiner into a buffer SRAM's write data, both modes)
   * - ``excision_loop`` setup SS / FF
     - +33.2 / +306.9 ps
     - +39.8 / +278.2 ps
   * - ``excision_loop`` hold SS / FF
     - +31.6 / +13.3 ps
     - +32.3 / +12.1 ps
   * - Port registers from the mean arrival
     - 9.4 ps
     - 6.6 ps
   * - Skew over every sink (own)
     - 34.9 ps
     - 34.4 ps; insertion 234.8 to 269.3 ps
   * - Clock-pin slew at TT
     - 28.8 ps
     - 24.4 ps
   * - Cells synthesized / placed
     - 78,670 / 93,851
     - 82,319 / 93,422
   * - SLVT share
     - 8.4%
     - 13.2%
   * - Hold buffers (SRAM pins, ports, scan, others)
     - 8,558 (46, 6, 4,396, 4,110)
     - 4,433 (40, 13, 660, 3,720)
   * - Power at SS
     - 157.8 mW
     - 170.35 mW
   * - Drop, stated bumps (VDD / VSS)
     - 2.28% / 2.50%
     - 2.19% / 2.56%
   * - Drop, shifted bumps (VDD / VSS)
     - 2.92% / 2.10% (probe of R19's layout)
     - 2.80% / 2.21%
   * - Coverage, mutants
     - 99.8%, 99.7%, 100%, 90%
     - 99.8%, 99.7%, 100%, 90% (the same two control survivors, 95 and 100)

The sign-off's DRC ran its 258 rules on its default draw of 85 of the die's 425 windows, all clean.
No further seeds were drawn for the grade, so 340 windows are unchecked by the sign-off.

CI
--

``make ci`` through ``.ci/run`` in a fresh clone of ``09e59b1`` with an empty ``HOME`` ran every
stage and stopped after 4,801 s at the grade's floorplan self-test: the case that moves
``ing_tvalid`` to the south edge matched only pins written as PLACED, and the grade's pins are
FIXED, placed from the released layout, so the case changed nothing and the self-test failed as
it must. The case now moves a pin in either state (``eaad627``); on the grade it then makes the
floorplan check fail on ``ingest pins``, and every other self-test case of the grade fails as
expected. The CI run on ``eaad627`` (fresh clone, empty ``HOME``) passed in 5,215 s.
