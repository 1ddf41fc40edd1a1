# usage: openroad -exit flow/cts_slew.tcl; CLOCK_SLEW_LIMIT=ps overrides the limit
# The specification's clock-pin slew limit at TT is 60 ps, after routing, and no stage before the sign-off judged it
# (run short_2: 61.7 ps on a BUFx12f leaf that the builder placed 76 um from the farthest of its 11 flops). On the
# database of run short_2 after the trees, the routed slew at a clock pin came out at most 15.0 ps above this
# estimate (12.3 ps where the estimate exceeded 30 ps), so the trees are held to 40 ps here, which leaves 5 ps.
source flow/setup.tcl
set limit 40.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set limit $::env(CLOCK_SLEW_LIMIT)
}
set rounds 5

read_corners {tt}
if {[llength [get_libs -quiet *_TT_*]] == 0} {
  error "cts_slew: no TT library loaded"
}
read_db $out/5_cts_plane_ss.odb
set_wire_estimates
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
set sinks [all_registers -clock_pins]
if {$clock_nets == 0 || [llength $sinks] == 0} {
  error "cts_slew: $clock_nets clock nets and [llength $sinks] clock pins, nothing to judge"
}

file mkdir $out/reports
set report [open $out/reports/5_cts_slew.txt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc worst_sink {} {
  set worst 0.0
  set worst_pin ""
  foreach pin $::sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]
}

# an SRAM's clock pin lies on its west edge, far from the macro's centre
proc sink_location {term} {
  if {![[[$term getInst] getMaster] isBlock]} {
    return [location [$term getInst]]
  }
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]
}

proc term_pin {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

lassign [worst_sink] worst_before worst_before_pin
note [format "cts_slew: %d clock pins on %d clock nets, worst %.1f ps at %s, limit %.1f ps at TT" [llength $sinks] \
  $clock_nets $worst_before $worst_before_pin $limit]

# nets over the limit
# The far sinks of a net (those beyond half the farthest sink's distance from its driver) move to a new buffer of the
# driver's master, placed at their centre and fed from the driver's own input, so that they keep their number of
# stages. Where every sink is far, a new driver at their centre replaces the old one. A net driven by a clock gate
# gets the new buffer below the gate instead. A net still over the limit is split again in the next round.
set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
set repaired 0
set moved [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  # without a full update the slews stayed those from before the last round's edits
  sta::find_timing_cmd 1
  set hot [dict create]
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict lappend hot [sta::sta_to_db_net $net] $slew
      }
    }
  }
  if {[dict size $hot] == 0} {
    break
  }

  set added {}
  dict for {net slews} $hot {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      note "cts_slew: $name has no driving cell, left"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set origin [location $driver_inst]
    set loads {}
    set farthest 0.0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      lassign [sink_location $term] x y
      set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
      lappend loads [list $term $distance $x $y]
      set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load term distance x y
      if {$distance >= $farthest / 2.0} {
        lappend far $term
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]

    foreach term $far {
      set pin [term_pin $term]
      set key [get_full_name $pin]
      if {![dict exists $moved $key]} {
        dict set moved $key [list $name [get_property $pin arrival_max_rise]]
      }
    }

    set is_buffer [string match BUF* [$driver_master getName]]
    set master [expr {$is_buffer ? $driver_master : $tree_master}]
    set buffer [odb::dbInst_create $block $master clkbuf_slew_$index]
    if {$is_buffer && [llength $far] == [llength $loads]} {
      # a new driver takes its place
      set input_net [[$driver_inst findITerm A] getNet]
      [$driver_inst findITerm A] disconnect
      [$driver_inst findITerm Y] disconnect
      odb::dbInst_destroy $driver_inst
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      set action "driver replaced"
    } else {
      set branch [odb::dbNet_create $block clknet_slew_$index]
      $branch setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $branch setNonDefaultRule [$net getNonDefaultRule]
      }
      if {$is_buffer} {
        [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
        set action "split beside it"
      } else {
        [$buffer findITerm A] connect $net
        set action "split below it"
      }
      [$buffer findITerm Y] connect $branch
      foreach term $far {
        $term disconnect
        $term connect $branch
      }
    }
    incr index
    set master [$buffer getMaster]
    $buffer setLocation [expr {round($centre_x * $microns - [$master getWidth] / 2.0)}] \
      [expr {round($centre_y * $microns - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    note [format "cts_slew: round %d, %s, %s at %.1f %.1f, %.1f ps: %s, %d of %d sinks on %s at %.1f %.1f" $round \
      $name [$driver_master getName] {*}$origin [tcl::mathfunc::max {*}$slews] $action [llength $far] \
      [llength $loads] [$buffer getName] $centre_x $centre_y]
    incr repaired
  }
  if {[llength $added] == 0} {
    break
  }

  # only the new buffers move in legalization
  global_connect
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
  check_placement
  estimate_parasitics -placement
}

# arrival change at the moved sinks, by the net they left first
set changes [dict create]
dict for {key entry} $moved {
  lassign $entry name before
  dict lappend changes $name [expr {[get_property [get_pins $key] arrival_max_rise] - $before}]
}
dict for {name values} $changes {
  set values [lsort -real $values]
  note [format "cts_slew: %s, %d sinks moved, TT clock arrival changed by %.1f to %.1f ps" $name [llength $values] \
    [lindex $values 0] [lindex $values end]]
}

# the check after the repair
set over {}
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
  }
}
lassign [worst_sink] worst_after worst_after_pin
note [format "cts_slew: %d nets repaired, worst %.1f ps before, %.1f ps after at %s" $repaired $worst_before \
  $worst_after $worst_after_pin]
if {[llength $over]} {
  foreach line [lrange $over 0 19] {
    note "cts_slew: over the limit: $line"
  }
  note "cts_slew: [llength $over] clock pins over $limit ps after the repair"
  close $report
  exit 1
}
close $report
write_db $out/5_cts_slew.odb
