# Clock arrival by sink group at one corner, on a routed database

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

set corner $::env(LATENCY_CORNER)
read_corner_libs $corner
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]
set_propagated_clock [all_clocks]

# Parasitics
# Without a SPEF (a database before routing) the wires are estimated from
# placement, with the clock on M5 as the tree's stage estimates it.
if {[info exists ::env(LATENCY_SPEF)] && $::env(LATENCY_SPEF) ne ""} {
  read_spef $::env(LATENCY_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc arrival {inst pin} {
  set value [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {$value eq ""} {
    utl::error FLW 1121 "No clock arrival at [$inst getName]/$pin."
  }
  return $value
}

# Walk of the clk tree
# Buffers and inverters are followed; each clock gate opens a group of its
# own. A sink is a flop, a clock-gate pin or an SRAM clock pin.
set groups [dict create]
set stages [dict create]
set queue [list [list [$block findNet clk] "" 0 0]]
while {$queue ne {}} {
  set queue [lassign $queue entry]
  lassign $entry net gate depth delay_buffers
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      continue
    }
    set inst [$it getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups "SRAM clock pins" [list [$inst getName] [arrival $inst [[$it getMTerm] getName]] $depth $delay_buffers]
    } elseif {[string match ICG* $master]} {
      dict lappend groups "clock-gate pins" [list [$inst getName] [arrival $inst CLK] $depth $delay_buffers]
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out [$inst getName] [expr {$depth + 1}] $delay_buffers]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      set extra [string match delaybuf* [$inst getName]]
      if {$out ne "NULL"} {
        lappend queue [list $out $gate [expr {$depth + 1}] [expr {$delay_buffers + $extra}]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      set pin [[$it getMTerm] getName]
      if {$gate eq ""} {
        dict lappend groups "ungated flops" [list [$inst getName] [arrival $inst $pin] $depth $delay_buffers]
      } else {
        dict lappend groups "gated flops" [list [$inst getName] [arrival $inst $pin] $depth $delay_buffers $gate]
      }
    }
  }
}

proc summary {name members} {
  set values [lsort -real [lmap member $members {lindex $member 1}]]
  set count [llength $values]
  set depths [lsort -integer [lmap member $members {lindex $member 2}]]
  set delays [lsort -integer [lmap member $members {lindex $member 3}]]
  puts [format "%-34s %6d %8.1f %8.1f %8.1f %4d-%-3d %4d-%-3d" $name $count \
    [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end] \
    [lindex $depths 0] [lindex $depths end] [lindex $delays 0] [lindex $delays end]]
}

puts "\nclk arrival at $corner (ps, late rise, derated), by sink group"
puts [format "%-34s %6s %8s %8s %8s %8s %8s" group sinks min median max stages delaybuf]
foreach name {"ungated flops" "clock-gate pins" "gated flops" "SRAM clock pins"} {
  if {![dict exists $groups $name]} {
    utl::error FLW 1122 "No sink in group '$name'."
  }
  summary $name [dict get $groups $name]
}

# Gated flops by gate, grouped by unit
set by_unit [dict create]
foreach member [dict get $groups "gated flops"] {
  set gate [lindex $member 4]
  regexp {^([^/]+)/} $gate -> unit
  dict lappend by_unit $unit $member
}
puts "\ngated flops by unit of their gate"
dict for {unit members} $by_unit {
  summary "  $unit" $members
}

# Each gate's own flops, with the arrival at the gate's clock pin
set gate_arrival [dict create]
foreach member [dict get $groups "clock-gate pins"] {
  dict set gate_arrival [lindex $member 0] [lindex $member 1]
}
set by_gate [dict create]
foreach member [dict get $groups "gated flops"] {
  dict lappend by_gate [lindex $member 4] $member
}
puts "\ngated flops by gate (gate's clock pin, then its flops)"
puts [format "%-48s %8s %6s %8s %8s %8s" gate "gate pin" flops min median max]
foreach gate [lsort [dict keys $by_gate]] {
  set values [lsort -real [lmap member [dict get $by_gate $gate] {lindex $member 1}]]
  set count [llength $values]
  puts [format "  %-46s %8.1f %6d %8.1f %8.1f %8.1f" $gate [dict get $gate_arrival $gate] $count \
    [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}

set by_unit [dict create]
foreach member [dict get $groups "ungated flops"] {
  regexp {^([^/]+)/} [lindex $member 0] -> unit
  dict lappend by_unit $unit $member
}
puts "\nungated flops by unit"
dict for {unit members} $by_unit {
  summary "  $unit" $members
}
puts "\nSRAM clock pins"
foreach member [dict get $groups "SRAM clock pins"] {
  puts [format "  %-40s %8.1f" [lindex $member 0] [lindex $member 1]]
}
puts "\nclock gates, latest ten"
set gates [lsort -real -decreasing -index 1 [dict get $groups "clock-gate pins"]]
foreach member [lrange $gates 0 9] {
  set inst [$block findInst [lindex $member 0]]
  puts [format "  %-50s %-14s %8.1f  stages %d delaybuf %d" [lindex $member 0] [[$inst getMaster] getName] [lindex $member 1] [lindex $member 2] [lindex $member 3]]
}
set delay_count 0
foreach inst [$block getInsts] {
  incr delay_count [string match delaybuf* [$inst getName]]
}
puts "\ndelay buffers in the clock tree: $delay_count"
