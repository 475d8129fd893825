# ECO on the routed and extracted database: threshold swaps for setup and hold
#
# Reads the final stage's database with the parasitics that the final stage
# extracted, at SS and FF together. Hold misses at SRAM inputs are met by
# swapping the SRAM's own clock buffer to SLVT, so that its clock comes
# earlier; setup misses are repaired by swapping cells on the failing paths
# to their twins of another threshold voltage. In ASAP7 the LVT and SLVT
# twins share footprint and pins, so no cell moves and no wire needs to
# change. The script stops with an error if a cell moved or a net gained or
# lost a pin. Repairs that need new cells (hold buffers, slew buffers) are
# not made here; the timing and the electrical limits after the swaps are
# reported, and sign-off judges the result.
#
# The resizer needs the global router in this session, and the router drops
# the wires of every net on a cell that changes master (in the first trial,
# 38 nets were left open). So this script writes only the list of swaps, and
# flow/eco_apply.tcl makes them on a fresh copy of the routed database.
#
# Inputs (environment):
#   ECO_IN_DB          the flow's 6_final.odb
#   ECO_IN_SPEF        its 6_final.spef (one extraction, read at both corners)
#   ECO_SWAPS          the list of swaps to write (Tcl: instance, master, ...)
#   ECO_SETUP_MARGIN   setup slack to reach with the extraction, in ps
#   ECO_HOLD_MARGIN    hold slack at FF under which an SRAM's clock buffer
#                      is swapped, in ps
#   ECO_SEQUENCE       the resizer's moves, vt_swap unless set; make eco-test
#                      sets sizeup,vt_swap to see the check below fail
#   FLOW_HOME, FLOW_INPUTS, TDMR_FLOW_SDC

foreach name {ECO_IN_DB ECO_IN_SPEF ECO_SWAPS ECO_SETUP_MARGIN ECO_HOLD_MARGIN FLOW_HOME FLOW_INPUTS TDMR_FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1001 "$name is not set."
  }
}
foreach name {ECO_IN_DB ECO_IN_SPEF TDMR_FLOW_SDC} {
  if {![file exists $::env($name)]} {
    utl::error FLW 1002 "$name: no file $::env($name)."
  }
}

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
set block [ord::get_db_block]
# The resizer needs wire values even when it only swaps cells.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(FLOW_INPUTS)/flow/layer_rc.tcl
# The resizer keeps the global router informed of each cell it touches, and
# crashes in the router (addDirtyNet) when the router holds no routes, so a
# global route of the design comes first. The cells' wires stay as they are;
# the extracted parasitics are read after it and replace its estimates.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 60 -allow_congestion
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_IN_SPEF)
read_spef -corner fast $::env(ECO_IN_SPEF)

