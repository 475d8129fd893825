# LEF abstract of the L

set flow_dir [file dirname [info script]]
source $flow_dir/outline.tcl

set lef_path $::env(VIEWS_LEF)

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_box $block] notch_xl notch_yl notch_xh notch_yh

# Abstract with every used layer blocked
set raw_path $lef_path.raw
write_abstract_lef -bloat_occupied_layers $raw_path

# L obstructions
# The abstract blocks each layer over the die's bounding box, notch included,
# and LEF has no polygon SIZE. Each of those boxes is replaced by the two
# rectangles of the L, the full-width lower bar and the arm above it, so
# that the notch stays free on every layer.
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set box_rect [format "RECT %s %s %s %s ;" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
set bar_rect [format "RECT %s %s %s %s ;" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns $notch_yl]]
set arm_rect [format "RECT %s %s %s %s ;" [microns [$die xMin]] [microns $notch_yl] \
  [microns $notch_xl] [microns [$die yMax]]]

# The writer drops trailing zeros, so rectangles are compared by value.
set number {(-?[0-9.]+)}
set rect_pattern "^\\s*RECT\\s+$number\\s+$number\\s+$number\\s+$number\\s*;"
set raw [open $raw_path]
set lef [open $lef_path w]
set in_obs 0
set replaced 0
while {[gets $raw line] >= 0} {
  regexp {^\s*(\S*)} $line -> keyword
  if {$keyword eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $keyword eq "END"} {
    set in_obs 0
  }
  if {$in_obs && [regexp $rect_pattern $line -> xl yl xh yh]} {
    set rect [format "RECT %.3f %.3f %.3f %.3f ;" $xl $yl $xh $yh]
    if {$rect eq $box_rect} {
      regexp {^\s*} $line indent
      puts $lef "$indent$bar_rect"
      puts $lef "$indent$arm_rect"
      incr replaced
      continue
    }
  }
  puts $lef $line
}
close $raw
close $lef
file delete $raw_path

if {$replaced == 0} {
  utl::error FLW 1110 "The abstract has no obstruction over the bounding box, so the L was not drawn."
}
puts "LEF abstract $lef_path: the L drawn on $replaced layers"
