# After the tree builder: SRAM clocks, the SDC again, and timing repair

set block [ord::get_db_block]

# Wide-wire rule on the shared trunk only
# The tree builder gives its non-default rule (double width and spacing) to
# the top net of every tree, the nets from the 101 clock gates to their
# first buffers included. Those gated nets are short and lie in the densest
# logic: in the second layout 26 of the router's 28 remaining markers were
# where the configuration table's gated entry clocks (u_cfg_regs) meet the
# branch-metric unit. The gated nets shorter than 40 um (half-perimeter)
# take the default rule; the trunk keeps the wide rule.
set cleared_rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set gated 0
  set xs {}
  set ys {}
  foreach it [$net getITerms] {
    if {[$it isOutputSignal] && [string match ICG* [[[$it getInst] getMaster] getName]]} {
      set gated 1
    }
    lassign [$it getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {!$gated || $xs eq {}} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set half_perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  if {$half_perimeter < 40.0} {
    $net setNonDefaultRule NULL
    incr cleared_rules
  }
}
utl::info FLW 967 "$cleared_rules gated clock nets shorter than 40 um take the default rule."

# SRAM clock pins on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pins. The SDC is
# read first, so that the tree's arrivals can be measured.
set ::clock_tree_built 1
source $::env(TDMR_FLOW_SDC)
estimate_parasitics -placement

if {![info exists ::tdmr_sram_clocks]} {
  utl::error FLW 962 "flow/cts_pre.tcl did not run: no SRAM clock pins recorded."
}

proc tdmr_tree_nets {net} {
  # The net and the nets below it through the tree's buffers, gates excluded.
  set nets [list $net]
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue current]
    foreach it [$current getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      set inst [$it getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc tdmr_net_arrival {net} {
  # Clock arrival (ps, SS, late) at the net's driver pin.
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set inst [$it getInst]
      return [get_property [get_pins "[$inst getName]/[[$it getMTerm] getName]"] arrival_max_rise]
    }
  }
  return ""
}

proc tdmr_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_pins {}
foreach entry $::tdmr_sram_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set net [$block findNet [lindex $pins 0 1]]
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # The pins are on the macro's west edge, so the buffer goes just west of them.
  set buffer_name "[string map {/ _ \\ {} [ _ ] _ . _} $inst_name]_clkbuf"
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  $buffer setLocation [expr {$px - 3000}] $py
  $buffer setPlacementStatus PLACED
  set sram_clock [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $sram_clock
  }
  set sta_pin [get_pins "[$inst getName]/[lindex $pins 0 0]"]

  # Nearest ungated leaf
  # The neighbor-delay SRAM keeps the leaf that passes nearest, measured to
  # the leaf's closest register: its write paths from the neighbor ports had
  # only 77 ps of setup slack at SS in the third layout.
  set candidates {}
  foreach leaf [tdmr_tree_nets $net] {
    set distance ""
    foreach sink [$leaf getITerms] {
      if {[$sink isOutputSignal] || ![[[$sink getInst] getMaster] isSequential]
          || [string match ICG* [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance ne ""} {
      lappend candidates [list $leaf $distance]
    }
  }
  if {$candidates eq {}} {
    utl::error FLW 963 "No register leaf under [$net getName] for $inst_name."
  }
  set best [lindex [lsort -integer -index 1 $candidates] 0 0]

  # Tap balanced to the launching registers
  # The branch-metric and forward-metric SRAMs are clocked SRAM_CLOCK_LEAD
  # ahead of the median register in the fan-in of their inputs. The tap is
  # the tree net whose measured arrival at the SRAM comes nearest to that,
  # among the few that a first estimate of 45 ps for the buffer and 0.5 ps
  # a micron of wire puts nearest.
  if {![string match u_nbr_delay* $inst_name]} {
    set inputs [get_pins -filter "direction == input" "[$inst getName]/*"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
      set clock_pin [get_pins -quiet "[get_full_name $start]/CLK"]
      if {$clock_pin ne ""} {
        set value [get_property $clock_pin arrival_max_rise]
        if {$value ne ""} {
          lappend launch $value
        }
      }
    }
    if {[llength $launch] < 8} {
      utl::error FLW 964 "Only [llength $launch] clocked registers drive $inst_name."
    }
    set target [expr {[tdmr_median $launch] - $::env(SRAM_CLOCK_LEAD)}]
    set estimates {}
    foreach candidate [tdmr_tree_nets $net] {
      set arrival [tdmr_net_arrival $candidate]
      if {$arrival eq ""} {
        continue
      }
      foreach it [$candidate getITerms] {
        if {[$it isOutputSignal]} {
          lassign [[$it getInst] getLocation] x y
        }
      }
      set wire [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
      lappend estimates [list $candidate [expr {abs($arrival + 45.0 + 0.5 * $wire - $target)}]]
    }
    set tried {}
    foreach estimate [lrange [lsort -real -index 1 $estimates] 0 3] {
      set candidate [lindex $estimate 0]
      [$buffer findITerm A] connect $candidate
      estimate_parasitics -placement
      set measured [get_property $sta_pin arrival_max_rise]
      lappend tried [list $candidate [expr {abs($measured - $target)}] $measured]
      [$buffer findITerm A] disconnect
    }
    set choice [lindex [lsort -real -index 1 $tried] 0]
    set best [lindex $choice 0]
    utl::info FLW 966 "$inst_name: launching registers' median [format %.1f [tdmr_median $launch]] ps,\
      target [format %.1f $target] ps, [format %.1f [lindex $choice 2]] ps on [$best getName]."
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  utl::info FLW 965 "$inst_name: clock buffer $buffer_name on [$best getName],\
    clocked at [format %.1f [get_property $sta_pin arrival_max_rise]] ps."
}

# Port budgets follow the tree: the SDC is read again with every clock pin
# on it, so that at_mean_arrival measures the propagated clocks.
source $::env(TDMR_FLOW_SDC)
estimate_parasitics -placement

# Scan chains in clock-arrival order, before hold repair sees them
source $::env(FLOW_INPUTS)/flow/scan_restitch.tcl
estimate_parasitics -placement

# Stream port registers at the mean clock arrival
source $::env(FLOW_INPUTS)/flow/port_clocks.tcl
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
set result [catch { detailed_placement } msg]
if {$result != 0} {
  error "Detailed placement after the tree's timing repair failed: $msg"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
