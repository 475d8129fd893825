# Copy of a database with three pin faults, for flow/check_pins.tcl

set flow_dir [file join [file dirname [info script]] .. .. .. flow]
source $flow_dir/outline.tcl
set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
lassign [notch_box $block] notch_xl notch_yl

# An LLR pin on the notch's south edge
set bterm [$block findBTerm {llr_data[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set layer [[[ord::get_db] getTech] findLayer M5]
set pin_x [expr {$notch_xl + 20000}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $pin_x [expr {$notch_yl - 192}] [expr {$pin_x + [$layer getWidth]}] $notch_yl
$bpin setPlacementStatus FIRM

# A neighbor pin and a scan pin swapped along the south edge
set shapes {}
foreach name {nbr_valid {scan_in[0]}} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
}
foreach name {{scan_in[0]} nbr_valid} shape $shapes {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus FIRM
}

# A port without a pin
foreach bpin [[$block findBTerm test_mode] getBPins] {
  odb::dbBPin_destroy $bpin
}

write_db $bad_dir/pins.odb
