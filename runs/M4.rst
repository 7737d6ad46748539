M4: the first metal-only layout of release 1.2
==============================================

``make THREADS=8 metal-finish`` on release 1.1's rebuilt database (run M3), after the review of
the change and the plan. The patch took 4 minutes (8 SAT proofs, 30 patterns from the solver),
``metal_logic`` and ``final`` 2 minutes. The router reported 0 violations, and the flow's timing
after extraction read setup +28.4 ps and hold +10.0 ps at SS.

.. code-block:: text

    rectified u_reg_file.rdata[17]$_DFFE_PP_/D = _061972_ | ~_036320_ & ~u_reg_file.last_held$_DFFE_PP_/QN & ~_036326_
    rectified u_reg_file.rdata[8]$_DFFE_PP_/D = eco_stat_hold_net_205 | ~_036328_ & _036327_
    added u_reg_file.last_held$_DFFE_PP_ on spare_r3c8_flop1 with spare_r3c8_rst1, clock leaf clknet_leaf_94_core_clk
    patched u_reg_file.rdata[17]$_DFFE_PP_/D proved equal to the new netlist (and rdata[8], last_held)

The sign-off, run as ``--only frozen,rtl,equiv`` on this layout:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 207 s
    PASS  frozen       13 of 13 items passed, 210 s
    PASS  rtl          7 of 7 items passed, 443 s
            note: not a full proof: 16 of 49148 compare points rest on 20000 random cycles
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=36

``rtl`` passes on release 1.2, where it failed on release 1.1 (run M1). Since run M1 found that the
check's outcome on lane 1 follows edits far from it, this pass says nothing about lane 1 that
``equiv`` and the team's own proof do not.

The team's own equivalence proof then stopped undecided (exit 2 after 621 s): it pairs registers
by name and found no partner for ``last_held``, which lives in ``spare_r3c8_flop1``. With the
spare flop renamed in the check's copy of the netlist, it passed in 32 s (exit 0).

The whole sign-off then ran on the same layout. It failed ``electrical`` on three pins of one net,
the long ``pass_hold`` route, and passed every check that finished before it was stopped (lock,
rebuilt, size, structure, design, coverage, bench, parasitics, slack, placement, corners, grid,
frozen, crossings, lvs, exceptions, constrained, clocks, sdc, equiv and power):

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 335 s
            fail slew/func/SS: 3 pins over; worst spare_r3c8_nand1/A 0.3539 ns (at most 0.32),
                 eco_stat_hold_cell_240/B1 0.3463 ns (at most 0.32)

The run was stopped after 16 minutes, because the repair stage below rewrote the layout under
it, and its drc, ir, gatesim, mutants and later checks did not finish. The fix, a spare buffer by
the new ``metal_repair`` stage, is run M6.
