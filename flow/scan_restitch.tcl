# Scan chains ordered by clock arrival, once the tree is built

# Sourced by flow/cts_post.tcl with the SDC read and the clocks propagated,
# ahead of timing repair. flow/scan_stitch.tcl ordered each chain by
# placement, before there was a tree; neighbours on the chain then sat on
# different leaves of the tree, and a capture flop clocked later than its
# launch flop needed hold buffers on SI (7,984 of the 9,047 hold buffers of
# the first layout).
#
# Each chain keeps its flops and its ends; only the order of its clk flops
# changes:
# - the flops are grouped by the leaf net that clocks them, and inside a
#   group ordered by clock arrival, latest first, so that no hop inside a
#   group launches earlier than it captures;
# - the chain starts with the group whose latest arrival is nearest to
#   20 ps before the mean arrival of all clk flops, so that scan_in, whose
#   hold budget counts from the mean, meets a flop clocked early enough;
#   among groups within 10 ps of that, the one nearest the chain's head;
# - each next group is the one that costs least: the distance from the
#   last flop to the group's first flop in um, plus twice the time in ps by
#   which the group's first flop is clocked after the last one (a hold
#   buffer is worth about 13 ps at FF, and a short hop is worth more than
#   the wire it saves);
# - the chain's last flop, the register behind scan_out, is taken out of
#   that order: the flop nearest the scan_out pin among those clocked near
#   the mean arrival, and never a synchroniser's first stage (below);
# - the pclk flops and the lockup latch at the head of chain 0 stay as they
#   are.
# SI is joined to the previous flop's QN net. A hop longer than 25 um, and
# the hop into scan_out whatever its length, goes through a BUFx2 beside the
# launching flop, so that the long wire loads neither the flop's functional net nor
# its slew. Repair buffers left with no load are removed. The new order is
# written to $::env(SCAN_CHAIN_FILE_CTS) in the format of
# $::env(SCAN_CHAIN_FILE).
#
# With the tree of the layout run of 2026-12-20, the first version (groups
# in arrival order alone) left 505 hops that capture after they launch but
# stretched the SI wiring from 13.9 to 62.3 mm, with 431 hops over 30 um,
# whose slew broke the 320 ps limit; this order gives 36.1 mm, 50 hops over
# 30 um and 613 late-capture hops, figures read from that run's clock
# arrivals.

set block [ord::get_db_block]

foreach name {SCAN_CHAIN_FILE SCAN_CHAIN_FILE_CTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set."
  }
}
if {![file exists $::env(SCAN_CHAIN_FILE)]} {
  utl::error FLW 971 "No chain file $::env(SCAN_CHAIN_FILE) from placement."
}

proc restitch_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      return $it
    }
  }
  return ""
}

proc restitch_loads {net} {
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      lappend loads $it
    }
  }
  return [concat $loads [$net getBTerms]]
}

proc restitch_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc restitch_source {net} {
  # The flop output behind a net, through buffers, or "".
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $driver
    }
    if {![restitch_is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc restitch_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 972 "No CLK pin on [$inst getName] for timing."
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path $vertex min]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 973 "No clock arrival at [$inst getName]/CLK."
  }
  return [sta::Path_arrival $path]
}

proc restitch_qn_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Timing must be current before arrivals are read.
report_worst_slack -min

# Chains from placement
set chains {}
set in [open $::env(SCAN_CHAIN_FILE)]
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  # Names hold brackets and backslashes: split on blanks, not as a Tcl list.
  lappend chains [regexp -all -inline {\S+} $line]
}
close $in

set hop_limit 25000
# Window (ps, fast corner) round the mean arrival for each chain's last flop
set end_window 5.0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_buffers 0

# Members and arrivals of every chain first, for the mean
set parsed {}
set arrival_sum 0.0
set arrival_count 0
foreach line $chains {
  set chain [lindex $line 0]
  set names [lrange $line 1 end]
  set head {}
  set lockup [lsearch -exact $names scan_lockup_pclk]
  if {$lockup >= 0} {
    set head [lrange $names 0 $lockup]
    set names [lrange $names [expr {$lockup + 1}] end]
  }
  set items {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 974 "Chain $chain: no instance $name."
    }
    set arrival [expr {[restitch_arrival $inst] * 1e12}]
    lassign [$inst getLocation] x y
    lappend items [list $arrival $x $y $inst]
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
  }
  lappend parsed [list $chain $head $items]
}
set mean_arrival [expr {$arrival_sum / $arrival_count}]
set start_target [expr {$mean_arrival - 20.0}]

