# Clock tree preparation, before the tree builder

# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's average layer.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join $::env(FLOW_INPUTS) flow outline.tcl]

# Trunk of clk
# The clk port is on the west edge at mid-height of the lower bar. A root
# buffer beside the pin and two trunk buffers carry the clock along the lower
# bar to its middle, where the tree builder starts from. Every sink of clk
# moves to the trunk's last net.
set clk_port [$block findBTerm clk]
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set root_x [expr {[ord::dbu_to_microns [$pin_box xMax]] + 2.0}]
set root_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set die [$block getDieArea]
lassign [notch_box $block] notch_xl notch_yl
set end_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set end_y [ord::dbu_to_microns [expr {([$die yMin] + $notch_yl) / 2}]]
set trunk_points [list [list $root_x $root_y] \
  [list [expr {($root_x + $end_x) / 2}] [expr {($root_y + $end_y) / 2}]] \
  [list $end_x $end_y]]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set clk_net [$block findNet clk]
set sinks [$clk_net getITerms]
set driven $clk_net
set index 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buf_$index]
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven
  set driven [odb::dbNet_create $block clk_trunk_$index]
  $driven setSigType CLOCK
  [$buffer findITerm Y] connect $driven
  incr index
}
foreach it $sinks {
  $it disconnect
  $it connect $driven
}
utl::info FLW 960 "clk trunk: [llength $trunk_points] buffers to ([lindex $trunk_points end]), [llength $sinks] sinks moved to [$driven getName]."

# Clock gates by load
# The RTL's wrapper instantiates ICGx1, which drove the first buffers of its
# branch at 74 to 140 ps of slew in the third layout. Each gate is sized by
# the registers it clocks before the tree builder sees it.
set gate_sizes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
    continue
  }
  set registers 0
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    set registers [expr {[llength [$gated getITerms]] - 1}]
  }
  set size [expr {$registers > 64 ? "ICGx4_ASAP7_75t_L" : "ICGx2_ASAP7_75t_L"}]
  $inst swapMaster [$db findMaster $size]
  incr gate_sizes
}
utl::info FLW 968 "$gate_sizes clock gates sized by their registers."

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, balanced apart
# from the registers. Their clock pins leave the clock net here, and
# flow/sram_clocks.tcl hangs each on a net of the register tree.
set ::tdmr_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$it getMTerm] getName]]} {
      continue
    }
    set net [$it getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::tdmr_sram_clocks [list [$inst getName] [[$it getMTerm] getName] [$net getName]]
    $it disconnect
  }
}
utl::info FLW 961 "[llength $::tdmr_sram_clocks] SRAM clock pins held off the tree."
