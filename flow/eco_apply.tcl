# Threshold swaps of flow/eco.tcl, made on a fresh copy of the routed database
#
# No global router runs in this session, so every wire stays as it is. Each
# swap must be between the LVT and SLVT twins of one cell, and every net
# that had a wire before must have one after.
#
# Inputs (environment):
#   ECO_IN_DB    the flow's 6_final.odb
#   ECO_SWAPS    the list that flow/eco.tcl wrote
#   ECO_OUT_DB   the database to write

foreach name {ECO_IN_DB ECO_SWAPS ECO_OUT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1011 "$name is not set."
  }
}
read_db $::env(ECO_IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_SWAPS)
if {![info exists eco_swaps]} {
  utl::error FLW 1012 "$::env(ECO_SWAPS) holds no list of swaps."
}

proc eco_routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set routed_before [eco_routed_nets $block]
foreach {name master_name} $eco_swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 1013 "No instance $name or master $master_name."
  }
  regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {} old_twin
  regsub {_ASAP7_75t_S?L$} $master_name {} new_twin
  if {$old_twin ne $new_twin} {
    utl::error FLW 1014 "$name: [[$inst getMaster] getName] and $master_name are not threshold twins."
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 1015 "$name: the swap to $master_name failed."
  }
}
set routed_after [eco_routed_nets $block]
if {$routed_after != $routed_before} {
  utl::error FLW 1016 "$routed_before nets had wires before the swaps and $routed_after after."
}
utl::info FLW 1017 "[expr {[llength $eco_swaps] / 2}] threshold swaps made; $routed_after nets keep their wires."
write_db $::env(ECO_OUT_DB)
