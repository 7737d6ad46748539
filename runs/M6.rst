M6: release 1.2 with the repair, and its whole sign-off
=======================================================

``make THREADS=8 metal-finish`` with the new ``metal_repair`` stage between ``metal_logic`` and
``final`` (1 min 10 s on top of the unchanged patch and logic stage), then ``signoff run
signoff/prach_metal.toml -j 8`` on the working build (26 min).

.. code-block:: text

    metal_repair: 1 nets of the change over 320 ps
    metal_repair: spare_r5c1_buf0 on eco_stat_hold_net_237 takes spare_r3c8_nand1/A
    build/metal/prach_metal.frozen.toml: 38 nets rerouted, changed layers M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The router reported 0 violations in both stages. Of the 38 nets whose shapes differ from release
1.1's, 31 were touched by the change or the repair and 7 are neighbours that the router moved.

Every check passed but ``record``, which asks for a first run with ``--record`` (the closing run):

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 95 (control): rtl/buffer_reader.sv:83: u_reader.capture_pending stuck at 1
            note: survivor 100 (control): rtl/combiner.sv:307: 'beat_tone == 8'd0' stuck at 1, in the logic of u_combiner.pass_hold
    ERROR record       0 of 1 items passed
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38
             setup_slack_ns=0.029726 hold_slack_ns=0.009483

.. list-table:: Against release 1.1 (S6)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (M6)
   * - Setup, func SS
     - +30.4 ps
     - +29.7 ps, the same path
   * - Hold, FF
     - +9.5 ps
     - +9.5 ps, the same path
   * - Static IR drop VDD / VSS
     - 2.28% / 2.50%
     - 2.28% / 2.50%
   * - Power at SS
     - 157.78 mW
     - 157.78 mW
   * - Clock-pin slew at TT
     - 28.8 ps
     - 28.8 ps
   * - Wire length
     - 518,436 um
     - 518,786 um

The setup loss of 0.65 ps is on the same path as in release 1.1 (``rpt_tready`` to
``head_data[1]``). Its data path (201.1 ps) and capture clock (883.6 ps) are unchanged to a tenth
of a ps, and the input delay starts 0.6 ps later: the sign-off's constraints count the port budget
from the register nearest the mean clock arrival, and the new sink and the rerouted leaf moved
that choice from ``u_stage64.g_memory.held_im[26]`` to ``u_stage16.g_flops.chain_re[9][4]``, the
mechanism of run M2. No path of the change is near the worst.
