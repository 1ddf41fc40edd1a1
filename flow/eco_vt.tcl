# usage: STEP=extract INPUT=5_eco openroad -exit flow/eco_vt.tcl
#        STEP=slack MODE=func_hi|func_lo|shift CORNER=ss|ff INPUT=5_eco openroad -exit flow/eco_vt.tcl
#        STEP=fix MODE=... CORNER=... SOURCE=5_eco INPUT=... OUTPUT=... openroad -exit flow/eco_vt.tcl
#
# The metal-free ECO after the route: threshold swaps only. The three flavours of a cell (SL, L and R) share its
# outline and pins, so a swap leaves every wire as the router left it, and the database needs no new route.
# - extract: the routed database's parasitics once, as SPEF, in a session that writes no database (the extractor
#   orders the wires again and drops their patches: route_5's DEF holds 154,271 RECT patches in its nets, and the
#   same database after extract_parasitics none; a database written after it would miss them, run eco_5).
# - slack: each mode and corner, the worst setup and hold slack at every cell's output pins, on the source database.
# - fix, at FF: each hold miss (and each endpoint under the margin) gets the cells of its worst path a step slower
#   (SL to L, L to R), the launching register first, while the cell's setup slack in every mode at SS stays above a
#   guard. At SS: each driver of a pin over its slew limit goes a step faster (R to L, L to SL), while the hold slack
#   at its output in every mode at FF stays above a guard; then every setup miss takes back the slower flavours that
#   the FF sessions put on its path, and a miss still left gets the cells of its worst path a step faster, slowest
#   first, under the same hold guard, until it has 5 ps of slack.
source flow/setup.tcl
source flow/floorplan_settings.tcl
set step $::env(STEP)
set input $::env(INPUT)
set scratch $out/scratch
file mkdir $scratch $out/reports
set spef_file $scratch/eco_vt_[expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : $input}].spef

if {$step eq "extract"} {
  read_corners ss
  read_db $out/$input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file.tmp
  file rename -force $spef_file.tmp $spef_file
  exit
}

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func_hi func_lo shift} || $corner ni {ss ff} || $step ni {slack fix}} {
  error "eco_vt: STEP extract, slack or fix; MODE func_hi, func_lo or shift; CORNER ss or ff"
}
set setup_guard 25.0
set hold_guard 10.0
set setup_margin 0.0
# the slack that a setup miss left after the take-back is brought to by faster flavours
set setup_fix_margin 5.0
set hold_margin [expr {$mode eq "shift" ? 8.0 : 5.0}]

read_corners [list $corner]
read_db $out/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# constraints before parasitics, as in the stage timing (flow/report_timing.tcl) and the ECO (flow/eco_corner.tcl)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  # as in flow/cts_shift.tcl: the enable is held at the scan flops, so that the clock gates pass tclk and the
  # registers behind them are timed, as the sign-off times them
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}
if {![file exists $spef_file]} {
  error "eco_vt: no parasitics $spef_file (STEP=extract first)"
}
read_spef $spef_file

proc ps {value} {
  sta::time_sta_ui $value
}
proc slack_line {label} {
  format "eco_vt: %s %s %s setup %.1f ps, hold %.1f ps, slew violations %d" $::mode $::corner $label \
    [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]
}

# worst slack at a cell's output pins, in ps; a cell whose outputs are untimed gets a large value
proc output_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$step eq "slack"} {
  set file $scratch/eco_vt_${input}_${mode}_$corner.slack
  set stream [open $file.tmp w]
  sta::worst_slack_cmd max
  foreach cell [get_cells *] {
    puts $stream "[get_full_name $cell] [output_slack $cell max] [output_slack $cell min]"
  }
  close $stream
  file rename -force $file.tmp $file
  puts [slack_line "source database"]
  exit
}

