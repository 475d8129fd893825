# Hooks of the global-route stage

# Layer capacity
# Half of M2 and 65% of M3 go to global routing, so that east-west wiring
# moves up to M4 and M6. In the second layout M2 and M3 carried 52% of the
# wire, M7 2%, and M2 had 24,000 and M3 10,200 of the detailed router's
# 44,000 violations on its first pass; its seven passes took 4 h 20 min.
# With these figures an earlier run overflowed M6 over the branch-metric
# SRAMs, where the supply grid's stacks from M5 to M8 then left no M6
# track; with M7 straps in their place (flow/pdn.tcl) a scratch global
# route of the second layout's clock-tree database had no overflow (M2 50%,
# M3 42%, M6 30%, M7 6% used).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Legalisation reach
# The stage's own repair_design puts buffers on the Steiner trees of long
# nets, which may cross a macro or the notch, where there are no rows.
# Detailed placement looks only 500 sites (27 um) and 100 rows (27 um) away
# by default, and in the run of 2026-12-20 it found no site for one such
# buffer, u_bm_store/wire16099 (DPL-0036); where that buffer stood was not
# recorded. The stage calls detailed_placement without arguments, so here
# it is given a reach of 60 um, which spans half the notch's width and most
# of its height from any row.
if {[info commands ::tdmr_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::tdmr_detailed_placement_stock
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement 60
    }
    uplevel 1 [list ::tdmr_detailed_placement_stock {*}$args]
  }
}

# Hold margin of this stage
# The stage's repair_timing reads the margin from the environment when it
# runs, after this hook.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# Hold margin of scan hops across clock gates and units
# A scan hop whose two flops hang from different clock gates, or lie in
# different units, has its clock paths part apart near the root, so the
# routed clock wires move its skew more than the global route's estimate
# shows. In the third layout the 515 such hops held the only scan inputs
# under 10 ps at FF once routed and extracted (1.2 ps at worst), and in the
# fourth layout the worst hold endpoint, +3.7 ps, was one of them
# (u_llr_unit/path_sum_q[56] to u_window_ctrl/backward_read[3]/SI), after a
# repair to +20 ps here. Their capture flops get GRT_CROSS_HOP_HOLD_EXTRA ps
# more hold uncertainty on their clock pins while this stage repairs timing,
# and lose it again before the stage writes its SDC. The other endpoints
# keep the stage's margin: raising it for all put 7,347 endpoints under
# repair (runs/fourth_layout.rst).
proc tdmr_clock_root {net} {
  # The net at the top of a clock branch, through buffers and inverters.
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 1311 "Clock branch deeper than 64 buffers above [$net getName]."
}

proc tdmr_scan_source {net} {
  # The scan flop whose output reaches net through buffers, or "".
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc tdmr_cross_hop_clock_pins {} {
  # Clock pins of scan flops whose SI comes from a flop under another clock
  # gate or in another unit.
  set pins {}
  set hops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      continue
    }
    set source [tdmr_scan_source $si_net]
    if {$source eq ""} {
      continue
    }
    incr hops
    set unit [lindex [split [$inst getName] /] 0]
    set source_unit [lindex [split [$source getName] /] 0]
    set root [tdmr_clock_root [[$inst findITerm CLK] getNet]]
    set source_root [tdmr_clock_root [[$source findITerm CLK] getNet]]
    if {$unit ne $source_unit || $root ne $source_root} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  utl::info FLW 1312 "[llength $pins] of $hops scan hops cross a clock gate or a unit."
  if {$pins eq {}} {
    utl::error FLW 1313 "No scan hop crosses a clock gate or a unit; the chains were not found."
  }
  return $pins
}

# The SRAMs' clock pins get the same extra. In the fifth layout the write-data
# inputs of u_alpha_store/bank[1], repaired here to +20 ps, came out at
# -3.7 ps at FF on the routed database with the flow's extraction, before
# the ECO swapped that SRAM's clock buffer. Their setup slack is hundreds of
# ps.
proc tdmr_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach it [$inst getITerms] {
      if {[$it getNet] ne "NULL" && ([[$it getMTerm] getSigType] eq "CLOCK"
          || [string match *clk [[$it getMTerm] getName]])} {
        lappend pins [get_pins "[$inst getName]/[[$it getMTerm] getName]"]
      }
    }
  }
  utl::info FLW 1316 "[llength $pins] SRAM clock pins."
  if {$pins eq {}} {
    utl::error FLW 1317 "No SRAM clock pin found."
  }
  return $pins
}

if {[info commands ::tdmr_repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::tdmr_repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    set pins [concat [tdmr_cross_hop_clock_pins] [tdmr_macro_clock_pins]]
    # A pin's uncertainty replaces the clock's, so it is the clock's hold
    # uncertainty from func.sdc plus the extra.
    set sdc [open [file join $::env(FLOW_INPUTS) constraints func.sdc]]
    set clock_hold [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) } [read $sdc]]
    close $sdc
    if {[llength $clock_hold] != 2 || ![string is double -strict [lindex $clock_hold 1]]} {
      utl::error FLW 1314 "func.sdc sets no single hold uncertainty for the clocks."
    }
    set uncertainty [expr {[lindex $clock_hold 1] + $::env(GRT_CROSS_HOP_HOLD_EXTRA)}]
    utl::info FLW 1315 "Hold uncertainty of [format %.1f $uncertainty] ps on these clock pins during repair."
    set_clock_uncertainty -hold $uncertainty $pins
    set result [catch {uplevel 1 [list ::tdmr_repair_timing_helper_stock {*}$args]} message]
    unset_clock_uncertainty -hold $pins
    if {$result != 0} {
      error $message
    }
  }
}
