# Routed wire of the branch-metric word, from the SRAMs' read pins to the units

read_db $::env(WIRES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks $::env(WIRES_BANKS)
set units $::env(WIRES_UNITS)
set run $::env(WIRES_RUN)

# SRAMs and units
array set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match "u_bm_store/*" [$inst getName]]
      && [regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    set srams($bank) $inst
  }
}
foreach bank $banks {
  if {![info exists srams($bank)]} {
    utl::error FLW 1211 "No fakeram7_64x256 of bank $bank under u_bm_store in $::env(WIRES_DB)."
  }
}

proc unit_of {inst} {
  global units
  if {[regexp {^([^/]+)/} [$inst getName] -> unit] && $unit in $units} {
    return $unit
  }
  return ""
}

array set unit_found {}
foreach inst [$block getInsts] {
  set unit_found([unit_of $inst]) 1
}
foreach unit $units {
  if {![info exists unit_found($unit)]} {
    utl::error FLW 1212 "No instance under $unit in $::env(WIRES_DB)."
  }
}

# Routed tree of a net
# The detailed router stores every wire piece as a path of its own, so the
# pieces are joined where their ends, vias and pin shapes meet. Each pin
# becomes a node joined to every wire point inside its shapes on its own
# layer, then the distances from the driver run along the tree. One decoder
# serves every net, because creating and deleting one for each net crashed
# OpenROAD on a heap check after a few thousand nets.
set decoder [odb::new_dbWireDecoder]
proc route_tree {net driver} {
  global trees dist parent step pin_node loose_pins decoder
  if {[info exists trees($net)]} {
    return
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1213 "Net [$net getName] has no routed wire."
  }

  # Wire pieces and vias
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  $decoder begin $wire
  set segments {}
  set vias {}
  set previous {}
  set level 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$opcode in $points} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lappend segments [list $level {*}$previous $x $y]
      }
      set previous [list $x $y]
    } elseif {$opcode in $via_codes} {
      set next_level [[$decoder getLayer] getRoutingLevel]
      lappend vias [list {*}$previous $level $next_level]
      set level $next_level
    }
  }

  # Nodes at piece ends and vias, indexed by track
  set nodes {}
  array set node_ids {}
  array set on_line {}
  set ends {}
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    lappend ends [list $x1 $y1 $level] [list $x2 $y2 $level]
  }
  foreach via $vias {
    lassign $via x y level1 level2
    lappend ends [list $x $y $level1] [list $x $y $level2]
  }
  foreach end $ends {
    if {![info exists node_ids($end)]} {
      lassign $end x y level
      set id [llength $nodes]
      set node_ids($end) $id
      lappend nodes $end
      lappend on_line(h,$level,$y) [list $x $id]
      lappend on_line(v,$level,$x) [list $y $id]
    }
  }

  # Edges along the pieces, split where another node lies on them
  array set edges {}
  foreach segment $segments {
    lassign $segment level x1 y1 x2 y2
    if {$y1 == $y2} {
      set line h,$level,$y1
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
    } elseif {$x1 == $x2} {
      set line v,$level,$x1
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
    } else {
      utl::error FLW 1214 "Net [$net getName] has a diagonal wire piece."
    }
    set inside {}
    foreach entry $on_line($line) {
      if {[lindex $entry 0] >= $low && [lindex $entry 0] <= $high} {
        lappend inside $entry
      }
    }
    set inside [lsort -integer -index 0 $inside]
    for {set i 1} {$i < [llength $inside]} {incr i} {
      lassign [lindex $inside [expr {$i - 1}]] from_position from
      lassign [lindex $inside $i] to_position to
      lappend edges($from) [list $to [expr {$to_position - $from_position}]]
      lappend edges($to) [list $from [expr {$to_position - $from_position}]]
    }
  }
  foreach via $vias {
    lassign $via x y level1 level2
    set from $node_ids([list $x $y $level1])
    set to $node_ids([list $x $y $level2])
    lappend edges($from) [list $to 0]
    lappend edges($to) [list $from 0]
  }

  # Pins
  # A pin that no wire point touches on its own layer is joined to the
  # nearest point at that distance and counted, so that the table can say so.
  foreach iterm [$net getITerms] {
    set id [llength $nodes]
    lappend nodes pin
    set pin_node($net,$iterm) $id
    set joined 0
    set nearest {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set level [$layer getRoutingLevel]
      set node 0
      foreach end [lrange $nodes 0 end-1] {
        if {$end ne "pin"} {
          lassign $end x y node_level
          set gap [expr {max(0, [$rect xMin] - $x, $x - [$rect xMax]) + max(0, [$rect yMin] - $y, $y - [$rect yMax])}]
          if {$node_level == $level && $gap == 0} {
            lappend edges($id) [list $node 0]
            lappend edges($node) [list $id 0]
            set joined 1
          } elseif {$nearest eq {} || $gap < [lindex $nearest 1]} {
            set nearest [list $node $gap]
          }
        }
        incr node
      }
    }
    if {!$joined && $nearest ne {}} {
      lassign $nearest node gap
      lappend edges($id) [list $node $gap]
      lappend edges($node) [list $id $gap]
      incr loose_pins
    }
  }

  # Distances from the driver
  set root $pin_node($net,$driver)
  set dist($net,$root) 0
  set step($net,$root) 0
  set parent($net,$root) -1
  set queue [list $root]
  while {$queue ne {}} {
    set queue [lassign $queue node]
    foreach edge [expr {[info exists edges($node)] ? $edges($node) : {}}] {
      lassign $edge next length
      set distance [expr {$dist($net,$node) + $length}]
      if {![info exists dist($net,$next)] || $distance < $dist($net,$next)} {
        set dist($net,$next) $distance
        set parent($net,$next) $node
        set step($net,$next) $length
        lappend queue $next
      }
    }
  }
  set trees($net) 1
}

