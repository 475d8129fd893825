# Global-route capacity, read by the stage that makes the router's guides

# The first layout routed globally without overflow at the platform's flat
# adjustment of 0.25, but detailed routing then met 40,931 violations in its
# first pass, mostly M2 end-of-line spacing around the cells' pins, and took
# over three hours. M2 carries the pin access of every cell, so global
# routing is given less of it, and a little less of M3, which takes the
# vias up from M2; the upper layers keep the platform's figure.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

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
