# Constraints of one mode with the port budgets resolved

# The project's SDC files measure each port budget against the mean clock
# arrival of this layout, through the sign-off command's sdc.tcl. The top
# gets them written out as plain numbers at SS, so that it needs neither.
set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl

read_corner_libs SS
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc [file join $flow_dir .. constraints $::env(VIEWS_MODE).sdc]
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
puts "Resolved constraints of $::env(VIEWS_MODE) in $::env(VIEWS_SDC_OUT)"
