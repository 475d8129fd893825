# Bad input of flow/loop_paths.tcl: a false path on one pair of state-metric
# registers from the warm-up recursion into the backward one. Every backward
# register keeps paths from 43 other warm-up registers, so the count of
# endpoints stays at 88; the report must still reject it.
set_false_path -from [get_cells {u_warmup/metrics_q\[0\]$_SDFF_PP0_}] \
  -to [get_cells {u_bwd/metrics_q\[42\]$_SDFF_PP0_}]
