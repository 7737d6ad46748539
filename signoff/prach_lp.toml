# Sign-off configuration of the 1.5 GHz recovery (release 1.5.1): the tree's RTL with release 1.2's
# report output and SDF stages, in a fresh layout at 667 ps in release 1.2's outline, pins and top
# grid.
# The drop is judged with the chip's bump array as stated, and with -D bumps=_shifted with the
# array shifted by half a pitch, the other alignment that the integration notes allow. The M9
# straps are release 1.2's, so its bump sources serve.
include = ["signoff/prach_lp.limits.toml", "signoff/power_sources$bumps.toml", "signoff/prach.common.toml"]
design = "design_lp.json"
patience = 3

# the layout folder; a copy of a run can be judged with -D layout=FOLDER
[vars]
layout = "build/lp"
bumps = ""

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes: release 1.2's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.5 must drop into release 1.2's place, so its pins, their order, the outline, the
# ports and the top of the grid (the M9 straps, which are the LEF's power pins, and their vias)
# are held to release 1.2's final layout. M8 is not held, since the extra M7 straps of the 1.6 GHz
# grade land their vias on release 1.2's M8 straps; the views check holds the LEF's M7 to M9.
[frozen]
start = "build/metal/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
layers = ["V8", "M9", "V9"]
reason = "release 1.5 replaces release 1.2 in the same place of the chip, with the same LEF"

# The power stage's Booth coder and the report FIFO are the tree's in this release, so the unit
# benches of the tree's modules serve it.
# Digit 5 of the power stage's Booth coder loses one term of its 'two' bit, which the top-level
# bench cannot drive; the unit bench of the coder and the squarer catches it.
[[fault]]
name = "booth_digit5"
patch = "tests/faults/booth_digit5.patch"
command = "make unit-booth"
says = "FAIL booth_tb"

# The report FIFO's read pointer without its reset, so reports from before a core reset are sent
# after it. The unit bench of the report path under a core reset catches it.
[[fault]]
name = "fifo_reset"
patch = "tests/faults/fifo_reset.patch"
command = "make unit-report_reset"
says = "FAIL report_reset_tb"
