source flow/setup.tcl
read_corners {ss ff}
read_db $out/4_place.odb
read_sdc flow/mynah_fbc.sdc
set_wire_estimates
set_dont_use $dont_use
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# SRAM clock pins and the plane clock buffer leave the tree while it is built. The builder would put the SRAMs on a
# macro tree of their own, clocked well before the flops that talk to them, and would drive pln_clk from the root,
# ahead of the plane output flops.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {}
    foreach term [$inst getITerms] {
      if {[regexp {clk$} [[$term getMTerm] getName]]} {
        lappend pins $term
      }
    }
  } elseif {[$inst getName] eq "u_pln_clk_buffer.u_buf"} {
    set pins [list [$inst findITerm A]]
  } else {
    continue
  }
  foreach term $pins {
    lappend detached [list $term [[$term getNet] getName]]
    $term disconnect
  }
}
puts "cts: [llength $detached] clock pins detached"
detailed_placement

# trees from the OR3 root and the two test muxes; the mux gates and the PLL pins stay unbuffered upstream
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets
report_cts

# The builder moves the OR3 to the middle of its loads, and the gated PLL clocks then cross half the block from the
# weak gates. The OR3 goes back beside the gates, with a buffer there to drive the trunk.
set gate_box [[$block findInst u_clock_mux.u_a_gate] getBBox]
set root [$block findInst u_clock_mux.u_root]
$root setLocation [$gate_box xMax] [$gate_box yMin]
set root_box [$root getBBox]
set trunk_location [list [expr {[$root_box xMax] / double($microns)}] [expr {[$gate_box yMax] / double($microns)}]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net core_clk -location $trunk_location -buffer_name clkbuf_trunk \
  -net_name core_clk_trunk

# The builder also buffers each PLL pin, and pads the branch to the select flops' test mux up to the core tree's
# latency. The select flops reach the core only through synchronizers, so every buffer ahead of the gate and the test
# mux goes.
proc pll_buffers {} {
  set found {}
  foreach port {cdclk_a cdclk_b} {
    foreach term [[[ord::get_db_block] findNet $port] getITerms] {
      if {[regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
        lappend found [[$term getInst] getName]
      }
    }
  }
  return $found
}
set upstream [pll_buffers]
while {[llength $upstream]} {
  puts "cts: removing $upstream"
  remove_buffers {*}$upstream
  set left [pll_buffers]
  if {[llength [lsort -unique [concat $left $upstream]]] == [llength $upstream] && [llength $left]} {
    error "cts: buffers on the PLL pins stay: $left"
  }
  set upstream $left
}

# timing from here on follows the built tree
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latest rising arrival of a clock at a pin, over the loaded corners
proc clock_arrival {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "cts: no propagated $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

proc term_pin {term} {
  return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc term_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# register clock pins below a tree net, as {arrival term} pairs, and the tree's nets; the walk stops at clock gates
proc tree_walk {root clock} {
  set registers {}
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers [list [clock_arrival [term_pin $term] $clock] $term]
      }
    }
  }
  return [list $registers $nets]
}

proc arrival_span {pairs} {
  set values [lsort -real [lmap pair $pairs {lindex $pair 0}]]
  return [list [lindex $values 0] [lindex $values end]]
}

# Each SRAM clock pin, and the plane clock buffer, hangs on the tree net whose arrival best matches the midpoint of
# the ungated registers' arrivals; pln_clk leads them by the plane buffer's own delay. A buffer of its own, placed
# where the branch leaves the net, drives the branch, so that the long wire loads the new buffer and not the tree. The
# wire is estimated as 0.05 ps/um plus 0.002 ps/um2 and the buffer as 16 ps, from the first tree's trunk and delay
# buffers at SS. A branch longer than 80 um counts as 20 ps worse, so that a nearer net wins unless it misses by more.
proc hang_sinks {root_name clock detached_pins plane_lead} {
  global microns
  set plan {}
  set branches [dict create]
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  lassign [tree_walk [$block findNet $root_name] $clock] registers nets
  lassign [arrival_span $registers] earliest latest
  set target [expr {($earliest + $latest) / 2.0}]
  puts [format "cts: %s registers without gate %d, %.1f to %.1f ps, target %.1f ps" $root_name [llength $registers] \
    $earliest $latest $target]

  # candidate nets with their driver's arrival and the points where a branch can leave them
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points [list [term_location $driver]]
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend points [term_location $term]
      }
    }
    lappend candidates [list $net [clock_arrival [term_pin $driver] $clock] $points]
  }

  # what each pin needs
  set wanted {}
  foreach term $detached_pins {
    set lead [expr {[[$term getInst] getName] eq "u_pln_clk_buffer.u_buf" ? $plane_lead : 0.0}]
    lappend wanted [list $term [expr {$target - $lead}]]
  }

  foreach entry $wanted {
    lassign $entry term required
    set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    lassign [term_location $term] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival points
      if {[dict exists $branches $net] && [dict get $branches $net] >= 8} {
        continue
      }
      set distance ""
      foreach point $points {
        lassign $point px py
        set d [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set start $point
        }
      }
      set expected [expr {$arrival + 16 + 0.05 * $distance + 0.002 * $distance * $distance}]
      set error [expr {abs($expected - $required) + ($distance > 80 ? 20 : 0)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_expected $expected
        set best_distance $distance
        set best_start $start
      }
    }
    dict incr branches $best
    lappend plan [list $term $best {*}$best_start $clock $required]
    puts [format "cts: %s to %s, %.1f um, expected %.1f ps for %.1f ps" $pin_name [$best getName] $best_distance \
      $best_expected $required]
  }
  return $plan
}

