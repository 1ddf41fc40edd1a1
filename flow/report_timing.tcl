# usage: MODE=func_hi STAGE=4_place CORNER=ss openroad -exit flow/report_timing.tcl
source flow/setup.tcl
source flow/parasitics.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set corner $::env(CORNER)
read_corners [list $corner]
read_db $out/$stage.odb

# stages after placement time the built tree, and port budgets follow it
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {$stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}
set parasitics [load_parasitics]

# worst and total negative slack of each path group, setup (max) or hold (min) with the SDC's derates
proc group_slacks {side} {
  with_output_to_variable report \
    "report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end"
  set worst [dict create]
  set total [dict create]
  set group ""
  foreach line [split $report "\n"] {
    if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> kind check group]} {
      continue
    }
    if {[regexp {^(\S+).*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      if {![dict exists $total $group]} {
        dict set total $group 0.0
      }
      if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
      }
    }
  }
  set rows {}
  dict for {group slack} $worst {
    lappend rows [format "%-24s %10.1f %12.1f" $group $slack [dict get $total $group]]
  }
  return $rows
}

# utilization: cells and macros over the core
set block [ord::get_db_block]
set used 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

set report $out/reports/${stage}_${mode}_$corner
set file [open $report.txt w]
puts $file [format "mode %s, stage %s, corner %s, parasitics %s, utilization %.1f%%, %d cells, SLVT %.1f%%" $mode $stage $corner $parasitics $utilization $cells [expr {100.0 * $slvt / $cells}]]
foreach {side title} {max setup min hold} {
  puts $file "$title (ps)"
  puts $file [format "%-24s %10s %12s" group wns tns]
  foreach row [group_slacks $side] {
    puts $file $row
  }
}
close $file

puts "timing: $mode $corner"
puts [exec cat $report.txt]
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > ${report}_paths.txt
report_checks -path_delay min -group_path_count 1 -fields {fanout cap slew} -digits 1 >> ${report}_paths.txt
