# Clock insertion delay and skew at the port registers, one corner

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

set db_path $::env(CHECK_DB)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage [file rootname [file tail $db_path]]
set failures {}

read_corner_libs $corner
read_db $db_path
read_sdc [file join $flow_dir .. constraints $mode.sdc]

# Clocks are propagated before the estimate, because the estimate leaves the
# nets of an ideal clock without parasitics.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$stage: $mode at $corner, parasitics $parasitics"

# Buffers and inverters between a clock pin and the clock port, through
# clock gates
proc clock_buffers {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr count
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $count
}

# Port registers by group
# An input's registers are the flops at the end of its fanout, an output's
# the flops at the start of its fanin. Arcs are traced whatever the case
# analysis, so that scan_in still finds its chain head in function mode.
set groups {
  smp  {smp_*}
  nbr  {nbr_*}
  llr  {llr_*}
  apb  {apb_*}
  scan {scan_in* scan_out*}
}
set unused {}
set constant {}
foreach {group patterns} $groups {
  set registers {}
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    set found 0
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        dict set registers [get_full_name $clock_pin] $clock_pin
        incr found
      }
    }
    if {$found > 0} {
      continue
    }
    set net [[sta::sta_to_db_port $port] getNet]
    set loads {}
    set ties 0
    foreach iterm [$net getITerms] {
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        incr ties
      }
    }
    if {$loads eq {}} {
      lappend unused $port_name
    } elseif {$ties == [llength $loads]} {
      lappend constant $port_name
    } else {
      lappend failures "$stage $corner: port $port_name reaches no register"
    }
  }
  dict set port_registers $group $registers
}

if {$unused ne {}} {
  puts "$stage: [llength $unused] inputs have no load: [lsort -dictionary $unused]"
}
if {$constant ne {}} {
  puts "$stage: [llength $constant] outputs are tied: [lsort -dictionary $constant]"
}

# Insertion delay
# Each register's delay is taken midway between its early and late arrival,
# which removes the OCV derates of the SDC.
proc report_row {group clock values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-6s %-5s %9d %8.1f %8.1f %8.1f %8.1f" \
    $group $clock [llength $values] $low $high $mean [expr {$high - $low}]]
}

puts [format "%-6s %-5s %9s %8s %8s %8s %8s" group clock registers "min ps" "max ps" "mean ps" "skew ps"]
set by_clock {}
foreach {group patterns} $groups {
  set delays {}
  set untreed {}
  dict for {pin_name pin} [dict get $port_registers $group] {
    if {[clock_buffers [sta::sta_to_db_pin $pin]] == 0} {
      lappend untreed $pin_name
    }
    set clock_names [get_full_name [get_property $pin clocks]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clock_names] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
      lappend failures "$stage $corner: $pin_name has clocks {$clock_names} and arrivals $early, $late"
      continue
    }
    set delay [expr {($early + $late) / 2.0}]
    dict lappend delays $clock_names $delay
    dict lappend by_clock $clock_names $delay
  }
  if {$untreed ne {}} {
    lappend failures "$stage $corner: [llength $untreed] of [dict size [dict get $port_registers $group]]\
      $group registers have no clock buffer before them, so no tree is built to them ([lrange $untreed 0 2])"
  }
  if {$delays eq {}} {
    lappend failures "$stage $corner: no clocked register in group $group"
    continue
  }
  dict for {clock values} $delays {
    report_row $group $clock $values
  }
}
dict for {clock values} $by_clock {
  report_row all $clock $values
}

if {$failures ne {}} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 50} {
    puts "FAIL $stage $corner: [expr {[llength $failures] - 50}] more failures not printed"
  }
  utl::error FLW 1109 "[llength $failures] port register measurements failed."
}
puts "PASS $stage $corner: insertion delay measured at every port register"
