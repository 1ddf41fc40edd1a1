# usage: INPUT=5_vt OUTPUT=5_slew SPEF=<parasitics of the input's wires> openroad -exit flow/eco_slew.tcl
#
# The last slew misses after the route, by a buffer on the net, with every other wire kept as the router left it.
# The threshold-swap stage (flow/eco_vt.tcl) leaves a slew miss where the driver is already SLVT: such a net is long
# or loaded, and only a buffer mends it (run signoff_6: place9580/A 328.5 ps at SS, at the end of an 84 um wire;
# 5 loads of net6531 up to 322.6 ps at FF, its 53 loads on one BUFx10).
# - Each net with a load pin over the limit less the margin, at SS or at FF, on the input's parasitics: its far
#   loads (those over the margin, and any load within 6 um of one) go to a new buffer. The buffer stands at their
#   centre, or half-way along the line to it where that centre is more than 40 um from the driver (a long wire is
#   split, not moved).
# - The new buffers are legalized with every other cell locked, so that only they move.
# - Only the changed nets lose their wires; they are routed globally around the others, then detailed. No
#   parasitics are extracted in this session: the extractor drops the wires' patches (run eco_5), so the database is
#   written with the router's wires untouched. The slews after it are read in a session that writes nothing
#   (STEP=check).
source flow/setup.tcl
source flow/floorplan_settings.tcl
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "fix"}]
set input $::env(INPUT)
set spef $::env(SPEF)
set limit 320.0
set margin 15.0
set near 6.0
set reach 40.0
set master BUFx4f_ASAP7_75t_L

read_corners {ss ff}
read_db $out/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing {} {
  set ::clock_tree_built 1
  read_sdc constraints/func_hi.sdc
  set_propagated_clock [all_clocks]
}

if {$step eq "check"} {
  # the slews of the routed database, on its own extraction, in a session that writes no database
  timing
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  report_check_types -max_slew -violators -digits 1
  puts "eco_slew: check: [sta::max_slew_violation_count] pins over their slew limit"
  exit
}

timing
if {![file exists $spef]} {
  error "eco_slew: no parasitics $spef"
}
read_spef -corner ss $spef
read_spef -corner ff $spef
file mkdir $out/reports
set report [open $out/reports/5_slew.txt w]
puts $report "eco_slew: $input, [sta::max_slew_violation_count] pins over their slew limit before"

proc xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc dist {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the nets and their far loads, from the pins over the limit less the margin (the limit tightened for the report)
set_max_transition [expr {$limit - $margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set nets [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend nets [get_full_name $net] $name
      puts $report "eco_slew: $name $slew ps"
      flush $report
    }
  }
}
puts $report "eco_slew: [dict size $nets] nets with loads over [expr {$limit - $margin}] ps"

set changed {}
set added {}
set index 0
dict for {name hot} $nets {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    puts $report "eco_slew: $name left: driven by a port"
    continue
  }
  # a tied input's slew is no timing (the macros' tied write masks read several ns on one tie cell)
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $driver_master]} {
    continue
  }
  set origin [xy [$driver getInst]]
  set hot_xy {}
  foreach pin $hot {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    lappend hot_xy [xy $inst]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach iterm $loads {
    set at [xy [$iterm getInst]]
    set take 0
    foreach h $hot_xy {
      if {[dist $at $h] <= $near} {
        set take 1
        break
      }
    }
    if {$take} {
      lappend far $iterm
      set sx [expr {$sx + [lindex $at 0]}]
      set sy [expr {$sy + [lindex $at 1]}]
    }
  }
  if {[llength $far] == 0} {
    error "eco_slew: $name: no far load found for [join $hot]"
  }
  set centre [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  set length [dist $origin $centre]
  if {$length > $reach} {
    set centre [list [expr {([lindex $origin 0] + [lindex $centre 0]) / 2}] \
      [expr {([lindex $origin 1] + [lindex $centre 1]) / 2}]]
  }
  incr index
  set pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  # insert_buffer appends a number to the names it is given
  set made [insert_buffer -load_pins [get_pins $pins] -buffer_cell $master -buffer_name slew_buffer \
    -net_name slew_net -location $centre]
  set buffer_name [get_full_name $made]
  set new [$block findInst $buffer_name]
  if {$new eq "NULL"} {
    error "eco_slew: no buffer $buffer_name after insert_buffer on $name"
  }
  set net_name [[[$new findITerm Y] getNet] getName]
  lappend added $new
  lappend changed $name $net_name
  puts $report [format "eco_slew: %s (%s, driver at %.1f %.1f): %d of %d loads to %s at %.1f %.1f (far loads' centre %.1f um from the driver)" \
    $name $driver_master {*}$origin [llength $far] [llength $loads] $buffer_name {*}$centre $length]
}

if {[llength $added] == 0} {
  puts $report "eco_slew: nothing to buffer"
  close $report
  write_db $out/$::env(OUTPUT).odb
  exit
}

# only the new buffers move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts $report [format "eco_slew: %s legalized at %.2f %.2f" [$inst getName] {*}[xy $inst]]
}
check_placement

# the changed nets lose their wires and are routed again, around every other net's wires
global_route -start_incremental
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/reports/5_slew_congestion.rpt
detailed_route -output_drc $out/reports/5_slew_drc.rpt -verbose 1
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_slew: $unrouted nets without wires after the route"
}
check_antennas -report_file $out/reports/5_slew_antennas.txt
puts $report "eco_slew: nets routed again: [lsort -unique $changed]"
close $report
write_db $out/$::env(OUTPUT).odb
