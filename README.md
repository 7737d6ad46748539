# Barbertonite-PRACH

Barbertonite-PRACH is the PRACH detector of the 64T64R macro radio unit. It takes the 139 PRACH
tones of all 16 receive beams from the extraction block, sums the 12 repetitions, removes tones
that carry narrowband interference, correlates the kept tones against up to 64 Zadoff-Chu roots
in two lanes with a 256-point IFFT each, and reports detected preambles with their timing
advance. It is one flat ASAP7 hard macro, `prach`, with a 200 MHz register clock, about 80,000
synthesized cells and 16 SRAMs. Four releases are current. Releases 1.5 and 1.2 run the core
clock at 1.5 GHz and release 1.3 at 1.6 GHz, all three with the same LEF, and release 1.5 is
release 1.2's design laid out again with less area and power. Release 1.4 has one lane, in its
own outline.

![Routed layout of release 1.5](doc/images/prach_lp_layout.png)

Release 1.5's routed layout (run L2): the buffer row along the north edge, the two lane strips in
the south half with their delay-line register files, the profile memories in the east column,
and the four M7 bands in the east (shaded).

## Targets and results

Each column gives one release's figures from its closing run, named in the header; the limits are
the specification's, and a goal holds for the release that the row names.

| Target | Limit | 1.5, 1.5 GHz (L2, `94c7c37`) | 1.2, 1.5 GHz (S7; power S11) | 1.3, 1.6 GHz (S8) | 1.4, one lane (D4) |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS prach_lp` | `SIGNOFF PASS prach_metal` | `SIGNOFF PASS prach_1g6` | `SIGNOFF PASS prach_1lane` |
| Setup, func SS | the grade's period (666.7 or 625 ps), 5% OCV, 20 ps uncertainty | +14.5 ps | +29.7 ps | +29.4 ps | +50.3 ps |
| Hold, worst corner | met at SS, TT and FF | +6.6 ps (FF) | +9.5 ps (FF) | +7.7 ps (FF) | +9.8 ps (FF) |
| Excision loop, setup / hold at SS and FF | positive | +19.1 / +300.3, +39.7 / +16.9 ps | +33.2 / +306.9, +31.6 / +13.3 ps | +39.8 / +278.2, +32.3 / +12.1 ps | +73.1 / +319.9, +28.9 / +10.6 ps |
| Cell area | 1.5: at most 14,250 um2 (goal) | 14,054.36 um2 | 14,554.09 um2 | 14,597.7 um2 | 9,066.46 um2 |
| Power on the workload at SS, an estimate | 1.5: at most 156.5 mW (goal) | 151.15 mW | 157.78 mW | 170.35 mW | 97.24 mW |
| Hold buffers | 1.5: at most 3,000 (own) | 2,487 | 8,558 | 4,433 | 3,697 |
| SLVT share | at most 32% | 5.9% (RVT 73.1%) | 8.4% | 13.2% | 9.6% |
| Static drop at SS, stated / shifted bumps | 3% per rail | 2.02%, 2.37% / 2.59%, 2.06% | 2.28%, 2.50% / 2.92%, 2.10% | 2.19%, 2.56% / 2.80%, 2.21% | 1.74%, 2.17% / 2.55%, 1.86% |
| Skew over every sink (own) | at most 60 ps | 42.2 ps | 34.9 ps | 34.4 ps | 25.6 ps |
| Lane cycles an occasion, lanes | at most 264,765 | 131,072 x 2 | 131,072 x 2 | 131,072 x 2 | 262,144 x 1 (262,143 between two summaries in the bench) |
| Die | 3:2 outline | 247.590 x 165.780 um | 247.590 x 165.780 um | 247.590 x 165.780 um | 214.380 x 143.640 um |
| Router DRC, LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 11 runs, 99.8% and 99.7% | 11 runs, 99.8% and 99.7% | 11 runs, 99.8% and 99.7% | 11 runs, 99.8% and 99.7% |
| Equivalence | routed netlist equal to the RTL | `equiv`, `rtl`, own proof pass | `equiv`, `rtl`, own proof pass | `equiv`, `rtl`, own proof pass | `equiv`, `rtl`, own proof pass |
| Own checks | all pass | all pass, one listed miss | all pass, one listed miss | all pass | all pass |

## Status

Release 1.5, the 1.5 GHz recovery, is **signed off**: its closing run L2, `make signoff-lp
SIGNOFF_FLAGS="--record -j 8"` in a clean clone of the release commit `94c7c37` (tag `v1.5`)
beside the project folder with an empty build folder, gave `SIGNOFF PASS prach_lp` (30 passed,
`lock`, `goals`, `frozen` and `faults` among them; antenna, rebuilt, levels and the writing
record not applicable), the drop with the shifted bump array passed, and every own check passed
with release 1.2's one listed miss. Then `signoff run signoff/prach_lp.toml --release` on the same build gave `SIGNOFF PASS prach_lp`
(31 passed, `record` comparing its figures); nothing is open. On the same commit, releases 1.0 to
1.2 were rebuilt to their checksums in that run, release 1.3's `make signoff` gave `SIGNOFF PASS
prach_1g6` with S8's final DEF (run S13), and release 1.4's `make signoff-1lane` gave `SIGNOFF PASS
prach_1lane` with D4's (run S12), each with its `record` compared. `make ci` through `.ci/run` in a
fresh clone of `94c7c37` with an empty `HOME` passed in 6,387 s. `signoff/pending` is empty.
Later commits change only records, documents and two report scripts.

Nothing is open against the limits. The weak points of each release are listed in
`doc/releases.rst`; for release 1.5 the main ones are the six SRAMs whose clocks stay up to 21 ps
after their writers, the ingest registers of review row LP-3, which stay as they are since
moving them would pass their shortfall on to 237 other ends, and power, drop and SRAM timing,
which are estimates.

The history of the releases, their figures in full, what each added and its weak points are in
[doc/releases.rst](doc/releases.rst), and the runs in [runs/](runs/README.rst).

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures, the GDS merge and the own window
DRC, Yosys for the ECO scripts' proofs, GNU patch, Verilator, and the machine's `signoff`
command, which is the project's sign-off. The tool invocations live in `tools/`. The test
command, which CI runs through `.ci/run`, is:

    make ci

Each release signs off from an empty build folder with its own target: `make signoff-lp`
(release 1.5), `make signoff-1.2`, `make signoff` (release 1.3) and `make signoff-1lane`
(release 1.4). `doc/building.rst` lists every target and what CI runs.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedules, floorplan, power grid, clocking, spare cells, the one-lane derivative and the 1.5 GHz recovery
- `doc/interface.rst`: ports, registers, reports and what happens when requests meet
- `doc/integration.rst`: notes for the chip team, release by release
- `doc/releases.rst`: the releases, their figures and weak points
- `doc/grade_1g6.rst`: the 1.6 GHz grade, its constraints and what closes it
- `doc/eco.rst`: how releases 1.1 and 1.2 are made on the earlier layouts
- `doc/design_review.rst`: the review findings and what covers each
- `doc/checks.rst`: the checks of our own
- `doc/building.rst`: the make targets and CI
- `runs/`: the run table and records
