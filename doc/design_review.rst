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
     - closed: 2.28% (VDD) and 2.50% (VSS) in the closing run S5 of release 1.0, after 24.7% and
       26.8% in run S2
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
     - Every field that affects results is copied when the port accepts an occasion's first beat,
       waits with that beat while it waits for a half, and travels with the occasion through
       excision, the lanes and the detector.
     - Bench ``+test=registers`` (write during an occasion); unit bench ``held_start_tb`` (write
       acknowledged while the first beat is held behind two busy halves, and behind a broken
       occasion)
     - closed: ``registers`` and ``held_start_tb`` pass

Power grid review
-----------------

The grid that the drop budget of the specification (Power grid) sizes was read by someone who had
no part in it, before any whole sign-off run on it, against the budget's arithmetic, the layout
rules, the bump model and the routing. Each finding gives what was done and the run that judges
it. The drop figures are the sign-off's ``ir`` check on run R14 (runs/R14.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
     - Status
   * - PG-1
     - The budget spread every milliampere evenly, while the SRAMs draw 145 of the 257 mA at a
       few points, and its current table added up to more than the total.
     - high
     - The current table splits SRAMs (145 mA) from standard cells (112 mA). The SRAM feeds
       and the M6 spans next to them are budgeted as point loads, and one more M7 pair stands
       over the last delay lines.
     - Run R14, ``ir``: worst point a delay line, 13.0 mV (VDD) and 15.9 mV (VSS)
     - closed
   * - PG-2
     - East of the last band, which ends at the core edge, nothing feeds M6 from the east, so
       the detector column is fed from one side over 23 um (6.4 mV estimated).
     - medium
     - Budget row corrected. No change to the bands, since the measured drop there is within
       the limit.
     - Run R14: worst east of the last band 9.7 mV (VDD) and 10.5 mV (VSS)
     - closed
   * - PG-3
     - The mask memory is 6 um tall, so only one M6 strap of each rail crosses it and carries
       all of its 9.8 mA.
     - medium
     - No change beyond the denser M7 above it. The memory is judged on its own line of the
       drop table.
     - Run R14: 11.4 mV (VDD) and 15.0 mV (VSS) at the mask memory
     - closed
   * - PG-4
     - The sign-off lets an SRAM's current into each rail at one point, so the dense macro
       straps help the two next to it most, and the M4 to M5 vias were missing from the budget.
     - medium
     - Stated in the budget's SRAM feed row.
     - Run R14 drop table: macro M4 rails 4.7 mV and M4 to M5 vias 1.2 mV at the worst point
     - closed
   * - PG-5
     - The bump origin was not stated. With the first VDD bump at (12.5, 12.5) um 20 VDD and
       15 VSS bumps land on the block, and the chip may align its array otherwise.
     - medium
     - The origin is stated in the specification and the integration notes as an assumption,
       and the array shifted by half a pitch was judged as well.
     - runs/bumps.rst: 2.92% VDD and 2.10% VSS with the shifted array; S5: 2.28% and 2.50%
     - closed
   * - PG-6
     - Arithmetic slips: a stack serves two half rows, and the cell path adds up to 14.9 mV,
       not 14.5. The budget spends the whole 3% on the block.
     - low
     - Corrected in the budget text, which now says that the chip's drop comes on top.
     - Reading of the specification
     - closed
   * - PG-7
     - Within 3.24 um of an SRAM pin edge the rails span 10.8 um between straps, and the hold
       buffers there draw more than the average.
     - medium
     - Stated in the budget. No change, since the path has room.
     - Run R14: 12.9 mV at a cell in such a zone, 11 mV of it in the rails
     - closed
   * - PG-8
     - The V5 to V7 arrays keep their cut spacing by 1 nm, and the sign-off's DRC drew 85 of
       425 windows.
     - medium
     - DRC with further seeds once the layout was final.
     - ``drc`` with 15 further seeds (runs/DRC.rst): 323 of 425 windows checked, all clean
     - open: 102 windows not checked
   * - PG-9
     - The count of M7 pairs west of the bands left out the first strap's offset, so another
       band start could put a pair up to 0.6 um into the first band.
     - medium
     - Count corrected in the grid script. The own band check fails on any block shape on M7
       inside a band.
     - ``make checks`` band check on the routed DEF
     - closed
   * - PG-10
     - The specification still placed the bands east of 46% of the core width.
     - low
     - Floorplan section rewritten for 58% and the die width.
     - Reading of the specification
     - closed
   * - PG-11
     - The source script took 1,000 database units per micron for the die outline, and drops a
       pad whose centre lies off the die.
     - low
     - The die now uses the DEF's units. No pad centre lies off the die at the stated origin.
     - Regenerated sources equal the committed ones on run R14
     - closed
   * - PG-12
     - The straps take 23% of M6, 31% of M7 west of the bands and a third of M5 over the SRAMs,
       and the wider M6 covers more of the register file pin edges.
     - medium
     - Judged at global route and after detailed routing.
     - Runs R14 to R19: at most 5 M6 tracks over at global route, router clean; closing run S5
       passes routing and slack
     - closed

