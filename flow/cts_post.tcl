# After the tree builder: SRAM clocks, the SDC again, and timing repair

set block [ord::get_db_block]

proc tdmr_clock_leaves {net} {
  # Nets below this one, through the tree's buffers, that clock registers.
  set leaves {}
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue current]
    set registers 0
    foreach it [$current getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      set inst [$it getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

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
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the
# ungated leaf net under its old clock net that passes nearest, measured to
# the net's closest register. The branch-metric SRAMs sit up to 84 um from the
# nearest ungated register, and their 25 fF clock pin on that wire made them
# 280 ps later than the registers. Through the buffer the long wire carries
# only a buffer input, and the SRAMs are clocked 90 to 130 ps after the
# registers' median. Feeding the buffer one level higher up the tree gave
# more hold buffers, not fewer.
if {![info exists ::tdmr_sram_clocks]} {
  utl::error FLW 962 "flow/cts_pre.tcl did not run: no SRAM clock pins recorded."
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
  set leaves [tdmr_clock_leaves $net]
  if {$leaves eq {}} {
    utl::error FLW 963 "No register leaf under [$net getName] for $inst_name."
  }
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach sink [$leaf getITerms] {
      if {[$sink isOutputSignal] || ![[[$sink getInst] getMaster] isSequential]} {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }

  # The pins are on the macro's west edge, so the buffer goes just west of them.
  set buffer_name "[string map {/ _ \\ {} [ _ ] _ . _} $inst_name]_clkbuf"
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  $buffer setLocation [expr {$px - 3000}] $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set sram_clock [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $sram_clock
  }
  utl::info FLW 965 "$inst_name: clock buffer $buffer_name on [$best getName], nearest register [expr {$best_distance / 1000.0}] um away."
}

# Port budgets follow the tree: the SDC is read again with the tree built,
# so that at_mean_arrival measures the propagated clocks.
set ::clock_tree_built 1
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
