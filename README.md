# Barbertonite-PRACH

Barbertonite-PRACH is the PRACH detector of the 64T64R macro radio unit. It takes the 139 PRACH
tones of all 16 receive beams from the extraction block, sums the 12 repetitions, removes tones
that carry narrowband interference, correlates the kept tones against up to 64 Zadoff-Chu roots
in two lanes with a 256-point IFFT each, and reports detected preambles with their timing
advance. It is one flat ASAP7 hard macro, `prach`, with a 1.5 GHz core clock, a 200 MHz register
clock, about 79,000 synthesized cells and 16 SRAMs.

Release 1.2 adds one status bit, `LAST_EXCISION.held`, which tells the host whether the last
excision pass screened against a held statistic, and reads `CAPABILITY.version` as 3. It was made
in metal alone on release 1.1's routed layout, with the spare cells that release 1.1 placed: no
cell was added, removed, resized or moved, and masks V7 to V9, M8 and M9 and every base layer are
unchanged (`doc/eco.rst`). Release 1.1 added the held long-term statistic and the spares by ECO
on release 1.0's layout.

![Routed layout](doc/images/prach_layout.png)

The picture shows the routed block of release 1.2 (run S7): the buffer row along the north edge,
the two lane strips in the south half with their delay-line register files, and the profile
memories in the east column. The second picture shows the spare clusters (blue) over the macros
(grey), and in red the 13 spares that release 1.2 uses: three clusters beside the register file
for the change, and one buffer near the combiner for the repair.

![Spares used by release 1.2](doc/images/prach_metal.png)

## Status

Release 1.2 is **signed off**: its closing run S7, `make signoff SIGNOFF_FLAGS="--record -j 8"`
from a clean checkout of commit `0ce91d8` with an empty build folder, gave `SIGNOFF PASS` with
every own check passing (one listed miss, as in releases 1.0 and 1.1). `signoff/pending` is
empty. `make ci` through `.ci/run` passed in a fresh clone with an empty `HOME` (2,525 s, runs/S7.rst). The `rtl` item that release 1.1 left open as a fault of the check (run M1) passes on release
1.2.

The figures of release 1.2 come from S7, those of release 1.1 from S6 and of release 1.0 from S5.
`runs/` has the records (M1 to M6 and S7 for release 1.2) and the run table.

