# State-metric loop paths of the routed design at SS

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

read_corner_libs SS
read_db $::env(LOOP_DB)
read_spef $::env(LOOP_SPEF)
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]
if {[info exists ::env(LOOP_EXTRA_SDC)]} {
  read_sdc $::env(LOOP_EXTRA_SDC)
}

# Loop groups
# Each recursion keeps its metrics in state_q, which synthesis names after
# the metrics_q port that it drives. The group holds only paths that start and
# end there.
set failures 0
set units {u_fwd u_warmup u_bwd}
foreach unit $units {
  set registers [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*" \
    [list $unit/state_q* $unit/metrics_q*]]
  if {[llength $registers] != 88} {
    puts "FAIL $unit has [llength $registers] state-metric registers, not 8 x 11"
    incr failures
  }
  set loop_registers($unit) $registers
  set data_pins {}
  foreach pin [get_pins -of_objects $registers] {
    if {[regexp {/D$} [get_full_name $pin]]} {
      lappend data_pins $pin
    }
  }
  set loop_data_pins($unit) $data_pins
  group_path -name loop_$unit -from $registers -to $registers
}

puts "== func at SS, routed, OCV 5% (10% on the macros), setup uncertainty 27 ps"
puts "== parasitics from $::env(LOOP_SPEF)"
report_worst_slack -max
report_tns

# Every loop register's data pin must have a constrained path from a loop
# register: a false path or a missing clock would take it out of the group.
# The scan inputs between loop registers belong to the group too, but only
# the data pins are counted.
foreach unit $units {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint \
    -from $loop_registers($unit) -to $loop_data_pins($unit)]
  set worst ""
  set endpoints {}
  foreach path_end $ends {
    dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set count [dict size $endpoints]
  if {$count != 88} {
    puts "FAIL loop_$unit: $count of 88 endpoints have a timed path from a loop register"
    incr failures
  } elseif {$worst < 0} {
    puts "FAIL loop_$unit: worst slack $worst ps over 88 endpoints"
    incr failures
  } else {
    puts "PASS loop_$unit: worst slack $worst ps over 88 endpoints"
  }
}

puts "\n== worst path of each state-metric loop"
foreach unit $units {
  report_checks -path_delay max -path_group loop_$unit -format full_clock_expanded \
    -fields {fanout capacitance slew}
}

if {$failures > 0} {
  puts "$failures loop checks failed"
  exit 1
}
