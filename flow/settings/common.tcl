# Settings that every layout stage reads. Lengths in um, times in ps.

# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
# Threshold voltages of the cells: LVT and SLVT, and RVT as well where the make file gives
# FLOW_VTS (the 1.5 GHz recovery, which moves cells with slack to RVT). Every stage and every
# check of one layout must see the same list.
set vts [expr {[info exists ::env(FLOW_VTS)] && $::env(FLOW_VTS) ne "" ? $::env(FLOW_VTS) : {L SL}}]
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64
                   fakeregfile_32x46 fakeram_256x64}
set site asap7sc7p5t

# design
set design prach
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist $build/synth.v
# release 1.2's constraints unless the make file names a grade's
set sdc_func [expr {[info exists ::env(FLOW_SDC_FUNC)] ? $::env(FLOW_SDC_FUNC) : "constraints/func.sdc"}]
set sdc_shift [expr {[info exists ::env(FLOW_SDC_SHIFT)] ? $::env(FLOW_SDC_SHIFT) : "constraints/shift.sdc"}]
set scan_chains 16

# cells that repair and the tree may not add
set dont_use {*DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7*}

# layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set route_layers M2-M7
set clock_route_layers M4-M7
set clock_wire_layer M5

# repair
set hold_margin 10
# The hold margins of the tree's and the global route's repairs, on estimated wires; a
# configuration may set them apart (the 1.5 GHz recovery derives them from the estimates' error).
set cts_hold_margin $hold_margin
set route_hold_margin $hold_margin
