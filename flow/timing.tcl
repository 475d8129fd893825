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

# State-metric paths
# Each recursion keeps its metrics in state_q, which synthesis names after
# the metrics_q port that it drives. Paths that start and end there form one
# group per recursion, and the paths from the warm-up's registers into the
# backward recursion's, which loads them, a fourth; none has an exception.
set units {u_fwd u_warmup u_bwd}
foreach unit $units {
  set registers [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*" \
    [list $unit/state_q* $unit/metrics_q*]]
  if {[llength $registers] != 88} {
    utl::error FLW 1101 "[llength $registers] state-metric registers under $unit, not 8 x 11."
  }
  set loop_registers($unit) $registers
  group_path -name loop_$unit -from $registers -to $registers
}
group_path -name load_u_warmup_u_bwd -from $loop_registers(u_warmup) -to $loop_registers(u_bwd)
set loop_groups {loop_u_fwd loop_u_warmup loop_u_bwd load_u_warmup_u_bwd}

puts "\n== $mode at SS, placed, OCV 5% (10% on the macros), setup uncertainty 27 ps"
report_worst_slack -max
report_tns
puts "\n== worst slack by path group"
report_checks -path_delay max -group_path_count 1 -format end
puts "\n== worst path of each state-metric group"
foreach group $loop_groups {
  report_checks -path_delay max -path_group $group -format full_clock -fields {fanout capacitance slew}
}
puts "\n== worst path overall"
report_checks -path_delay max -format full_clock -fields {fanout capacitance slew}
puts "\n== hold, before the tree"
report_worst_slack -min
