# Copy of a database with LVT logic cells swapped to SLVT until 40% are SLVT

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set wanted [expr {int(ceil(0.40 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
if {$slvt < $wanted} {
  utl::error FLW 1108 "Only $slvt of [llength $logic] cells could be made SLVT."
}
puts "swapped $swapped cells to SLVT: $slvt of [llength $logic] logic cells"
write_db $bad_dir/slvt.odb