# The SDC with the tree built, as after the clock tree stage, so that the
# port budgets follow the extracted clock arrivals.
set ::clock_tree_built 1
source $::env(TDMR_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc eco_report {title} {
  puts "\n== $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {slow fast} {
    puts "-- corner $corner"
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc eco_slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "%d of %d core cells SLVT (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc eco_placement {} {
  # Each instance with its place, orientation and master, the master named
  # without its threshold (_L or _SL), and each net with its pins.
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {} twin
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient] $twin"
  }
  set pins [dict create]
  foreach net [$block getNets] {
    set items {}
    foreach it [$net getITerms] {
      lappend items "[[$it getInst] getName]/[[$it getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return [list $places $pins]
}

eco_report "before the ECO, extracted parasitics"
utl::info FLW 1006 "Before the ECO: [eco_slvt_share]."
lassign [eco_placement] places_before pins_before
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Only threshold swaps: the Liberty files carry no footprints, so the
# resizer's footprint match would also allow wider drive strengths.
set sequence [expr {[info exists ::env(ECO_SEQUENCE)] && $::env(ECO_SEQUENCE) ne "" ? $::env(ECO_SEQUENCE) : "vt_swap"}]
# The resizer estimates the nets of each cell that it swaps from the global
# routes, which put a path 8 ps faster than the extraction: the first ECO
# ended at +5.1 ps here and at -3.1 ps in sign-off, with the same
# extraction of the same wires. So each round of repair is followed by the
# extraction again, and the next round's margin grows by what is missing.
set target $::env(ECO_SETUP_MARGIN)
set repair_margin $target
for {set round 1} {$round <= 4} {incr round} {
  repair_timing -setup -setup_margin $repair_margin -sequence $sequence -skip_last_gasp \
    -verbose
  read_spef -corner slow $::env(ECO_IN_SPEF)
  read_spef -corner fast $::env(ECO_IN_SPEF)
  set worst [sta::worst_slack -max]
  utl::info FLW 1009 [format "Setup round %d, margin %.1f ps: worst slack %.1f ps with the extraction." \
    $round $repair_margin $worst]
  if {$worst >= $target} {
    break
  }
  set repair_margin [expr {$repair_margin + $target - $worst}]
}
if {$worst < $target} {
  utl::warn FLW 1010 [format "Setup slack %.1f ps after %d rounds, under the %.1f ps asked for." \
    $worst [expr {$round - 1}] $target]
}

# Hold at the SRAMs: an earlier clock at the macro
# The misses of hold left after routing are at SRAM write-data inputs: each
# SRAM's clock pin hangs on the register tree through a buffer of its own,
# and its view asks 50 ps of hold, so the launching flops' data reaches it
# with little room. A buffer on a path that already holds seven hold buffers
# would need new cells and a routing ECO. The SRAM's own clock buffer, swapped
# from LVT to SLVT, brings that SRAM's clock a few ps earlier instead: every
# input of the SRAM gains that much hold slack and loses as much setup slack
# (it has hundreds of ps), and its read data leaves earlier, which the paths
# from it (hold slack above 250 ps) can take. Only a buffer that drives the
# clock pins of one macro and nothing else is swapped.
set hold_margin $::env(ECO_HOLD_MARGIN)
set slvt_twin {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    # The register-file SRAMs have a read and a write clock pin on one net.
    set load_cells [lsort -unique [lmap load $loads {get_full_name [get_cells -of_objects $load]}]]
    if {[llength $driver] != 1 || $load_cells ne [list [get_full_name $cell]]} {
      continue
    }
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$buffer getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      dict set slvt_twin [$buffer getName] $twin
    }
  }
}
dict for {name twin} $slvt_twin {
  set buffer [$block findInst $name]
  utl::info FLW 1018 "Hold: macro clock buffer $name from [[$buffer getMaster] getName] to $twin."
  $buffer swapMaster [[ord::get_db] findMaster $twin]
}
# A swap made outside the resizer leaves the estimator's state behind the
# netlist, and a repair after it stopped with EST-0104 (inconsistent
# parasitics state), so these swaps come after the setup repair, and the
# extraction is read again for the report.
read_spef -corner slow $::env(ECO_IN_SPEF)
read_spef -corner fast $::env(ECO_IN_SPEF)
utl::info FLW 1019 [format "Hold: %d macro clock buffers swapped; worst hold %.1f ps, setup %.1f ps with the extraction." \
  [dict size $slvt_twin] [sta::worst_slack -min] [sta::worst_slack -max]]

lassign [eco_placement] places_after pins_after
if {$places_after ne $places_before} {
  utl::error FLW 1004 "The ECO's repair added, removed, moved or resized cells."
}
if {$pins_after ne $pins_before} {
  utl::error FLW 1005 "The ECO's repair changed the pins of a net."
}
utl::info FLW 1007 "After the ECO: [eco_slvt_share]; no cell moved and no net changed."

eco_report "after the ECO, with the extracted parasitics of the unchanged wires"

set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters_before [$inst getName]]} {
    lappend swaps [$inst getName] $master
  }
}
set out [open $::env(ECO_SWAPS) w]
puts $out "# Threshold swaps of flow/eco.tcl: instance, new master"
puts $out [list set eco_swaps $swaps]
close $out
utl::info FLW 1008 "[expr {[llength $swaps] / 2}] swaps written to $::env(ECO_SWAPS)."
