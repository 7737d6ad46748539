# Sign-off configuration of release 1.2: the held-pass status bit in metal, on release 1.1
include = ["signoff/prach.limits.toml", "signoff/power_sources.toml", "signoff/prach_metal.frozen.toml",
  "signoff/prach.common.toml"]
# release 1.2's RTL is its patched copy (eco/release-1.2.rtl.patch), which make writes to
# build/rel12/src with its synthesis beside it, so that equiv and rtl judge release 1.2's own
design = "design_1v2.json"
patience = 3

# the layout folder; a copy of a run can be judged with -D layout=FOLDER
[vars]
layout = "build/metal"

[files]
synth = "build/rel12/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the committed frozen table is the one that the change's layout gives
[[rebuilt]]
committed = "signoff/prach_metal.frozen.toml"
built = "build/metal/prach_metal.frozen.toml"
