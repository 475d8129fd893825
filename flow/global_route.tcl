# One global route of the placed design, and its pictures

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(FLOW_RESULTS)/3_place.odb"}]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

read_corner_libs SS
read_db $placed_db
read_sdc [file join $flow_dir .. constraints func.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Placement picture
# Standard cells are drawn only at about two pixels a row, so the picture is
# taken large and reduced afterwards.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
set die [$block getDieArea]
set area [list -2 -2 [expr {[ord::dbu_to_microns [$die xMax]] + 2}] [expr {[ord::dbu_to_microns [$die yMax]] + 2}]]
save_image -area $area -width 2000 $reports/placement_full.png
exec convert $reports/placement_full.png -resize 900x -colors 64 $reports/../placement.png

file delete $reports/congestion.rpt
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  utl::error FLW 1105 "The global router's congestion table was not found."
}
puts "total overflow: $overflow"

# Overflow at the channel mouths
# Each congested gcell of the report is counted where it touches a channel,
# which the soft blockages in front of the SRAM pin edges mark.
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set congested 0
set at_channels 0
# The router writes the report only when some gcell overflows.
set lines {}
if {[file exists $reports/congestion.rpt]} {
  set report [open $reports/congestion.rpt]
  set lines [split [read $report] "\n"]
  close $report
} elseif {$overflow > 0} {
  utl::error FLW 1106 "Overflow $overflow, but no congestion report."
}
foreach line $lines {
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> xl yl xh yh]} {
    continue
  }
  incr congested
  set xl [ord::microns_to_dbu $xl]
  set yl [ord::microns_to_dbu $yl]
  set xh [ord::microns_to_dbu $xh]
  set yh [ord::microns_to_dbu $yh]
  foreach channel $channels {
    if {$xl <= [$channel xMax] && $xh >= [$channel xMin] && $yl <= [$channel yMax] && $yh >= [$channel yMin]} {
      incr at_channels
      break
    }
  }
}
puts "congested gcells: $congested, at the SRAM channels: $at_channels"
if {$overflow > 0 && $congested == 0} {
  utl::error FLW 1107 "Overflow $overflow, but no congested gcell read from the report."
}

# Congestion picture
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 900 $reports/congestion_full.png
exec convert $reports/congestion_full.png -colors 64 $reports/../congestion.png

if {$at_channels > 0} {
  utl::error FLW 1104 "$at_channels congested gcells at the SRAM channels."
}
