# SRAM clock pins on the register tree
# Sourced by flow/cts_post.tcl with the tree built, the SDC read and the
# placement's parasitics estimated. flow/cts_pre.tcl held the SRAM clock pins
# off the tree builder; here each SRAM gets a clock buffer of its own beside
# its clock pins, hung from a net of the ungated register tree near it.
#
# Taps near the SRAM
# The fifth layout took each tap among all the tree's nets by its estimated
# arrival, and the six taps lay 90 to 250 um from their SRAMs. Those
# clock wires are estimated on M5 but were routed on M2 to M6: the bank-1
# alpha-store SRAM, clocked 22 ps ahead of a launching register on the
# placement's estimate at FF, came out 74 ps behind it routed and extracted,
# and six of its write-data inputs failed hold after detailed routing. Each
# SRAM is now reached from its tap through a chain of buffers no more than
# SRAM_TAP_RADIUS (um) apart, which also makes the delay that the target
# asks for, so that no clock wire is longer than the estimate gets right.

if {![info exists ::tdmr_sram_clocks]} {
  utl::error FLW 962 "flow/cts_pre.tcl did not run: no SRAM clock pins recorded."
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tdmr_tree_nets {net} {
  # The net and the nets below it through the tree's buffers, gates excluded,
  # and the SRAMs' own clock nets excluded.
  set nets [list $net]
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue current]
    foreach it [$current getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      set inst [$it getInst]
      if {[string match *_clkbuf* [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc tdmr_net_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return ""
}

proc tdmr_net_arrival {net} {
  # Clock arrival (ps, SS, late) at the net's driver pin.
  set it [tdmr_net_driver $net]
  if {$it eq ""} {
    return ""
  }
  return [get_property [get_pins "[[$it getInst] getName]/[[$it getMTerm] getName]"] arrival_max_rise]
}

proc tdmr_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc tdmr_insert_delay {block master tap first name x y} {
  # A delay buffer between the tap net and the input of the chain's first
  # cell; returns the buffer.
  set delay [odb::dbInst_create $block $master $name]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $first disconnect
  [$delay findITerm A] connect $tap
  [$delay findITerm Y] connect $net
  $first connect $net
  return $delay
}

proc tdmr_remove_delay {delay tap} {
  # Undoes tdmr_insert_delay.
  set net [[$delay findITerm Y] getNet]
  set loads {}
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} {
      lappend loads $it
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  foreach it $loads {
    $it connect $tap
  }
}

proc tdmr_spread_chain {chain tx ty bx by} {
  # Places the chain's cells evenly on the line from the tap's driver to the
  # SRAM's buffer.
  set count [llength $chain]
  set i 1
  foreach cell $chain {
    $cell setLocation [expr {$tx + ($bx - $tx) * $i / ($count + 1)}] [expr {$ty + ($by - $ty) * $i / ($count + 1)}]
    incr i
  }
}

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_radius [expr {$::env(SRAM_TAP_RADIUS) * $dbu}]
set max_delays $::env(SRAM_TAP_MAX_DELAYS)
set sram_pins {}
foreach entry $::tdmr_sram_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins $inst_name [list $pin_name $net_name]
}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set net [$block findNet [lindex $pins 0 1]]
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # The pins are on the macro's west edge, so the buffer goes just west of them.
  set buffer_name "[string map {/ _ \\ {} [ _ ] _ . _} $inst_name]_clkbuf"
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  $buffer setLocation [expr {$px - 3000}] $py
  $buffer setPlacementStatus PLACED
  set sram_clock [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_clock setSigType CLOCK
  [$buffer findITerm Y] connect $sram_clock
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $sram_clock
  }
  set sta_pin [get_pins "[$inst getName]/[lindex $pins 0 0]"]

  # Nearest ungated leaf
  # The neighbor-delay SRAM keeps the leaf that passes nearest, measured to
  # the leaf's closest register: its write paths from the neighbor ports had
  # only 77 ps of setup slack at SS in the third layout.
  if {[string match u_nbr_delay* $inst_name]} {
    set candidates {}
    foreach leaf [tdmr_tree_nets $net] {
      set distance ""
      foreach sink [$leaf getITerms] {
        if {[$sink isOutputSignal] || ![[[$sink getInst] getMaster] isSequential]
            || [string match ICG* [[[$sink getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$distance ne ""} {
        lappend candidates [list $leaf $distance]
      }
    }
    if {$candidates eq {}} {
      utl::error FLW 963 "No register leaf under [$net getName] for $inst_name."
    }
    set best [lindex [lsort -integer -index 1 $candidates] 0 0]
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    utl::info FLW 965 "$inst_name: clock buffer $buffer_name on [$best getName],\
      clocked at [format %.1f [get_property $sta_pin arrival_max_rise]] ps."
    continue
  }

  # Target: SRAM_CLOCK_LEAD ahead of the median register in the fan-in of
  # the SRAM's inputs.
  set inputs [get_pins -filter "direction == input" "[$inst getName]/*"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet "[get_full_name $start]/CLK"]
    if {$clock_pin ne ""} {
      set value [get_property $clock_pin arrival_max_rise]
      if {$value ne ""} {
        lappend launch $value
      }
    }
  }
  if {[llength $launch] < 8} {
    utl::error FLW 964 "Only [llength $launch] clocked registers drive $inst_name."
  }
  set target [expr {[tdmr_median $launch] - $::env(SRAM_CLOCK_LEAD)}]

  # Tap
  # A tap farther than the radius is reached through repeaters, one for each
  # radius of distance, spread along the way; a first estimate gives the
  # SRAM's buffer 45 ps and each repeater 20 ps. Within the radius, the latest
  # net that the estimate does not put past the target is taken; where none
  # is early enough, the nearest net of the whole tree that is, and where no
  # net is, the earliest.
  set candidates {}
  foreach candidate [tdmr_tree_nets $net] {
    set driver [tdmr_net_driver $candidate]
    set arrival [tdmr_net_arrival $candidate]
    if {$driver eq "" || $arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    set repeaters [expr {max(0, int(ceil(double($d) / $tap_radius)) - 1)}]
    set estimate [expr {$arrival + 45.0 + 20.0 * $repeaters}]
    lappend candidates [list $candidate $arrival $d $repeaters $estimate $x $y]
  }
  set choice ""
  foreach candidate $candidates {
    lassign $candidate c arrival d repeaters estimate
    if {$d <= $tap_radius && $estimate <= $target
        && ($choice eq "" || $arrival > [lindex $choice 1])} {
      set choice $candidate
    }
  }
  if {$choice eq ""} {
    foreach candidate $candidates {
      lassign $candidate c arrival d repeaters estimate
      if {$estimate <= $target && ($choice eq "" || $d < [lindex $choice 2])} {
        set choice $candidate
      }
    }
  }
  if {$choice eq ""} {
    set choice [lindex [lsort -real -index 1 $candidates] 0]
  }
  if {$choice eq ""} {
    utl::error FLW 969 "No net of the tree for $inst_name's clock pins."
  }
  lassign $choice tap tap_arrival tap_distance repeaters estimate tx ty
  [$buffer findITerm A] connect $tap

  # Repeaters and delay buffers form one chain from the tap to the SRAM's
  # buffer, spread evenly along the way. Past the repeaters, a buffer is
  # added while it brings the arrival nearer the target.
  set bx [expr {$px - 3000}]
  set chain {}
  estimate_parasitics -placement
  set measured [get_property $sta_pin arrival_max_rise]
  while {[llength $chain] < $repeaters + $max_delays} {
    set first [[lindex [concat $chain [list $buffer]] 0] findITerm A]
    set delay [tdmr_insert_delay $block $sram_buffer_master $tap $first \
      "${buffer_name}_delay_[llength $chain]" $tx $ty]
    set trial_chain [linsert $chain 0 $delay]
    tdmr_spread_chain $trial_chain $tx $ty $bx $py
    estimate_parasitics -placement
    set trial [get_property $sta_pin arrival_max_rise]
    if {[llength $trial_chain] > $repeaters && abs($trial - $target) >= abs($measured - $target)} {
      tdmr_remove_delay $delay $tap
      tdmr_spread_chain $chain $tx $ty $bx $py
      estimate_parasitics -placement
      break
    }
    set chain $trial_chain
    set measured $trial
  }
  set delays [llength $chain]
  utl::info FLW 966 "$inst_name: launching registers' median [format %.1f [tdmr_median $launch]] ps,\
    target [format %.1f $target] ps; tap [$tap getName] at [format %.1f $tap_arrival] ps,\
    [format %.1f [expr {$tap_distance / double($dbu)}]] um away, $delays buffer(s) in the chain,\
    [format %.1f $measured] ps at the SRAM."
  if {abs($measured - $target) > $::env(SRAM_TAP_TOLERANCE)} {
    utl::warn FLW 970 "$inst_name: clocked [format %.1f [expr {$measured - $target}]] ps from its target."
  }
}
