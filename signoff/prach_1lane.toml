# Sign-off configuration of the one-lane derivative: the tree's RTL with PRACH_LANES = 1 at 1.5 GHz,
# in its own outline
include = ["signoff/prach_1lane.limits.toml", "signoff/power_sources_1lane$bumps.toml", "signoff/prach.common.toml"]
design = "design_1lane.json"
patience = 3

# the layout folder; a copy of a run can be judged with -D layout=FOLDER
[vars]
layout = "build/1lane"
bumps = ""

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes: release 1.2's constraints, which name no object of a lane
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The power stage's Booth coder, which the top-level bench cannot drive far enough: digit 5 of the
# coder of X'_Q loses one term of its 'two' bit. The unit bench of the coder and the squarer
# catches it.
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
