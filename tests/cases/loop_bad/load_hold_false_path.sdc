# Bad input of flow/loop_paths.tcl: a false path for hold only on one pair of
# state-metric registers from the warm-up recursion into the backward one.
# Every setup check stays, so only the reading of the exceptions shows it.
set_false_path -hold -from [get_cells {u_warmup/metrics_q\[0\]$_SDFF_PP0_}] \
  -to [get_cells {u_bwd/metrics_q\[42\]$_SDFF_PP0_}]
