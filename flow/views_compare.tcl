# Liberty view against the block's own timing at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

set corner $::env(VIEWS_CORNER)
set lib_path $::env(VIEWS_LIB)
set spef_path $::env(VIEWS_SPEF)

read_corner_libs $corner
read_db $::env(VIEWS_DB)
read_spef $spef_path
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints func.sdc]
set_propagated_clock [all_clocks]

# Ports and their clocks
set inputs {smp_data[0] clk nbr_data[0] clk apb_pwdata[0] pclk}
set outputs {llr_data[0] apb_prdata[0]}
# func.sdc loads every output with 10 fF.
set output_load 10.0

# Liberty tables
# The model is read as text: each timing group of a pin gives its type and
# the values of its tables, in ps, with the load index where there is one.
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file

proc liberty_timing {pin} {
  set start [string first "pin(\"$pin\")" $::lib_text]
  if {$start < 0} {
    utl::error FLW 1300 "$::lib_path has no pin $pin."
  }
  set depth 0
  set groups {}
  foreach line [split [string range $::lib_text $start end] "\n"] {
    if {[regexp {^\s*timing\(\)} $line]} {
      set group [dict create type {} tables {}]
    }
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      dict set group type $type
    }
    if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
      set index {}
    }
    regexp {index_1\("([^"]*)"\)} $line -> index
    if {[regexp {values\("([^"]*)"\)} $line -> values] && [info exists group]} {
      dict set group tables $table [list [split [string map {" " ""} $index] ,] \
        [split [string map {" " ""} $values] ,]]
    }
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth == 1 && [regexp {^\s*\}} $line] && [info exists group]} {
      lappend groups $group
      unset group
    }
    if {$depth == 0} {
      break
    }
  }
  return $groups
}

proc table_value {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc liberty_figure {pin type tables {load 0}} {
  set figure {}
  foreach group [liberty_timing $pin] {
    if {[dict get $group type] ne $type} {
      continue
    }
    foreach table $tables {
      if {[dict exists $group tables $table]} {
        set value [table_value {*}[dict get $group tables $table] $load]
        if {$figure eq "" || $value > $figure} {
          set figure $value
        }
      }
    }
  }
  if {$figure eq ""} {
    utl::error FLW 1301 "$::lib_path has no $type arc on $pin."
  }
  return $figure
}

# Block figures
# The model launches each input at the clock pin's edge with no budget, so
# the block's inputs are set the same way here and the setup and hold
# figures are read straight from the worst path of each. A search frees the
# paths of the one before, so each path is read as soon as it is found.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    utl::error FLW 1302 "No $side path [join $args]."
  }
  return [lindex $ends 0]
}

foreach {port clock} $inputs {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}

set rows {}
foreach {port clock} $inputs {
  set path_end [worst_end max -from [get_ports $port]]
  set setup [ps [expr {[$path_end data_arrival_time] + [$path_end margin] - [$path_end target_clk_delay]}]]
  set path_end [worst_end min -from [get_ports $port]]
  set hold [ps [expr {[$path_end target_clk_delay] + [$path_end margin] - [$path_end data_arrival_time]}]]
  lappend rows [list $port "setup to $clock" \
    [liberty_figure $port setup_rising {rise_constraint fall_constraint}] $setup]
  lappend rows [list $port "hold to $clock" \
    [liberty_figure $port hold_rising {rise_constraint fall_constraint}] $hold]
}

foreach port $outputs {
  set late [ps [[worst_end max -to [get_ports $port]] data_arrival_time]]
  set early [ps [[worst_end min -to [get_ports $port]] data_arrival_time]]
  set model [liberty_figure $port rising_edge {cell_rise cell_fall} $output_load]
  lappend rows [list $port "clock to output, late" $model $late]
  lappend rows [list $port "clock to output, early" $model $early]
}

# Clock insertion
# report_clock_latency gives the early and late arrival at every sink of
# clk, the SRAMs' clock pins included.
sta::redirect_string_begin
report_clock_latency -clock clk
set latency_report [sta::redirect_string_end]
if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $latency_report -> early late]} {
  utl::error FLW 1303 "No rise latency of clk in the clock latency report."
}
lappend rows [list clk "insertion, early" [liberty_figure clk min_clock_tree_path cell_rise] $early]
lappend rows [list clk "insertion, late" [liberty_figure clk max_clock_tree_path cell_rise] $late]

# Report
puts "== $corner, func, model $lib_path"
puts "== block on [file tail $::env(VIEWS_DB)] with parasitics $spef_path"
puts [format "%-14s %-24s %9s %9s %9s" port figure liberty block difference]
foreach row $rows {
  lassign $row port figure model block
  puts [format "%-14s %-24s %9.1f %9.1f %9.1f" $port $figure $model $block [expr {$block - $model}]]
}