Release 1.1 review
------------------

The held long-term statistic, its model and the ECO plan (how the start is reproduced, how the
difference is found, placement, scan, clock, routing and what the frozen comparison keeps) were
read by someone who had no part in them, after the trial logic stage of run E1 and before the
runs that build release 1.1. The reading hunted for failures at mode changes, resets and limits,
and worked each case against the specification, the model and the trial layout. A directed bench
of the reader's own (first occasion with the bit set, held then blending occasions, a write in
mid-occasion, abandoned last beams with the bit set and clear, ``stat_shift`` 0 and 7, both halves
with different copies, a core reset in a held pass) matched the model on the patched RTL, and a
copy without the first-occasion guard on ``pass_hold`` failed it with 21 errors.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
     - Status
   * - ER-1
     - The patched copy still ran release 1.0's testbench, which expects ``CAPABILITY`` version 1
       and an ``EXCISION_CONFIG`` without bit 12, so every run failed and nothing exercised
       ``stat_hold``. The unit benches left the new inputs unconnected.
     - high
     - The testbench change as its own patch (``eco/stat_hold_bench.patch``): register
       expectations, the model call with bit 12, and the ``stat_hold`` run.
     - Sign-off bench, coverage and mutants on the patched copy
     - closed: E4, 11 runs pass, 99.8% lines, 99.7% branches, mutants 30 of 30 and 19 of 20
   * - ER-2
     - A new register was stitched between stages 2 and 3 of ``u_reg_file.u_request_sync``,
       which loads the stage-2 net and breaks the rule that a synchronizer's stages stay together
       in their chain.
     - medium
     - The patch chooses each new register's scan predecessor: same clock, neither it nor its
       successor a synchronizer stage, one new register for each of the shortest chains.
     - ECO difference report; own scan checks on the ECO's DEF
     - closed: E3 and E4, five chains one flop longer, balance and synchronizer checks pass
   * - ER-3
     - The start was rebuilt at the make default of four threads, while release 1.0 repeats
       exactly only at eight, and nothing held the start to the signed-off layout.
     - medium
     - The start is built at eight threads whatever the ECO's count, and must match the
       committed checksums of the released DEF and netlist (``eco/release-1.0.sha256``). The
       final stage script of release 1.0 is left unchanged.
     - Run E1 (checksums of both rebuilds)
     - closed: E1, the start stops unless it matches
   * - ER-4
     - Reused release nets are matched by 6,144 random patterns; a net that differs only under a
       rare condition (a 14-bit compare is 1 in about 35 patterns) could be matched wrongly.
     - medium
     - The patch is accepted only when the equivalence of the ECO's netlist with the changed RTL
       is proved; CI runs that proof and its self-test on the ECO.
     - ``make eco-equivalence``; sign-off ``equiv`` and ``rtl``
     - closed: the proof refused six matches in E3, and equiv and the own proof then passed
   * - ER-5
     - The three clock leaf nets that take new registers are routed again whole, so about 69
       release flops get new clock wiring, against the plan's wording that other wires stay.
     - low
     - Plan corrected; skew and hold of those leaves judged again.
     - Sign-off ``clocks`` and ``slack``; own clock check on the ECO
     - closed: E4, skew 31.7 ps (own 34.9 ps), hold +9.5 ps

