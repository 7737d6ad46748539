# Sign-off configuration of the 1.6 GHz grade: the tree's RTL with the core clock at 625 ps
# The drop is judged with the chip's bump array as stated, and with -D bumps=_shifted with the
# array shifted by half a pitch, the other alignment that the integration notes allow.
include = ["signoff/prach_1g6.limits.toml", "signoff/power_sources$bumps.toml", "signoff/prach.common.toml"]
design = "design_1g6.json"
patience = 3

# the layout folder; a copy of a run can be judged with -D layout=FOLDER
[vars]
layout = "build/1g6"
bumps = ""

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_1g6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g6.sdc"]

# The grade is a fresh layout that must drop into release 1.2's place, so its pins, their order,
# the outline, the ports and the top of the grid (the M9 straps, which are the LEF's power pins,
# and their vias) are held to release 1.2's final layout. M8 is not held, since the grade's
# extra M7 straps land their vias on release 1.2's M8 straps.
[frozen]
start = "build/metal/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
layers = ["V8", "M9", "V9"]
reason = "the grade replaces release 1.2 in the same place of the chip, with the same LEF"
