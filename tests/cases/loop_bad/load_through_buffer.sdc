# Bad input of flow/loop_paths.tcl: a false path for hold only through the
# first cell at the top level, outside the three recursions, on the worst
# path from the warm-up recursion into the backward one (a repeater that
# placement put between the two units). Every setup check stays, and the
# exception names nothing inside a recursion, so only the cells found on
# state-metric paths show it.
set loop_bad_end [lindex [find_timing_paths -path_delay max \
  -from [get_cells u_warmup/metrics_q*] -to [get_pins u_bwd/metrics_q*/D]] 0]
set loop_bad_pin ""
foreach loop_bad_point [get_property $loop_bad_end points] {
  set loop_bad_pin [get_property $loop_bad_point pin]
  if {![regexp {^u_} [get_full_name $loop_bad_pin]]} {
    break
  }
}
set_false_path -hold -through $loop_bad_pin
