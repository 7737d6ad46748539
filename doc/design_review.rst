Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the specification now
carries, and the bench run or layout run that covers it. A row stays open until its test exists
and passes; the status column says which rows are closed and by which run. The bench runs
named there all passed on the RTL of commit 5a2d1ac, and the layout runs are those of the run
records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The drain was one frame, counted at the IFFT input. With the lanes idle after an occasion the
       last round's profile is complete only after the IFFT latency and its reads take another
       frame, so the last two roots were never reported, and round 0 read a stale half.
     - high
     - Drain frame plus empty frames until it has left the lanes; an unreported flag on each
       profile half, required by the detector's reads.
     - Bench ``+test=gaps`` (single occasions with idle gaps, 1 root)
     - closed: ``gaps`` passes
   * - DR-2
     - ``rpt_tready`` registered at its pin made the report master act on the previous cycle's
       ready, skipping or repeating reports.
     - high
     - ``rpt_tready`` drives a two-entry output stage directly; the ingest side is a skid buffer
       with a registered ``ing_tready``.
     - Bench ``+test=backpressure``
     - closed: ``backpressure`` passes
   * - DR-3
     - Synchronous resets behind closed clock gates never act, so lane state stays unknown after
       power-up.
     - high
     - Every gate enable is forced on while its part of the reset tree is active; the minimum
       reset length counts the gate.
     - Four-state reset simulation; bench ``+test=resets``
     - closed: reset simulation and ``reset_core`` pass
   * - DR-4
     - Malformed ingest (early or missing TLAST, an occasion cut short) either corrupted later
       symbols or left a half without a mask, and the lanes waited forever.
     - high
     - Start rule, one counted error per break, beats dropped to the next start, the occasion
       written into the same half again; a half is complete only after its excision pass.
     - Bench ``+test=malformed``
     - closed: ``malformed`` passes
   * - DR-5
     - Lanes on roots beyond the root count gave false reports; three lanes miss the throughput
       goal.
     - medium
     - A lane whose root index is at or above the root count idles and reports nothing. The
       build uses two lanes.
     - Bench ``+test=detection`` (3 roots); ``+test=workload``
     - closed: ``detection`` and ``workload`` pass
   * - DR-6
     - A frozen pipeline lost data from macros that stay clocked: a mask write replaced read data
       still to be used, and a gated buffer half returned unknown data.
     - medium
     - Macro reads consumed by the lanes are captured in the cycle after the read, and the buffer
       halves are gated with the reads.
     - Bench ``+test=backpressure``
     - closed: ``backpressure`` passes
   * - DR-7
     - ``occasion_cycles`` measured between last reports depends on which roots detect.
     - medium
     - Every occasion ends with a summary report carrying TLAST; the figure counts between
       summaries.
     - Bench ``+test=workload``
     - closed: ``workload`` passes
   * - DR-8
     - The excision threshold had no start value; a threshold of 0 excises every tone forever.
     - medium
     - ``M`` loads ``M_init`` before each occasion through a static select in the loop.
     - Bench ``+test=excision`` (all-excised case and recovery); four-state reset simulation
     - closed: ``excision`` and the reset simulation pass
   * - DR-9
     - The lanes did not fit strips that started under the buffer reader.
     - high
     - Lane strips run the full width of the south half; the register port, register file and
       sequencer sit east of the buffer row.
     - First placement (density map) and the floorplan check in CI
     - closed: check-floorplan passes on R11
   * - DR-10
     - The two profile memories cannot stack under the buffer row in one column.
     - medium
     - The profile memories stand in the east column beside the detector.
     - Floorplan check in CI (macro legality and channels)
     - closed: check-floorplan and sign-off ``macros`` pass
   * - DR-11
     - One wide M7 band with no via stacks left the M6 grid carrying current sideways, over the
       IR-drop limit.
     - high
     - At least four bands of at most 21 um with M6-to-M8 via columns between them, away from the
       buffer reader and the lane heads.
     - Sign-off IR drop at SS; congestion map at global route; M7 band check in CI
     - open: 24.7% and 26.8% drop in sign-off run S2
   * - DR-12
     - The excision loop does not close in LVT with a barrel shifter inside it.
     - medium
     - The loop is SLVT, and ``M >> b`` is one AND-OR level from a registered one-hot ``b``.
     - Placed timing of ``excision_loop`` at SS and FF; the loop timing report
     - closed: ``excision_loop`` +22.1 ps at SS and +300.2 ps at FF after extraction (R11); it closes without forcing the loop into SLVT
   * - DR-13
     - SLVT on the multipliers could pass the 32% cap.
     - medium
     - Multipliers are pipelined to close in LVT; SLVT elsewhere only by slack.
     - SLVT share check at every placement
     - closed: SLVT 6.4% of the placed cells (R11)
   * - DR-14
     - The kept count was freed with its mask slot while the detector still needed it.
     - medium
     - Kept count and occasion number travel with each round to the detector.
     - Bench ``+test=backpressure`` (held across an occasion boundary)
     - closed: ``backpressure`` passes

Second review
-------------

These cases were found later by reading the plan against the requirements. Each was worked
through the specification and the RTL as they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - With an odd root count the idle lane's clock stopped at the start of the last round, while
       its previous root was still in the IFFT, so that root's profile lost beam 15 and its reports
       were wrong.
     - high
     - A lane's gate stays open while it has a root in the current round or in the previous round,
       and through a drain.
     - Bench ``+test=detection`` (3 roots on two lanes)
     - closed: ``detection`` passes
   * - R2-2
     - An occasion abandoned in its last beam had already overwritten part of the long-term
       statistic, so the next occasion blended those tones twice.
     - high
     - Two long-term regions. The pass writes the spare one, and the regions swap only when the
       occasion completes in order.
     - Bench ``+test=malformed`` (early TLAST in the last beam)
     - closed: ``malformed`` passes
   * - R2-3
     - The plan did not say which occasion a register write affects, so a root count change in
       sustained traffic could cut an occasion short or make it overrun.
     - medium
     - Every field that affects results is copied at an occasion's first beat and travels with it
       through excision, the lanes and the detector.
     - Bench ``+test=registers`` (write during an occasion)
     - closed: ``registers`` passes