# pln_clk leads the registers by about one tree level, the plane buffer's own delay to the port
set plane_lead 25
set plan {}
foreach {root_name clock} {core_clk cdclk_a fab_clk fclk reg_clk rclk} {
  set pins {}
  foreach entry $detached {
    lassign $entry term name
    if {$name eq $root_name} {
      lappend pins $term
    }
  }
  lappend plan {*}[hang_sinks $root_name $clock $pins $plane_lead]
}

# the new branches are made in the database once every tree is measured
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
set hung {}
foreach step $plan {
  lassign $step term parent x y clock required
  set buffer [odb::dbInst_create $block $branch_master clkbuf_hang_$index]
  set branch [odb::dbNet_create $block clknet_hang_$index]
  $branch setSigType CLOCK
  $buffer setLocation [expr {$x - [$branch_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $branch
  $term connect $branch
  lappend hung [list $buffer $term $clock $required]
  incr index
}
puts "cts: $index clock pins hung by arrival"
detailed_placement
estimate_parasitics -placement

# The estimate misses long branches by up to 90 ps, so each branch that comes out late moves one level up the tree,
# for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set moved 0
  foreach entry $hung {
    lassign $entry buffer term clock required
    set arrival [clock_arrival [term_pin $term] $clock]
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$arrival - $required <= 15 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    puts [format "cts: round %d, %s/%s at %.1f ps for %.1f ps, %s moves up to %s" $round [[$term getInst] getName] \
      [[$term getMTerm] getName] $arrival $required [$buffer getName] [$upper getName]]
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} {
    break
  }
}
sta::worst_slack_cmd max
foreach entry $hung {
  lassign $entry buffer term clock required
  puts [format "cts: %s/%s at %.1f ps for %.1f ps" [[$term getInst] getName] [[$term getMTerm] getName] \
    [clock_arrival [term_pin $term] $clock] $required]
}
report_clock_latency -clocks {cdclk_a fclk rclk} -digits 1

# setup and hold at both corners
# The plane outputs leave this repair: with both corners in one session pln_clk, a generated clock, gets a latency
# that mixes them, and the repair chased -168 ps on pln_data that the one-corner reports show as -1.5 ps (run cts_2).
# They are judged by the one-corner stage reports instead. This exception lives in the flow session only.
set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
repair_timing -setup -setup_margin 10 -max_utilization 75 -verbose
# Hold buffers may be the platform's delay cells, which its *xp* pattern bars; one of them replaces two or three
# buffers on a shift path.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -setup_margin 10 -hold_margin 10 -max_utilization 75 -verbose
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $out/5_cts_func.odb
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
