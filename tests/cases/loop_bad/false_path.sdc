# Bad input of flow/loop_paths.tcl: a false path to one state-metric register
# of the forward recursion, which the loop report must reject.
set_false_path -to [lindex [get_cells u_fwd/metrics_q*] 0]
