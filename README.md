# Barbertonite-PRACH

Barbertonite-PRACH is the PRACH detector of the 64T64R macro radio unit. It takes the 139 PRACH
tones of all 16 receive beams from the extraction block, sums the 12 repetitions, removes tones
that carry narrowband interference, correlates the kept tones against up to 64 Zadoff-Chu roots
in two lanes with a 256-point IFFT each, and reports detected preambles with their timing
advance. It is one flat ASAP7 hard macro, `prach`, with a 200 MHz register clock, about 80,000
synthesized cells and 16 SRAMs. Three releases are current, each with the two RTL mends of
release 1.x.1 (a configuration write made while an occasion's first beat waits for a half, and a
register request left standing at power-up): release 1.5.1 runs the core clock at 1.5 GHz and
release 1.3.1 at 1.6 GHz, both with release 1.2's LEF, and release 1.4.1 has one lane in its own
outline. They replace releases 1.5, 1.3 and 1.4. Release 1.2 is withdrawn, and release 1.5.1
takes its place in the chip.

![Routed layout of release 1.5.1](doc/images/prach_lp_layout.png)

Release 1.5.1's routed layout (run L3f): the buffer row along the north edge, the two lane strips
in the south half with their delay-line register files, the profile memories in the east column,
and the four M7 bands in the east (shaded).

## Targets and results

Each column gives one release's figures from its closing run, named in the header, on the
layouts of commit `f98adfe`; the limits are the specification's, and a goal holds for the release
that the row names.

| Target | Limit | 1.5.1, 1.5 GHz (S15) | 1.3.1, 1.6 GHz (S14) | 1.4.1, one lane (S16) |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS prach_lp` | `SIGNOFF OPEN prach_1g6` (`rtl`, a fault of the tool) | `SIGNOFF PASS prach_1lane` |
| Setup, func SS | the grade's period (666.7 or 625 ps), 5% OCV, 20 ps uncertainty | +16.6 ps | +13.7 ps | +22.8 ps |
| Hold, worst corner | met at SS, TT and FF | +0.4 ps (FF, shift) | +9.7 ps (FF) | +9.7 ps (FF) |
| Excision loop, setup / hold at SS and FF | positive | +28.5 / +302.7, +39.9 / +14.9 ps | +33.9 / +280.9, +28.5 / +11.0 ps | +37.5 / +305.3, +31.4 / +12.6 ps |
| Cell area | 1.5.1: at most 14,250 um2 (goal) | 14,074.56 um2 | 14,618.13 um2 | 9,093.25 um2 |
| Power on the workload at SS, an estimate | 1.5.1: at most 156.5 mW (goal) | 151.05 mW | 169.72 mW | 96.60 mW |
| Hold buffers | 1.5.1: at most 3,000 (own) | 1,894 | 4,962 | 3,416 |
| SLVT share | at most 32% | 5.7% (RVT 72.4%) | 12.1% | 6.5% |
| Static drop at SS, stated / shifted bumps | 3% per rail | 1.99%, 2.72% / 2.60%, 2.48% | 2.14%, 2.59% / 2.81%, 2.32% | 1.60%, 2.18% / 2.56%, 1.58% |
| Skew over every sink (own) | at most 60 ps | 48.9 ps | 33.9 ps | 25.8 ps |
| Lane cycles an occasion, lanes | at most 264,765 | 131,072 x 2 | 131,072 x 2 | 262,144 x 1 (262,143 between two summaries in the bench) |
| Die | 3:2 outline | 247.590 x 165.780 um | 247.590 x 165.780 um | 214.380 x 143.640 um |
| Router DRC, LVS | clean | 0, clean | 0, clean | 0, clean |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 11 runs, 99.8% and 99.7% | 11 runs, 99.8% and 99.7% | 11 runs, 99.8% and 99.7% |
| Equivalence | routed netlist equal to the RTL | `equiv`, `rtl`, own proof pass | `equiv` and own proof pass; `rtl` open | `equiv`, `rtl`, own proof pass |
| Own checks | all pass | all pass | all pass | all pass |

## Status

Releases 1.5.1 and 1.4.1 are **signed off**, and release 1.3.1 is **open on one item**. Each
closing run ran in the project folder on the layouts of commit `f98adfe` (the RTL mends are
`adb13a0`), after the records of the checks whose figures the new layouts moved were written with
`--record --only`, and each compared its `record`:

- Release 1.5.1: `signoff run signoff/prach_lp.toml` gave `SIGNOFF PASS prach_lp: 31 passed`
  (`lock`, `goals`, `frozen`, `faults` and `record` among them); the drop with the shifted bumps
  and every own check passed, with 1,894 hold buffers under the bar of 3,000 (run S15).
- Release 1.4.1: `SIGNOFF PASS prach_1lane: 30 passed`, with `faults` and `record` (run S16).
- Release 1.3.1: `SIGNOFF OPEN prach_1g6: 29 passed; open: rtl` (run S14c). The `rtl` check pairs
  no netlist register with one that it names in lane 0's second twiddle multiplier, while the
  same register of lane 1 pairs; this stands in `signoff/pending` as a fault of the tool, and the
  own equivalence proof of the routed netlist against the RTL (`make grade-equivalence`) passes in
  its place. Run again alone on the same layout, the check gave the same result item for item
  (run S17). Every other check, the shifted drop and every own check passed (run S14).

The two faults and their tests are in run F1: the unit bench `held_start_tb` and six new runs of
the reset simulation, on the RTL and on each release's routed netlist, fail on the earlier RTL and
pass on the mended one. The unit bench `write_window_tb` sweeps one configuration write over 84
placements around a first beat's acceptance, with the beat taken at once and held, and passes at
both lane counts (`tests/unit/README.rst`). CI takes release 1.5.1 to the GDS and runs the
sign-off's layout, timing and `frozen` checks and the own equivalence proof on it, as on release
1.2 and the grade. Release 1.2's layout is still rebuilt to its checksums as the frozen start and
reference LEF of releases 1.3.1 and 1.5.1.

`.ci/run` in a fresh clone of `0469a4c` with an empty `HOME` passed in 121 min 36 s (run C1): bench,
coverage and mutants of the three configurations, the unit benches with `held_start_tb` and
`write_window_tb`, the layouts (the final DEFs of releases 1.5.1, 1.3.1 and 1.2 byte for byte the
signed-off ones), the early checks, the layout, timing and `frozen` checks of release 1.2, the
grade and release 1.5.1, the three equivalence proofs with their self-tests, and the own checks
with their self-tests. The commits after `0469a4c` change documents only.

The weak points of each release are listed in `doc/releases.rst`; for the new releases the main
ones are release 1.3.1's open `rtl` item, release 1.5.1's thin hold at FF (+0.4 ps), and power,
drop and SRAM timing, which are estimates.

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
(release 1.5.1), `make signoff` (release 1.3.1) and `make signoff-1lane` (release 1.4.1);
`make signoff-1.2` still signs off withdrawn release 1.2. `doc/building.rst` lists every target and what CI runs.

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
