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

# SRAM clock pins on the register tree (flow/sram_clocks.tcl)
set ::clock_tree_built 1
source $::env(TDMR_FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_INPUTS)/flow/sram_clocks.tcl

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
