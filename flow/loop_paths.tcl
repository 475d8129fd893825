# State-metric paths of the routed design at SS
#
# Every path that starts and ends on a state-metric register is reported in a
# group of its own and must close with no exception on it. Such paths run
# inside each of the three recursions, and from the warm-up recursion into
# the backward one: the backward recursion's first step over a window that
# is not a sector's last starts from the warm-up's metrics (load_metrics),
# through the same subtractors, compare and select as its own loop.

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

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# State-metric registers
# Each recursion keeps its metrics in state_q, which synthesis names after
# the metrics_q port that it drives.
set units {u_fwd u_warmup u_bwd}
foreach unit $units {
  set registers [get_cells -quiet -filter "ref_name =~ SDF* || ref_name =~ DFF*" \
    [list $unit/state_q* $unit/metrics_q*]]
  if {[llength $registers] != 88} {
    fail "$unit has [llength $registers] state-metric registers, not 8 x 11"
  }
  set loop_registers($unit) $registers
  set data_pins {}
  foreach pin [get_pins -of_objects $registers] {
    if {[regexp {/D$} [get_full_name $pin]]} {
      lappend data_pins $pin
      set unit_of_data_pin([get_full_name $pin]) $unit
    }
  }
  set loop_data_pins($unit) $data_pins
}

# Groups: name, unit of the start registers, unit of the end registers
set groups {
  {loop_u_fwd          u_fwd    u_fwd}
  {loop_u_warmup       u_warmup u_warmup}
  {loop_u_bwd          u_bwd    u_bwd}
  {load_u_warmup_u_bwd u_warmup u_bwd}
}
foreach group $groups {
  lassign $group name from to
  group_path -name $name -from $loop_registers($from) -to $loop_registers($to)
  set grouped($from,$to) $name
}

# Register pairs joined in the netlist
# get_fanout follows the netlist through every arc and sees no exception.
# Every pair of state-metric registers that it joins must lie in a group,
# and the timed paths are later held to these pairs.
set wired_pair_count 0
foreach unit $units {
  foreach register $loop_registers($unit) {
    set outputs [get_pins -quiet -filter "direction == output" -of_objects $register]
    set register_name [get_full_name $register]
    set wired($register_name) {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
      set pin_name [get_full_name $pin]
      if {![info exists unit_of_data_pin($pin_name)]} {
        continue
      }
      set end_unit $unit_of_data_pin($pin_name)
      if {![info exists grouped($unit,$end_unit)]} {
        fail "paths from $register_name to $pin_name ($unit to $end_unit) are in no group"
        continue
      }
      lappend wired($register_name) $pin_name
      incr wired_pair_count
    }
  }
}

# Exceptions
# The constraints as the timer holds them must name, in an exception, no cell,
# pin or net of the three recursions, and none on a state-metric path: the
# cells in the fanout of a state-metric register's output and in the fanin
# of a state-metric register's data pin, which takes in the buffers at the
# top between u_warmup and u_bwd.
set loop_outputs {}
set loop_inputs {}
foreach unit $units {
  lappend loop_outputs {*}[get_pins -quiet -filter "direction == output" -of_objects $loop_registers($unit)]
  lappend loop_inputs {*}$loop_data_pins($unit)
}
set on_path {}
set on_path_nets {}
set fanout_cells {}
foreach cell [get_fanout -from $loop_outputs -flat -only_cells -trace_arcs all] {
  dict set fanout_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $loop_inputs -flat -only_cells -trace_arcs all] {
  set cell_name [get_full_name $cell]
  if {[dict exists $fanout_cells $cell_name]} {
    dict set on_path $cell_name 1
    # An unconnected pin gives NULL.
    foreach net [get_nets -quiet -of_objects $cell] {
      if {$net ne "NULL"} {
        dict set on_path_nets [get_full_name $net] 1
      }
    }
  }
}
proc on_state_metric_path {kind name} {
  switch $kind {
    cells {return [dict exists $::on_path $name]}
    pins  {return [dict exists $::on_path [file dirname $name]]}
    nets  {return [dict exists $::on_path_nets $name]}
  }
  return 0
}

