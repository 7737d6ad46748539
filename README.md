# Barbertonite-PRACH

Barbertonite-PRACH is the PRACH detector of the 64T64R macro radio unit. It takes the 139 PRACH
tones of all 16 receive beams from the extraction block, sums the 12 repetitions, removes tones
that carry narrowband interference, correlates the kept tones against up to 64 Zadoff-Chu roots
in two lanes with a 256-point IFFT each, and reports detected preambles with their timing
advance. It is one flat ASAP7 hard macro, `prach`, with a 200 MHz register clock, about 80,000
synthesized cells and 16 SRAMs, in two speed grades with the same LEF: release 1.2 runs the core
clock at 1.5 GHz, and release 1.3 at 1.6 GHz (625 ps).

Release 1.3 is the 1.6 GHz grade (`prach_1g6`), a fresh implementation of release 1.2's function
in the same outline, pins and top grid (`doc/grade_1g6.rst`). Its RTL differs from release 1.2's
for timing alone: the report stage keeps nine copies of its valid bit, and each IFFT stage keeps
its half and rotation selects in one register copy for every eight bits. Its scan chains are
ordered by clock leaf after the tree, which halves the hold buffers, and M7 carries twice release
1.2's straps west of the bands, which holds the drop under 3% at both bump alignments. Release
1.2 added one status bit in metal alone on release 1.1's layout (`doc/eco.rst`).

Release 1.4 is the one-lane derivative (`prach_1lane`): the tree's RTL with one correlation lane
(`PRACH_LANES=1` in its design file), 12 SRAMs, at 1.5 GHz in its own outline of 214.380 x 143.640
um, for radio units whose PRACH period leaves about 175 us for an occasion (specification, section
"One-lane derivative"). It keeps the function, register map and report format, and is not a
drop-in for releases 1.0 to 1.3 (`doc/integration.rst`).

![Routed layout of the one-lane derivative](doc/images/prach_1lane_layout.png)

The picture shows release 1.4's layout (runs D2 to D4, byte for byte the same): the buffer row along the
north edge, the lane along the south band with its three register files on the south edge, the
profile memory east of the row, and the four M7 bands in the east (shaded).

![Routed layout of the 1.6 GHz grade](doc/images/prach_1g6_layout.png)

The picture above shows the routed 1.6 GHz grade (run S8): the buffer row along the north edge, the two
lane strips in the south half with their delay-line register files, and the profile memories in
the east column. Release 1.2's layout and the spares that it uses are below.

![Routed layout of release 1.2](doc/images/prach_layout.png)

![Spares used by release 1.2](doc/images/prach_metal.png)

## Status

Release 1.4, the one-lane derivative, is **signed off**: its closing run D4,
`make signoff-1lane SIGNOFF_FLAGS="--record -j 8"` in a clean clone of the release commit `a78a92a`
beside the project folder with an empty build folder, gave `SIGNOFF PASS prach_1lane` (29 passed,
`lock`, `goals` and `faults` among them; frozen, antenna, rebuilt, levels and the writing record
not applicable), the drop with the shifted bump array passed, and every own check passed. Then
`signoff run signoff/prach_1lane.toml --release` on the same build gave `SIGNOFF PASS
prach_1lane` (30 passed, `record` comparing its figures); nothing is open. Releases 1.2 and 1.3
gave `SIGNOFF PASS` again on the same commit with their `record` compared (runs S11 and S10),
release 1.3's final DEF byte for byte S8's. `make ci` through `.ci/run` in a fresh clone of
`a78a92a` with an empty `HOME` passed in 5,308 s, with both new unit benches in it. Later commits
change only records and documents.

