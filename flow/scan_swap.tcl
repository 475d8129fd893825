# Scan flops in place of plain flops

# Every DFFHQN and DFFLQN becomes its SDFH or SDFL twin of the same drive and
# Vt, with SE on scan_en and SI tied low until the chains are stitched after
# placement. The first stage of each synchroniser is swapped like any other
# flop, and the stitching must not end a chain there. The stock scan_replace
# does not handle the ASAP7 flops, so the swap is done here in odb.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "No scan_en net to drive the scan enables."
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie [odb::dbInst_create $block $tie_master scan_in_tie]
set scan_in_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $scan_in_low

set flops {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}${drive}${suffix}]
    if {$twin ne "NULL"} {
      lappend flops $inst $twin
      continue
    }
  }
  if {![string match ICG* $name] && ![string match fake* $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}
if {$missing ne {}} {
  utl::error FLW 932 "[llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}

foreach {inst twin} $flops {
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set qn [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm D] connect $d
  [$scan_flop findITerm CLK] connect $clock
  if {$qn ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_in_low
}
utl::info FLW 933 "Swapped [expr {[llength $flops] / 2}] flops for scan flops."
