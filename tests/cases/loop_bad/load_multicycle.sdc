# Bad input of flow/loop_paths.tcl: a two-cycle setup check on one pair of
# state-metric registers from the warm-up recursion into the backward one.
# The pair keeps a timed path, so only the capture edge shows it.
set_multicycle_path -setup 2 -from [get_cells {u_warmup/metrics_q\[0\]$_SDFF_PP0_}] \
  -to [get_cells {u_bwd/metrics_q\[42\]$_SDFF_PP0_}]
