# Pin counts and order along the edges of the L, on the routed database

set flow_dir [file dirname [info script]]
source $flow_dir/outline.tcl

set db_path $::env(CHECK_DB)
set stage [file rootname [file tail $db_path]]
set failures {}

# Signal pins on each edge of the outline
set edge_pins {
  west          18
  south         127
  east          22
  {arm north}   0
  {notch west}  0
  {notch south} 0
}
# Along the south edge, from west to east
set south_order {
  neighbor {nbr_*}
  apb      {pclk presetn apb_*}
  scan     {scan_en test_mode scan_in* scan_out*}
}

read_db $db_path
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_box $block] notch_xl notch_yl

# Returns the edge of the L on which the box stands, or an empty string. A
# box that touches a notch edge at all counts as on it.
proc box_edge {box die notch_xl notch_yl} {
  set xl [$box xMin]
  set yl [$box yMin]
  set xh [$box xMax]
  set yh [$box yMax]
  if {$xh == $notch_xl && $yh >= $notch_yl} {
    return {notch west}
  } elseif {$yh == $notch_yl && $xh >= $notch_xl} {
    return {notch south}
  } elseif {$xl == [$die xMin]} {
    return west
  } elseif {$yl == [$die yMin]} {
    return south
  } elseif {$xh == [$die xMax] && $yh < $notch_yl} {
    return east
  } elseif {$yh == [$die yMax] && $xh < $notch_xl} {
    return {arm north}
  }
  return {}
}

# Edge of every signal port
# A port must have exactly one placed pin, and all its shapes on one edge.
set count [dict create]
foreach edge [dict keys $edge_pins] {
  dict set count $edge 0
}
set south_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend failures "$stage: port $name has [llength $bpins] pins, not 1"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "$stage: pin $name is [$bpin getPlacementStatus]"
    continue
  }
  set edges {}
  foreach box [$bpin getBoxes] {
    lappend edges [box_edge $box $die $notch_xl $notch_yl]
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1 || [lindex $edges 0] eq {}} {
    lappend failures "$stage: pin $name is not on one edge of the outline"
    continue
  }
  set edge [lindex $edges 0]
  dict incr count $edge
  if {$edge eq "south"} {
    set box [$bpin getBBox]
    dict set south_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Counts by edge
puts [format "%-12s %6s %8s" edge pins expected]
dict for {edge expected} $edge_pins {
  set found [dict get $count $edge]
  puts [format "%-12s %6d %8d" $edge $found $expected]
  if {$found != $expected} {
    lappend failures "$stage: $found signal pins on the $edge edge, not $expected"
  }
}

# Order along the south edge
set previous {}
foreach {group patterns} $south_order {
  set xs {}
  dict for {name x} $south_x {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend xs $x
        break
      }
    }
  }
  if {$xs eq {}} {
    lappend failures "$stage: no $group pin on the south edge"
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  puts [format "south %-9s %3d pins from %7.2f to %7.2f um" $group [llength $xs] \
    [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  if {$previous ne {} && $low <= [lindex $previous 1]} {
    lappend failures "$stage: $group pins start west of the last [lindex $previous 0] pin on the south edge"
  }
  set previous [list $group $high]
}

if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 1112 "[llength $failures] pin checks failed."
}
puts "PASS pin counts and order on $stage"
