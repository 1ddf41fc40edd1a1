# usage: MODE=func_hi openroad -exit flow/gray_spread.tcl; GRAY_DB names another database, GRAY_DELAY and
# GRAY_SPREAD the limits in ps
source flow/setup.tcl
source flow/parasitics.tcl
set mode $::env(MODE)
set database $out/5_cts.odb
if {![file exists $database]} {
  set database $out/4_place.odb
}
if {[info exists ::env(GRAY_DB)]} {
  set database $::env(GRAY_DB)
}
set delay_limit 600.0
if {[info exists ::env(GRAY_DELAY)]} {
  set delay_limit $::env(GRAY_DELAY)
}
set spread_limit 250.0
if {[info exists ::env(GRAY_SPREAD)]} {
  set spread_limit $::env(GRAY_SPREAD)
}
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
set stage [file rootname [file tail $database]]
read_corners {ss}
read_db $database

# placed databases time ideal clocks, later ones the built tree
if {![string match 4_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {![string match 4_* $stage]} {
  set_propagated_clock [all_clocks]
}
load_parasitics

# latest arrival at a synchronizer D pin, rise or fall, with the launching register and clocks
proc bit_arrival {pin} {
  set latest ""
  foreach edge {-rise_to -fall_to} {
    foreach path_end [find_timing_paths $edge $pin -path_delay max] {
      if {![$path_end is_path_delay]} {
        error "[get_full_name $pin] is not bounded by set_max_delay"
      }
      set start [[$path_end path] start_path]
      set launch_clock -
      regexp {^\S+ \S+ \S+ (\S+) } [$start tag] -> launch_clock
      set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set launcher [get_full_name [get_cells -of_objects [$start pin]]]
        set latest [list $arrival $launcher $launch_clock [get_name [$path_end target_clk]]]
      }
    }
  }
  if {$latest eq ""} {
    error "no timed path to [get_full_name $pin]"
  }
  return $latest
}

set failures {}
set rows {}
set status [catch {
  # synchronizer first stages by bus, each bit with the register that launches it; reset synchronizers take a
  # constant, so a bit without a path counts only on a Gray bus
  set buses [dict create]
  set unread [dict create]
  foreach cell [get_cells *.stage1*] {
    if {![regexp {^(.+)\.stage1(\[[0-9]+\])?} [get_full_name $cell] -> sync]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "D"} {
        continue
      }
      if {[catch {bit_arrival $pin} bit]} {
        dict lappend unread $sync $bit
      } else {
        dict lappend buses $sync $bit
      }
    }
  }

  # a bus is a Gray pointer when one of its bits comes from a gray register; synthesis merges the snoop FIFO's top
  # Gray bit into the binary pointer, so the other bits of the bus are kept whatever their register's name
  set launchers {}
  dict for {sync bits} $buses {
    set gray [lsearch -inline -glob [lmap bit $bits {lindex $bit 1}] *gray*]
    if {$gray eq ""} {
      continue
    }
    regsub {\[[0-9]+\].*$} $gray {} register
    if {[dict exists $unread $sync]} {
      lappend failures {*}[dict get $unread $sync]
    }
    set arrivals [lsort -real [lmap bit $bits {lindex $bit 0}]]
    set worst [lindex $arrivals end]
    set spread [expr {$worst - [lindex $arrivals 0]}]
    set clocks [lsort -unique [lmap bit $bits {format "%s to %s" [lindex $bit 2] [lindex $bit 3]}]]
    set verdict pass
    if {$worst > $delay_limit} {
      set verdict fail
      lappend failures [format "%s delay %.1f ps over %s ps" $register $worst $delay_limit]
    }
    if {$spread > $spread_limit} {
      set verdict fail
      lappend failures [format "%s spread %.1f ps over %s ps" $register $spread $spread_limit]
    }
    lappend rows [format "%-42s %-18s %4d %8.1f %8.1f %6s" $register [join $clocks ,] [llength $bits] $worst $spread $verdict]
    lappend launchers {*}[lmap bit $bits {lindex $bit 1}]
  }
  if {![llength $rows]} {
    error "no gray register feeds a synchronizer"
  }

  # every gray register must be measured
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match *gray* $name] && $name ni $launchers} {
      lappend failures "$name feeds no synchronizer first stage"
    }
  }
} message]
if {$status} {
  lappend failures "figures not read: $message"
}

file mkdir $out/reports
set report $out/reports/${stage}_gray_$mode.txt
set file [open $report w]
puts $file "Gray pointer buses, mode $mode, stage $stage, corner ss, latest arrival from the launching clock pin (ps)"
puts $file [format "%-42s %-18s %4s %8s %8s %6s" register clocks bits delay spread result]
foreach row $rows {
  puts $file $row
}
puts $file "limits: delay $delay_limit ps, spread $spread_limit ps"
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
