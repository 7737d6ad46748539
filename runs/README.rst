Layout runs
===========

Each row is one run of the flow at full size with ``LANES`` = 2, from 2026-12-23, except the D rows, which are runs of the one-lane derivative. Times are at SS
in ps, with placement parasitics up to the clock tree and ideal clocks before it. From R9 on
WNS, TNS and hold are taken after extraction at the finish stage. The S rows are runs of the sign-off on a copy of a layout. The C rows are runs of the test command in a fresh clone. Every run
here decided something and has a record of its own under its run id, and the cell counts for
each lane count have a page of their own (Cells for each lane count).

.. list-table::
   :header-rows: 1
   :widths: 5 9 14 7 7 9 7 6 14 9 23

   * - Run
     - Date
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Cells
     - Note
   * - R1
     - 2026-12-23
     - Synthesis
     - -11, estimate
     -
     -
     -
     -
     - 24,478.5 um2 Liberty area, macros 12,256.6 of it
     - 81,886
     - First full RTL. The outline is taken from a full netlist
   * - R2
     - 2026-12-23
     - Detailed placement, no setup repair
     - -17.1
     - -42.2
     - Not measured
     -
     -
     - 66.1% of the core
     - 86,671 (82,191 synthesized)
     - Outline 245.052 x 163.350 um. Lane 0's ``fakeregfile_128x64`` flush under the row
   * - R3
     - 2026-12-23
     - Detailed placement
     - -89.6, +47.3 after repair
     - -920.0, 0 after repair
     - Not measured
     -
     -
     - 66.0% of the core after repair
     - 85,081 after repair (81,371 synthesized)
     - Full-adder chains in the twiddle multiplier. Setup repair added to detailed placement
   * - R4
     - 2026-12-23
     - Detailed placement with setup repair
     - +48.6
     - 0
     - Not measured
     -
     -
     - 66.2% of the core
     - 85,882 (81,447 synthesized)
     - M7 bands moved east to start at 46% of the core width
   * - R5
     - 2026-12-23
     - Clock tree with repair
     - +25.7
     - 0
     - +10.0, from -45.7 at FF
     -
     -
     - 67.8% of the core
     - 92,532
     - SRAM clock pins hung on the register tree, 5,842 hold buffers
   * - R6
     - 2026-12-23
     - Global routing
     - +20.0
     - Not recorded
     - +10.0
     - 64 tracks on M6, 0 after the fix
     -
     - Not recorded
     - 92,990
     - M6 and M7 adjustment 0.10 over the lane 1 register file
   * - R7
     - 2026-12-23
     - Detailed routing
     - Not recorded
     - Not recorded
     - Not recorded
     -
     - 5
     - Not recorded
     - Not recorded
     - Profile memories 8.64 apart, ``core_clk`` pin 0.024 x 0.084
   * - R8
     - 2026-12-23
     - Detailed routing
     - Not recorded
     - Not recorded
     - Not recorded
     -
     - 709 to 835, 0 with the corrected view
     - Not recorded
     - Not recorded
     - Run-time copy of the ``fakeregfile_128x64`` view, rails from 96 nm
   * - R9
     - 2026-12-23
     - Finish, extracted, GDS
     - +25.6
     - Not recorded
     - +5.6 in function mode, -92.3 in shift mode at FF (own check)
     - 0
     - 0
     - 68.0% of the core
     - 94,453
     - RTL and outline frozen. Shift mode not closed
   * - R6b
     - 2026-12-23
     - Finish and views
     - +25.6
     - 0
     - +5.6
     - 1 track, no edge short
     - 0
     - 68.0% of the core
     - 94,453
     - A separate run after R9. M7 bands sized on the die width, 33.40%
   * - S1
     - 2026-12-23
     - Sign-off, stopped in ``drc`` after 47 min
     - Met at SS, TT and FF
     -
     - -95.1 in shift mode at SS
     -
     - No result
     -
     -
     - Failed: rtl, structure, crossings, equiv, power, ir, gatesim, parasitics, bench, coverage, mutants, grid, slack, clocks, sdc, routing, lvs
   * - R10
     - 2026-12-23
     - Finish, extracted, GDS
     - +27.3
     - Not recorded
     - +7.7, both modes
     - Not recorded
     - Sign-off routing passes
     - 68.1% of the core
     - 94,672
     - Lockup latch names, whole via stacks cleared, hold repair in both modes
   * - R11
     - 2026-12-23
     - Clock tree to finish
     - +21.0
     - 0
     - +8.0, both modes
     - 2 tracks, no edge short
     - 0
     - 67.9% of the core
     - 93,134
     - SRAM clock pins behind a BUFx12 of their own, register clock slew 43.9 at TT
   * - S2
     - 2026-12-23
     - Whole sign-off on the layout of R11
     - see runs/S2.rst
     - see runs/S2.rst
     - see runs/S2.rst
     - see runs/S2.rst
     - see runs/S2.rst
     - see runs/S2.rst
     - see runs/S2.rst
     - see runs/S2.rst
   * - R12
     - 2026-12-23
     - Finish; sign-off power and ir on a copy
     - +22.2
     - 0
     - +7.4
     -
     - 0
     - 67.8% of the core
     - 93,142
     - M8/M9 mesh every 6.4 um: drop 15.0% VDD, 14.4% VSS. Where the drop accrues (runs/R12.rst)
   * - R13
     - 2026-12-23
     - Finish; sign-off power and ir on a copy
     - +22.4
     - 0
     - +8.0
     - 2 tracks
     - 0
     - 67.7% of the core
     - 92,710
     - Grid from the drop budget, bumps as pads: 3.39% VDD, 3.67% VSS
   * - R14
     - 2026-12-23
     - Finish; sign-off power, ir and layout checks on a copy
     - +18.6
     - 0
     - +8.9
     - 5 tracks
     - 0
     - 67.9% of the core
     - 93,042
     - M7 pair over the last delay lines, 0.216 um macro straps: 2.06% VDD, 2.52% VSS; sign-off setup +23.3, hold +4.5
   * - R15
     - 2026-12-23
     - ECO stages, finish; sign-off slack, routing, clocks on a copy
     - +28.0
     - 0
     - +10.3
     -
     - 0
     - 67.9% of the core
     - 93,422
     - Setup ECO at SS and FF, hold ECO at FF alone: sign-off setup +32.9, hold +6.3
   * - R16
     - 2026-12-23
     - Finish; sign-off power, ir, routing, drc, lvs, grid, slack on a copy
     - +27.9
     - 0
     - +10.2
     -
     - 0
     - 67.9% of the core
     - 93,516
     - The kit's own fakeregfile_128x64 view, V4 blocked over its pins: 883 router markers to 0
   * - R17
     - 2026-12-23
     - Finish, whole sign-off S3
     - +28.2
     - 0
     - +8.5
     -
     - 0
     - 67.2% of the core
     - 91,074 (78,711 synthesized)
     - Clock gates on register banks for power: 157.4 mW. Own skew over every sink 73.5 ps
   * - S3
     - 2026-12-23
     - Whole sign-off on the layout of R17
     - see runs/S3.rst
     - see runs/S3.rst
     - see runs/S3.rst
     - see runs/S3.rst
     - see runs/S3.rst
     - see runs/S3.rst
     - see runs/S3.rst
     - see runs/S3.rst
   * - R18
     - 2026-12-23
     - Finish
     - +28.4
     - 0
     - +10.0
     -
     - 0
     - 67.3% of the core
     - 91,376
     - Early SRAM clock fed one leaf later: own skew over every sink 34.6 ps
   * - S4
     - 2026-12-23
     - make signoff from a clean checkout (layout equal to R18)
     - see runs/S4.rst
     - see runs/S4.rst
     - see runs/S4.rst
     - see runs/S4.rst
     - see runs/S4.rst
     - see runs/S4.rst
     - see runs/S4.rst
     - see runs/S4.rst
   * - R19
     - 2026-12-23
     - Finish; sign-off slack on a copy
     - +28.4
     - 0
     - +9.3
     -
     - 0
     - 67.3% of the core
     - 91,374
     - Hold ECO before the setup ECO: sign-off setup +28.4, hold +9.2
   * - S5
     - 2026-12-23
     - Closing run: make signoff from a clean checkout (layout equal to R19)
     - +28.4 (sign-off)
     - 0
     - +9.2 (sign-off)
     -
     - 0
     - 67.3% of the core
     - 91,374 (78,711 synthesized)
     - SIGNOFF PASS, every own check passes (runs/S5.rst)
   * - DRC
     - 2026-12-23
     - Sign-off drc with 15 further seeds on the layout of R19
     -
     -
     -
     -
     - 0 judged
     -
     -
     - 323 of 425 windows checked, all clean (runs/DRC.rst)
   * - V1
     - 2026-12-23
     - Views and their check, on a copy of a finished layout
     - +22.2
     - 0
     - +7.4
     -
     -
     - 67.8% of the core
     - 93,142
     - LEF opened over the M7 bands, SPEF at each corner, port arcs within 0.5 ps of flat timing
   * - E1
     - 2026-12-24
     - Release 1.0 rebuilt as the start; the logic ECO on it, flow timing
     - -49.2, +28.4 after a Vt repair
     - -197.5, 0 after repair
     - +9.3
     -
     - 0
     - 67.3% of the core
     - 91,409
     - Start equal to the release commit's rebuild; structural difference dropped for the
       functional one (runs/E1.rst)
   * - E2
     - 2026-12-24
     - Spare stage on the release layout without fill
     -
     -
     -
     -
     - 0
     - 278.1 um2 of spares
     - 2,432 spare cells
     - 128 clusters on a 16.4 um grid (runs/E2.rst)
   * - E3
     - 2026-12-24
     - Whole ECO through the final stage, sign-off equiv, frozen, parasitics, slack, clocks
     - +30.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     -
     - 0
     - 68.0% of the core
     - 93,851
     - Wrong reuse found by equiv, proof of reused nets added; chains and names mended
       (runs/E3.rst)
   * - E4
     - 2026-12-24
     - Whole sign-off of release 1.1 on the ECO of E3 rebuilt in build/eco
     - +30.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     -
     - 0
     - 68.0% of the core
     - 93,851 (78,797 synthesized)
     - SIGNOFF FAIL on rtl (12 registers of one lane's twiddle multiplier unpaired) and record
       (no row yet) (runs/E4.rst)
   * - E5
     - 2026-12-24
     - Sign-off rtl alone on five pairings of netlist and RTL
     -
     -
     -
     -
     -
     -
     -
     - rtl fails only for release 1.1's netlist against the changed RTL; pending as a tool fault
       (runs/E5.rst)
   * - S6
     - 2026-12-24
     - Closing run of release 1.1: make signoff from a clean checkout of 6ce44a2 (layout equal to
       E4)
     - +30.4 (sign-off)
     - 0
     - +9.5 (sign-off)
     -
     - 0
     - 68.0% of the core
     - 93,851 (78,797 synthesized)
     - SIGNOFF OPEN (rtl pending), every own check passes (runs/S6.rst)
   * - E6
     - 2026-12-24
     - A fresh layout of the changed RTL through the GDS (make fresh, four threads)
     - +28.2
     - 0
     - +10.1
     -
     -
     - 67.2% of the core
     - 91,295 (78,813 synthesized)
     - The next base, not release 1.1; not signed off (runs/E6.rst)
   * - DRC11
     - 2026-12-24
     - Sign-off drc with further seeds on the layout of E4 (equal to S6)
     -
     -
     -
     -
     - 0 judged
     -
     -
     - Windows that the ECO touches, and their coverage (runs/DRC.rst)
   * - M1
     - 2026-12-24
     - Sign-off rtl on release 1.1's stage netlists and partial edit sets
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - The rtl item of release 1.1 is a fault of the check (runs/M1.rst)
   * - M2
     - 2026-12-24
     - Timing of releases 1.0 and 1.1 on their worst path
     - +28.4 / +30.4
     - 
     - 
     - 
     - 
     - 
     - 
     - The 2 ps are the input delays' reference register (runs/M2.rst)
   * - M3
     - 2026-12-24
     - Releases 1.0 and 1.1 rebuilt to their final DEFs (3242daa, and from eco/)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - Both equal to the released checksums (runs/M3.rst)
   * - M4
     - 2026-12-24
     - Release 1.2 by metal alone through the GDS, and the sign-off
     - +28.4 flow
     - 0
     - +10.0 flow
     - 
     - 0
     - 68.0% of the core
     - 93,851 (78,567 synthesized)
     - electrical failed on one net, the long pass_hold route (runs/M4.rst)
   * - M5
     - 2026-12-24
     - metal_logic with the change's routes limited to M5
     - 
     - 
     - 
     - 
     - 0 / 49,653
     - 
     - 
     - M6 and M7 still change; settings taken out (runs/M5.rst)
   * - M6
     - 2026-12-24
     - Release 1.2 with the repair stage, and the whole sign-off
     - +29.7
     - 0
     - +9.5
     - 
     - 0
     - 68.0% of the core
     - 93,851 (78,670 synthesized)
     - 30 checks pass, record asks for the first --record run (runs/M6.rst)
   * - S7
     - 2026-12-24
     - make signoff from a clean checkout of 0ce91d8
     - +29.7
     - 0
     - +9.5
     - 
     - 0
     - 68.0% of the core
     - 93,851 (78,670 synthesized)
     - SIGNOFF PASS, every own check passes (runs/S7.rst)
   * - DRC12
     - 2026-12-24
     - Sign-off drc with further seeds on the layout of M6 (equal to S7), and the own window DRC
     - 
     - 
     - 
     - 
     - 0 judged
     - 
     - 
     - Windows that the change touches, and their coverage (runs/DRC.rst)
   * - P1
     - 2026-12-24
     - Releases 1.0, 1.1 and 1.2 rebuilt from their RTL patches (``eco/release-*.rtl.patch``) in an empty build folder
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - All netlists, final DEFs and final netlists equal to the held checksums, before and after the tree's RTL took the grade's changes (runs/P1.rst)

   * - G1
     - 2026-12-24
     - Synthesis of the grade at 625 ps, timed by unit
     - -21.9, ideal clocks, then +37.3
     - 
     - 
     - 
     - 
     - 
     - 79,280 then 82,335 synthesized
     - Report stage and IFFT selects copied (runs/G1.rst)
   * - G2
     - 2026-12-24
     - Grade to GDS, sign-off timing checks
     - +22.5
     - 0
     - +9.8
     - 1
     - 0
     - 68.8% of the core
     - 97,261
     - slack, electrical, frozen, clocks pass; 8,135 hold buffers (runs/G2.rst)
   * - G3
     - 2026-12-24
     - Grade with scan chains ordered by clock leaf
     - +20.6, flow
     - 0
     - +10.0, flow
     - 5
     - 0
     - 68.0% of the core
     - 93,420
     - Hold buffers 4,411; shifted-bump VDD 2.98% (runs/G3.rst)
   * - G4
     - 2026-12-24
     - Grade with M7 pairs every 2.7 um
     - +25.5, flow
     - 0
     - +10.0, flow
     - 3
     - 0
     - 68.1% of the core
     - 93,566
     - Shifted VDD 2.74%, stated VSS 2.87% from a dropped strap (runs/G4.rst)
   * - G5
     - 2026-12-24
     - Grade with pairs counted from the band; whole sign-off
     - +23.0
     - 0
     - +9.0
     - 1
     - 0
     - 68.0% of the core
     - 93,429
     - 29 checks pass, record asks for --record; LEF M8 differs (runs/G5.rst)
   * - G6
     - 2026-12-24
     - Grade with M7 pairs on release 1.2's places
     - +24.9, flow
     - 0
     - +9.6, flow
     - 3
     - 0
     - 68.1% of the core
     - 93,422
     - LEF equal to release 1.2's; drop 2.19/2.56% stated, 2.80/2.21% shifted (runs/G5.rst)
   * - S8
     - 2026-12-24
     - make signoff from a clean checkout of 2e53824
     - +29.4
     - 0
     - +7.7
     - 3
     - 0
     - 68.1% of the core
     - 93,422 (82,319 synthesized)
     - SIGNOFF PASS prach_1g6, every own check passes (runs/S8.rst)
   * - S9
     - 2026-12-24
     - make signoff-1.2 from a clean checkout of 09e59b1 (release 1.3's commit)
     - +29.7
     - 0
     - +9.5
     - 
     - 0
     - 68.0% of the core
     - 93,851 (78,670 synthesized)
     - SIGNOFF PASS prach_metal, record equal to S7, every own check passes (runs/S9.rst)
   * - D1
     - 2026-12-24
     - One-lane derivative, synthesis
     - +41.1, by unit with ideal clocks
     -
     -
     -
     -
     - 18,296.8 um2 Liberty area, macros 10,981.7 of it
     - 47,816
     - First synthesis at one lane; outline 212.220 x 141.480 um core (runs/D1.rst)
   * - B1
     - 2026-12-24
     - Testbench at one and two lanes
     -
     -
     -
     -
     -
     -
     -
     - Cycle limits scaled by lane count; eleven runs pass at both (runs/B1.rst)
   * - D2
     - 2026-12-24
     - One-lane derivative, GDS and first whole sign-off
     - +50.3
     - 0
     - +9.8
     - 1
     - 0
     - 68.1% of the core
     - 56,257 (47,816 synthesized)
     - SIGNOFF FAIL prach_1lane on record alone; drop 1.74/2.17% stated (runs/D2.rst)
   * - B2
     - 2026-12-25
     - Testbench reset cases at one and two lanes
     -
     -
     -
     -
     -
     -
     -
     - Resets land on a report group at both lane counts (runs/B2.rst)
   * - D3
     - 2026-12-25
     - make signoff-1lane from a clean checkout of a64cd61
     - +50.3
     - 0
     - +9.8
     - 1
     - 0
     - 68.1% of the core
     - 56,257 (47,816 synthesized)
     - SIGNOFF PASS prach_1lane, first record written, every own check passes (runs/D3.rst)
   * - U1
     - 2026-12-25
     - Unit benches of the Booth coders and of the report path under reset
     -
     -
     -
     -
     -
     -
     -
     - Both pass and fail on their planted faults; faults check 2 of 2 (runs/U1.rst)
   * - H1
     - 2026-12-25
     - Hold buffers of the derivative read on D3's routed layout
     -
     -
     - +9.8
     -
     -
     -
     - 56,257
     - 3,697 buffers (SRAM pins 314, ports 9, scan 477, others 2,897); FF needs 1,479, mostly into memories (runs/H1.rst)
   * - D4
     - 2026-12-25
     - make signoff-1lane from a clean clone of a78a92a beside the project folder, then --release
     - +50.3
     - 0
     - +9.8
     - 1
     - 0
     - 68.1% of the core
     - 56,257 (47,804 synthesized)
     - Release 1.4's closing run: SIGNOFF PASS prach_1lane with lock, goals and faults, then --release with record (runs/D4.rst)
   * - S11
     - 2026-12-25
     - make signoff-1.2 from a clean clone of a78a92a
     - +29.7
     - 0
     - +9.5
     -
     - 0
     - 68.0% of the core
     - 93,851 (78,670 synthesized)
     - SIGNOFF PASS prach_metal, record equal to S7, final DEF release 1.2's, every own check passes (runs/S11.rst)
   * - S10
     - 2026-12-25
     - make signoff from a clean clone of a78a92a
     - +29.4
     - 0
     - +7.7
     -
     - 0
     - 68.1% of the core
     - 93,422 (82,319 synthesized)
     - SIGNOFF PASS prach_1g6, record equal to S8, final DEF S8's, every own check passes (runs/S10.rst)
   * - L0
     - 2026-12-25
     - Release 1.2's routed layout read by cause
     -
     -
     - +9.5
     -
     -
     - 14,554.09 um2 of cells
     - 93,851
     - Baseline of release 1.5: 8,558 hold buffers, 2,699 needed at 0 ps; leakage 1.51 mW, no RVT (runs/L0.rst)
   * - L1a
     - 2026-12-25
     - Release 1.5's first layout, to the routed ECOs
     - +15.4, flow
     -
     - +9.8, flow
     -
     - 0
     - 14,019.12 um2 of cells
     - 88,852
     - 2,001 hold buffers; the repair's own power recovery changed nothing; no RVT filler (runs/L1.rst)
   * - L1b
     - 2026-12-25
     - Hold margins 0, -1 and 2 ps, to the routed ECOs
     - +13.0 at global route
     -
     -
     -
     - 0
     - 14,082.49 um2 of cells
     - 88,316
     - 1,623 hold buffers; the global route's repair took SLVT to 12.7% (runs/L1.rst)
   * - L1c
     - 2026-12-25
     - Global route repair on failing paths, threshold-voltage recovery, to the GDS; then the whole sign-off
     - +15.7
     - 0
     - +6.3
     -
     - 0
     - 13,979.20 um2 of cells
     - 88,344
     - 1,651 hold buffers, 150.90 mW; every sign-off check but the first record passed; own clock check failed at 63.5 ps of skew (runs/L1.rst)
   * - L1d
     - 2026-12-25
     - SRAM moves held to the skew window, to the GDS, views and own checks
     - +11.0, flow
     - 0
     - +6.7, flow
     -
     - 0
     - 14,054.36 um2 of cells
     - 89,206
     - 2,487 hold buffers, skew over every sink 42.2 ps, every own check passes; the release layout (runs/L1.rst)
   * - L2
     - 2026-12-25
     - make signoff-lp from a clean clone of 94c7c37 beside the project folder
     - +14.5
     - 0
     - +6.6
     -
     - 0
     - 14,054.36 um2 of cells
     - 89,206 (78,670 synthesized)
     - Release 1.5's closing run: SIGNOFF PASS prach_lp with lock, goals, frozen and faults; 151.15 mW; layout L1d's; every own check passes (runs/L2.rst)
   * - S12
     - 2026-12-25
     - make signoff-1lane from a clean clone of 94c7c37
     - +50.3
     - 0
     - +9.8
     -
     - 0
     - 68.1% of the core
     - 56,257 (47,804 synthesized)
     - SIGNOFF PASS prach_1lane, record equal to D4, final DEF D4's, every own check passes (runs/S12.rst)
   * - S13
     - 2026-12-25
     - make signoff from a clean clone of 94c7c37
     - +29.4
     - 0
     - +7.7
     -
     - 0
     - 68.1% of the core
     - 93,422 (82,319 synthesized)
     - SIGNOFF PASS prach_1g6, record equal to S8, final DEF S8's, every own check passes (runs/S13.rst)
   * - F1
     - 2026-12-26
     - Unit bench and reset simulation
     -
     -
     -
     -
     -
     -
     -
     - The two RTL faults: held_start_tb and six reset runs fail on 54249fe and pass on the mended RTL, its netlist included (runs/F1.rst)
   * - L3a
     - 2026-12-26
     - Release 1.5.1 to the GDS
     - +11.1, flow
     - 0
     - +7.6, flow
     -
     - 0
     - 14,195.92 um2 of cells
     - 90,455 (79,410 synthesized)
     - 3,368 hold buffers, over the 3,000 bar: the global route's repair padded 622 buffers for 20 ends (runs/L3.rst)
   * - L3b to L3e
     - 2026-12-26
     - Release 1.5.1 to the GDS, four times
     - +10.7 to +11.5, flow
     - 0
     - +1.9 to +7.8, flow
     -
     - 0
     - 14,053.92 to 14,182.36 um2 of cells
     - 88,743 to 90,327
     - Hold repair on missed ends, SRAM clock steps, port margin; sign-off hold -12.3 and -3.0 ps on L3d, L3c and L3e (runs/L3.rst)
   * - L3f
     - 2026-12-26
     - Release 1.5.1 to the GDS
     - +16.6
     - 0
     - +0.4
     -
     - 0
     - 14,074.56 um2 of cells
     - 88,992 (79,394 synthesized)
     - SRAM clock pins at 14 ps of hold uncertainty in the first routed hold ECO; 1,894 hold buffers (runs/L3.rst)
   * - S14, S14b, S14c
     - 2026-12-26
     - Sign-off of release 1.3.1 (layout G7) in the project folder
     - +13.7
     - 0
     - +9.7
     -
     - 0
     - 14,618.13 um2 of cells
     - 93,326 (81,154 synthesized)
     - S14c: SIGNOFF OPEN prach_1g6, record compared, rtl open as a fault of the tool; every own check passes (runs/S14.rst)
   * - S15
     - 2026-12-26
     - Sign-off of release 1.5.1 (layout L3f) in the project folder
     - +16.6
     - 0
     - +0.4
     -
     - 0
     - 14,074.56 um2 of cells
     - 88,992 (79,394 synthesized)
     - SIGNOFF PASS prach_lp, 31 passed, record compared; 151.05 mW (runs/S15.rst)
   * - S16
     - 2026-12-26
     - Sign-off of release 1.4.1 (layout D5) in the project folder
     - +22.8
     - 0
     - +9.7
     -
     - 0
     - 9,093.25 um2 of cells
     - 56,680 (48,249 synthesized)
     - SIGNOFF PASS prach_1lane, 30 passed, record compared; every own check passes (runs/S16.rst)
   * - S17
     - 2026-12-26
     - Release 1.3.1's ``rtl`` check alone, run again on layout G7
     -
     -
     -
     -
     -
     -
     -
     - OPEN rtl, as in S14: lane 0's ``middle[3][32]`` still unpaired; the item stays pending as a fault of the tool (runs/S17.rst)
   * - C1
     - 2026-12-26
     - The test command in fresh clones of 56d283d, bfc3622, 8ebfecb and 0469a4c
     -
     -
     -
     -
     -
     -
     -
     - 56d283d failed in release 1.2's own-check self-test; bfc3622 passed in 139 min 20 s, 8ebfecb in 144 min 2 s and 0469a4c in 121 min 36 s, final DEFs byte for byte the signed-off ones (runs/C1.rst)

Overflow is in tracks after global routing and DRC is the router's fault count, unless the row
says otherwise. A blank cell means the stage was not reached or the figure does not apply.
