# usage: MODE=functional|shift CORNER=ss|ff INPUT=5_route OUTPUT=5_eco_func_ff openroad -exit flow/eco_corner.tcl
# The timing ECO on the routed database, one corner a session, as the sign-off times each corner: with two corners
# loaded (flow/eco.tcl, the repair at global route) the port budgets' reference registers (at_mean_arrival) are
# those nearest the mean at both corners together, and the repair left a hold miss of 1.9 ps at a pass-through input
# at FF that a session of one corner shows (stage timing of 5_2_grt). At SS the session repairs slew,
# setup, hold and setup again; at FF slew and hold. PARASITICS=global (tests only) times a globally routed database.
source flow/setup.tcl
source flow/floorplan_settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
# SHIFT's margin is larger: there the sign-off times the registers behind held clock gates, which OpenSTA does not,
# and its SHIFT hold figures differed from the stage timing's by up to 6 ps (route_3 against signoff_3)
set setup_margin 8
set hold_margin [expr {$mode eq "shift" ? 8 : 5}]
if {$parasitics ni {global extracted} || $corner ni {ss ff} || $mode ni {functional shift}} {
  error "eco_corner: MODE functional or shift, CORNER ss or ff, PARASITICS global or extracted"
}
read_corners [list $corner]
read_db $out/$::env(INPUT).odb
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set block [ord::get_db_block]
file mkdir $out/reports
set report [open $out/reports/$::env(OUTPUT).txt w]

set ::clock_tree_built 1
if {$mode eq "functional"} {
  read_sdc flow/mynah_fbc.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  # As in flow/cts_shift.tcl: the enable is held at the scan flops, so that the clock gates pass tclk.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  set test_inputs [concat \
    [get_ports -filter "direction == input" {fab_rd_* fab_wr_* fab_snp_*}] \
    [get_ports {reg_req reg_write reg_addr* reg_wdata*}] \
    [get_ports pt_in*] \
    [get_ports scan_in*]]
  set test_outputs [concat \
    [get_ports -filter "direction == output" {fab_rd_* fab_wr_* fab_snp_*}] \
    [get_ports {reg_ack reg_rdata*}] \
    [get_ports pt_out*] \
    [get_ports scan_out*]]
  # The port budgets keep the SDC's reference register for the first hold repair; the second takes it again with
  # the gated registers in the mean (below), and the repair meets both, since the sign-off's SHIFT figures lay between
  # the two views (route_3 against signoff_3).
}