# Routed distance from the driver of a net to one of its sinks, in dbu
proc sink_distance {net driver sink} {
  global dist pin_node
  route_tree $net $driver
  set node $pin_node($net,$sink)
  if {![info exists dist($net,$node)]} {
    utl::error FLW 1215 "The routed wire of [$net getName] does not reach [[$sink getInst] getName]/[[$sink getMTerm] getName]."
  }
  return $dist($net,$node)
}

# Length of the routed tree that joins the driver with the given sinks of
# each net, in dbu. Hops are {net driver sink} triples.
proc branch_length {hops} {
  global parent step pin_node
  array set counted {}
  set total 0
  foreach hop $hops {
    lassign $hop net driver sink
    set node $pin_node($net,$sink)
    while {$node >= 0 && ![info exists counted($net,$node)]} {
      set counted($net,$node) 1
      incr total $step($net,$node)
      set node $parent($net,$node)
    }
  }
  return $total
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Forward cone of one output pin through combinational cells
# Returns {inst sink length hops} for each register, macro or unit cell that
# ends a path. Scan inputs end no path, since the scan chain is not part of
# the word.
proc cone {start max_depth stop_at_units} {
  set ends {}
  set stack [list [list $start 0 {} 0]]
  while {$stack ne {}} {
    set stack [lassign $stack entry]
    lassign $entry driver length hops depth
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {$sink eq $driver || [$sink getIoType] ne "INPUT" || [[$sink getMTerm] getName] in {SI SE}} {
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      set total [expr {$length + [sink_distance $net $driver $sink]}]
      set path [concat $hops [list [list $net $driver $sink]]]
      if {($stop_at_units && [unit_of $inst] ne "") || [$master isSequential] || [$master isBlock]} {
        lappend ends [list $inst $sink $total $path]
      } elseif {$depth < $max_depth} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend stack [list $output $total $path [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $ends
}

# Paths from each SRAM read pin
# The first stage runs through the read selectors to the first register or
# unit cell. From each register the second stage runs to the first cells of
# the units, through at most a few buffers or inverters.
set loose_pins 0
set first_depth 8
set second_depth 4
array set reached {}
foreach bank $banks {
  set sram $srams($bank)
  set pins 0
  foreach pin [$sram getITerms] {
    if {![string match rd_out* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    incr pins
    foreach end [cone $pin $first_depth 1] {
      lassign $end inst sink first_length first_hops
      set unit [unit_of $inst]
      if {$unit ne ""} {
        lappend reached($bank,$unit) [list $pin direct $first_length $first_hops 0 {} $sink]
        continue
      }
      if {![info exists second_stage($inst)]} {
        set second_stage($inst) {}
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            foreach second [cone $output $second_depth 1] {
              if {[unit_of [lindex $second 0]] ne ""} {
                lappend second_stage($inst) $second
              }
            }
          }
        }
      }
      foreach second $second_stage($inst) {
        lassign $second unit_inst unit_sink second_length second_hops
        regsub {\\?\[\d+\\?\].*$} [$inst getName] {} register
        lappend register_cells($register) $inst
        lappend reached($bank,[unit_of $unit_inst]) \
          [list $pin $register $first_length $first_hops $second_length $second_hops $unit_sink]
      }
    }
  }
  if {$pins == 0} {
    utl::error FLW 1216 "[$sram getName] has no connected rd_out pin."
  }
  set read_pins($bank) $pins
}

# Table
set um [expr {double($dbu)}]
set table [open $::env(WIRES_TABLE) w]
puts $table "# Branch-metric word wires in $run, generated by make floorplan-report (flow/bm_word_wires.tcl)"
puts $table "# Paths run from each rd_out pin of an SRAM through combinational cells (at most $first_depth) to the first"
puts $table "# register, then from that register through at most $second_depth further cells to the first cells of the unit."
puts $table "# Lengths are in um along the routed wire. A total adds, over the nets of a stage, the part of each net's"
puts $table "# routed tree that joins its driver with the sinks on the way to the unit. Longest is the longest pin-to-pin"
puts $table "# path. Manhattan is the distance from the SRAM pin to the unit pin, for the longest path and the largest."
puts $table [format "%-5s %-11s %4s  %-20s  %-18s  %-18s  %s" "" "" "" "" \
  "SRAM to register" "register to unit" "SRAM pin to unit pin"]
puts $table [format "%-5s %-11s %4s  %-20s  %9s %8s  %9s %8s  %8s %9s %9s" \
  SRAM unit bits through total longest total longest longest Manhattan largest]
foreach bank $banks {
  foreach unit $units {
    if {![info exists reached($bank,$unit)]} {
      puts $table [format "%-5s %-11s %4d  %s" BM$bank $unit 0 "not reached"]
      continue
    }
    array unset bits
    set registers {}
    set first_hops {}
    set second_hops {}
    set first_longest 0
    set second_longest 0
    set longest {0 0}
    set largest 0
    foreach path $reached($bank,$unit) {
      lassign $path pin register first_length first_path second_length second_path sink
      set bits($pin) 1
      if {$register ni $registers} {
        lappend registers $register
      }
      lappend first_hops {*}$first_path
      lappend second_hops {*}$second_path
      set first_longest [expr {max($first_longest, $first_length)}]
      set second_longest [expr {max($second_longest, $second_length)}]
      lassign [centre $pin] x1 y1
      lassign [centre $sink] x2 y2
      set manhattan [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set largest [expr {max($largest, $manhattan)}]
      if {$first_length + $second_length > [lindex $longest 0]} {
        set longest [list [expr {$first_length + $second_length}] $manhattan]
      }
    }
    puts $table [format "%-5s %-11s %4d  %-20s  %9.0f %8.1f  %9.0f %8.1f  %8.1f %9.1f %9.1f" \
      BM$bank $unit [array size bits] [join $registers ,] \
      [expr {[branch_length $first_hops] / $um}] [expr {$first_longest / $um}] \
      [expr {[branch_length $second_hops] / $um}] [expr {$second_longest / $um}] \
      [expr {[lindex $longest 0] / $um}] [expr {[lindex $longest 1] / $um}] [expr {$largest / $um}]]
  }
}
puts $table "# Not reached: no path of the two stages ends in a cell of the unit."
puts $table "# Connected rd_out pins: [join [lmap bank $banks {format "BM%s %d" $bank $read_pins($bank)}] {, }]."
puts $table "# Pins joined to the nearest wire point rather than touched by the wire: $loose_pins."

# Where the registers sit
puts $table ""
puts $table [format "%-20s %9s  %-15s  %-15s %s" register registers "centroid x, y" "middle 80% x" "middle 80% y"]
foreach register [lsort [array names register_cells]] {
  set xs {}
  set ys {}
  foreach inst [lsort -unique $register_cells($register)] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $um}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $um}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.1 * ([llength $xs] - 1))}]
  set high [expr {int(0.9 * ([llength $xs] - 1))}]
  puts $table [format "%-20s %9d  %6.1f, %6.1f   %6.1f - %6.1f %6.1f - %6.1f" $register [llength $xs] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
close $table
puts "wrote $::env(WIRES_TABLE)"
