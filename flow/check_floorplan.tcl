# Floorplan check of one database and the flow settings

set flow_dir [file dirname [info script]]
source $flow_dir/outline.tcl

set config_path [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$flow_dir/config.mk"}]
set db_path $::env(CHECK_DB)
set failures {}

# Targets of the specification
set utilization_target 54.0
set utilization_tolerance 1.0
set min_channel 20.0
set top_signal_layer 7
set supply_layer M9
set pin_edges {
  west  {clk rst_n smp_*}
  south {nbr_* pclk presetn apb_* scan_en test_mode scan_in* scan_out*}
  east  {llr_*}
}

# Flow settings
# Plain assignments of flow/config.mk, which is all that the check needs.
set settings {}
set config [open $config_path]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name] || ![regexp {^M(\d+)$} [dict get $settings $name] -> level]} {
    lappend failures "settings: $name is not set to a metal layer in $config_path"
  } elseif {$level > $top_signal_layer} {
    lappend failures "settings: signal routing reaches [dict get $settings $name] ($name)"
  }
}

# Returns 1 if the box (dbu) overlaps the inside of the rectangle.
proc overlaps {box xl yl xh yh} {
  return [expr {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl}]
}

set stage [file rootname [file tail $db_path]]
read_db $db_path
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box $block] notch_xl notch_yl notch_xh notch_yh
lassign [core_corner $block] corner_x corner_y

# Outline
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set notch_width [ord::dbu_to_microns [expr {$notch_xh - $notch_xl}]]
set notch_height [ord::dbu_to_microns [expr {$notch_yh - $notch_yl}]]
if {abs($width / $height - 1.6) > 0.02} {
  lappend failures [format "%s: bounding box %.2f x %.2f um is not 1.6:1" $stage $width $height]
}
if {abs($notch_width / $width - 0.4) > 0.005 || abs($notch_height / $height - 0.5) > 0.005} {
  lappend failures [format "%s: notch %.2f x %.2f um is not 40%% by 50%% of the box" $stage $notch_width $notch_height]
}

# Utilization of the L's core
# Standard cells, without taps and fill, plus macros over the core less its
# notch, judged on the floorplan, while no standard cell is placed yet.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] in {PLACED FIRM}} {
    incr placed
  }
}
if {$placed == 0} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
      continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] \
    - [ord::dbu_to_microns [expr {[$core xMax] - $corner_x}]] * [ord::dbu_to_microns [expr {[$core yMax] - $corner_y}]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "%s: utilization %.2f%% (%.0f of %.0f um2)" $stage $utilization $used $core_area]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend failures [format "%s: utilization %.2f%% is outside %.0f%% +- %.1f" $stage $utilization $utilization_target $utilization_tolerance]
  }
}

# Notch keep-out
# A standard cell counts only once it sits on a row. Global placement still
# leaves a few cells over the notch, and detailed placement must move them,
# since no row exists there.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
set off_row 0
set over_notch {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows_at [$box yMin]]} {
    foreach segment [dict get $rows_at [$box yMin]] {
      lassign $segment row_xl row_xh spacing
      if {[$box xMin] >= $row_xl && [$box xMax] <= $row_xh && ([$box xMin] - $row_xl) % $spacing == 0} {
        set on_row 1
        break
      }
    }
  }
  set standard [expr {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "UNPLACED"}]
  if {![overlaps $box $notch_xl $notch_yl $notch_xh $notch_yh]} {
    if {$standard && !$on_row} {
      incr off_row
    }
  } elseif {$standard} {
    lappend over_notch [$inst getName]
  } else {
    lappend failures "$stage: instance [$inst getName] lies in the notch"
  }
}
if {$over_notch ne {}} {
  if {$off_row == 0} {
    lappend failures "$stage: [llength $over_notch] cells lie in the notch: [lrange $over_notch 0 9]"
  } else {
    puts "$stage: $off_row cells are not yet on rows, [llength $over_notch] of them over the notch\
      ([lrange $over_notch 0 4]), left to detailed placement"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_xl $notch_yl $notch_xh $notch_yh]} {
    lappend failures "$stage: row [$row getName] reaches into the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape $notch_xl $notch_yl $notch_xh $notch_yh]} {
        lappend failures "$stage: a [$net getName] shape on [[$shape getTechLayer] getName] lies in the notch"
        break
      }
    }
  }
}

# Pins
# Each signal pin sits on its planned edge, east pins on the lower bar, on
# M1 to M7. The supply pins are on M9. Nothing stands on the notch edges.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] >= $notch_xl && [$box yMax] >= $notch_yl} {
        lappend failures "$stage: pin $name lies on the notch or its edges"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          lappend failures "$stage: supply pin $name is on $layer, not $supply_layer"
        }
        continue
      }
      if {![regexp {^M(\d+)$} $layer -> level] || $level > $top_signal_layer} {
        lappend failures "$stage: pin $name is on $layer, above M$top_signal_layer"
      }
      set edge {}
      foreach {side patterns} $pin_edges {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set edge $side
          }
        }
      }
      switch $edge {
        west    { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        south   { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        east    { set on_edge [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $notch_yl}] }
        default { set on_edge 0 }
      }
      if {!$on_edge} {
        lappend failures "$stage: pin $name is not on its [expr {$edge eq {} ? {planned} : $edge}] edge"
      }
    }
  }
}

# SRAMs
# Orientation R0 or MX keeps the pin edge west, and the channel in front of
# it lies in the core, outside the notch, clear of other macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$stage: macro $name has orientation [$inst getOrient], not R0 or MX"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getBBox] xMin] != [$box xMin]} {
      lappend failures "$stage: macro $name has signal pins off its west edge"
      break
    }
  }
  set channel_xl [expr {[$box xMin] - [ord::microns_to_dbu $min_channel]}]
  set channel_xh [$box xMin]
  if {$channel_xl < [$core xMin]} {
    lappend failures "$stage: macro $name has less than $min_channel um of core west of its pins"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $channel_xl [$box yMin] $channel_xh [$box yMax]]} {
      lappend failures "$stage: macro [$other getName] stands in the channel of $name"
    }
  }
}
if {[llength $macros] != 7} {
  lappend failures "$stage: [llength $macros] macros, not 7"
}

if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 1102 "[llength $failures] floorplan checks failed."
}
puts "PASS floorplan checks on $stage"