Release 1.3, the 1.6 GHz grade, is **signed off**: its closing run S8,
`make signoff SIGNOFF_FLAGS="--record -j 8"` from a clean checkout of commit `2e53824` with an
empty build folder, gave `SIGNOFF PASS prach_1g6` (29 passed; antenna, rebuilt, levels, faults and
the first record not applicable), the drop with the shifted bump array passed, and every own check
passed with no listed miss. Release 1.2 still gives `SIGNOFF PASS prach_metal` (31 passed, its `record` equal to S7's, the final DEF equal to S7's) under its own configuration from a clean clone of release 1.4's commit `a78a92a` (run S11, `make signoff-1.2`; before that S9 on release 1.3's commit), with every own check passing. After the flow's changes for the derivative, release 1.0 rebuilt to its checksums and release 1.3's final DEF came out byte for byte S8's (run D1). `signoff/pending` is empty.

The figures of release 1.3 come from S8 (runs/S8.rst), those of release 1.2 from S7. `runs/` has
the records (G1 to G6 and S8 for the grade, S9 for release 1.2 on release 1.3's commit, D1 to D4, B1, B2, U1 and H1 for release 1.4, S10 and S11 for releases 1.3 and 1.2 on release 1.4's commit, P1 for the releases' sources) and the run table.

| Target | Limit | Release 1.2, 1.5 GHz (S7, `0ce91d8`) | Release 1.3, 1.6 GHz (S8, `2e53824`) |
|---|---|---|---|
| Core clock setup | the grade's period at SS, 5% OCV, 20 ps uncertainty | +29.7 ps at 666.7 ps (func SS, `rpt_tready` to `head_data[1]`), +481.1 ps (shift SS) | +29.4 ps at 625 ps (func SS, `rpt_tready` to `head_data[22]`), +396.6 ps (shift SS); the worst path would sit at 595.6 ps (1.68 GHz) |
| Hold | met at SS, TT and FF, 8 ps uncertainty | +9.5 ps worst (FF) | +7.7 ps worst (FF, both modes, combiner into a buffer SRAM's write data) |
| Excision loop (`excision_loop`) | positive slack at SS and FF | setup +33.2 / +306.9 ps, hold +31.6 / +13.3 ps (SS / FF) | setup +39.8 / +278.2 ps, hold +32.3 / +12.1 ps (SS / FF), `runs/excision_loop_S8.rpt` |
| Port registers | within 5% of the period of the mean clock arrival | 9.4 ps | 6.6 ps (SS, at most 31.25 ps) |
| Clock skew and insertion | own: every sink, skew at most 60 ps | skew 31.7 ps; own 34.9 ps | core clock: 16,104 sinks with the 22 macro clock pins, insertion 234.8 to 269.3 ps (mean 249.2 ps), skew 34.4 ps (26.8 ps over registers alone); register clock skew 7.8 ps |
| Clock-pin slew | at most 60 ps at TT | 28.8 ps | 24.4 ps |
| Cells | about 80,000 (ceiling 160,000) | 78,670 synthesized, 93,851 placed | 82,319 synthesized, 93,422 placed |
| SLVT share | at most 32% | 8.4% | 13.2% (12,339 cells; synthesis 10.8%) |
| Hold buffers | by cause (SRAM pins, ports, scan, others) | 8,558 (268, 6, 4,396, 3,888) | 4,433 (306, 13, 660, 3,454), scan chains ordered by clock leaf (run G3) |
| Drop-in | `frozen` against release 1.2; own views check | | pins, pin order, outline, ports, V8, M9, V9 unchanged; LEF equal to release 1.2's in size, pins and M7 to M9 |
| Outline | 3:2, die area at most 41,046 um2 | 247.590 x 165.780 um (41,045 um2), 68.0% | the same outline, 68.1% |
| Router and DRC | no violation | 0 router markers; DRC clean on the sign-off's windows | 0 router markers; DRC clean on the sign-off's default draw (258 rules) |
| LVS | clean | no open or short | no open or short |
| Static IR drop | 3% per rail at SS, bumps as 16 um pads at 50 um | 2.28% VDD, 2.50% VSS | stated bumps 2.19% VDD, 2.56% VSS; shifted by half a pitch 2.80% VDD, 2.21% VSS |
| Throughput | `occasion_cycles * lanes` at most 264,765; occasion at most 82,740 ns | 131,072 x 2 = 262,144 | 131,072 x 2 = 262,144; 81,920 ns |
| Power | (no limit) | 157.8 mW at SS, an estimate | 170.35 mW at SS on the grade's workload, an estimate |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs; 99.8%, 99.7%, 100% and 90% | 11 runs at 625 ps; 99.8%, 99.7%, 100% and 90% |
| Equivalence | final netlist equal to the synthesized netlist and to the RTL | `equiv` and `rtl` pass; own proof exit 0 | `equiv` and `rtl` pass; own proof of the routed netlist with the RTL exit 0 |
| Own checks | all pass | all pass, one listed miss | all pass, no listed miss (the grade's netlist starts at 61.6% of the core) |

What was judged on less than the whole, or is a weak point:

- DRC: the sign-off draws 85 of the die's 425 windows. Release 1.3's layout (S8's) was drawn
  again with the sign-off's own seeds: the default draw and seeds 1 to 10, 12 and 13 checked 317
  of the 425 windows, all clean, and the last seeds added three to seven windows each. 108 windows
  were never drawn, 87 of them over the buffer row's SRAMs (listed in `runs/DRC.rst`).
- `rtl` proves 16,565 of 16,579 register next states of the grade, and the rest rests on 64
  random runs of 20,000 cycles, as the check states.
- Two hold buffers stand on branches of `rpt_tready` in front of two of the nine group gates of
  the report stage. Hold at FF asks for them, since the port's minimum input delay is zero; the
  plan wanted none on `rpt_tready`.
- 3,454 hold buffers of release 1.3 are counted as others, on paths between clock leaves, mostly
  in the delay lines and counters (run G3). Ordering the tree's clusters by those paths was not
  tried.
- The drop at the shifted bump array rests on one draw of the bumps, with both arrays at a 50 um
  pitch; other pitches or offsets were not judged. Power and drop are estimates, since the SRAM
  power is a stated figure.
- Timing through the SRAMs rests on the kit's single typical view of each macro and is an
  estimate at every corner.
- Release 1.2's list of weak points (its masks, DRC window 3,8, the `rtl` draw on lane 1, the bench
  gaps on `held`, and the reference register of its input delays) stands in runs/S7.rst and
  applies to release 1.2 alone; its floorplan miss (60.8% starting utilization) stays listed.

### Release 1.4, the one-lane derivative

Release 1.4 is closed against its locked limits, which now hold its die-area goal (at most 30,794
um2) and the testbench. Its layout is that of runs D2 and D3, unchanged in this release: the
closing run D4 on the release commit `a78a92a` (tag `v1.4`) rebuilt it byte for byte (final DEF
`3a452756...`) and wrote the same record. The figures below are D4's unless another run is named.

| Figure | Limit | Release 1.4 (run D4 on `a78a92a`, unless named) |
|---|---|---|
| Synthesized cells | estimate 51,000, ceiling 102,000 | 47,816 with 12 macros (D1); 56,257 after routing |
| Outline | 3:2, the specification's rule; die area at most 30,794 um2 (goal) | core 212.220 x 141.480 um (3,930 sites, 524 rows), die 214.380 x 143.640 um (30,793.5 um2) |
| Standard-cell and macro LEF area, starting utilization | 62% +- 1 | 7,315.1 and 11,238.5 um2, 61.8% (D1) |
| Setup | 666.7 ps at SS, 5% OCV, 20 ps uncertainty | +50.3 ps func SS (lane correlator multiplier), +155.8 ps func FF, +494.8 ps shift SS |
| Hold | met at SS, TT and FF | +9.8 ps FF (`reg_wdata[26]` into the register port), +27.6 ps SS |
| Excision loop | positive at SS and FF | setup +73.1 / +319.9 ps, hold +28.9 / +10.6 ps (SS / FF) |
| Skew and insertion | own: every sink, at most 60 ps | `core_clk` 10,783 sinks with 15 macro clock pins, insertion 218.1 to 243.7 ps, skew 25.6 ps; `reg_clk` 7.5 ps |
| Static IR drop | 3% per rail at SS | stated bumps VDD 1.74%, VSS 2.17%; shifted by half a pitch VDD 2.55% (at the 32x46 register file), VSS 1.86% |
| Power | (no limit) | 97.24 mW at SS, an estimate |
| Hold buffers | by cause | 3,697: SRAM pins 314, ports 9, scan 477, others 2,897 (run H1, by the fixed count); FF needs 1,479 of the 3,643 on function paths |
| SLVT share | at most 32% | 9.6% |
| Throughput | goals: lane cycles at most 264,765; occasion at most 176,511 ns; exactly one lane | 262,143 x 1; 174,762 ns; `lanes` 1 |
| Bench at one lane | every run passes | 11 of 11 (15 items), against a 60 s time-out |
| Coverage, mutants at one lane | 90%, 85% and 70% | 99.8% lines, 99.7% branches, 29 of 30 and 19 of 20; survivors 10 (killed by the Booth unit bench) and 94 |
| Faults | each planted fault caught | 2 of 2: digit 5 of the power stage's Booth coder, and the report FIFO's read pointer without reset (runs U1, D4) |
| Equivalence | | `equiv`, `rtl` pass; own proof at one lane exit 0 |
| Own checks | all pass | all pass (floorplan with the ingest group, cells, bands, clocks, loop, scan shift, reset, views with the M8 obstructions) |

What this release added:

- The lock holds the die-area goal and the testbench as they stand; `signoff lock` passes.
- Unit benches for the bench's two weak points (run U1, `tests/unit/README.rst`): the power
  stage's Booth coders, exhaustive over both coder widths and over every rounded value of the
  squarer, which fails on the digit-5 fault and on mutant 10's change; and the report path under
  a core reset with one report queued, a full FIFO and a cut group, which fails on a FIFO reset
  fault. Both run in `make unit` and CI, and both faults are `[[fault]]` entries that the
  sign-off's `faults` check judges. The interface specification now says what a core reset does
  to queued reports.
- The views check also holds the GDS's M8 metal under the LEF's M8 obstructions.
- Run H1 reads where the hold buffers sit, and found that the count by cause had missed memories
  with bracketed names; the count is fixed, and the figures of releases 1.2 and 1.3 below are by
  the fixed count.

Weak points and what was not done for release 1.4:

- DRC of the derivative: the default draw and seeds 1 to 12 checked 234 of its 330 windows, all
  clean, the last seeds adding one to five each; 96 windows were never drawn, 88 of them over the
  buffer row and the profile memory (listed in `runs/DRC.rst`).
- The bench's diff at two lanes is not limits alone: occasion 0x94 (which kills a one-lane
  survivor on `tone_excised`) lengthens both backpressure runs, and the two reset cases of run B2
  land 13 to 16 cycles later. Every check and figure at two lanes is otherwise release 1.3's.
- The testbench's README says that no reset lands on queued reports at one lane. A probe of the
  locked bench (run U1) shows that its stalled-stream case of `reset_core` does, with 12 reports in
  the FIFO and both output entries full. The locked README keeps the sentence.
- The report path bench enters at the detector's reset, so the reset tree and the up to three
  reports that can leave before the reset reaches the stream are outside it; its full-FIFO case is
  forced past `report_room`.
- Mutant 10 survives the sign-off's `mutants` check, which runs the top-level testbench alone;
  16-bit bins cannot drive digit 6 of the power stage's coder. The Booth unit bench kills its change.
- Hold buffers: FF needs 1,479 of the 3,643 on function paths, and 921 are needed by no hop at the
  final extraction. Most sit in front of memories whose typical-only views ask for 50 ps of hold
  (run H1). Nothing was changed for this in release 1.4.
- The first M7 band covers the east end of the buffer reader (x 130 to 144 um), which four bands
  with a strap pair in each gap cannot avoid in this core (DL-1).
- `rtl` leaves 15 of 33,958 compare points to 20,000 random cycles.
- Power, drop and timing through the SRAMs rest on stated SRAM power and typical-only views.

## Releases

| Release | Grade | Commit | Figures from | How to build and sign off |
|---|---|---|---|---|
| 1.0 | 1.5 GHz | `d3cb611` (tag `v1.0` where tags were fetched) | closing run S5 on `6a24ee6` | `make signoff` on a checkout of `d3cb611`; in this tree `make release-1.1` rebuilds it from its RTL patch |
| 1.1 | 1.5 GHz | `3242daa` (tag `v1.1` where tags were fetched) | closing run S6 on `6ce44a2` | `make signoff` on a checkout of `3242daa`; in this tree `make release-1.1` |
| 1.2 | 1.5 GHz | `1df9e6b` (tag `v1.2` where tags were fetched) | closing run S7 on `0ce91d8`; `SIGNOFF PASS` again on `09e59b1` (run S9) | `make signoff-1.2` on this tree |
| 1.3 | 1.6 GHz | `eaad627` (tag `v1.3` where tags are fetched); it differs from `2e53824` and `09e59b1` only in documents, records and one self-test case | closing run S8 on `2e53824` (`runs/S8.rst`) | `make signoff` on this tree |
| 1.4 | 1.5 GHz, one lane | `a78a92a` (tag `v1.4` where tags are fetched) | closing run D4 on `a78a92a` (`runs/D4.rst`), with `--release` on its build | `make signoff-1lane` on this tree |

In this tree every release builds from its own RTL, which `eco/release-1.*.rtl.patch` gives as a
patch against the tree's `rtl/` (run P1): release 1.0's layout (`build/rel10`), release 1.1's ECO
on it (`build/eco`), each held to the released DEF's checksum, then release 1.2's metal-only
stages (`build/metal`, from `build/rel12`'s synthesis). Each release's copy of the RTL is
synthesized by the tree's synthesis and must give the netlist that the release was laid out from
(`eco/release-netlists.sha256`). `rtl/` holds release 1.3's RTL with one change, the lane count's
default taken from the define `PRACH_LANES` (2 where undefined), which leaves release 1.3's
synthesized netlist byte for byte as it was; `eco/release-1.3.rtl.patch` gives release 1.3's own
text. `model/` holds the locked model, and `tb/` the testbench, locked again as it stands after the
derivative's lane scaling (runs B1 and B2), which gives release 1.3's figures at two lanes. The 1.6
GHz grade is laid out in `build/1g6` with its own constraints (`constraints/func_1g6.sdc`,
`shift_1g6.sdc`, generated from release 1.2's), settings (`flow/settings/grade_1g6.tcl`) and
sign-off configuration (`signoff/prach_1g6.toml`), and takes its pins from release 1.0's layout.
The one-lane derivative is laid out in `build/1lane` from the tree's RTL with `PRACH_LANES=1`
(`design_1lane.json`), with its own settings (`flow/settings/derivative_1lane.tcl`), sign-off
configuration (`signoff/prach_1lane.toml`, release 1.2's constraints) and bump sources.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures, the GDS merge and the own window
DRC, Yosys for the ECO scripts' proofs, GNU patch, Verilator, and the machine's `signoff` command,
which is the project's sign-off. The tool invocations live in `tools/`.

| Command | What it does |
|---|---|
| `make grade-synth`, `make grade-place`, `make grade-finish` | The 1.6 GHz grade through synthesis, placement, or the GDS in `build/1g6` |
| `make grade-views` | The grade's hand-off views in `build/1g6/views` (`doc/integration.rst`) |
| `make grade-equivalence` | The grade's routed netlist against the tree's RTL |
| `make grade-checks` | The own checks on the grade, its views against release 1.2's LEF (`doc/checks.rst`) |
| `make grade-unit-timing` | The grade's synthesized netlist timed by unit (run G1) |
| `make grade-bench`, `make grade-reset-sim`, `make grade-unit-control` | The testbench, the four-state reset simulation and the control unit testbench at 625 ps |
| `make grade-hold-buffers` | The grade's hold buffers by cause |
| `make grade-constraints`, `make grade-constraints-check` | Writes the grade's constraints from release 1.2's, or fails while they differ |
| `make release-1.1` | Releases 1.0 and 1.1 rebuilt from their RTL patches in `eco/`, each checked against its checksums |
| `make metal-finish`, `make metal-views` | Release 1.2's metal-only stages, GDS, frozen table and views in `build/metal` |
| `make release-1.2` | Release 1.2's chain at eight threads, its final DEF and netlist checked against `eco/release-1.2.sha256` |
| `make metal-equivalence`, `make metal-checks`, `make metal-drc-windows` | Release 1.2's own proof, own checks and own window DRC |
| `make release-patches`, `make release-patches-check` | Writes `eco/release-1.*.rtl.patch` from the release commits against the tree's `rtl/`, or fails while one is stale |
| `make bench` | The testbench in Verilator at release 1.2's period |
| `make unit` | The unit testbenches in Verilator (`tests/unit/README.rst`): control units, front end, model, lane, the power stage's Booth coders and squarer, and the report path under a core reset |
| `make power-sources` | The chip's bump pads on the M9 straps, at both alignments, for the drop analysis |
| `make signoff` | The 1.6 GHz grade from an empty build folder (release 1.2's layout first, as its frozen start and reference LEF), the whole sign-off (`signoff/prach_1g6.toml`), the drop with the shifted bumps (`-D bumps=_shifted --only power,ir`) and the own checks |
| `make signoff-1.2` | Release 1.2 from an empty build folder, its whole sign-off (`signoff/prach_metal.toml`) and its own checks |
| `make derivative-synth`, `make derivative-place`, `make derivative-finish`, `make derivative-views` | The one-lane derivative through synthesis, placement, the GDS or its views in `build/1lane`, with `PRACH_LANES=1` from `design_1lane.json` |
| `make derivative-unit-timing`, `make derivative-equivalence`, `make derivative-checks` | The derivative's synthesized netlist timed by unit, its routed netlist against the RTL at one lane, and its own checks |
| `make derivative-bench`, `make derivative-reset-sim`, `make derivative-hold-buffers`, `make derivative-hold-hops` | The testbench and the four-state reset simulation at one lane, the hold buffers by cause, and every hold buffer's hop, clock leaves and need at FF and SS (run H1) |
| `make derivative-power-sources`, `make derivative-power-sources-check` | The chip's bumps on the derivative's own M9 straps at both alignments, or a check that the committed files are current |
| `make signoff-1lane` | Release 1.4 from an empty folder of its own, its whole sign-off (`signoff/prach_1lane.toml`, with its two planted faults), the drop with the shifted bumps and its own checks |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the three configurations (the
grade's at 625 ps, release 1.2's, and the derivative's at one lane), the unit testbenches
(`make unit`), the chain of releases 1.0 to
1.2 and the grade through the GDS and the hand-off views, the derivative through placement,
`signoff run --early` on each placed DEF, the sign-off's layout, timing and `frozen` checks on
both routed designs, the own equivalence proof and its self-test on both, the floorplan, cell,
view and self-test checks of our own (the derivative's floorplan check with its ingest group and
its bad-input cases), and the checks that the grade's constraints, the release patches and the
derivative's bump sources are current.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedules, floorplan, power grid, clocking and spare cells
- `doc/interface.rst`: ports, registers, reports and what happens when requests meet
- `doc/grade_1g6.rst`: the 1.6 GHz grade, its constraints and what closes it
- `doc/eco.rst`: how releases 1.1 and 1.2 are made on the earlier layouts
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip team
- `doc/checks.rst`: the checks of our own
- `runs/`: the run table and records
