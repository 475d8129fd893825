# Hooks of the global-route stage

# Layer capacity
# The platform's flat adjustment of 0.25, set at the floorplan, stands.
# Half of M2 and 65% of M3 (set here in the run of 2026-12-20) moved
# east-west wiring up to M4 and M6, and over the branch-metric SRAMs, where
# M6 is the only east-west layer, the stacked vias from the macro grid's M5
# straps to each M8 strap leave no M6 track: the stage stopped with 15 and
# then 6 overflowing M6 edges there. On the same clock-tree database the
# stock figure routed without overflow after 6 extra rounds, with 829 mm of
# wire against 923 mm.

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
