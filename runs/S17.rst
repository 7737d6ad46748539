S17: release 1.3.1's ``rtl`` check run again
============================================

Release 1.3.1's ``rtl`` item stands in ``signoff/pending`` as a fault of the tool (run S14). It
was run again on the same layout G7 (final DEF ``8d6303ad...``, the one signed off in S14c) with
the installed ``signoff`` 1.6d: ``signoff run signoff/prach_1g6.toml --only rtl -j 4 --out
build/signoff-rtl-1g6-retry`` in the project folder (7 min 22 s), summary in
``runs/signoff/S17.txt``:

.. code-block:: text

    OPEN  rtl          5 of 6 items passed, 433 s
            fail registers: 7 of 16659 registers' next states differ from the RTL:
              g_lane[0].u_lane.u_ifft.u_twiddle2.u_multiply.u_imaginary.result[17] ... and 2 more
            note: 1 registers of the RTL have no partner: ...u_twiddle2.u_multiply.u_imaginary.middle[32]
            note: 5 registers of the final netlist have no partner: ...u_imaginary.middle[3][32],
              scan_lockup_3, scan_lockup_4, scan_lockup_6, scan_lockup_9

The result is S14's, item for item. The routed netlist names the register
``middle[3][32]`` in both lanes, each an ``SDFHx1`` with its clock, data and scan pins connected
(the two instances in ``build/1g6/final.v`` were read), and the check pairs lane 1's. The item
stays open with its ``tool:`` reason, and the own equivalence proof of the routed netlist against
the RTL (``make grade-equivalence``) still stands in for it.
