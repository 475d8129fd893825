# Notch keep-out and pins, after the L is initialised

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [notch_box $block] notch_xl notch_yl notch_xh notch_yh

# Notch keep-out
# The die polygon already keeps rows out of the notch. The blockages keep it
# free for tools that work on the bounding box, such as the global router's
# grid and the grid generator.
create_blockage -region [list [ord::dbu_to_microns $notch_xl] [ord::dbu_to_microns $notch_yl] \
  [ord::dbu_to_microns $notch_xh] [ord::dbu_to_microns $notch_yh]]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_xl $notch_yl $notch_xh $notch_yh
  }
}

source [file join [file dirname [info script]] pins.tcl]
