# Cells by unit after synthesis, and the outline for 54% utilization

read_db $::env(FLOW_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Cells, flops and area by unit
# A unit is the first level of the hierarchy. Flops count at the area of
# their scan twin, which replaces them after the floorplan.
array set cells {}
array set flops {}
array set area {}
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set unit top
  regexp {^([^/]+)/} [$inst getName] -> unit
  incr cells($unit)
  if {![info exists flops($unit)]} {
    set flops($unit) 0
    set area($unit) 0.0
  }
  if {[regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    incr flops($unit)
    set twin [$db findMaster SDF${edge}${drive}${suffix}]
    set twin_size [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_extra [expr {$scan_extra + $twin_size - $size}]
    set size $twin_size
  }
  set area($unit) [expr {$area($unit) + $size}]
}

set total_cells 0
set total_flops 0
set cell_area 0.0
puts [format "%-16s %8s %7s %10s" unit cells flops "area um2"]
foreach unit [lsort [array names cells]] {
  puts [format "%-16s %8d %7d %10.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set cell_area [expr {$cell_area + $area($unit)}]
}
puts [format "%-16s %8d %7d %10.1f" total $total_cells $total_flops $cell_area]
puts [format "scan twins add %.1f um2; macros %.1f um2" $scan_extra $macro_area]

# Outline at 54%
# The core keeps 1.08 um (4 rows, 20 sites) from every edge, the notch edges
# included. The height is a whole number of row pairs, so the notch edge falls
# on a row edge, and the widths are whole sites.
set margin 1.08
set target [expr {($cell_area + $macro_area) / 0.54}]
set best {}
for {set rows 400} {$rows <= 700} {incr rows 2} {
  set height [expr {$rows * 0.27}]
  set width [expr {round(1.6 * $height / 0.054) * 0.054}]
  set notch_x [expr {round(0.6 * $width / 0.054) * 0.054}]
  set notch_y [expr {$height / 2}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
  set miss [expr {abs($core - $target)}]
  if {$best eq {} || $miss < [lindex $best 0]} {
    set best [list $miss $width $height $notch_x $notch_y $core]
  }
}
lassign $best miss width height notch_x notch_y core
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, core of the L %.0f um2, utilization %.1f%%" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $core $utilization]
set fmt {%.3f}
puts "DIE_AREA  = 0 0 [format $fmt $width] 0 [format $fmt $width] [format $fmt $notch_y]\
 [format $fmt $notch_x] [format $fmt $notch_y] [format $fmt $notch_x] [format $fmt $height] 0 [format $fmt $height]"
set x0 $margin
set x1 [expr {$width - $margin}]
set y1 [expr {$notch_y - $margin}]
set x2 [expr {$notch_x - $margin}]
set y2 [expr {$height - $margin}]
puts "CORE_AREA = [format $fmt $x0] [format $fmt $x0] [format $fmt $x1] [format $fmt $x0] [format $fmt $x1] [format $fmt $y1]\
 [format $fmt $x2] [format $fmt $y1] [format $fmt $x2] [format $fmt $y2] [format $fmt $x0] [format $fmt $y2]"
