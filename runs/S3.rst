S3: whole sign-off run on the layout of R17
===========================================

``signoff run signoff/prach.toml -D layout=build/snap_r17 -j 8 --record`` on a copy of the layout
of run R17 (the RTL with the clock gates for power, 78,711 synthesized cells, 91,074 placed). It
ran to the end in about 26 minutes and gave ``SIGNOFF FAIL``: 27 checks passed and one failed.
The console output is in ``runs/signoff/S3.txt`` and the figures in ``runs/signoff.csv``.

    FAIL  structure    6 of 7 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7

The scan stitching now puts ``reg_clk`` flops into three chains, so three lockup latches stand,
and the allow list named two. It names ``scan_lockup_*`` now. Both S2 failures are gone: ``ir``
and ``sdc`` (with the shift-mode load on ``ing_tready``) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2
     - S3
   * - Setup, func SS
     - +24.3 ps
     - +30.5 ps
   * - Hold, worst (FF)
     - +5.0 ps
     - +5.5 ps
   * - Static IR drop VDD / VSS
     - 24.7% / 26.8%
     - 2.05% / 2.50% (12.9 / 15.8 mV)
   * - Power on the workload
     - 161.9 mW
     - 157.4 mW
   * - Clock skew / port skew
     - 
     - 32.7 ps / 7.8 ps
   * - Clock-pin slew at TT
     - 27.3 ps
     - 23.6 ps
   * - Mutants, all / control
     - 30/30, 19/20 (later run)
     - 30/30, 19/20
   * - Lines and branches
     - 
     - 99.8% / 99.7%
   * - DRC
     - 85 of 425 windows, clean
     - 85 of 425 windows, clean

The one control mutant that survives is the ``capture_pending`` case that tb/README.rst reasons
about, now in the gated group register of the buffer reader.
