# Scan chains stitched by placement

# Runs after global placement, on the scan flops that flow/scan_swap.tcl put
# in at the floorplan with SI tied low. Builds the eight chains of the
# specification's test section:
# - every scan flop is in exactly one chain, and the chains differ in length
#   by at most one flop;
# - the pclk flops come first in chain 0, followed by a lockup latch (DLLx1,
#   open while pclk is low) and then clk flops;
# - inside a chain the flops follow a serpentine over the placement, in bands
#   of BAND_HEIGHT um, so that each hop is short;
# - no chain ends on the first stage of a synchroniser (a flop named
#   */stage1* inside a *sync* instance);
# - chain k runs from scan_in[k] to scan_out[k]. The SDFH flops have only QN,
#   so each stage inverts: the value at scan_out[k] after a shift of L cycles
#   is scan_in[k] inverted L times;
# - each scan_in port drives its chain through a BUFx2 of its own at the
#   port. The flow buffers the input ports before this script runs, when the
#   scan inputs had no load yet, and in the second layout scan_in[0] met the
#   first flop of chain 0 directly.
# The chain order is written to $::env(SCAN_CHAIN_FILE) when that is set, one
# line a chain: the chain number, then the flops from scan_in to scan_out,
# with the latch named where it stands.

set block [ord::get_db_block]
set db [ord::get_db]
set num_chains 8
set band_height 4.32
set lockup_master_name DLLx1_ASAP7_75t_L

proc scan_clock_root {iterm} {
  # The port that clocks a flop, through clock gates and buffers.
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_serpentine {insts band} {
  # Orders instances along bands of the given height, west to east in even
  # bands and east to west in odd ones.
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_is_sync_first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match {*sync*/stage1*} $name]}]
}

set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]

# Flops by clock
set clk_flops {}
set pclk_flops {}
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match fake* $name]} {
    continue
  }
  if {![string match SDFH* $name]} {
    lappend problems "[$inst getName] ($name) is not a rising-edge scan flop"
    continue
  }
  switch -- [scan_clock_root [$inst findITerm CLK]] {
    clk { lappend clk_flops $inst }
    pclk { lappend pclk_flops $inst }
    default { lappend problems "[$inst getName] has no clock from clk or pclk" }
  }
}
if {$problems ne {}} {
  utl::error FLW 941 "[llength $problems] flops cannot be stitched: [lrange $problems 0 9]"
}

set total [expr {[llength $clk_flops] + [llength $pclk_flops]}]
set base [expr {$total / $num_chains}]
set extra [expr {$total % $num_chains}]
if {[llength $pclk_flops] >= $base} {
  utl::error FLW 942 "[llength $pclk_flops] pclk flops do not fit at the head of one chain."
}

# Chain contents: chain 0 takes the pclk flops and the first clk flops of the
# serpentine, the others the following runs.
set clk_order [scan_serpentine $clk_flops $band]
set pclk_order [scan_serpentine $pclk_flops $band]
set chains {}
set next 0
for {set chain 0} {$chain < $num_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == 0} {
    set take [expr {$length - [llength $pclk_order]}]
  } else {
    set take $length
  }
  set members [lrange $clk_order $next [expr {$next + $take - 1}]]
  incr next $take
  # The chain must not end on a synchroniser's first stage.
  set last [expr {[llength $members] - 1}]
  set position $last
  while {$position >= 0 && [scan_is_sync_first_stage [lindex $members $position]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 943 "Chain $chain holds only synchroniser first stages."
  }
  if {$position != $last} {
    set keep [lindex $members $position]
    set members [lreplace $members $position $position]
    lappend members $keep
  }
  lappend chains $members
}
if {$next != [llength $clk_order]} {
  utl::error FLW 944 "Stitched $next of [llength $clk_order] clk flops."
}

# Lockup latch behind the pclk flops
set lockup_master [$db findMaster $lockup_master_name]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$lockup_master eq "NULL"} {
  utl::error FLW 945 "No $lockup_master_name in the libraries."
}
set lockup [odb::dbInst_create $block $lockup_master scan_lockup_pclk]
set pclk_net [$block findNet pclk]
[$lockup findITerm CLK] connect $pclk_net
lassign [[lindex $pclk_order end] getLocation] lockup_x lockup_y
$lockup setLocation $lockup_x $lockup_y
$lockup setPlacementStatus PLACED

proc scan_output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

proc scan_connect_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

set listing {}
for {set chain 0} {$chain < $num_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 946 "No scan_in\[$chain\] or scan_out\[$chain\] port."
  }
  set port_net [$scan_in getNet]
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_${chain}_buffer"]
  set port_box [$scan_in getBBox]
  $port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $port_net
  set in_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$port_buffer findITerm Y] connect $in_net
  set names {}
  if {$chain == 0} {
    foreach inst $pclk_order {
      scan_connect_si $inst $in_net
      set in_net [scan_output_net $block $inst]
      lappend names [$inst getName]
    }
    [$lockup findITerm D] connect $in_net
    set in_net [odb::dbNet_create $block scan_lockup_q]
    [$lockup findITerm Q] connect $in_net
    lappend names [$lockup getName]
  }
  foreach inst $members {
    scan_connect_si $inst $in_net
    set in_net [scan_output_net $block $inst]
    lappend names [$inst getName]
  }
  # scan_out[k] was tied low in the RTL: its tie cell goes, and the port
  # moves to the last flop's output.
  set old_net [$scan_out getNet]
  foreach it [$old_net getITerms] {
    set inst [$it getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      utl::error FLW 947 "scan_out\[$chain\] is driven by [$inst getName], not a tie cell."
    }
    odb::dbInst_destroy $inst
  }
  $scan_out connect $in_net
  odb::dbNet_destroy $old_net
  lappend listing [concat $chain $names]
  utl::info FLW 948 "Chain $chain: [llength $members] clk flops[expr {$chain == 0 ? ", [llength $pclk_order] pclk flops and the lockup latch first" : ""}], ends on [lindex $names end]."
}

# Nothing is left on the SI tie.
set tie_net [$block findNet scan_in_low]
if {$tie_net ne "NULL"} {
  foreach it [$tie_net getITerms] {
    set inst [$it getInst]
    if {[$it isInputSignal]} {
      utl::error FLW 949 "[$inst getName] still has its [[$it getMTerm] getName] on scan_in_low."
    }
  }
  foreach it [$tie_net getITerms] {
    odb::dbInst_destroy [$it getInst]
  }
  odb::dbNet_destroy $tie_net
}

if {[info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) ne ""} {
  file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
  set out [open $::env(SCAN_CHAIN_FILE) w]
  foreach line $listing {
    puts $out [join $line " "]
  }
  close $out
}
utl::info FLW 950 "Stitched $total flops into $num_chains chains of $base to [expr {$base + ($extra ? 1 : 0)}]."
