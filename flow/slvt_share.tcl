# usage: openroad -exit flow/slvt_share.tcl; SLVT_DB names another database, SLVT_LIMIT the limit in percent
source flow/setup.tcl
set database $out/4_place.odb
if {[info exists ::env(SLVT_DB)]} {
  set database $::env(SLVT_DB)
}
set limit 35.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

# fillers, decaps and well taps are left out, because fillers added after placement would dilute the share
set cells 0
set slvt 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set verdict pass
if {$share > $limit} {
  set verdict fail
}
set report [format "SLVT share of %s: %d of %d standard cells, %.2f%%, limit %.1f%%, %s (%d physical cells not counted)" \
  $database $slvt $cells $share $limit $verdict $physical]
file mkdir $out/reports
set file [open $out/reports/[file rootname [file tail $database]]_slvt.txt w]
puts $file $report
close $file
puts $report
if {$verdict ne "pass"} {
  exit 1
}
