# Scan flops: every DFFHQN becomes the SDFH of its size and Vt
source flow/load.tcl
load_stage grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The platform has no scan replacement command that works on ASAP7, so each flop is
# rebuilt under its own name with the scan master. SI loops back to the flop's own QN
# until the chains are stitched after placement, which keeps it off every other net.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# what stays unscanned: flops with an asynchronous set or clear (the reset synchronizers and,
# where the RTL has it, the register port's request to the core) and the clock gates
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
    dict incr left [$master getName]
  }
}
puts "scan flops: $swapped swapped, left unscanned: $left"

save_stage scan_insert
