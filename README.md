# Barbertonite-PRACH

Barbertonite-PRACH is the PRACH detector of the 64T64R macro radio unit. It takes the 139 PRACH
tones of all 16 receive beams from the extraction block, sums the 12 repetitions, removes tones
that carry narrowband interference, correlates the kept tones against up to 64 Zadoff-Chu roots
in two lanes with a 256-point IFFT each, and reports detected preambles with their timing
advance. It is one flat ASAP7 hard macro, `prach`, with a 1.5 GHz core clock, a 200 MHz register
clock, about 82,000 synthesized cells and 16 SRAMs.

![Placed layout](doc/images/prach_layout.png)

The picture shows the placed block of run R11 (the layout of sign-off run S2): the buffer row
along the north edge, the two lane strips in the south half with their delay-line macros, the
profile memories in the east column, and the four M7 bands (shaded) that the chip routes over the
block.

## Status

The block is **not signed off**. The frozen RTL has been taken to a routed, filled GDS, and the
whole sign-off run S2 on it passed 26 checks and failed two: the static IR drop, which is 24.7%
on VDD and 26.8% on VSS against 3%, and one load in the shift constraints, fixed since but not
yet confirmed by a sign-off run. Both stand in `signoff/pending`. The RTL is frozen (see the
specification, section Floorplan, RTL freeze). The figures below come from run S2 at commit
`f85027e` (layout) unless the run column says otherwise; `runs/` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup | 1.5 GHz at SS, 5% OCV, 20 ps uncertainty | +24.3 ps (func SS), +489.5 ps (shift SS) | S2 |
| Hold | met at SS and FF, 8 ps uncertainty | +5.0 ps worst (FF, func and shift) | S2 |
| Excision loop (`excision_loop`) | positive slack at SS and FF | setup +22.1 ps at SS and +300.2 ps at FF, hold +15.4 ps at FF (`runs/excision_loop_R11.rpt`) | R11, flow's extraction |
| Port registers | within 33 ps of the mean clock arrival | 17.0 ps | S2 |
| Clock-pin slew | at most 60 ps at TT | 27.3 ps | S2 |
| Cells | about 80,000 (ceiling 160,000) | 81,941 synthesized, 93,134 placed | S2 |
| SLVT share | at most 32% of cells | 6.4% | R11 |
| Outline | 3:2 from 62% starting utilization | core 245.43 x 163.62 um, 61.8% at start, 67.9% final | R11 |
| M7 | bands for the chip's buses over a third of the width | four bands of 20.67 um, 33.4% of the die width | R6b |
| Router and DRC | no violation | 0 router markers; DRC on 85 of 425 windows clean | S2 |
| LVS | clean | 104,199 nets, no open or short | S2 |
| Static IR drop | 3% per rail at SS, 2 mW a SRAM | **24.7% VDD, 26.8% VSS (open)** | S2 |
| Throughput | `occasion_cycles * lanes` at most 264,765 | 131,072 x 2 = 262,144 | S2 |
| Power | (no limit) | 161.9 mW on the workload at SS, an estimate | S2 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | pass | S2 |
| Equivalence | routed netlist equal to the RTL | proved (equivalence checker, 19 s) | R11 |

Three things were judged on less than the whole. The kit's view of `fakeregfile_128x64` starts
its M4 rails 48 nm from the pin edge, where the router cannot reach every third pin, so the layout
and sign-off use a run-time copy with the rails 96 nm from the edge, as in the kit's other
register files; the real macro must match that copy. DRC ran on 85 of the die's 425 windows, as
the sign-off draws them. The rtl check rests 16 of 49,130 compare points on random cycles.

The flat block has no hierarchy, so flat timing across levels does not apply. Timing through the
SRAMs rests on the kit's single typical view of each macro and is an estimate, as is the power.

## Building

The project needs the installed tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and
the machine's `signoff` command, which is the project's sign-off. The tool invocations live in
`tools/`.

| Command | What it does |
|---|---|
| `make synth` | Synthesis into `build/flow/synth.v` |
| `make flow` | Through detailed placement, with the layout picture |
| `make route` | Through detailed routing |
| `make finish` | Fill, final database, extracted timing and the GDS |
| `make views` | GDS, LEF with the M7 bands open, Liberty and SPEF at SS, TT and FF, netlist and SDC (`doc/integration.rst`) |
| `make equivalence` | Routed netlist against the RTL |
| `make bench` | The top-level testbench in Verilator |
| `make -f checks.mk checks` | The project's own checks (doc/checks.rst) |
| `make signoff` | Everything from an empty build folder, the whole sign-off and the own checks |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/prach.toml --only lock,design,bench,coverage,mutants`, the flow at full size through
the GDS and the hand-off views, `signoff run --early` on the placed DEF, the sign-off's layout and timing checks on the
routed design, the equivalence check, and the floorplan, cell, view and self-test checks of our own.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedules, floorplan and clocking
- `doc/interface.rst`: ports, registers, reports and what happens when requests meet
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip team
- `doc/checks.rst`: the checks of our own
- `runs/`: the run table and records