| Target | Limit | Release 1.1 (S6, `6ce44a2`) | Release 1.2 (S7, `0ce91d8`) |
|---|---|---|---|
| Core clock setup | 1.5 GHz at SS, 5% OCV, 20 ps uncertainty | +30.4 ps (func SS), +481.1 ps (shift SS) | +29.7 ps (func SS, the same path; the input delays' reference register moved, run M6), +481.1 ps (shift SS) |
| Hold | met at SS, TT and FF, 8 ps uncertainty | +9.5 ps worst (FF) | +9.5 ps worst (FF) |
| Excision loop (`excision_loop`) | positive slack at SS and FF | setup +33.3 / +307.0 ps, hold +31.6 / +13.2 ps (SS / FF) | setup +33.2 / +306.9 ps, hold +31.6 / +13.3 ps (SS / FF), `runs/excision_loop_S7.rpt` |
| Port registers | within 33 ps of the mean clock arrival | 9.4 ps | 9.4 ps |
| Clock skew | sign-off: registers; own: every sink, at most 60 ps | 31.7 ps; own 34.9 ps | 31.7 ps; own 34.9 ps (the used spare flop judged) |
| Clock-pin slew | at most 60 ps at TT | 28.8 ps | 28.8 ps |
| Cells | about 80,000 (ceiling 160,000) | 78,797 synthesized, 93,851 placed | 78,670 synthesized, 93,851 placed (the same cells) |
| Change | `frozen` | 2,567 cells added, 90 removed, 4 swapped to SLVT, 0 moved, 1,288 nets rerouted; placement, pins, pin order, outline, ports, clock tree kept | 0 cells added, removed, resized or moved; 38 nets rerouted; base layers, placement, pins, pin order, outline, ports, clock tree and V7, M8, V8, M9, V9 kept |
| Masks that change | | all (new cells) | M1 to M7, V1 to V6 |
| Spares used | | | 13 of 2,432 (12 for the change, 1 buffer for the repair) |
| Outline | 3:2, die area at most 41,046 um2 | 247.590 x 165.780 um (41,045 um2), 68.0% | unchanged |
| Router and DRC | no violation | 0 router markers; DRC clean on 335 of 425 windows | 0 router markers; DRC clean on 297 of 425 windows (9 draws), 40 of the 41 that the change touches; window 3,8 clean in the own window DRC |
| LVS | clean | no open or short | no open or short |
| Static IR drop | 3% per rail at SS, bumps as 16 um pads at 50 um | 2.28% VDD, 2.50% VSS | 2.28% VDD, 2.50% VSS |
| Throughput | `occasion_cycles * lanes` at most 264,765 | 131,072 x 2 = 262,144 | 131,072 x 2 = 262,144 |
| Power | (no limit) | 157.8 mW at SS, an estimate | 157.8 mW at SS (leakage 3.57 mW), an estimate |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs; 99.8%, 99.7%, 100% and 95% | 11 runs; 99.8%, 99.7%, 100% and 90% |
| Equivalence | final netlist equal to the synthesized netlist and to the RTL | `equiv` proved; `rtl` open (tool fault) | `equiv` and `rtl` pass; own proof of the routed netlist with the RTL exit 0 |
| Own checks | all pass | all pass, one listed miss | all pass, one listed miss |

What was judged on less than the whole, or is listed as a miss:

- DRC: the sign-off draws 85 of the die's 425 windows, and `--seed` draws others. The change
  touches 41 windows (`scripts/eco_windows.py`). The default draw and seeds 17, 13, 11, 15, 14,
  18, 21 and 8, all clean, checked 40 of them (`runs/DRC.rst`). Window 3,8, beside the north-west
  buffer-row SRAM, was not drawn by any of 35 seeds, like 74 other windows mostly over the SRAMs;
  the own window DRC (`make metal-drc-windows`: the platform's deck on a clip of both releases)
  finds no marker added there. 90 windows of the die are unchecked by any completed draw of
  releases 1.1 and 1.2 (listed in `runs/DRC.rst`).
- `rtl` passes on release 1.2 where it failed on release 1.1, and run M1 showed that its outcome
  on an untouched lane follows edits far from it, so the pass adds nothing about lane 1 to `equiv`
  and the own proof. The own proof pairs registers by name, so its copy of the netlist gives the
  spare flop the name of `last_held` (`tools/README.rst`).
- The change moves 7 neighbouring nets and reaches M7, so 13 of the 18 metal and via masks change.
  Two trials to keep M6 and M7 failed (run M5); holding the other nets fixed while routing was not
  tried.
- The bench catches `held` loading one cycle late only when a read lands in that cycle, and no
  test covers a register port reset while `held` is 1 (tb/README.rst). Control mutant 100
  (`pass_hold` loading at every beat of the last beam) survives and is argued undetectable there.
- The own floorplan check lists one miss (`tests/misses`): the outline was frozen at RTL freeze
  at 62% starting utilization, and the frozen core starts at 60.8% against 62 +- 1.
- Timing through the SRAMs rests on the kit's single typical view of each macro and is an
  estimate, as are the power and the IR drop.
- The setup margin of the worst path moves with the choice of the input delays' reference
  register whenever the clock tree gains a sink (runs M2 and M6).

## Releases

| Release | Commit | Figures from | How to build |
|---|---|---|---|
| 1.0 | `d3cb611` (tag `v1.0` where tags were fetched) | closing run S5 on `6a24ee6` | `make signoff` on a checkout of `d3cb611` |
| 1.1 | `3242daa` (tag `v1.1` where tags were fetched) | closing run S6 on `6ce44a2` | `make signoff` on a checkout of `3242daa` |
| 1.2 | `1df9e6b` (tag `v1.2` where tags are fetched); the next commit adds only this README's release line and the CI record | closing run S7 on `0ce91d8` (`runs/S7.rst`) | `make signoff` on this tree |

In this tree `make` builds release 1.2 as the chain of all three, each release from its own RTL,
which `eco/release-1.*.rtl.patch` gives as a patch against the tree's `rtl/`: release 1.0's
layout (`build/rel10`), release 1.1's ECO on it (`build/eco`), each held to the released DEF's
checksum, then release 1.2's metal-only stages (`build/metal`). Each release's copy of the RTL
(`build/rel10/src`, `build/eco/src`, `build/rel12/src`) is synthesized by the tree's synthesis and
must give the netlist that the release was laid out from (`eco/release-netlists.sha256`; run P1).
`model/` and `tb/` hold release 1.2's sources, and `rtl/` holds release 1.2's RTL with the timing
changes of the 1.6 GHz grade (`doc/grade_1g6.rst`), which release 1.2's patch takes back out.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures, the GDS merge and the own window
DRC, Yosys for the ECO scripts' proofs, GNU patch, Verilator, and the machine's `signoff` command, which
is the project's sign-off. The tool invocations live in `tools/`.

| Command | What it does |
|---|---|
| `make synth`, `make finish` | Synthesis of the tree's RTL in `build/flow`, and a fresh layout of it through the GDS (not a release) |
| `make release-1.1` | Releases 1.0 and 1.1 rebuilt from their RTL patches in `eco/`, each checked against its checksums |
| `make metal-finish` | Release 1.2: the spare patch, `metal_logic`, `metal_repair`, the final stage, the GDS and the frozen table in `build/metal` |
| `make metal-views` | Release 1.2's hand-off views in `build/metal/views` (`doc/integration.rst`) |
| `make release-1.2` | Release 1.2's chain at eight threads, its final DEF and netlist checked against `eco/release-1.2.sha256` |
| `make metal-equivalence` | Release 1.2's routed netlist against its RTL (`build/rel12/src`) |
| `make metal-checks` | The own checks on release 1.2 (`doc/checks.rst`) |
| `make metal-drc-windows` | The own DRC of the touched windows that no sign-off draw reaches |
| `make metal-frozen` | Copies the generated frozen table into `signoff/` |
| `make release-patches` | Writes `eco/release-1.*.rtl.patch` from the release commits against the tree's `rtl/`; run it whenever `rtl/` changes |
| `make release-patches-check` | Fails while a committed release patch is not what `make release-patches` writes |
| `make bench` | The testbench in Verilator |
| `make power-sources` | The chip's bump pads on the M9 straps, for the drop analysis |
| `make metal-readme-pictures` | This README's pictures |
| `make signoff` | Release 1.2 from an empty build folder, the whole sign-off (`signoff/prach_metal.toml`) and the own checks |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/prach_metal.toml --only lock,design,bench,coverage,mutants`, the
chain of releases 1.0, 1.1 and 1.2 through the GDS and the hand-off views, `signoff run --early`
on the placed DEF, the sign-off's layout, timing and `frozen` checks on the routed design, the
equivalence check and its self-test on release 1.2's netlist, and the floorplan, cell, view and
self-test checks of our own.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedules, floorplan, power grid, clocking and spare cells
- `doc/interface.rst`: ports, registers, reports and what happens when requests meet
- `doc/eco.rst`: how releases 1.1 and 1.2 are made on the earlier layouts
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip team
- `doc/checks.rst`: the checks of our own
- `runs/`: the run table and records
