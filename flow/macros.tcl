# Macro placement around the notch's inside corner, with pin channels

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [core_corner $block] corner_x corner_y
set corner_x [ord::dbu_to_microns $corner_x]
set corner_y [ord::dbu_to_microns $corner_y]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_xh [ord::dbu_to_microns [$core xMax]]
set core_yh [ord::dbu_to_microns [$core yMax]]

# Rounds a coordinate (um) down (floor) or up (ceil) to a multiple of the step.
proc snap {value step direction} {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) < 1e-6} {
    return [expr {round($steps) * $step}]
  }
  return [expr {[tcl::mathfunc::$direction $steps] * $step}]
}

# Returns the macros of one master under one unit, ordered by the bank index
# in their names.
proc unit_macros {block master unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit*" [$inst getName]]} {
      set index 0
      regexp {bank\D*(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set bm_macros [unit_macros $block fakeram7_64x256 u_bm_store]
set alpha_macros [unit_macros $block fakeregfile_128x64 u_alpha_store]
set nbr_macros [unit_macros $block fakeregfile_128x64 u_nbr_delay]
if {[llength $bm_macros] != 4 || [llength $alpha_macros] != 2 || [llength $nbr_macros] != 1} {
  utl::error FLW 921 "Expected 4, 2 and 1 macros under u_bm_store, u_alpha_store and u_nbr_delay,\
    found [llength $bm_macros], [llength $alpha_macros] and [llength $nbr_macros]."
}

set bm_master [[lindex $bm_macros 0] getMaster]
set bm_width [ord::dbu_to_microns [$bm_master getWidth]]
set bm_height [ord::dbu_to_microns [$bm_master getHeight]]
set rf_master [[lindex $alpha_macros 0] getMaster]
set rf_width [ord::dbu_to_microns [$rf_master getWidth]]
set rf_height [ord::dbu_to_microns [$rf_master getHeight]]

# Every macro has its pins on the west edge, which faces a channel kept for
# its read registers and hold buffers.
set bm_channel 25.0
set rf_channel 20.0

# Origins are whole sites in x, and whole M4 pitches in y so that the M4 pins
# sit on their tracks.
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]

# Branch-metric SRAMs
# BM0 and BM1 sit in the arm, flush with its north edge, BM1 against the
# notch's west edge. BM2 and BM3 sit under the notch's south edge, BM3 flush
# with the east edge. The bar east of the corner is narrower than two macros
# and a channel, so BM2 reaches a little west of the corner when the outline
# is small.
set bm_y_arm [snap [expr {$core_yh - $bm_height}] $track floor]
set bm_y_bar [snap [expr {$corner_y - $bm_height}] $track floor]
set bm1_x [snap [expr {$corner_x - $bm_width}] $site floor]
set bm0_x [snap [expr {$bm1_x - $bm_channel - $bm_width}] $site floor]
set bm3_x [snap [expr {$core_xh - $bm_width}] $site floor]
set bm2_x [snap [expr {$bm3_x - $bm_channel - $bm_width}] $site floor]
set placements [list \
  [lindex $bm_macros 0] $bm0_x $bm_y_arm $bm_channel \
  [lindex $bm_macros 1] $bm1_x $bm_y_arm $bm_channel \
  [lindex $bm_macros 2] $bm2_x $bm_y_bar $bm_channel \
  [lindex $bm_macros 3] $bm3_x $bm_y_bar $bm_channel]

# Forward-metric SRAMs
# West of BM2's channel, hanging from the level of the inside corner, where
# the recursions gather.
set alpha1_x [snap [expr {$bm2_x - $bm_channel - 5.0 - $rf_width}] $site floor]
set alpha0_x [snap [expr {$alpha1_x - $rf_channel - $rf_width}] $site floor]
set alpha_y [snap [expr {$corner_y - $rf_height}] $track floor]
lappend placements \
  [lindex $alpha_macros 0] $alpha0_x $alpha_y $rf_channel \
  [lindex $alpha_macros 1] $alpha1_x $alpha_y $rf_channel

# Neighbor delay line
# In the south-west corner, with its channel against the west edge.
set nbr_x [snap [expr {$core_xl + $rf_channel}] $site ceil]
set nbr_y [snap $core_yl $track ceil]
lappend placements [lindex $nbr_macros 0] $nbr_x $nbr_y $rf_channel

foreach {inst x y channel} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set box [$inst getBBox]
  set xl [ord::dbu_to_microns [$box xMin]]
  set yl [ord::dbu_to_microns [$box yMin]]
  set yh [ord::dbu_to_microns [$box yMax]]
  create_blockage -soft -region [list [expr {max($core_xl, $xl - $channel)}] $yl $xl $yh]
}
