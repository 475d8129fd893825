# Port registers clocked at the mean arrival, once the tree is built

# Sourced by flow/cts_post.tcl with the SDC read and the clocks propagated,
# ahead of timing repair. The port budgets count from the mean clock
# arrival of the registers, and the specification holds the registers on
# the stream ports (smp_*, nbr_*, llr_*) within 30 ps of that mean at every
# corner. The tree builder balances each branch to the latest one, and in
# the layout run of 2026-12-20 it put the smp registers 60 to 90 ps after
# the mean at SS, behind a chain of eleven delay buffers; their inputs then
# needed six hold buffers each.
#
# For each group of port registers that share a clock gate (or none), the
# registers' clock pins move to a BUFx12 of their own at their centroid.
# That buffer is fed from the net of the same gated branch whose arrival
# brings the group's mean nearest to the mean of all registers of the
# clock: the candidates are ranked by their own arrival plus the delay of a
# buffer, and by distance, and the best five are tried on the timer. A
# group already within 5 ps of the mean stays where it is. Arrivals are the
# fast corner's, the earliest the timer reports.
#
# A group whose branch starts at a clock gate that clocks nothing else first
# has the gate's clock input moved up the chain of buffers above it. The tree
# builder balances a gated branch against the latest ungated one with delay
# buffers ahead of the gate: in the run of 2026-12-20 the twelve llr
# registers under u_llr_unit/stage_clk[3] stood behind five of them, and a
# buffer of their own below the gate still left them 27.6 ps after the mean
# at the fast corner. Each net on that chain, up to the first one driven by
# a gate or an inverter, is tried on the timer, and buffers left without a
# load are removed.

set block [ord::get_db_block]
set port_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_clock_groups {
  smp {smp_*}
  nbr {nbr_*}
  llr {llr_*}
}

proc port_clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 990 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path $vertex min]
  if {$path eq "" || $path eq "NULL"} {
    utl::error FLW 991 "No arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return [expr {[sta::Path_arrival $path] * 1e12}]
}

proc port_clock_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return ""
}