proc restitch_location {object} {
  # Centre of a port's pin or an instance's origin, in DBU.
  if {[catch {$object getInst} inst] == 0} {
    return [$inst getLocation]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_join {block net load from_inst buffer_master limit} {
  # Connects load to net, through a buffer beside from_inst when the load
  # lies more than limit DBU away. Returns 1 when a buffer went in.
  lassign [$from_inst getLocation] fx fy
  lassign [restitch_location $load] tx ty
  if {abs($fx - $tx) + abs($fy - $ty) <= $limit} {
    $load connect $net
    return 0
  }
  set name "scan_hop_[string map {/ _ \\ {} [ _ ] _ . _ $ _} [$from_inst getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $fx $fy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set far [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $far
  $load connect $far
  return 1
}

set listing {}
set removed 0
set late_hops 0
set late_sum 0.0
set group_count 0
foreach entry $parsed {
  lassign $entry chain head items
  set members {}
  foreach item $items {
    lappend members [lindex $item 3]
  }

  # The chain's ends
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  if {$head_net eq "NULL"} {
    utl::error FLW 975 "Chain $chain: [[lindex $members 0] getName]/SI is not connected."
  }
  set head_driver [restitch_driver $head_net]
  if {$head_driver ne ""} {
    lassign [[$head_driver getInst] getLocation] head_x head_y
  } elseif {[llength [$head_net getBTerms]] > 0} {
    lassign [restitch_location [lindex [$head_net getBTerms] 0]] head_x head_y
  } else {
    utl::error FLW 981 "Chain $chain: nothing drives [$head_net getName]."
  }
  set old_last [lindex $members end]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail_load $scan_out
  set net [$scan_out getNet]
  while {1} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      utl::error FLW 976 "Chain $chain: scan_out has no driver."
    }
    set inst [$driver getInst]
    if {$inst eq $old_last} {
      break
    }
    if {![restitch_is_buffer $inst] || [llength [restitch_loads $net]] != 1} {
      break
    }
    set tail_load [$inst findITerm A]
    set net [$tail_load getNet]
  }
  set source [restitch_source $net]
  if {$source eq "" || [$source getInst] ne $old_last} {
    utl::error FLW 977 "Chain $chain: scan_out is not driven from [$old_last getName]."
  }

  # Groups by leaf net, latest arrival first inside each
  set by_leaf [dict create]
  foreach item $items {
    dict lappend by_leaf [[[lindex $item 3] findITerm CLK] getNet] $item
  }
  set groups {}
  dict for {leaf group_items} $by_leaf {
    lappend groups [lsort -real -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $group_items]]]
  }
  incr group_count [llength $groups]

  # First group: latest arrival near the target, then nearest the head
  set nearest_gap ""
  foreach group $groups {
    set gap [expr {abs([lindex $group 0 0] - $start_target)}]
    if {$nearest_gap eq "" || $gap < $nearest_gap} {
      set nearest_gap $gap
    }
  }
  set current ""
  set current_distance 0
  set index 0
  foreach group $groups {
    if {abs([lindex $group 0 0] - $start_target) <= $nearest_gap + 10.0} {
      set distance [expr {abs([lindex $group 0 1] - $head_x) + abs([lindex $group 0 2] - $head_y)}]
      if {$current eq "" || $distance < $current_distance} {
        set current $index
        set current_distance $distance
      }
    }
    incr index
  }

  # Then the cheapest next group each time
  set left [lsearch -all -inline -not -exact [lsort -integer [lsearch -all $groups *]] $current]
  set ordered_items [lindex $groups $current]
  while {$left ne {}} {
    lassign [lindex $ordered_items end] last_arrival last_x last_y
    set best ""
    set best_cost 0
    foreach candidate $left {
      lassign [lindex $groups $candidate 0] arrival x y
      set cost [expr {(abs($x - $last_x) + abs($y - $last_y)) / 1000.0 \
        + 2.0 * max(0.0, $arrival - $last_arrival)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    set ordered_items [concat $ordered_items [lindex $groups $best]]
  }

  # The chain's last flop
  # The flop behind scan_out is a port register, held with the stream port
  # registers within 5% of the period of their mean clock arrival. The
  # fourth layout kept the last flop of the arrival order, on a late gated
  # branch of the LLR unit, 69.8 ps after that mean at SS against 55.6. The
  # last flop is now the one nearest the scan_out pin among the flops
  # clocked within end_window ps of the mean (arrivals at the fast corner,
  # where the spread is about half that at SS), or the one nearest the mean
  # where none is; it is never a synchroniser's first stage.
  lassign [restitch_location $scan_out] out_x out_y
  set end_position ""
  set end_distance ""
  set near_position ""
  set near_gap ""
  set position 0
  foreach item $ordered_items {
    lassign $item arrival x y inst
    if {![string match {*sync*/stage1*} [$inst getName]]} {
      set gap [expr {abs($arrival - $mean_arrival)}]
      set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
      if {$gap <= $end_window && ($end_distance eq "" || $distance < $end_distance)} {
        set end_position $position
        set end_distance $distance
      }
      if {$near_gap eq "" || $gap < $near_gap} {
        set near_position $position
        set near_gap $gap
      }
    }
    incr position
  }
  if {$near_position eq ""} {
    utl::error FLW 978 "Chain $chain holds only synchroniser first stages."
  }
  if {$end_position eq ""} {
    set end_position $near_position
  }
  set end_item [lindex $ordered_items $end_position]
  set ordered_items [concat [lreplace $ordered_items $end_position $end_position] [list $end_item]]
  utl::info FLW 988 "Chain $chain ends on [[lindex $end_item 3] getName], clocked\
    [format %+.1f [expr {[lindex $end_item 0] - $mean_arrival}]] ps from the mean,\
    [format %.1f [expr {(abs([lindex $end_item 1] - $out_x) + abs([lindex $end_item 2] - $out_y)) / 1000.0}]] um\
    from scan_out."

  set order {}
  set previous ""
  foreach item $ordered_items {
    if {$previous ne "" && [lindex $item 0] > $previous} {
      incr late_hops
      set late_sum [expr {$late_sum + [lindex $item 0] - $previous}]
    }
    set previous [lindex $item 0]
    lappend order [lindex $item 3]
  }

  # Rewire
  set touched {}
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend touched [$si getNet]
    $si disconnect
  }
  set net $head_net
  set previous ""
  foreach inst $order {
    if {$previous eq ""} {
      [$inst findITerm SI] connect $net
    } else {
      incr hop_buffers [restitch_join $block $net [$inst findITerm SI] $previous $buffer_master $hop_limit]
    }
    set net [restitch_qn_net $block $inst]
    set previous $inst
  }
  lappend touched [$tail_load getNet]
  $tail_load disconnect
  # The hop into scan_out always goes through a buffer, however short: the
  # port must not meet a flop's output directly. In the fifth layout chain 0
  # ended 13 um from its pin, and sign-off's electrical check failed
  # scan_out[0] for it.
  incr hop_buffers [restitch_join $block $net $tail_load $previous $buffer_master -1]

  # Repair buffers that now drive nothing. Nets go by name, since a net
  # can be listed twice and be gone the second time.
  set pending {}
  foreach net $touched {
    if {$net ne "NULL"} {
      lappend pending [$net getName]
    }
  }
  set pending [lsort -unique $pending]
  while {$pending ne {}} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [restitch_loads $net]] > 0} {
      continue
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[restitch_is_buffer $inst]} {
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      lappend pending [$upstream getName]
    } elseif {[string match *_scan_qn [$net getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
    }
  }

  set out_names $head
  foreach inst $order {
    lappend out_names [$inst getName]
  }
  lappend listing [concat $chain $out_names]
  utl::info FLW 979 "Chain $chain: [llength $order] clk flops in [llength $groups] leaf groups, ends on [lindex $out_names end]."
}

file mkdir [file dirname $::env(SCAN_CHAIN_FILE_CTS)]
set out [open $::env(SCAN_CHAIN_FILE_CTS) w]
foreach line $listing {
  puts $out [join $line " "]
}
close $out
utl::info FLW 980 "Chains reordered by clock arrival (mean [format %.1f $mean_arrival] ps): $group_count leaf groups, $late_hops hops capture after launch by [format %.0f $late_sum] ps in all, $hop_buffers long-hop buffers added, $removed repair buffers removed."
