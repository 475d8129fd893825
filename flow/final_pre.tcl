# Before the final report

# Resistance of M8 and M9 for the drop analysis
source [file join [file dirname [info script]] layer_rc.tcl]

# The flow deletes every routing obstruction before it writes the final DEF.
# With the L-shaped die, OpenROAD holds system obstructions over the notch
# on every layer, which cannot be deleted (ODB-1111), and the final report
# stopped there. Those stay; the others are deleted as before.
if {![llength [info commands ::tdmr_obstruction_destroy]]} {
  rename odb::dbObstruction_destroy ::tdmr_obstruction_destroy
  proc odb::dbObstruction_destroy {obstruction} {
    if {[$obstruction isSystemReserved]} {
      return
    }
    ::tdmr_obstruction_destroy $obstruction
  }
}
