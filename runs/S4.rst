S4: first closing run, make signoff from a clean checkout
=========================================================

``make signoff`` in a fresh clone of commit ``d1d8ceb`` with an empty build folder: synthesis,
the layout through the GDS (its ``final.def`` equal, byte for byte, to that of run R18 made in the
working build folder), the views, the equivalence check and the whole sign-off. It took 25 min
34 s and gave ``SIGNOFF FAIL``: 28 checks passed and one failed.

    FAIL  record       15 of 18 items passed
            fail excepted_endpoints: 402, recorded as 400 (within 0.02)
            fail power_mw: 157.72, recorded as 161.89 (within 3.24)
            fail synth_cells: 78711, recorded as 81941 (within 1.64e+03)

The clone held the figures of S2 in ``runs/signoff.csv``, from before the clock gates for power;
the figures of S3 were committed after it. The make target stopped at the failure, so the own
checks did not run in this clone. They passed on the same layout in the working folder (run R18).

The slack check passed, but setup at SS was +22.3 ps, below the +24.3 ps of S2, on a path from the
input ``rpt_tready`` to ``u_detector.u_output.head_data[1]``. Two hold buffers stood on it. The
hold ECO runs with FF alone and could not see setup at SS. The setup ECO now runs after the hold
ECO (run R19), and ``make signoff`` runs the own checks whatever the sign-off's verdict.

Other figures: hold +9.8 ps (FF), IR drop 2.28% VDD and 2.50% VSS, power 157.7 mW, clock skew
31.7 ps and port skew 9.4 ps, DRC clean on the 85 windows drawn, mutants 30/30 and 19/20.
