# usage: UNIT_DB=build/flow/6_final.odb UNIT_DUMP=file openroad -exit flow/unit_image.tcl
set database $::env(UNIT_DB)
set dump $::env(UNIT_DUMP)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  set values {}
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {double($coordinate) / $dbu}]]
  }
  return $values
}

# macros by function
set macro_labels {
  u_fabric_if.u_return_buffer.g_ram[0] {return buffer 0}
  u_fabric_if.u_return_buffer.g_ram[1] {return buffer 1}
  u_fabric_if.u_return_buffer.g_ram[2] {return buffer 2}
  u_fabric_if.u_return_buffer.g_ram[3] {return buffer 3}
  u_fetch.u_line_history.g_bank[0] {line history 0}
  u_fetch.u_line_history.g_bank[1] {line history 1}
  u_fetch.u_line_history.g_bank[2] {line history 2}
  u_fetch.u_line_history.g_bank[3] {line history 3}
  u_segment_table.g_macro[0] {segment table 0}
  u_segment_table.g_macro[1] {segment table 1}
  u_segment_table.g_macro[2] {segment table 2}
  u_segment_table.g_macro[3] {segment table 3}
  u_segment_table.g_macro[4] {segment table 4}
}
set units {u_fetch u_compressor u_decompressor u_fabric_if u_snoop u_segment_table u_passthrough u_regs}

# instances by their own name or by the name of the net they drive; the clock tree and the flattened logic follow
set names {}
set boxes {}
set unit_of {}
set index_of [dict create]
set macro_lines {}
set found_macros [dict create]
set macro_names [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set label ""
    dict for {prefix text} $macro_labels {
      if {[string first $prefix. $name] == 0} {
        set label $text
      }
    }
    if {$label eq ""} {
      puts "FAIL macro $name has no label"
      exit 1
    }
    dict set found_macros $label $name
    dict set macro_names $name 1
    lappend macro_lines "macro [list $label] [microns [$inst getBBox]] $name"
  }
  set prefix [lindex [split $name .] 0]
  set unit ""
  if {$prefix in $units && [string first . $name] > 0} {
    set unit $prefix
  } elseif {$prefix eq "u_clock_mux"} {
    set unit clock
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set unit clock
        break
      }
      set net_name [string map {\\ {}} [$net getName]]
      set net_prefix [lindex [split $net_name .] 0]
      if {[$iterm isOutputSignal] && $net_prefix in $units && [string first . $net_name] > 0} {
        set unit $net_prefix
      }
    }
  }
  if {$unit eq "" && ([string first . $name] > 0 || [string match u_* $name])} {
    set unit other
  }
  dict set index_of $name [llength $names]
  lappend names $name
  lappend boxes [microns [$inst getBBox]]
  lappend unit_of $unit
}
dict for {prefix text} $macro_labels {
  if {![dict exists $found_macros $text]} {
    puts "FAIL no macro $prefix ($text) in $database"
    exit 1
  }
}

# signal nets below the fanout limit, as lists of instance indices; high-fanout enables and resets say nothing
# about where a cell belongs
set fanout_limit 64
set net_members {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > $fanout_limit} {
    continue
  }
  set members {}
  foreach iterm $iterms {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[dict exists $index_of $name]} {
      lappend members [dict get $index_of $name]
    }
  }
  lappend net_members $members
}

# flattened cells take the unit most of their neighbours have, spreading out from the named cells one net
# at a time, so a cell ends up with the unit of the nearest named cells
set round 0
while {1} {
  incr round
  array unset votes
  foreach members $net_members {
    set neighbours {}
    foreach index $members {
      set unit [lindex $unit_of $index]
      if {$unit in $units} {
        lappend neighbours $unit
      }
    }
    if {$neighbours eq ""} {
      continue
    }
    foreach index $members {
      if {[lindex $unit_of $index] eq ""} {
        lappend votes($index) {*}$neighbours
      }
    }
  }
  set changes {}
  foreach index [array names votes] {
    set best ""
    set best_count 0
    foreach unit $units {
      set count [llength [lsearch -all -exact $votes($index) $unit]]
      if {$count > $best_count} {
        set best $unit
        set best_count $count
      }
    }
    lappend changes $index $best
  }
  if {$changes eq ""} {
    break
  }
  foreach {index unit} $changes {
    lset unit_of $index $unit
  }
  puts "round $round: [expr {[llength $changes] / 2}] cells placed in a unit"
}

# the dump
set file [open $dump w]
puts $file "die [microns [$block getDieArea]]"
puts $file "core [microns [$block getCoreArea]]"
foreach line $macro_lines {
  puts $file $line
}
set tally [dict create]
foreach name $names box $boxes unit $unit_of {
  if {$unit eq ""} {
    set unit other
  }
  if {[dict exists $macro_names $name]} {
    continue
  }
  dict incr tally $unit
  puts $file "cell $unit $box"
}
close $file

foreach unit [concat $units clock other] {
  set count 0
  if {[dict exists $tally $unit]} {
    set count [dict get $tally $unit]
  }
  puts [format "%-16s %7d cells" $unit $count]
}
puts "wrote $dump"
