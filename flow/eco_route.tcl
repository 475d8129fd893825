# ECO on the routed database: hold buffers and rerouted nets
#
# Reads the database after the threshold swaps (flow/eco_apply.tcl) with the
# parasitics that the final stage extracted. The swaps changed no wire, so
# that extraction still holds for every net. Then:
#
#   1. every endpoint whose hold slack at FF is under ECO_BUFFER_MARGIN gets
#      delay buffers in front of it, as many as the slack asks for at
#      ECO_BUFFER_DELAY each, placed ECO_BUFFER_OFFSET from the endpoint
#      toward the net's driver;
#   2. the detailed placer places the new buffers, with every other cell
#      locked where it stands;
#   3. the wires of the nets whose pins changed are removed; the nets that
#      the flow's detailed router left in violation (its report,
#      ECO_DRC_REPORT) keep theirs;
#   4. the global router routes those nets within the existing routes and
#      the detailed router routes them and repairs the violations that the
#      flow's router left; where it leaves violations, it runs again, up to
#      ECO_ROUTE_ROUNDS times in all;
#   5. the filler cells go back.
#
# Setup at the endpoints that get buffers is not at risk: they are SRAM
# write-data pins and scan inputs with hundreds of ps to spare, and the
# script stops if an endpoint has less setup slack than its buffers cost.
# The final report extracts the result again, and sign-off judges it.
#
# Inputs (environment):
#   ECO_IN_DB          the database after the threshold swaps
#   ECO_IN_SPEF        the final stage's extraction of the routed database
#   ECO_DRC_REPORT     the flow's detailed-route violation report
#   ECO_BUFFER_MARGIN  hold slack to reach at FF with buffers, in ps
#   ECO_HOLD_BUFFER    the delay buffer's master
#   ECO_BUFFER_DELAY   the delay counted for each buffer at FF, in ps
#   ECO_BUFFER_OFFSET  the buffer's distance from its endpoint, in um
#   ECO_ROUTE_DRC      the detailed router's violation report to write
#   ECO_ROUTE_ROUNDS   detailed routes at most
#   ECO_OUT_DB         the database to write
#   ECO_THREADS        threads of the detailed router
#   FLOW_HOME, FLOW_INPUTS, TDMR_FLOW_SDC

foreach name {ECO_IN_DB ECO_IN_SPEF ECO_DRC_REPORT ECO_BUFFER_MARGIN ECO_HOLD_BUFFER \
    ECO_BUFFER_DELAY ECO_BUFFER_OFFSET ECO_ROUTE_DRC ECO_ROUTE_ROUNDS ECO_OUT_DB ECO_THREADS \
    FLOW_HOME FLOW_INPUTS TDMR_FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1021 "$name is not set."
  }
}
foreach name {ECO_IN_DB ECO_IN_SPEF ECO_DRC_REPORT TDMR_FLOW_SDC} {
  if {![file exists $::env($name)]} {
    utl::error FLW 1022 "$name: no file $::env($name)."
  }
}
set margin $::env(ECO_BUFFER_MARGIN)
set buffer_delay $::env(ECO_BUFFER_DELAY)
set_thread_count $::env(ECO_THREADS)

# Liberty at SS and FF; the SRAMs' typical views serve both.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

read_db $::env(ECO_IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_INPUTS)/flow/layer_rc.tcl
read_spef -corner slow $::env(ECO_IN_SPEF)
read_spef -corner fast $::env(ECO_IN_SPEF)
set ::clock_tree_built 1
source $::env(TDMR_FLOW_SDC)
set_propagated_clock [all_clocks]

set buffer_master [$db findMaster $::env(ECO_HOLD_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 1023 "No master $::env(ECO_HOLD_BUFFER)."
}

puts "\n== before the ECO, extracted parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -format end -group_path_count 10

# 1. Endpoints under the hold margin and the buffers each needs
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
# Every endpoint is judged before the script stops: first those whose setup
# slack cannot pay for their buffers, then ports, which get no buffer here.
set plan {}
set short {}
set ports {}
foreach name [lsort -unique $endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend ports $name
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set count [expr {max(1, int(ceil(($margin - $hold) / $buffer_delay)))}]
  if {$setup < 2 * $count * $buffer_delay + $margin} {
    lappend short [format "%s (setup %.1f ps, %d buffers)" $name $setup $count]
    continue
  }
  lappend plan $name $count
  utl::info FLW 1026 [format "%s: hold %.1f ps, setup %.1f ps, %d buffer(s)." $name $hold $setup $count]
}
if {[llength $short] > 0} {
  utl::error FLW 1025 "[llength $short] endpoints have too little setup slack for their buffers: [lrange $short 0 4]"
}
if {[llength $ports] > 0} {
  utl::error FLW 1024 "[llength $ports] hold endpoints under the margin are ports, which get no buffer here: [lrange $ports 0 4]"
}

# 2. Fillers out, the global router's incremental mode on, the buffers in
remove_fillers
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -start_incremental

set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}
set offset $::env(ECO_BUFFER_OFFSET)
set changed_nets {}
set new_insts {}
set index 0
foreach {name count} $plan {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  # The buffer goes on the line from the endpoint to the net's driver,
  # ECO_BUFFER_OFFSET from the endpoint, so that the net keeps its long wire
  # and the buffer's own net is short. Beside an SRAM's pin the buffer sat in
  # the row of the macro's pins (ten violations on its net in a trial), and
  # beside the driver its net ran the whole way beside the driver's net (62
  # shorts left on the SRAM nets after two rounds).
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1038 "The net of $name has no driving cell pin."
  }
  lassign [pin_center $driver] driver_x driver_y
  lassign [pin_center $iterm] load_x load_y
  set distance [expr {hypot($driver_x - $load_x, $driver_y - $load_y)}]
  set step [expr {min($offset * $dbu, $distance)}]
  set x $load_x
  set y $load_y
  if {$distance > 0} {
    set x [expr {$load_x + ($driver_x - $load_x) * $step / $distance}]
    set y [expr {$load_y + ($driver_y - $load_y) * $step / $distance}]
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend changed_nets [[$iterm getNet] getName]
    set buffer_name eco_hold_$index
    set net_name eco_hold_net_$index
    # The resizer puts the buffer in the load's module and makes its name
    # unique, so the instance is taken from what it returns.
    set sta_inst [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name $net_name]
    incr index
    set inst [expr {$sta_inst eq "" ? "NULL" : [sta::sta_to_db_inst $sta_inst]}]
    if {$inst eq "NULL"} {
      utl::error FLW 1027 "insert_buffer made no buffer at $name."
    }
    lappend new_insts $inst
    lappend changed_nets [[$iterm getNet] getName]
  }
}
utl::info FLW 1028 "[llength $new_insts] hold buffers inserted at [expr {[llength $plan] / 2}] endpoints."