set sdc_file [file tempfile sdc_path loop_paths.sdc]
close $sdc_file
write_sdc -no_timestamp $sdc_path
set sdc [open $sdc_path]
set exception_lines 0
set line_number 0
while {[gets $sdc line] >= 0} {
  incr line_number
  # write_sdc continues a command over lines ending in a backslash.
  while {[string index $line end] eq "\\" && [gets $sdc next] >= 0} {
    incr line_number
    set line "[string range $line 0 end-1] [string trim $next]"
  }
  if {![regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\M} $line]} {
    continue
  }
  incr exception_lines
  set named {}
  foreach {match kind name} [regexp -all -inline {get_(cells|pins|nets) \{([^\}]*)\}} $line] {
    if {[regexp {^(u_fwd|u_warmup|u_bwd)/} $name] || [on_state_metric_path $kind $name]} {
      lappend named $name
    }
  }
  if {$named ne {}} {
    fail "exception on a state-metric path, ending on line $line_number of the constraints as read,\
      naming [join $named {, }]: [string range $line 0 300]"
  }
}
close $sdc
file delete $sdc_path

puts "== func at SS, routed, OCV 5% (10% on the macros), setup uncertainty 27 ps"
puts "== parasitics from $::env(LOOP_SPEF)"
puts "== $wired_pair_count register pairs joined in the netlist; $exception_lines exceptions read, none on a state-metric path unless listed above"
report_worst_slack -max
report_tns

# Each group
# - Every end register's data pin has a constrained path from a start
#   register: a false path or a missing clock would take it out of the group.
#   The scan inputs between loop registers belong to the group too, but only
#   the data pins are counted.
# - Every pair joined in the netlist has a timed path, checked as setup
#   against the next clk edge: a false path between two registers removes
#   the pair, and a multicycle or a maximum delay moves or replaces the check.
set period [get_property [get_clocks clk] period]

# Pairs, one query per start register over the end registers of all its
# groups
foreach group $groups {
  set name [lindex $group 0]
  set pairs($name) 0
  set untimed($name) 0
  set relaxed($name) 0
}
proc pair_failure {name text} {
  # The first ten of each kind are listed, and all are counted.
  if {$::untimed($name) + $::relaxed($name) < 10} {
    fail "$name: $text"
  } else {
    incr ::failures
  }
}
foreach unit $units {
  foreach register $loop_registers($unit) {
    set register_name [get_full_name $register]
    if {$wired($register_name) eq {}} {
      continue
    }
    set timed {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint \
        -from $register -to [get_pins $wired($register_name)]] {
      set end_name [get_full_name [get_property $path_end endpoint]]
      set name $grouped($unit,$unit_of_data_pin($end_name))
      dict set timed $end_name 1
      # A setup check against the clk edge one period after the launch: the
      # required time less the capture clock's latency, plus the setup
      # margin, is that edge's time less the uncertainty (27 ps) and plus the
      # pessimism removed (tens of ps), so it lies within a quarter period of
      # the edge; a multicycle moves it by whole periods.
      set target [sta::time_sta_ui [expr {[$path_end data_required_time] \
        + [$path_end margin] - [$path_end target_clk_delay]}]]
      if {![$path_end is_check] || [$path_end is_path_delay]
          || abs($target - $period) > $period / 4.0} {
        pair_failure $name "$register_name -> $end_name is not a setup check at the next edge\
          (capture edge at about [format %.0f $target] ps)"
        incr relaxed($name)
      }
    }
    foreach pin_name $wired($register_name) {
      set name $grouped($unit,$unit_of_data_pin($pin_name))
      incr pairs($name)
      if {![dict exists $timed $pin_name]} {
        pair_failure $name "$register_name -> $pin_name is joined in the netlist but has no timed path"
        incr untimed($name)
      }
    }
  }
}

# Verdict of each group
foreach group $groups {
  lassign $group name from to
  set ends [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint \
    -from $loop_registers($from) -to $loop_data_pins($to)]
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
  set group_failures 0
  if {$count != 88} {
    fail "$name: $count of 88 endpoints have a timed path from a start register"
    incr group_failures
  } elseif {$worst < 0} {
    fail "$name: worst slack $worst ps over 88 endpoints"
    incr group_failures
  }
  if {$pairs($name) == 0} {
    fail "$name: no register pair joined in the netlist"
    incr group_failures
  }
  if {$untimed($name) > 0} {
    fail "$name: $untimed($name) of $pairs($name) joined register pairs have no timed path"
    incr group_failures
  }
  if {$relaxed($name) > 0} {
    fail "$name: $relaxed($name) of $pairs($name) register pairs are not checked at the next edge"
    incr group_failures
  }
  if {$group_failures == 0} {
    puts "PASS $name: worst slack $worst ps over 88 endpoints, $pairs($name) register pairs timed at the next edge"
  }
}

puts "\n== worst path of each state-metric group"
foreach group $groups {
  report_checks -path_delay max -path_group [lindex $group 0] -format full_clock_expanded \
    -fields {fanout capacitance slew}
}

if {$failures > 0} {
  puts "$failures loop checks failed"
  exit 1
}
