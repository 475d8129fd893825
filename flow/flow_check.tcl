# Checks of the globally placed design in one mode, for CI

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
source $flow_dir/outline.tcl

set mode $::env(MODE)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(FLOW_RESULTS)/3_3_place_gp.odb"}]
set failures {}

read_corner_libs SS
read_db $placed_db
set block [ord::get_db_block]

# Constraints
# OpenSTA only warns about an object that a command names and the design
# lacks, so every STA message while the SDC is read counts as a failure.
utl::teeStringBegin
read_sdc [file join $flow_dir .. constraints $mode.sdc]
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-\d+} $line]} {
    lappend failures "$mode.sdc: $line"
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. There the case value is
# moved from the scan_en port to the scan flops' SE pins, so that the gates
# pass the clock as they do in shift, and their own SE pins, which hold 1 in
# that mode, are not counted as endpoints.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -filter "lib_pin_name == SE" \
    -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *]]
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $setup_log "\n"] {
  set endpoint [string trim $line]
  if {$endpoint eq "" || [string match Warning:* $endpoint]} {
    continue
  }
  set pin [get_pins -quiet $endpoint]
  if {$mode eq "shift" && $pin ne "" && [get_property $pin lib_pin_name] eq "SE"
      && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend unconstrained $endpoint
}
if {$unconstrained ne {}} {
  lappend failures "$mode: [llength $unconstrained] unconstrained endpoints, among them\
    [join [lrange $unconstrained 0 19] {, }]"
}

# Macros
# Each macro lies inside the core and outside the notch, overlaps no other
# macro, is fixed, and has its signal pins on the tracks of their layer.
lassign [notch_box $block] notch_xl notch_yl notch_xh notch_yh
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMax] > $notch_xl && [$box yMax] > $notch_yl} {
    lappend failures "$name reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![info exists tracks($layer_name)]} {
      set grid [$block findTrackGrid $layer]
      set tracks($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    } else {
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer $tracks($layer_name) $center] < 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend failures "$name has $off_track signal pins off the track grid"
  }
}
if {[llength $macros] != 7} {
  lappend failures "[llength $macros] macros, not 7"
}

# Supplies
# Every instance's supply pins belong to VDD or VSS, and the grid reaches the
# macros and every rail from the M9 pins. Port buffers from placement join the
# supplies only at the flow's last global_connect, so the stored rules are
# applied first and any pin that they miss fails. Cells are not yet legal
# after global placement, so only the fixed instances are checked against
# the grid.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins connect to no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 951 "[llength $failures] placed-design checks failed in $mode."
}
puts "PASS placed-design checks in $mode"