Release 1.2 review
------------------

The held-pass status bit (specification and interface), its RTL, its model and the metal-only
plan (start, difference, the spares that it takes, the new flop's clock leaf and chain, the
layers and the repair allowed) were read by someone who had no part in them, before the first
run of the metal-only stage. The reading worked mode changes, resets, reads racing the update and
abandoned last beams through the RTL and the model, and checked the patch's OR terms, the reused
nets, the clock leaf and the scan position against release 1.1's netlist. It found no fault in
the change itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - MR-1
     - The own clock and scan checks left out every flop named ``spare_*``, so the spare flop that
       becomes ``last_held`` on ``clknet_leaf_94_core_clk`` would have stayed out of the skew
       figures and of the count of chained flops.
     - medium
     - Only spare flops whose clock pin is still on a spare tie net are left out; a used one is
       judged like any other sink and scan flop.
     - Own ``check-clocks`` and ``check-floorplan`` on release 1.2 (run M6: 255 spares left out,
       the used flop judged; the floorplan check fails on a copy with it unchained)
     - closed
   * - MR-2
     - Chain 6 (``scan_in[6]``) grows from 989 to 990 flops, all inverting, so ``scan_out[6]``
       shifts out the complement of what a release 1.1 chain description predicts.
     - low
     - The chain lengths and the changed polarity stand in the integration notes, and the shift
       simulation rebuilds the chains from the DEF.
     - Own scan shift simulation (run M6, 18 of 18 items, chain 6 of 990 flops); integration
       notes, Release 1.2
     - closed

Speed grade review
------------------

