# Outline of the L, read from the die polygon

# Returns the notch as {xl yl xh yh} in database units: the top-right corner
# of the die's bounding box that lies outside the die polygon.
proc notch_box {block} {
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set inner {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lappend inner [list $x $y]
    }
  }
  if {[llength $inner] != 1} {
    utl::error FLW 901 "The die has [llength $inner] inside corners, not the one of an L."
  }
  lassign [lindex $inner 0] x y
  return [list $x $y [$die xMax] [$die yMax]]
}

# Returns the inside corner of the core's L as {x y} in database units. The
# core keeps the same margin from the notch edges as from the die's top and
# east edges.
proc core_corner {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [notch_box $block] x y
  return [list [expr {$x - ([$die xMax] - [$core xMax])}] [expr {$y - ([$die yMax] - [$core yMax])}]]
}
