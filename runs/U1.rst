U1: unit benches of the Booth coders and of the report path under reset
=======================================================================

The top-level testbench leaves two parts of the design weakly tested at one lane. The power
stage's Booth coder of ``X'_Q`` only sees the small values that 16-bit bins give, so digits 5 to 7
are hardly driven: a fault planted by hand in digit 5 passed every run, and mutant 10 (digit 6)
survives the sign-off's ``mutants`` check. And no reset case was known to land on reports queued
in the report FIFO at one lane (run B2). We added a unit bench for each, both run in Verilator by
``make unit`` and in CI, and both described in ``tests/unit/README.rst``. The testbench itself is
locked and was not edited.

Booth coders and squarer
------------------------

``booth_tb`` drives ``booth_encode`` over every value at both widths that the RTL uses (17 for the
power stage, 16 for the twiddle multiplier and the ZC generator), the power stage over every
rounded value of each input with the other held at six values, plus 4,000,000 random pairs, and
the product sum at the power stage's parameters. Its references are computed from the definition
of radix-4 recoding and of ``(rnd(X_I, 12)**2 + rnd(X_Q, 12)**2) >> 5``. On the tree (seed 1,
21 s from an empty build folder):

.. code-block:: text

    booth_tb seed 1: coder 17 131072 (0 bad), coder 16 65536 (0 bad), power sweep 1572888 (0 bad), power random 4000000 (0 bad), product corners 6561 (0 bad), product random 2000000 (0 bad), largest power 67108864, 0 mismatches
    PASS booth_tb

Each patch was applied in a scratch copy of the tree:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Result
   * - ``tests/faults/booth_digit5.patch``
     - The ``~high & middle & low`` term of the ``two`` bit of digit 5 of ``u_code_im`` held at 0
     - ``FAIL booth_tb: 599964 mismatches``
   * - ``tests/faults/booth_mutant10.patch``
     - The same term in digit 6, the change of mutant 10
     - ``FAIL booth_tb: 860375 mismatches``
   * - Power random phase cut by 1,000 vectors (by hand)
     - A phase short of its planned count
     - ``FAIL booth_tb: counts off plan``

The patches recompute the one bit in ``power_stage.sv``, because the coder module is shared by
six instances. A scratch simulation over all 65,537 rounded values showed the patched coder
output equal to a coder with the mutation at that digit alone. That is a simulation, not a proof.

Report path under a core reset
------------------------------

``report_reset_tb`` drives the detector at one lane from a model of the sequencer and the lane,
and lands the detector's reset with ``rpt_tready`` low on one queued report, a full FIFO with
both output entries, a group cut after three of its eleven reports, a push cycle, and a cycle
with a transfer and a push. It checks that nothing leaves during the reset, that nothing from
before it leaves after it, and that the next groups are whole. On the tree (9.7 s):

.. code-block:: text

    report_reset_tb: 5 of 5 cases passed, 30 of 30 checks passed, 173 reports and 17 summaries sent, 57 dropped by resets
    PASS report_reset_tb

With ``tests/faults/fifo_reset.patch`` (the FIFO's read pointer without reset) in a scratch copy:

.. code-block:: text

    ERROR at 781551: stale report 000401100000fe71 (tlast 0) after the reset
    report_reset_tb: 1 of 5 cases passed, 13 of 30 checks passed, 181 reports and 13 summaries sent, 83 dropped by resets
    FAIL report_reset_tb: 68 errors, 5 of 5 cases run, 30 of 30 checks run

The interface specification said what a core reset does to the stream but not to reports already
queued, so its section Resets now says it: every queued report is discarded, none from before the
reset is sent after it, and the reset reaches the stream at the third ``core_clk`` edge after
``core_rst_n`` falls, so up to three reports can still leave before it. The register port reset
drives ``u_reg_port`` alone and has no path into the report path, so it has no case here.

The testbench does land a reset on queued reports
-------------------------------------------------

A copy of the testbench that printed the report path's state when the core reset reached the
detector, run outside the tree at one lane, showed that the stalled-stream case of ``reset_core``
(occasion 0x75, ``rpt_tready`` low) meets 12 reports in the FIFO and both output entries full:

.. code-block:: text

    PROBE reset reaches detector: fifo 12 head 1 spare 1 hold 00 pending 0 tvalid 1 tready 0

Run B2 looked only at the two cases that cut a flowing stream, and the weak point that "no reset
lands on queued reports at one lane" was wider than its evidence. The testbench's own README
keeps that sentence, since the testbench is locked.

Faults in the sign-off
----------------------

Both patches with their unit benches are ``[[fault]]`` entries of ``signoff/prach_1lane.toml``.
``signoff run signoff/prach_1lane.toml --only faults -j 4`` on the tree gave ``PASS faults 2 of 2
items passed`` in 37 s: each patch fails its bench in a copy of the project, and each bench
passes on a clean copy.

Not done
--------

* Mutant 10 stays a survivor of the sign-off's ``mutants`` check, which runs the top-level
  testbench alone. The unit bench kills its change.
* The product sums behind the width-16 coders are not driven, and the power stage is not
  exhaustive over pairs of inputs.
* The report bench enters at the detector's reset, so the synchronizer, the reset tree and the
  reports that can leave in the first three cycles are outside it. Its full-FIFO case is forced
  past ``report_room``, and it runs one seed.