The section "Speed grade 1.6 GHz" of the architecture plan was read against the requirements and
release 1.2's figures (run S7 and the bump probe) before the grade's plan was written. These are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SG-1
     - Run S7's worst path, ``rpt_tready`` to the report head registers, has +29.7 ps at 667 ps and
       about -12 ps at 625 ps. Moving the data select after the registers only puts the mux on the
       240 ps output budget.
     - high
     - Outputs stay registered, and the ready's tree is shortened by copies of the head's valid bit,
       each making the load enable of eight bits.
     - Report setup at SS in the grade's signed-off timing (run S8: +29.4 ps on ``rpt_tready``, +66.4 ps on the report outputs)
     - closed
   * - SG-2
     - The excision loop goes from +33.2 ps to about -8.5 ps at SS, and is mostly LVT in S7. Its FF
       hold is only +13.3 ps, which faster cells shorten.
     - high
     - SLVT and sizing on the loop first, each judged at FF hold; shorter logic only if needed.
     - ``excision_loop`` at SS and FF; the own loop report (run S8, setup +39.8 / +278.2 ps, hold +32.3 / +12.1 ps at SS / FF)
     - closed
   * - SG-3
     - SLVT swaps shorten hold paths while the worst FF hold is +9.5 ps and the hold buffers
       (about 8,500) already exceed the plan's 8,000.
     - medium
     - Hold buffers counted by cause after every routed run, cut where the cause allows, the rest
       stated with its causes.
     - Hold at FF in both modes (run S8: +7.7 ps); hold buffers by cause (runs G2, G3, S8: 8,135 to 4,433)
     - closed
   * - SG-4
     - The multipliers are over a quarter of the cells, so SLVT on them by slack alone could pass
       32%, and a missing stage would be found only after placement.
     - medium
     - The synthesized netlist is timed at 625 ps first, by unit, before layout.
     - Run G1; SLVT share at every placement (run S8: 10.9% placed, 13.2% final)
     - closed
   * - SG-5
     - A grid change on M9 would alter the LEF's power pins and break the drop-in claim.
     - medium
     - The drop is computed on the grade's own workload, and any grid change stays below M8.
     - Sign-off ``ir`` (run S8); the views check against release 1.2's LEF and ``frozen`` on V8, M9 and V9
     - closed
   * - SG-6
     - With the bump array shifted by half a pitch, release 1.2 drops 2.92% on VDD at a clock
       buffer in front of lane 1's 32x46 delay line, which scales to about 3.1% at 1.6 GHz.
     - high
     - The drop is judged at both alignments, and the grid is strengthened below M8 where needed.
     - Sign-off ``power`` and ``ir`` with both bump files (runs G4 to G6, S8)
     - closed
   * - SG-7
     - Release 1.2's flow repairs hold before setup, and nothing after, so the setup repair's swaps
       can break the +9.5 ps worst hold.
     - high
     - A final hold pass after the setup repair, with the hold buffers counted on the final mix.
     - Hold at FF in both modes on the grade's routed design (run S8: +7.7 ps)
     - closed
   * - SG-8
     - The die area is the only locked bar of the outline, so pins and M7 bands could move with the
       grade's own congestion and change the LEF.
     - medium
     - Outline, pins and M7 bands stay release 1.2's, held by the sign-off's ``frozen`` check
       against release 1.2's layout and by the views check of the LEF.
     - ``frozen`` (outline, pins, pin order, ports, V8, M9, V9) and the own views check (run S8)
     - closed

Grade plan review
-----------------

The grade's plan (the constraints, the first timing, the RTL changes for timing, Vt and hold,
floorplan, grid and spares, and the flow as written at that point) was read by someone who had
no part in the grade, before its first layout run. The reading recomputed the budgets and limits
and hunted for failures at limits and mode changes. It ran no tool.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - GR-1
     - The flow placed the pins by the grade's own netlist and placement, so ``frozen`` pins and
       pin order would fail and the LEF would differ from release 1.2's. The views check compared
       the LEF only with the grade's own DEF.
     - high
     - Every signal pin is placed from release 1.0's final layout (kept by releases 1.1 and 1.2),
       and the views check compares size, pins and M7 to M9 metal with release 1.2's LEF.
     - ``frozen`` in the grade's sign-off and the own views check with the reference LEF (runs G6, S8)
     - closed
   * - GR-2
     - The final hold pass at FF alone sees no setup at SS, so it can put a buffer on the excision
       loop's threshold pins or on ``rpt_tready`` and break setup that nothing repairs afterwards
       (the mechanism of run S4).
     - high
     - The final hold pass loads SS and FF, so the repair refuses moves that break SS setup, and
       the final stage reports every group at SS and FF.
     - ``excision_loop`` at SS and FF; sign-off ``slack`` (run S8)
     - closed
   * - GR-3
     - Nothing in the grade's configuration judged the shifted bump array, and the probe of
       release 1.2 stayed under the build folder.
     - high
     - A committed source file for the shifted array (``scripts/power_sources.py --shifted``), and
       the grade's configuration takes either with ``-D bumps=_shifted``.
     - Sign-off ``power`` and ``ir`` on the grade with both files (runs G4 to G6, S8)
     - closed
   * - GR-4
     - The own layout checks read release 1.2's constraints, so the loop report would show the
       grade 41.7 ps better than it is, and the views check would fail its SDC views. The frozen
       start is built by no grade target.
     - medium
     - The grade's checks export its constraints, pass them to the views check, and the grade's
       sign-off target builds release 1.2 first.
     - The grade's own checks and their self-tests (run S8)
     - closed
   * - GR-5
     - After the report stage's change, the first timing still put lane 0 at +24.6 ps with ideal
       clocks, about 20 ps short of what layout takes, from one IFFT register driving over a
       hundred loads.
     - medium
     - The half and rotation selects of each IFFT stage are kept in one register copy for every
       eight bits of each use, before layout.
     - Run G1 (second timing); lane setup at SS after routing (run S8)
     - closed
   * - GR-6
     - The setup ECO's margin of 28 ps was set to land release 1.2 near +30 ps, and at 625 ps it
       swaps many more cells to SLVT and shortens more hold paths.
     - low
     - The grade's setup ECO margin is 12 ps.
     - SLVT share and hold at each routed run (runs G2 to G6, S8)
     - closed
   * - GR-7
     - The plan gave 355 ps inside the ingest budget, leaving out the 20 ps of setup uncertainty
       that it counted on the report side.
     - low
     - Corrected to 335 ps.
     - Sign-off port budgets
     - closed