# Tie nets: synthesis leaves one tie cell of each kind, and in run expand_2 the TIEHIx1 drove 256 tied SRAM inputs
# and 15 register pins over up to 199 um, and the sign-off found three reset-synchronizer pins beside it at 0.94 to
# 1.09 ns of slew (limit 0.32 ns): the wire to the SRAMs loads the weak driver. The ECO's slew repair leaves tie nets
# alone. So the first session moves the standard-cell loads of a tie net that also ties macro pins, and those more
# than tie_reach_um from their tie cell on any other, to tie cells of their own, one of the same kind for the loads
# in each square of that side, at their centre; the macros' tied inputs stay on the old cell. This comes before the parasitics,
# with the old nets' wires taken off, so that the extraction skips them and the placement estimate stands; the new
# cells count as added (legalized, and their nets routed), as do the old nets.
set tie_reach_um 20.0
set tie_nets {}
set tie_insts {}
proc split_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set step [expr {int($::tie_reach_um * $dbu)}]
  set made 0
  set empty {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$term getAvgXY] - driver_x driver_y
      set macro_loads 0
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          incr macro_loads
        }
      }
      set bins [dict create]
      foreach load [$net getITerms] {
        if {$load eq $term || [$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
          continue
        }
        lassign [$load getAvgXY] - x y
        if {$macro_loads == 0 && abs($x - $driver_x) + abs($y - $driver_y) <= $step} {
          continue
        }
        dict lappend bins "[expr {$x / $step}] [expr {$y / $step}]" $load
      }
      if {[dict size $bins] == 0} {
        continue
      }
      lappend ::tie_nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set output [[$term getMTerm] getName]
      dict for {bin loads} $bins {
        set index 0
        while {[$block findInst eco_tie_$index] ne "NULL" || [$block findNet eco_tie_net_$index] ne "NULL"} {
          incr index
        }
        set tie [odb::dbInst_create $block $master eco_tie_$index]
        set tied [odb::dbNet_create $block eco_tie_net_$index]
        $tied setSigType SIGNAL
        [$tie findITerm $output] connect $tied
        set x 0
        set y 0
        foreach load $loads {
          lassign [$load getAvgXY] - px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          $load disconnect
          $load connect $tied
        }
        $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $tie setPlacementStatus PLACED
        lappend ::tie_insts $tie
        incr made
        puts $::report "eco: $::mode $::corner tie: [$tie getName] ([$master getName]) for [llength $loads] loads of [$net getName]"
      }
      # a tie cell left with no load goes, with its net: the router stops on a pin that no guide reaches (DRT-0222)
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        lappend empty $inst $net
      }
    }
  }
  foreach {inst net} $empty {
    puts $::report "eco: $::mode $::corner tie: [$inst getName] ([[$inst getMaster] getName]) left with no load, removed"
    set ::tie_nets [lsearch -all -inline -not -exact $::tie_nets $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  global_connect
  return $made
}
if {$mode eq "functional" && $corner eq "ff"} {
  puts $report "eco: $mode $corner tie cells added: [split_ties]"
}

# The constraints come before the parasitics, as in the stage timing (flow/report_timing.tcl), whose functional
# figures equal the sign-off's (route_3 against signoff_3: hold at FF -8.1 ps in both): the SDC's port budgets
# choose their reference registers (at_mean_arrival) from the arrivals at that point, and reading the parasitics
# first moved a SHIFT port path by 15 ps (reg_req into u_regs.ack on 5_2_grt: -6.4 ps against +8.9 ps).
# Parasitics: every routed net is extracted, and a net that the repair makes or changes is estimated from its
# placement; so is a net that an earlier session of the ECO left without wires (extraction skips it, and the
# placement estimate stands).
set_wire_estimates
if {$parasitics eq "global"} {
  if {![grt::have_routes]} {
    error "eco_corner: $::env(INPUT).odb holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $out/scratch
  set spef $out/scratch/$::env(OUTPUT).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  # the nets that the repair makes or changes are estimated on Steiner trees of their placement
  est::set_parasitics_src placement
}

proc slack_line {label} {
  return [format "eco: %s %s %s setup %.1f ps (%.1f), hold %.1f ps (%.1f)" $::mode $::corner $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
puts $report [slack_line before]

# what each instance is and where, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
foreach inst $tie_insts {
  dict unset before [$inst getName]
}

# No global routing in this session; the routed database's guides stay, since the detailed route of the changed nets
# among the old wires needs them: with every guide cleared, that route (run eco_4) counted 1,279,594 violations at a
# third of its first pass and grew to 41 GB. The resizer takes the tree of a net that it repairs from the routes it
# loads from those guides, and after the first edits they reach only one pin of each net that repair_design tries
# (RSZ-0074; eco_4): so repair_design runs once, before any edit, and the session's last slew repair is its own (below).

# Electrical repair first: routing left long nets past the 320 ps slew limit (57 pins in run signoff_1, 17 at SS and
# 34 at FF in run signoff_3).
repair_design

# Setup at the slow corner only. Threshold swaps go first: the three flavours share each cell's outline and pins, so
# a swap leaves every wire as it is. Then sizing; the resizer's buffer removal walks the extracted networks into a
# crash (SIGSEGV in its buffered-net stitching), and its buffering and pin swaps misjudge the nets that lose their
# extracted parasitics (route_3: sizing alone -21.2 to +1.9 ps, the later moves then left -24.7 ps).
proc setup_repair {} {
  repair_timing -setup -setup_margin $::setup_margin -sequence vt_swap -max_utilization 75 -verbose
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} {
    return
  }
  repair_timing -setup -setup_margin $::setup_margin -max_utilization 75 -skip_buffer_removal -skip_buffering \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
}
if {$corner eq "ss"} {
  setup_repair
  puts $::report [slack_line "after setup repair"]
  if {$mode eq "functional" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    source flow/eco_skew.tcl
    setup_repair
    puts $::report [slack_line "after useful skew"]
  }
}
# the hold repair visits each endpoint once, so further rounds take what one buffer did not mend
proc hold_repair {} {
  for {set round 0} {$round < 3} {incr round} {
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::hold_margin} {
      break
    }
    repair_timing -hold -setup_margin 5 -hold_margin $::hold_margin -max_utilization 75 -verbose
  }
}
# The SHIFT sessions see no functional path, and their hold repair judges its buffers' cost against SHIFT's setup
# slack (several ns): in run expand_2 the SHIFT FF session mended 774 port-fed hold misses (-39.9 ps) with delay
# cells on the ports' nets, and a 104 ps HB4 at SS behind fab_wr_req_ready left FUNC_HI and FUNC_LO 66.9 ps short of
# setup on 36 endpoints at sign-off. So the functional SS session writes the setup slack at every net's driver, and
# the SHIFT sessions leave untouched each net under the guard below: a delay cell sized for 48 ps of hold at FF (the
# worst miss and SHIFT's margin) is up to 2.5 times slower at SS (HB4xp67: 42 ps at FF, 104 ps at SS in expand_2's
# sign-off), so the repair puts its cells on the branches of a short path that have the setup slack to carry them.
set guard_ps 130.0
set guard_file $out/scratch/eco_functional_setup.txt
set guarded {}
if {$mode eq "shift"} {
  if {![file exists $guard_file]} {
    error "eco_corner: no functional setup slacks in $guard_file (the functional SS session writes them)"
  }
  set guard [dict create]
  set stream [open $guard_file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco_corner: cannot parse '$line' in $guard_file"
    }
    dict set guard [lindex $line 0] [lindex $line 1]
  }
  close $stream
  if {[dict size $guard] == 0} {
    error "eco_corner: $guard_file is empty"
  }
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $guard $name] && [dict get $guard $name] < $guard_ps} {
      lappend guarded $net
    }
  }
  if {[llength $guarded] > 0} {
    set_dont_touch $guarded
  }
  puts $::report [format "eco: %s %s nets under %.0f ps of functional setup slack at SS, left untouched: %d of %d" \
    $mode $corner $guard_ps [llength $guarded] [dict size $guard]]
}
hold_repair
if {$mode eq "shift"} {
  puts $::report [slack_line "after hold repair on the SDC's port budgets"]
  set test_clock [at_mean_arrival tclk]
  set_input_delay -max 4000 {*}$test_clock $test_inputs
  set_input_delay -min 0 {*}$test_clock $test_inputs
  set_output_delay -max 4000 {*}$test_clock $test_outputs
  set_output_delay -min 0 {*}$test_clock $test_outputs
  puts $::report [slack_line "port budgets with the gated registers in the mean"]
  hold_repair
}
puts $::report [slack_line "after hold repair"]
if {$corner eq "ss"} {
  # hold buffers lengthen some setup paths; sizing takes back what they cost
  setup_repair
}
# Slew after the repairs. A second repair_design here (the delay cells are weak drivers: signoff_3's worst slew, 381 ps,
# was a hold buffer's output) stopped on route_5 with RSZ-0074 on every net it tried: after the first edits the
# resizer takes a net's tree from routes that reach 1 of its pins, with the guides as the detailed route left them,
# without guides, and after a global route of every net. The first repair_design, before any edit, runs; it left a
# 104-load net at 332 ps at FF (36 pins, sign-off on route_5), since its estimate of that routed net was under the
# limit. So the pins still over the limit, timed on the extracted parasitics, are repaired here in up to four rounds:
# the driver a step stronger in its own family and threshold first, then a buffer at the centre of the loads that are
# still over the limit, driving them (placed by odb: insert_buffer crashed in makeNewInstName on route_5).
proc drive_steps {master} {
  if {![regexp {^([A-Z0-9a-z]+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive fast flavour]} {
    return {}
  }
  set steps {}
  foreach cell [get_lib_cells -quiet ${family}x*_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\[0-9\]+)(f?)_$flavour\$" $name -> other other_fast]} {
      continue
    }
    set rank [expr {$other * 2 + ($other_fast eq "f")}]
    if {$rank <= $drive * 2 + ($fast eq "f")} {
      continue
    }
    set usable 1
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend steps [list $rank $name]
    }
  }
  return [lmap step [lsort -integer -index 0 -unique $steps] {lindex $step 1}]
}
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc slew_repair {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set edits 0
  for {set round 0} {$round < 4} {incr round} {
    # the pins over the limit, by net: its driver, and the loads among them
    set nets [dict create]
    foreach name [slew_pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set net_name [get_name $net]
      if {![dict exists $nets $net_name]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        dict set nets $net_name [dict create net $net driver [lindex [get_cells -quiet -of_objects $drivers] 0] loads {}]
      }
      if {[get_property $pin direction] eq "input"} {
        dict with nets $net_name {
          lappend loads $pin
        }
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    set changed 0
    dict for {net_name entry} $nets {
      set cell [dict get $entry driver]
      set loads [dict get $entry loads]
      set steps {}
      set master ""
      if {$cell ne ""} {
        set master [get_property $cell ref_name]
        set steps [drive_steps $master]
      }
      # a tied input's slew is no timing (the SRAMs' tied write masks read several ns on one tie cell, over the
      # tightened limit below)
      if {[string match TIE* $master]} {
        continue
      }
      # a load over the margin that lies far from the driver is at the end of a long branch, whose wire, not the
      # driver, sets its slew: the full route after the ECO draws such a branch again, and a larger driver that the
      # session's estimate passes may still leave it over the limit (run eco_6: place9581 sized up, and place9580/A,
      # 120 um away, at 332.8 ps after the route). Such loads get a buffer half-way along the branch at once.
      set far {}
      if {$cell ne ""} {
        lassign [[sta::sta_to_db_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]] getAvgXY] \
          - driver_x driver_y
        foreach pin $loads {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
          if {(abs($px - $driver_x) + abs($py - $driver_y)) / double($dbu) > $::far_load_um} {
            lappend far $pin
          }
        }
      }
      if {[llength $far] > 0} {
        set loads $far
        puts $::report "eco: $::mode $::corner slew: [llength $far] loads of $net_name over $::far_load_um um from the driver"
      }
      if {[llength $far] == 0 && ($round == 0 || [llength $loads] == 0) && [llength $steps] > 0} {
        # a stronger driver first
        replace_cell $cell [lindex [get_lib_cells */[lindex $steps 0]] 0]
        puts $::report "eco: $::mode $::corner slew: [get_name $cell] $master -> [lindex $steps 0]"
      } elseif {[llength $loads] > 0} {
        # the wire itself is too slow for its far loads: a buffer among them drives them
        set x 0
        set y 0
        foreach pin $loads {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
        }
        set count [llength $loads]
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        # a long wire is split, not moved: where the loads' centre lies more than 40 um from the driver, the buffer
        # stands half-way along the line to it (run signoff_6: place9580/A at the end of an 84 um wire)
        set dx $x
        set dy $y
        if {$cell ne ""} {
          lassign [[sta::sta_to_db_pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]] getAvgXY] \
            - dx dy
        }
        if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > 40.0} {
          set x [expr {($x + $dx) / 2}]
          set y [expr {($y + $dy) / 2}]
        }
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        # the database's net of the timer's (a name lookup misses bus bits, which the database stores escaped)
        set db_net [sta::sta_to_db_net [dict get $entry net]]
        if {$db_net eq "NULL" || $db_net eq ""} {
          error "eco_corner: no database net for $net_name"
        }
        set index 0
        while {[$block findInst eco_slew_$index] ne "NULL" || [$block findNet eco_slew_net_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block $::slew_master eco_slew_$index]
        set buffered [odb::dbNet_create $block eco_slew_net_$index]
        $buffered setSigType SIGNAL
        [$buffer findITerm A] connect $db_net
        [$buffer findITerm Y] connect $buffered
        foreach pin $loads {
          set term [sta::sta_to_db_pin $pin]
          $term disconnect
          $term connect $buffered
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $::report "eco: $::mode $::corner slew: buffer before $count loads of $net_name at $location"
      } else {
        puts $::report "eco: $::mode $::corner slew: $net_name ($master) left: no stronger driver, no load over the limit"
        continue
      }
      incr changed
      incr edits
    }
    if {$changed == 0} {
      break
    }
  }
  return $edits
}
set slew_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
if {$slew_master eq "NULL"} {
  error "eco_corner: no BUFx6f_ASAP7_75t_R"
}
puts $report "eco: $mode $corner pins over their slew limit: [sta::max_slew_violation_count]"
# The repair takes the pins over the limit less a margin: the full route from the guides after the ECO (flow/eco_route.tcl)
# lengthens some long nets, and two nets that the sessions before it had left ended over the limit (run signoff_6:
# place9580/A 328.5 ps at SS, 5 loads of net6531 up to 322.6 ps at FF, after runs eco_4 and eco_5). The margin is
# the one flow/eco_slew.tcl takes.
set slew_margin 15.0
# a load over the margin further than this from its driver is buffered half-way at once (slew_repair)
set far_load_um 60.0
set_max_transition [expr {320.0 - $slew_margin}] [current_design]
puts $report "eco: $mode $corner pins over the limit less $slew_margin ps: [sta::max_slew_violation_count]"
slew_repair
global_connect
puts $report [slack_line "after repair"]
puts $report "eco: $mode $corner pins over the limit less $slew_margin ps after sizing, tied SRAM inputs among them: [sta::max_slew_violation_count]"
if {[llength $guarded] > 0} {
  unset_dont_touch $guarded
}
# the functional SS session's setup slack at each net's driver (an input port's at the port), in ps, for the guard
# of the SHIFT sessions (above)
if {$mode eq "functional" && $corner eq "ss"} {
  set stream [open $guard_file.tmp w]
  set written 0
  foreach pin [concat [get_pins -of_objects [get_cells *] -filter "direction == output"] \
      [get_ports -filter "direction == input"]] {
    if {[sta::object_type $pin] eq "Port"} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} {
      set slack 1e9
    }
    puts $stream "[list [get_full_name $net]] $slack"
    incr written
  }
  close $stream
  if {$written == 0} {
    error "eco_corner: no driver slacks to write"
  }
  file rename -force $guard_file.tmp $guard_file
  puts $report "eco: $mode $corner setup slack of $written nets written for the SHIFT sessions' guard"
}


# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of every added, resized or moved instance lose their wires and are routed again
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name]} {
    incr changed
  } else {
    incr added
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $tie_nets {
  dict set touched [$net getName] $net
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "eco: $mode $corner cells added $added, changed $changed, removed $removed, nets to route again [dict size $touched]"

close $report
write_db $out/$::env(OUTPUT).odb
