# Timing of the placed design at SS in one mode

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

set mode $::env(MODE)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(FLOW_RESULTS)/3_place.odb"}]

read_corner_libs SS
read_db $placed_db
read_sdc [file join $flow_dir .. constraints $mode.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# State-metric loops
# Each recursion keeps its metrics in state_q, which synthesis names after
# the metrics_q port that it drives. Only paths that start and end there
# belong to the group; the loop has no exception.
foreach unit {u_fwd u_warmup u_bwd} {
  set registers [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*" \
    [list $unit/state_q* $unit/metrics_q*]]
  if {[llength $registers] != 88} {
    utl::error FLW 1101 "[llength $registers] state-metric registers under $unit, not 8 x 11."
  }
  group_path -name loop_$unit -from $registers -to $registers
}

puts "\n== $mode at SS, placed, OCV 5% (10% on the macros), setup uncertainty 27 ps"
report_worst_slack -max
report_tns
puts "\n== worst slack by path group"
report_checks -path_delay max -group_path_count 1 -format end
puts "\n== worst path of each state-metric loop"
foreach unit {u_fwd u_warmup u_bwd} {
  report_checks -path_delay max -path_group loop_$unit -format full_clock -fields {fanout capacitance slew}
}
puts "\n== worst path overall"
report_checks -path_delay max -format full_clock -fields {fanout capacitance slew}
puts "\n== hold, before the tree"
report_worst_slack -min
