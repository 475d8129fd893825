# Hooks of the global-route stage

# Layer capacity
# Half of M2 and 65% of M3 go to global routing, so that east-west wiring
# moves up to M4 and M6. In the second layout M2 and M3 carried 52% of the
# wire, M7 2%, and M2 had 24,000 and M3 10,200 of the detailed router's
# 44,000 violations on its first pass; its seven passes took 4 h 20 min.
# With these figures an earlier run overflowed M6 over the branch-metric
# SRAMs, where the supply grid's stacks from M5 to M8 then left no M6
# track; with M7 straps in their place (flow/pdn.tcl) a scratch global
# route of the second layout's clock-tree database had no overflow (M2 50%,
# M3 42%, M6 30%, M7 6% used).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Legalisation reach
# The stage's own repair_design puts buffers on the Steiner trees of long
# nets, which may cross a macro or the notch, where there are no rows.
# Detailed placement looks only 500 sites (27 um) and 100 rows (27 um) away
# by default, and in the run of 2026-12-20 it found no site for one such
# buffer, u_bm_store/wire16099 (DPL-0036); where that buffer stood was not
# recorded. The stage calls detailed_placement without arguments, so here
# it is given a reach of 60 um, which spans half the notch's width and most
# of its height from any row.
if {[info commands ::tdmr_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::tdmr_detailed_placement_stock
  proc ::detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement 60
    }
    uplevel 1 [list ::tdmr_detailed_placement_stock {*}$args]
  }
}

# Hold margin of this stage
# The stage's repair_timing reads the margin from the environment when it
# runs, after this hook.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