Derivative review
-----------------

The section "One-lane derivative" of the architecture plan was read against the requirements
before the derivative's work began. These are its findings, each with the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DV-1
     - The testbench's waits and watchdogs are cycle counts for two lanes. At one lane the workload
       needs about 498,000 cycles after the second occasion's last beat and waits 400,000, so it
       fails with one summary and prints neither ``occasion_cycles`` nor ``lanes``.
     - high
     - Every cycle limit scales with the lane count read from ``CAPABILITY`` and stays as it is at
       two lanes. The testbench leaves the locked set for this change and returns to it before
       closure.
     - All eleven runs at one and at two lanes, the two-lane figures against release 1.3's (runs B1, B2); the testbench is in the locked set again, and ``lock`` passed in the closing run of release 1.4 (run D4)
     - closed
   * - DV-2
     - A define has nothing to act on while the top declares ``LANES`` as a parameter set to 2, and
       a design file passes only defines, so the sign-off's bench, coverage, mutants and proofs
       would stay at two lanes while a flow given one lane builds one.
     - high
     - The top takes the default of ``LANES`` from ``PRACH_LANES`` (2 where undefined). The design
       file, synthesis, equivalence check and benches read the same define, the release patches
       are written anew, and the two-lane netlist stays as it was.
     - Synthesis of the tree at two lanes equal to release 1.3's netlist, the equivalence check of release 1.3's routed netlist against the changed RTL, the release patch check, release 1.0 rebuilt to its checksums, and ``lanes`` 1 in the derivative's bench (runs D1, B1, D2)
     - closed
   * - DV-3
     - No locked bar held the derivative to one lane. A two-lane build passes the per-lane and
       per-time goals and the cell ceiling, and a die-area goal would then be fixed from it.
     - high
     - A locked goal holds ``bench_lanes`` to exactly 1.
     - Sign-off ``goals`` of ``prach_1lane`` (run D2: ``bench_lanes`` 1)
     - closed
   * - DV-4
     - With four 12.96 um channels the buffer row is 168.9 um, about 80% of the core width, so the
       west column, buffer reader and lane need nearly the whole south band.
     - medium
     - The lane runs the full width of the south band, under the east column too, and the first
       synthesis sets each region's size.
     - First placement and the floorplan check (run D2)
     - closed
   * - DV-5
     - The occasion-time goal was 0.09 ns below 264,765 cycles at 0.666667 ns, so a run exactly at
       the lane-cycle bound would pass one goal and fail the other.
     - low
     - The bound is 176,511 ns.
     - Sign-off ``goals`` of ``prach_1lane``
     - closed
   * - DV-6
     - With 1 to 64 roots the one lane is active in every round, so the idle-lane branch cannot be
       reached and a mutant stuck there cannot be caught.
     - medium
     - Coverage and mutants are measured again at one lane, an unreachable branch is excluded with
       its reason, and a mutant that survives is listed with its reason.
     - Sign-off ``coverage`` and ``mutants`` of ``prach_1lane`` (runs B1, B2: no branch that one lane cannot reach is counted, survivors 10 and 94 listed)
     - closed
   * - DV-7
     - The bump sources were written from the block's die, where 20 VDD and 15 VSS bumps land. On
       the derivative's die about 15 and 12 land.
     - medium
     - The sources are written again from the derivative's own DEF at both alignments.
     - Static drop at both alignments (run D2: 1.74/2.17% stated, 2.55/1.86% shifted)
     - closed
   * - DV-8
     - The drop's worst spot is local. Release 1.2 reached 2.92% on VDD with the shifted bumps at a
       clock buffer beside a delay line, which an average density (3.3 against 3.9 W/mm2) does not
       show.
     - medium
     - The derivative starts with the 1.6 GHz grade's M7 pairs west of the bands and over the delay
       lines, and the first drop map at both alignments decides the rest.
     - Static drop at both alignments (run D2: worst 2.55% on VDD at the 32x46 register file)
     - closed