# the guards, worst over the three modes, from the source database: setup slack at SS for a slower flavour, hold
# slack at FF for a faster one
set source $::env(SOURCE)
set guard [dict create slower [dict create] faster [dict create]]
foreach other_mode {func_hi func_lo shift} {
  foreach {other direction} {ss slower ff faster} {
    set file $scratch/eco_vt_${source}_${other_mode}_$other.slack
    set stream [open $file]
    set lines 0
    set values [dict get $guard $direction]
    while {[gets $stream line] >= 0} {
      if {[llength $line] != 3} {
        error "eco_vt: cannot parse '$line' in $file"
      }
      lassign $line name max min
      set value [expr {$other eq "ss" ? $max : $min}]
      if {![dict exists $values $name] || $value < [dict get $values $name]} {
        dict set values $name $value
      }
      incr lines
    }
    close $stream
    dict set guard $direction $values
    if {$lines == 0} {
      error "eco_vt: $file is empty"
    }
  }
}
proc guard_allows {name direction} {
  set values [dict get $::guard $direction]
  set limit [expr {$direction eq "slower" ? $::setup_guard : $::hold_guard}]
  expr {[dict exists $values $name] && [dict get $values $name] >= $limit}
}
proc guard_close {name} {
  dict set ::guard slower $name -1e9
  dict set ::guard faster $name -1e9
}

# the earlier fix sessions' swaps (PREVIOUS, their OUTPUT names): no cell moves twice, and the SS sessions know
# each cell's flavour before the ECO
set original [dict create]
foreach previous [expr {[info exists ::env(PREVIOUS)] ? $::env(PREVIOUS) : ""}] {
  set file $out/reports/${previous}_swaps.txt
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 3} {
      error "eco_vt: cannot parse '$line' in $file"
    }
    lassign $line name old new
    if {![dict exists $original $name]} {
      dict set original $name $old
    }
    guard_close $name
  }
  close $stream
}

# flavours from slow to fast; a swap goes one step
set flavours {R L SL}
proc flavour_rank {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return -1
  }
  lsearch $::flavours $flavour
}
proc flavour_step {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set name $stem[lindex $::flavours $index]
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

set report [open $out/reports/$::env(OUTPUT).txt w]
set swaps_file $out/reports/$::env(OUTPUT)_swaps.txt
set swaps [open $swaps_file.tmp w]
puts $report [slack_line before]
set swapped 0
proc swap {cell master why} {
  set old [get_property $cell ref_name]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  puts $::swaps "[get_full_name $cell] $old $master"
  puts $::report "eco_vt: $::mode $::corner $why: [get_full_name $cell] $old -> $master"
  incr ::swapped
}

# an endpoint by name: a register or macro pin, or an output port
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "eco_vt: no endpoint $name"
  }
  return $pin
}

# the cells of a path's data part: the launching register and what follows it, without the capturing cell
proc path_cells {path_end} {
  set start [get_property $path_end startpoint]
  set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  set cells {}
  set seen [dict create]
  set in_data 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$in_data} {
      if {[get_full_name $pin] eq [get_full_name $start]} {
        set in_data 1
      } else {
        continue
      }
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ($end_cell ne "" && [get_full_name $cell] eq [get_full_name $end_cell])} {
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $seen $name]} {
      dict set seen $name 1
      lappend cells $cell
    }
  }
  return $cells
}

# slew: the drivers of pins over their limit, one step faster, in up to three rounds, while their hold slack at FF
# (the source database's in every mode, and this session's at FF) stays above the guard
proc slew_fix {} {
  for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $driver] == 1} {
          dict set drivers [get_full_name $driver] $driver
        }
      }
    }
    set moved 0
    dict for {name cell} $drivers {
      set faster [flavour_step [get_property $cell ref_name] faster]
      if {$faster eq "" || ![guard_allows $name faster] ||
          ($::corner eq "ff" && [output_slack $cell min] < $::hold_guard)} {
        puts $::report "eco_vt: $::mode $::corner slew at the loads of $name ([get_property $cell ref_name]) left"
        continue
      }
      swap $cell $faster "slew"
      guard_close $name
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
}

