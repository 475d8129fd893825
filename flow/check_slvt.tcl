# SLVT share of the logic cells in one database

set db_path $::env(CHECK_DB)

# Limit of the specification, in percent of the logic cells
set slvt_limit 35.0

read_db $db_path
set block [ord::get_db_block]
set stage [file rootname [file tail $db_path]]

# Cells by kind and threshold
# Fillers, decaps, taps, end caps and the macros are physical cells with no
# logic function, so they stay out of the count. ASAP7 fills and decaps come
# in both Vt flavours and would otherwise move the share.
array set left_out {}
array set logic {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master isFiller] || $type eq "CORE_SPACER"} {
    set kind "fillers and decaps"
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match ENDCAP* $type]} {
    set kind "end caps"
  } else {
    set kind {}
  }
  if {$kind ne {}} {
    incr left_out($kind)
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr logic($vt)
}

# Report
set logic_cells 0
foreach vt [array names logic] {
  incr logic_cells $logic($vt)
}
set left_total 0
foreach kind [lsort [array names left_out]] {
  puts [format "%s: left out %6d %s, which have no logic function" $stage $left_out($kind) $kind]
  incr left_total $left_out($kind)
}
puts [format "%s: %d instances, %d left out, %d logic cells" \
  $stage [expr {$logic_cells + $left_total + [llength $unknown]}] $left_total $logic_cells]
foreach {vt label} {L LVT SL SLVT R RVT SRAM SRAM} {
  if {[info exists logic($vt)]} {
    puts [format "%s: %-4s %6d cells, %5.2f%%" $stage $label $logic($vt) [expr {100.0 * $logic($vt) / $logic_cells}]]
  }
}

# Verdict
set failures {}
if {$unknown ne {}} {
  lappend failures "$stage: [llength $unknown] cells of no known threshold ([lrange [lsort -unique $unknown] 0 4])"
}
if {$logic_cells == 0} {
  lappend failures "$stage: no logic cells found"
} else {
  set slvt [expr {[info exists logic(SL)] ? $logic(SL) : 0}]
  set share [expr {100.0 * $slvt / $logic_cells}]
  set line [format "%s: SLVT share %.2f%% (%d of %d logic cells), limit %.0f%%" \
    $stage $share $slvt $logic_cells $slvt_limit]
  if {$share > $slvt_limit} {
    lappend failures $line
  } else {
    puts "PASS $line"
  }
}
if {$failures ne {}} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 1103 "[llength $failures] SLVT checks failed."
}