Derivative plan review
----------------------

The derivative's plan (specification, section "One-lane derivative": outline, regions, floorplan,
pins, bands, grid and bumps, scan, spares, constraints and the bench at one lane) was read by
someone who had no part in it, before the derivative's first layout run. The reading recomputed
the figures and hunted for failures at limits and mode changes. It ran no tool but arithmetic.
The fixes below went into the plan and the flow before the first layout run (run D2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DL-1
     - Four bands of 17.92 um with a pair in each gap need 82.6 um, so the first band cannot start
       east of 129.7 um, while the last register file at 50% of the lane ended at 128.3 um. The
       bands could not move without landing on it, and the first band also covers the east end
       of the buffer reader if that reaches x 144 um as in the block.
     - medium
     - The register files move to 12%, 28% and 42% of the lane (the band is 1.45 times as tall as
       a lane strip of the block, so the stages sit closer to the head), 16 um west of the first
       band. The reader's extent is reported against the first band at placement.
     - Floorplan log and the first placement (run D2: last register file ends at 114.8 um, the reader reaches 144 um under the first band)
     - closed
   * - DL-2
     - The M7 pair in each 3.7 um gap stood 0.77 um from the band on its west, under the 1 um
       clearance of the plan.
     - low
     - The derivative centres the pair in its gap (``m7_gap_pair_centred``), 1.04 um from each band.
       The block's own pairs stay where they are, since its releases must rebuild unchanged.
     - The strap positions in the grid stage's DEF (run D2: 1.034 um from each band)
     - closed
   * - DL-3
     - At one lane the reset in ``reset_core`` while reports leave, and the reset of both ports with
       reports leaving in ``reset_port``, land with the report FIFO empty and ``rpt_tvalid`` low,
       since the occasion's reports trickle out over twice the rounds. The runs pass, so nothing
       shows that the cases lost their point.
     - medium
     - The bench resets on a cycle with ``rpt_tvalid`` high and fails the case if that never comes.
     - ``reset_core`` and ``reset_port`` at one and at two lanes, with bad-input stimuli that fail the new checks (run B2)
     - closed
   * - DL-4
     - The derivative's bump file was a copy of the block's, with points off the derivative's die,
       and no target wrote it again or checked it before the drop was judged.
     - medium
     - ``make derivative-power-sources`` writes both alignments from the derivative's grid, and
       ``derivative-power-sources-check`` in CI and in the whole sign-off fails while the committed
       files differ from what the grid gives.
     - The check in CI, seen to fail on a stale copy (run D2); sign-off ``power`` and ``ir`` at both alignments
     - closed
   * - DL-5
     - 1.5 times 141.480 um is exactly 3,930 sites, but the plan took 3,931 (212.274 um), since the
       product in floating point lands just above a whole number.
     - low
     - The core is 212.220 x 141.480 um, with the sites counted in whole numbers.
     - The floorplan check's aspect item (core exactly 3:2)
     - closed
   * - DL-6
     - The ingest check took the rows of the ingest and combiner registers together, and combiner
       registers in the row's channels reach y 141 um, so a group moved beside the statistics memory
       would pass. The 28 um bound was the whole span, not the group.
     - low
     - The check judges the group's length (at most 10 um), the pins against the span of the
       settings, and the median of the ingest registers against the span, with a bad-input case
       for a spread pin and one for a moved group. The order of the pins is not checked.
     - The floorplan check and its two bad-input cases (run D2)
     - closed
   * - DL-7
     - The derivative is for an occasion of about 175 us, 262,499 cycles, while the goals allow
       264,765 cycles (176.5 us). The plan also said that ``occasion_cycles`` includes fill and
       drain, but the bench measures the interval between back-to-back occasions.
     - low
     - The plan's text is corrected. The locked goals stand as the specification's bound, and no
       tighter bench check is added, since the 175 us is not a stated limit.
     - Sign-off ``goals`` of ``prach_1lane``
     - closed

Power and area recovery review
------------------------------

The section "Power and area recovery at 1.5 GHz" of the architecture plan was read against the
requirements before release 1.5's work began. These are its findings, each with the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 16 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - LP-1
     - The cell-area goal cannot be met from the tree's RTL. Release 1.3's register copies raise
       synthesis from 78,670 to 82,319 cells, and its layout holds 14,598 um2 with 4,433 hold
       buffers. The tree's RTL with 3,000 hold buffers lands near 14,494 um2, above a goal of
       14,150 um2 that equalled release 1.2's area less the hold-buffer saving with no margin.
     - high
     - Release 1.5 lays out release 1.2's own netlist, which is also the drop-in's exact function.
       The area goal is 14,250 um2, release 1.2's 14,554 um2 less the hold-buffer saving (404 um2)
       with 100 um2 of margin. RVT saves no area, since its cells have LVT's size.
     - Sign-off goal ``cell_area_um2``; cell area by group before and after (runs L0 and L2)
     - closed (L2: 14,054 um2)
   * - LP-2
     - The power goal of 155.0 mW rested on an unestimated leakage cut. The hold buffers save
       0.67 mW at run S3's marginal cost (1.26 mW at run S2's average), and the rest of the
       2.78 mW would need 53 to 70% of all leakage. Release 1.3 scaled to 1.5 GHz gives about
       159.6 mW, so a fresh layout of the tree's RTL does not by itself save power.
     - high
     - The goal is 156.5 mW, set from the causes: the hold buffers and moving LVT cells with slack
       to RVT. Leakage by threshold voltage was read from release 1.2's instance power before any
       change (run L0: 1.51 mW of standard cells, a third of it in SLVT, none in RVT).
     - Sign-off goal ``power_mw``; power by unit and group and leakage by threshold voltage,
       before and after (runs L0 and L2)
     - closed (L2: 151.15 mW)
   * - LP-3
     - Clocking the ingest pin registers 26 ps earlier moves their hold shortfall onto the hops
       into the skid buffer, whose same-unit hops meet hold by a median of 11.6 ps at FF. About 50
       ingest bits would take 50 to 100 new buffers and cancel most of the saving.
     - medium
     - The pin registers and their first downstream stage move together or not at all, and the
       change stays only if the buffers on both hops fall at FF in both modes. On release 1.5's
       layout the pin registers feed 290 registers, and both stages 30 ps earlier would free the
       166 port-hop buffers and leave 237 ends beyond them under the hold margin, so the change
       was not made.
     - Hold buffers by hop at FF and SS in both modes (``make lp-hold-hops``) and
       ``scripts/ingest_probe.tcl`` on the closing layout (run L2)
     - closed, not made