slew_fix
if {$corner eq "ff"} {
  # hold: endpoints under the margin, worst first
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1 \
    -sort_by_slack]
  puts $report "eco_vt: $mode $corner endpoints under the hold margin of $hold_margin ps: [llength $ends]"
  # the names first: a swap updates the timing, and the path ends found before it are gone
  set endpoints [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
  foreach endpoint $endpoints {
    set done 0
    for {set tries 0} {$tries < 6 && !$done} {incr tries} {
      set worst [lindex [find_timing_paths -path_delay min -to [endpoint_object $endpoint] -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$worst eq "" || [get_property $worst slack] >= $hold_margin} {
        set done 1
        break
      }
      set moved 0
      foreach cell [path_cells $worst] {
        set name [get_full_name $cell]
        set slower [flavour_step [get_property $cell ref_name] slower]
        if {$slower eq "" || ![guard_allows $name slower]} {
          continue
        }
        swap $cell $slower "hold at $endpoint"
        # a second step on this cell only where its setup slack covers two guards
        dict set ::guard slower $name [expr {[dict get $::guard slower $name] - $setup_guard}]
        dict set ::guard faster $name -1e9
        set moved 1
        break
      }
      if {!$moved} {
        break
      }
    }
    set worst [lindex [find_timing_paths -path_delay min -to [endpoint_object $endpoint] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$worst ne "" && [get_property $worst slack] < $hold_margin} {
      puts $report [format "eco_vt: %s %s hold at %s left at %.1f ps" $mode $corner $endpoint [get_property $worst slack]]
    }
  }
} else {
  # setup: the FF sessions' slower flavours on a missing path go back
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1]
  puts $report "eco_vt: $mode $corner setup misses: [llength $ends]"
  set endpoints [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
  foreach endpoint $endpoints {
    set worst [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$worst eq ""} {
      continue
    }
    set back {}
    foreach cell [path_cells $worst] {
      set name [get_full_name $cell]
      if {[dict exists $original $name] && [flavour_rank [get_property $cell ref_name]] < [flavour_rank [dict get $original $name]]} {
        lappend back $cell [dict get $original $name]
      }
    }
    foreach {cell master} $back {
      swap $cell $master "setup at $endpoint"
    }
  }

  # setup: a miss that the taken-back flavours leave gets the cells of its worst path a step faster, the slowest
  # cell first, until the endpoint has the margin; each cell moves once, and only while its hold slack at FF (the
  # source database's in every mode) stays above the guard
  set ends [find_timing_paths -path_delay max -slack_max $setup_fix_margin -group_path_count 10000 -endpoint_path_count 1]
  set endpoints [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
  if {[llength $endpoints]} {
    puts $report "eco_vt: $mode $corner endpoints under the setup margin of $setup_fix_margin ps: [llength $endpoints]"
  }
  foreach endpoint $endpoints {
    for {set tries 0} {$tries < 12} {incr tries} {
      set worst [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint] -group_path_count 1 \
        -endpoint_path_count 1] 0]
      if {$worst eq "" || [get_property $worst slack] >= $setup_fix_margin} {
        break
      }
      set cells [path_cells $worst]
      set names [lmap cell $cells {get_full_name $cell}]
      # each cell's delay on the path: the arrival at its output less the arrival at the point before it
      set delays [dict create]
      set previous ""
      foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output"} {
          set name [get_full_name $cell]
          if {$name in $names} {
            dict set delays $name [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      set order [lsort -real -decreasing -stride 2 -index 1 $delays]
      set moved 0
      foreach {name delay} $order {
        set cell [lindex $cells [lsearch -exact $names $name]]
        set faster [flavour_step [get_property $cell ref_name] faster]
        if {$faster eq "" || ![guard_allows $name faster]} {
          continue
        }
        swap $cell $faster "setup at $endpoint"
        guard_close $name
        set moved 1
        break
      }
      if {!$moved} {
        break
      }
    }
    set worst [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint] -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$worst ne "" && [get_property $worst slack] < $setup_fix_margin} {
      puts $report [format "eco_vt: %s %s setup at %s left at %.1f ps" $mode $corner $endpoint [get_property $worst slack]]
    }
  }
}

puts $report [slack_line after]
puts $report "eco_vt: $mode $corner swaps $swapped"
close $swaps
file rename -force $swaps_file.tmp $swaps_file
close $report
write_db $out/$::env(OUTPUT).odb
