# Bad copies of the placed design and of the flow settings, for flow/check_floorplan.tcl

set flow_dir [file join [file dirname [info script]] .. .. .. flow]
source $flow_dir/outline.tcl
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
lassign [notch_box $block] notch_xl notch_yl notch_xh notch_yh

# An LLR pin on the notch's west edge
set bterm [$block findBTerm llr_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set pin_y [expr {$notch_yl + 10000}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] [expr {$notch_xl - 192}] $pin_y $notch_xl [expr {$pin_y + 24}]
$bpin setPlacementStatus FIRM

# BM1 turned by 180 degrees, its pins facing east into the notch's edge
set bm_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend bm_names [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $bm_names] 1]]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R180
# The origin of an R180 instance is its upper right corner.
$macro setLocation [$box xMax] [$box yMax]

# A tap cell in the notch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$notch_xl + 5000}] [expr {$notch_yl + 5000}]
    break
  }
}
write_db $bad_dir/placed.odb

# Signal routing on M9
set source [open $flow_dir/config.mk]
set settings [read $source]
close $source
regsub -line {^export MAX_ROUTING_LAYER.*$} $settings {export MAX_ROUTING_LAYER = M9} settings
set copy [open $bad_dir/config.mk w]
puts -nonewline $copy $settings
close $copy
