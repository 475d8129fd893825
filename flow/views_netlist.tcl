# Verilog netlist of the final database

set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

# The flow's util.tcl reads REPORTS_DIR as it is sourced, and writes nothing
# there for this step.
set ::env(REPORTS_DIR) [file dirname $::env(VIEWS_NETLIST)]
source $::env(FLOW_HOME)/scripts/util.tcl

# The flow's own rule for physical-only cells needs the Liberty loaded.
read_corner_libs SS
read_db $::env(VIEWS_DB)

set physical_only [find_physical_only_masters]
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
puts "Netlist $::env(VIEWS_NETLIST) without [llength $physical_only] physical-only masters: [lsort $physical_only]"
