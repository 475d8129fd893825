# Deliberate test bug for the floorplan check: BM1 moved to 10 um behind BM0

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [$inst getName]
  }
}
lassign [lsort $banks] first second

# BM1's pin edge now faces BM0's back across 10 um, as in the first plan.
set back [[[$block findInst $first] getBBox] xMax]
set macro [$block findInst $second]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$back + [ord::microns_to_dbu 10.0]}] [[$macro getBBox] yMin]
puts "[$macro getName] moved to 10 um east of $first"
write_db $::env(SOURCE_DB)