# 3. Only the new buffers move
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement 20
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  utl::info FLW 1029 [format "%s at (%.3f, %.3f) um." [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# 4. Wires to redo: the changed nets and the nets in the router's report
# A report names nets as the router writes them, with escaped separators.
proc report_nets {path} {
  set names {}
  set report [open $path]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach item [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $item 4 end]
      }
    }
  }
  close $report
  return [lsort -unique $names]
}
proc find_report_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\/" "/"} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1030 "No net $name."
  }
  return $net
}
# Removes the wires of the named nets and returns how many lost one.
proc destroy_wires {block names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [find_report_net $block $name]
    if {[$net isSpecial]} {
      utl::info FLW 1031 "$name is a supply net and keeps its shapes."
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# The nets in the flow's report keep their wires, and the detailed router
# repairs them where they lie. Routed again from nothing, the one net of the
# third layout's report (31 pins across the branch-metric unit) took guides
# along a full M4 row and was left with 23 violations in each of two rounds.
set drc_nets [report_nets $::env(ECO_DRC_REPORT)]
foreach name $drc_nets {
  find_report_net $block $name
}
set rerouted [destroy_wires $block $changed_nets]
utl::info FLW 1032 "$rerouted nets to route again; [llength $drc_nets] nets of the router's report keep their wires."

global_route -end_incremental

# The clock nets' non-default rule (double spacing) made the detailed router
# of this session count 440 to 800 spacing violations on M1 and M2 between
# the existing clock wires and the supply rails, mostly over the table's
# clock gates, where the flow's router had left none; without the rule it
# counted 172 on its first pass and none after its second (a scratch run on
# the third layout). The rule is taken off for the ECO's routing and put
# back after it.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 1037 "[expr {[llength $ndr_nets] / 2}] nets route without their non-default rule in the ECO."
write_db [regsub {\.odb(\.tmp)?$} $::env(ECO_OUT_DB) {}]_placed.odb

# One detailed route, and the number of violations that it leaves.
# The detailed router can stop with DRT-1231 on a pin that has no access
# point in this session, on a net that the ECO did not touch (the first
# trial stopped on a scan-enable pin 9 minutes in). Such a net's wire is
# removed too and the router runs again.
proc eco_detailed_route {block round} {
  set route_log [file rootname $::env(ECO_ROUTE_DRC)]_$round.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 8 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set log [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$pins eq "" || $attempt == 4} {
      utl::error FLW 1034 "Detailed route stopped in round $round, attempt $attempt: $message"
    }
    foreach {line pin_name} $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 1035 "No instance for pin $pin_name."
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 1036 "Round $round, attempt $attempt: [$net getName] of pin $pin_name to route again."
    }
  }
  set report [open $::env(ECO_ROUTE_DRC)]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $violations
}

# The router's stubborn-tile passes give up on violations that stay for a
# pass (a trial on the third layout stopped at 34 after its third pass), so
# where violations are left it runs again from the wires as they are, with
# its first passes' larger repair windows.
set rounds $::env(ECO_ROUTE_ROUNDS)
for {set round 1} {1} {incr round} {
  set violations [eco_detailed_route $block $round]
  utl::info FLW 1033 "Round $round: $violations routing violations after the ECO's detailed route."
  if {$violations == 0 || $round >= $rounds} {
    break
  }
  file copy -force $::env(ECO_ROUTE_DRC) [file rootname $::env(ECO_ROUTE_DRC)]_$round.rpt
}
if {$violations > 0} {
  utl::warn FLW 1040 "$violations routing violations left after $round detailed routes; sign-off reports them."
}
check_antennas
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}

# Fillers as in the flow, and the supplies of every cell
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
global_connect
check_placement
write_db $::env(ECO_OUT_DB)
