# Barbertonite-PRACH

Barbertonite-PRACH is the PRACH detector of the 64T64R macro radio unit. It takes the 139 PRACH
tones of all 16 receive beams from the extraction block, sums the 12 repetitions, removes tones
that carry narrowband interference, correlates the kept tones against up to 64 Zadoff-Chu roots
in two lanes with a 256-point IFFT each, and reports detected preambles with their timing
advance. It is one flat ASAP7 hard macro, `prach`, with a 1.5 GHz core clock, a 200 MHz register
clock, about 82,000 synthesized cells and 16 SRAMs.

![Placed layout](doc/images/prach_layout.png)

The picture shows the placed block (run R10, commit noted under Status): the buffer row along
the north edge, the two lane strips in the south half with their delay-line macros, the profile
memories in the east column, and the four M7 bands (shaded) that the chip routes over the block.

## Status

The block is **not signed off**. It has been taken from RTL to a routed, filled GDS, and one
whole sign-off run has been made on it. Every item that does not pass stands in
`signoff/pending` with its figure and reason, and the open rows are summarised below. The RTL is
frozen (see the specification, section Floorplan, RTL freeze).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.5 GHz at SS, 5% OCV, 20 ps setup uncertainty | WNS +25.6 ps, TNS 0 (func, flow's extracted timing) | R9, flow final stage |
| Hold | met at SS and FF, 8 ps uncertainty | func +5.6 ps; shift fails by up to 95 ps (sign-off) | R9; sign-off run S1 |
| Excision loop (`excision_loop`) | positive slack at SS and FF | +71.3 ps at SS (flow's extracted timing) | R9 |
| Cells | about 80,000 (ceiling 160,000) | 81,957 synthesized, 94,453 placed with tree and hold buffers | R9 |
| SLVT share | at most 32% of cells | 6.7% | R9 |
| Outline | 3:2 from 62% starting utilization | core 245.43 x 163.62 um, 61.8% start, 68.0% final | R9 |
| M7 | two thirds of tracks; bands for the top | four bands of 20.67 um, 33.4% of the die width | R6 |
| Router DRC | none | 0 in the flow; 124 M4 spacing markers in sign-off on the kit's register-file view | R9; S1 |
| Static IR drop | 3% per rail | not measured yet (the power run could not read the netlist in S1) | S1 |
| Throughput | `occasion_cycles * lanes` at most 264,765 | not measured yet (the bench does not build in sign-off yet) | |

Sign-off run S1 is `signoff run signoff/prach.toml` on the layout of run R9; its excerpts are in
`runs/S1.rst`. The flat block has no hierarchy, so flat timing across levels does not apply.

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
| `make views` | LEF, Liberty at SS, TT and FF, netlist and SDC |
| `make equivalence` | Routed netlist against the RTL |
| `make bench` | The top-level testbench in Verilator |
| `make -f checks.mk checks` | The project's own checks (doc/checks.rst) |
| `make signoff` | Everything from an empty build folder, the whole sign-off and the own checks |

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/prach.toml --only lock,design,bench`, the flow at full size through
the GDS, `signoff run --early` on the placed DEF, the sign-off's layout and timing checks on the
routed design, the equivalence check, and the floorplan, cell and self-test checks of our own.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedules, floorplan and clocking
- `doc/interface.rst`: ports, registers, reports and what happens when requests meet
- `doc/design_review.rst`: the review findings and what covers each
- `doc/integration.rst`: notes for the chip team
- `doc/checks.rst`: the checks of our own
- `runs/`: the run table and records
