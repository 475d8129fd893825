# Liberty timing model of the block at one corner

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

set corner $::env(VIEWS_CORNER)
read_corner_libs $corner
read_db $::env(VIEWS_DB)

# Parasitics
# OpenDB keeps the routed wires but no parasitics, and the kit has one set
# of RCX rules, so the flow's SPEF of the final database serves both
# corners.
set spef_path $::env(VIEWS_SPEF)
read_spef $spef_path

# Constraints
# The SPEF comes first, so that the clock arrivals behind the port budgets
# are measured on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# SPEF of this database
# A net that has loads but no parasitics means that the SPEF was extracted
# from another database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [$block findBTerm $name]
  if {$driver eq "NULL"} {
    set driver [$block findITerm $name]
  }
  set loads 0
  if {$driver ne "NULL" && [$driver getNet] ne "NULL"} {
    set net [$driver getNet]
    foreach iterm [$net getITerms] {
      incr loads [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
  }
  if {$driver eq "NULL" || $loads > 0} {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 982 "No annotation count in the report of $spef_path."
}
puts "$unannotated drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  utl::error FLW 983 "$spef_path leaves [llength $missing] loaded nets without parasitics, [lindex $missing 0] among them."
}

write_timing_model -library_name tdmr_detector_[string tolower $corner] \
  -cell_name tdmr_detector $::env(VIEWS_LIB)
puts "Liberty view $::env(VIEWS_LIB) at $corner"