proc port_clock_gate_root {net} {
  # The net at the top of a register's branch: a clock gate's output or the
  # clock port's net, through buffers and inverters.
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [port_clock_driver $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 992 "Clock branch deeper than 64 buffers above [$net getName]."
}

proc port_clock_branch_nets {root} {
  # Every net of the branch below root, through buffers and inverters only.
  set nets {}
  set queue [list $root]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      set inst [$it getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc port_clock_mean {iterms} {
  # Arrivals are brought up to date after the netlist changed.
  sta::find_timing_cmd 0
  set sum 0.0
  foreach it $iterms {
    set sum [expr {$sum + [port_clock_arrival $it]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc port_clock_branch_registers {root} {
  # Registers clocked from the branch below root, through buffers and
  # inverters only; a clock gate below root counts as a register here.
  set count 0
  foreach net [port_clock_branch_nets $root] {
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        continue
      }
      if {![regexp {^(BUF|INV)} [[[$it getInst] getMaster] getName]]} {
        incr count
      }
    }
  }
  return $count
}

proc port_clock_remove_unloaded {net} {
  # Buffers whose output drives nothing, from net upwards.
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [port_clock_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    utl::info FLW 987 "Removed [$inst getName], which drove no load after the move."
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

proc port_clock_move_gate {group root_name clock_pins clock_mean} {
  # Moves the clock input of the gate that drives root_name up the chain of
  # buffers above it, when the gate clocks only this group's registers.
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set driver [port_clock_driver $root]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set gate [$driver getInst]
  set registers [port_clock_branch_registers $root]
  if {$registers != [llength $clock_pins]} {
    utl::info FLW 984 "$group: the gate [$gate getName] clocks $registers registers, not only the group's [llength $clock_pins]; left on its feed."
    return
  }
  set clock_input [$gate findITerm CLK]
  set old_feed [$clock_input getNet]
  set before [port_clock_mean $clock_pins]
  if {abs($before - $clock_mean) <= 5.0} {
    return
  }

  # The chain above the gate: each net is driven by a buffer whose input is
  # the next one up. It ends at a net driven by no buffer (a gate, an
  # inverter or the clock port), after at most twelve nets. Only the gate
  # moves, so the other loads of these nets keep their arrival.
  set chain [list $old_feed]
  set net $old_feed
  while {[llength $chain] < 12} {
    set up_driver [port_clock_driver $net]
    if {$up_driver eq "" || ![regexp {^BUF} [[[$up_driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$up_driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend chain $net
  }

  set best $old_feed
  set best_error [expr {abs($before - $clock_mean)}]
  foreach candidate $chain {
    $clock_input disconnect
    $clock_input connect $candidate
    estimate_parasitics -placement
    set error [expr {abs([port_clock_mean $clock_pins] - $clock_mean)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  $clock_input disconnect
  $clock_input connect $best
  estimate_parasitics -placement
  set after [port_clock_mean $clock_pins]
  if {$best eq $old_feed} {
    utl::info FLW 985 "$group: the gate [$gate getName] stays on [$old_feed getName] at [format %.1f $before] ps."
    return
  }
  utl::info FLW 986 "$group: the gate [$gate getName] moved from [$old_feed getName] to [$best getName]; its [llength $clock_pins] registers from [format %.1f $before] to [format %.1f $after] ps."
  port_clock_remove_unloaded $old_feed
  estimate_parasitics -placement
}

# Timing must be current before arrivals are read.
report_worst_slack -min

# Mean arrival of all clk registers
set all_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]
      || [string match fake* [$master getName]] || [string match DLL* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[get_full_name [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]] eq "clk"} {
    lappend all_clock_pins $clock_pin
  }
}
set clock_mean [port_clock_mean $all_clock_pins]
utl::info FLW 993 "Mean clk arrival at [llength $all_clock_pins] registers: [format %.1f $clock_mean] ps at the fast corner."

set made 0
foreach {group patterns} $port_clock_groups {
  # The group's registers, by branch
  set branches [dict create]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq "" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set root [port_clock_gate_root [$clock_pin getNet]]
      dict set branches [$root getName] [$inst getName] $clock_pin
    }
  }

  set branch_index 0
  dict for {root_name members} $branches {
    set clock_pins [dict values $members]
    port_clock_move_gate $group $root_name $clock_pins $clock_mean
    set before [port_clock_mean $clock_pins]
    if {abs($before - $clock_mean) <= 5.0} {
      utl::info FLW 994 "$group: [llength $clock_pins] registers under $root_name at [format %.1f $before] ps, left as they are."
      continue
    }

    # Centroid of the registers
    set sx 0
    set sy 0
    foreach it $clock_pins {
      lassign [[$it getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $clock_pins]}]
    set cy [expr {$sy / [llength $clock_pins]}]

    # Candidates on the same branch, not the registers' own leaves
    set own {}
    foreach it $clock_pins {
      dict set own [[$it getNet] getName] 1
    }
    set ranked {}
    foreach net [port_clock_branch_nets [$block findNet $root_name]] {
      if {[dict exists $own [$net getName]]} {
        continue
      }
      set driver [port_clock_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {(abs($dx - $cx) + abs($dy - $cy)) / 1000.0}]
      set estimate [expr {[port_clock_arrival $driver] + 20.0 + 0.1 * $distance}]
      lappend ranked [list [expr {abs($estimate - $clock_mean) + 0.05 * $distance}] $net]
    }
    if {$ranked eq {}} {
      utl::warn FLW 995 "$group: no other net on the branch under $root_name."
      continue
    }
    set ranked [lsort -real -index 0 $ranked]

    # The group's own buffer
    set name "port_clk_${group}_$branch_index"
    incr branch_index
    set buffer [odb::dbInst_create $block $port_clock_master $name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "${name}_net"]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    set old_nets {}
    foreach it $clock_pins {
      lappend old_nets [[$it getNet] getName]
      $it disconnect
      $it connect $group_net
    }

    # Try the best five feeds on the timer
    set best ""
    set best_error 0
    foreach candidate [lrange $ranked 0 4] {
      set feed [lindex $candidate 1]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $feed
      estimate_parasitics -placement
      set error [expr {abs([port_clock_mean $clock_pins] - $clock_mean)}]
      if {$best eq "" || $error < $best_error} {
        set best $feed
        set best_error $error
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set after [port_clock_mean $clock_pins]
    if {abs($after - $clock_mean) >= abs($before - $clock_mean)} {
      # No better than the tree's own: put the registers back.
      foreach it $clock_pins old $old_nets {
        $it disconnect
        $it connect [$block findNet $old]
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $group_net
      estimate_parasitics -placement
      utl::info FLW 996 "$group: [llength $clock_pins] registers under $root_name stay at [format %.1f $before] ps; the best feed gave [format %.1f $after] ps."
      continue
    }
    incr made
    utl::info FLW 997 "$group: [llength $clock_pins] registers under $root_name moved from [format %.1f $before] to [format %.1f $after] ps on $name, fed from [$best getName]."
  }
}
utl::info FLW 998 "$made port register groups moved to their own clock buffers."
