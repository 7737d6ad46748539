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
# the outline and the ports are held to release 1.2's final layout.
[frozen]
start = "build/metal/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the grade replaces release 1.2 in the same place of the chip, with the same LEF"
