F1: two RTL faults of releases 1.2 to 1.5, their tests and their mends
======================================================================

Both faults lay in RTL that releases 1.2, 1.3, 1.4 and 1.5 share (ingest, combiner, sequencer and
register port). Each has a test that fails on the RTL of ``54249fe`` and passes on the mended RTL
of ``adb13a0``. The tests were run from a working tree of the project, the old RTL from an export
of ``54249fe``.

A configuration write that meets a held first beat
--------------------------------------------------

The sequencer copied the configuration into a half's snapshot on ``fill_start``, when the
combiner took the occasion's first beat out of the ingest queue. With both halves busy that
beat waits for up to a whole occasion's processing, so a write acknowledged during the wait,
meant for the next occasion, was taken by the waiting one. The mend takes the copy in the cycle
in which the ingest queues the first beat (``start_accepted``, one cycle after the port accepted
it), and the snapshot takes that copy at the fill.

``make unit-held_start`` (``tests/unit/held_start_tb.sv``, at two lanes and at one) sends A with
64 roots at threshold 0x40, sets ``root_count`` to 1, sends B and then C, whose first beat waits
behind the two busy halves, and writes threshold 0x41 and two roots while it waits. A second
case breaks the waiting occasion after its second beat, so that the next first beat queues behind
it. On ``54249fe`` the bench failed at both lane counts with 11 errors::

   ERROR at 126174033: occasion 12: summary 80018b0c0000234b, expected 80008b0c000022c0
   ERROR at 126174033: occasion 12: 1 detection reports, expected 0
   ERROR at 274282443: occasion 23: summary 80018b17000023d6, expected 80018b170000234b
   FAIL held_start_tb (11 errors)

On ``adb13a0`` it passed (62 of 62 checks at each lane count, 45 s with the two builds)::

   held_start_tb case 1, 2 lanes: C held 104392 cycles, writes in cycles 53728 to 53841, A in round 7
   held_start_tb case 1, 2 lanes: C 12 summary 80008b0c000022c0 (T 0x40 x 139, 1 roots in 1 rounds)
   held_start_tb case 2, 2 lanes: D 23 summary 80018b170000234b (T 0x41 x 139, 2 roots in 1 rounds)
   PASS held_start_tb

.. list-table:: The occasions under test, two lanes (one lane)
   :header-rows: 1

   * - Occasion
     - ``54249fe``
     - ``adb13a0``
   * - First case, C (12)
     - ``80018b0c0000234b``, 0x41, 2 roots in 1 round (2 rounds)
     - ``80008b0c000022c0``, 0x40, 1 root in 1 round (1 round)
   * - Second case, D (23)
     - ``80018b17000023d6``, 0x42, 3 roots in 2 rounds (3 rounds)
     - ``80018b170000234b``, 0x41, 2 roots in 1 round (2 rounds)

The bench's own timing checks were seen to fire on two hand edits of a scratch copy: with waits
allowed only up to the fourth beat it reported ``ing_tready low at beat 4``, and with the writes
moved ahead of C's first beat the write-window check failed. The top-level testbench passed on
the mended RTL at 625 ps (``signoff run --only lock,design,bench``: bench 15 of 15).

A register request that outlives the core reset at power-up
-----------------------------------------------------------

The register port cleared ``core_request`` only by its synchronous reset, at the third
``reg_clk`` edge after ``reg_rst_n`` fell (10 to 15 ns), while a core reset of minimum length
ends about 8.7 ns after it falls. A port that powered up in its request state therefore handed
its write to the register file. The mend clears the request flop asynchronously from the
register reset synchronizer's output, which rises with ``reg_rst_n``.

The reset simulation (``make reset-sim``, with ``RESET_NETLIST`` for a netlist) gained six runs
that start the port holding a write of 1 to ``DETECTOR_THRESHOLD`` (the together, register-first
and core-first orders, each four-state and from a random start). On the RTL of ``54249fe`` and on
its synthesized netlist all six failed::

   FAIL  reset request_together: error: the register file performed 1 accesses that the host did
         not make at 42500 ps; error: DETECTOR_THRESHOLD reads 00000001 after the resets, not 00000100
   FAIL  reset netlist request_together: error: reg_ack is x after the register port's reset at
         97500 ps; error: no acknowledge within 64 register cycles, reg_ack x at 362500 ps

On the mended RTL and its synthesized netlist all ten runs passed at 666 and 625 ps, for example
``checked order together: DETECTOR_THRESHOLD 00000100 after the resets and 00000123 after the
core reset alone, 3 accesses made and 3 performed``. The four earlier runs pass on both trees.
The closing runs of the three releases run all ten on their routed netlists (runs S14 to S16).

Mutants
-------

The sign-off's ``mutants`` check (top-level testbench) passed in every closing run, but left
two new survivors in the sequencer: ``start_accepted`` inverted as the copy's load condition
(mutant 104 or 105) and the snapshot's load condition ``fill_start & (fill_half == h)``
inverted (95 or 96). Each was applied by hand to a copy of ``rtl/`` and ``held_start_tb`` failed
on it (first errors ``occasion 12: summary 80018b0c0000234b, expected 80008b0c000022c0`` and
``occasion 10: summary 80008b0b000022c0, expected 80018b0a000022c0``). The other survivors,
``capture_pending`` stuck at 1 in the buffer reader and ``beat_tone == 8'd0`` stuck at 1 in the
combiner's ``pass_hold`` load, are the ones listed for the earlier releases.

What was not tested
-------------------

* One seed of the held-start bench, one placement of the writes in each window, and only the
  threshold and root fields written; a write acknowledged in the very cycle of acceptance is
  not driven.
* The RTL keeps one configuration copy for every first beat in the ingest pipeline. Its
  argument (a later first beat can overtake an earlier one's fill only when the earlier occasion
  was broken within the five beats of the pipeline) was read, not proved.
* The reset orders are three, all overlapping. A core reset that ends before the register reset
  begins meets the port as it powered up, so a power-up request can still reach the core then;
  the interface specification (Resets) promises a clean start only for overlapping resets.
