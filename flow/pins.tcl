# Pins by edge

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_box $block] notch_x notch_y
set width [ord::dbu_to_microns [$die dx]]

# Spreads the ports named by the patterns along one edge, from start to end
# (um along the edge, from the south or the west), on tracks of the layer.
proc place_edge {block edge layer start end patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    set found [lsort -dictionary $found]
    if {$found eq {}} {
      utl::error FLW 911 "No port matches $pattern."
    }
    lappend names {*}$found
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set pin_width [ord::dbu_to_microns [$tech_layer getWidth]]
  set pin_size [list $pin_width [expr {4 * $pitch}]]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set pin_size [lreverse $pin_size]
  }
  set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
  set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
  set die [$block getDieArea]
  set offset $start
  foreach name $names {
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $offset] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $offset] }
      south { set location [list $offset [ord::dbu_to_microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
}

# West: samples at the height of the notch's lower edge, where bmu spans bar
# and arm, and the clock and reset in the middle of the bar
set notch_height [ord::dbu_to_microns $notch_y]
place_edge $block west M4 [expr {$notch_height - 8}] [expr {$notch_height + 8}] {smp_valid smp_start smp_data*}
place_edge $block west M4 [expr {$notch_height / 2 - 1}] [expr {$notch_height / 2 + 1}] {rst_n clk}

# South: neighbors toward the west end, APB in the middle, scan toward the east
place_edge $block south M5 [expr {0.14 * $width}] [expr {0.25 * $width}] {nbr_valid nbr_start nbr_data*}
place_edge $block south M5 [expr {0.28 * $width}] [expr {0.62 * $width}] {pclk presetn apb_*}
place_edge $block south M5 [expr {0.66 * $width}] [expr {0.74 * $width}] {scan_en test_mode scan_in* scan_out*}

# East: LLRs on the lower bar, below the branch-metric macro flush with that edge
set macro [[ord::get_db] findMaster fakeram7_64x256]
set core [$block getCoreArea]
set llr_top [expr {$notch_height - [ord::dbu_to_microns [expr {[$die yMax] - [$core yMax]}]] \
  - [ord::dbu_to_microns [$macro getHeight]] - 4}]
place_edge $block east M4 4 $llr_top {llr_valid llr_data* llr_window*}
