source flow/setup.tcl
read_corners {ss ff}
read_db $out/5_tree.odb
read_sdc flow/mynah_fbc.sdc
set_wire_estimates
set_dont_use $dont_use
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# the clock pins that flow/clock_tree.tcl took off the trees, with the nets they came from
set detached {}
set list_file [open [file join $out clock_tree_detached.txt]]
foreach line [split [string trim [read $list_file]] \n] {
  lassign [regexp -all -inline {\S+} $line] inst_name pin_name net_name
  set term [[$block findInst $inst_name] findITerm $pin_name]
  lappend detached [list $term $net_name]
}
close $list_file

# The core tree is built (flow/clock_tree.tcl). Its trunk comes off the OR3 while the builder makes the fclk and rclk
# trees, or the builder would buffer it again.
set root [$block findInst u_clock_mux.u_root]
set root_location [$root getLocation]
set trunk_input [[$block findInst clkbuf_trunk_0] findITerm A]
$trunk_input disconnect

set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
report_cts
if {[$root getLocation] ne $root_location} {
  error "cts: the builder moved the OR3 root"
}

# The builder also buffers each PLL pin, and pads the branch to the select flops' test mux. The select flops reach the
# core only through synchronizers, so every buffer ahead of the gate and the test mux goes.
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
# Each PLL pin then gets one buffer of its own at the port, as every input has: the builder's buffers went with the
# rest, which left the two pins on the mux's gates unbuffered (run signoff_3, port_buffers).
foreach port {cdclk_a cdclk_b} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x 2.0] \
    -buffer_name ${port}_port_buf -net_name ${port}_buffered
  set loads [llength [[$block findNet $port] getITerms]]
  if {$loads != 1} {
    error "cts: $port drives $loads cells after its port buffer went in"
  }
  puts "cts: port buffer ${port}_port_buf at $x um"
}
$trunk_input connect [$block findNet core_clk]

# timing from here on follows the built trees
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

# The fclk tree. Run watch_2 ended at 356.6 ps of fclk insertion against 350 ps, and its trees here read 378.2 ps
# on the placement estimate, with no stage judging it before the final checks. Two causes were found on that tree:
# - the port drove the test mux, which the placer puts at the tree's centre, over 112 um of unbuffered wire, so that
#   the mux input saw 64 ps and a 134 ps slew and the mux (an LVT AO22) took 66 ps more; repeaters from the port
#   and the SLVT AO22 of the same function bring the mux output from 130 ps to 110 ps;
# - the builder balances the register tree against its clock-gate trees with delay buffers of its own, by its own
#   delay model; under the timer the register tree then ends 16 ps to 29 ps after every gated tree.
# So the repeaters go in, one at the port and one every 60 um towards the mux, the mux takes the SLVT cell, and the
# builder's delay buffers on the latest register's path are taken out one at a time, the deepest first, while the
# estimated skew stays within 60 ps or the skew before (the final skew of run watch_2 was 11.9 ps above its estimate
# here, against the 80 ps target). The stage fails if the estimate is then over the 350 ps target: in run watch_2 the
# final insertion was 21.6 ps under the estimate.
set fclk_skew_bound 60.0
set fclk_insertion_bound 350.0
set fclk_port_box [[$block findBTerm fclk] getBBox]
set fclk_port_x [ord::dbu_to_microns [expr {([$fclk_port_box xMin] + [$fclk_port_box xMax]) / 2}]]
set fclk_port_y [ord::dbu_to_microns [expr {([$fclk_port_box yMin] + [$fclk_port_box yMax]) / 2}]]
set fclk_mux [$block findInst u_fclk_test_mux.u_mux]
lassign [term_location [$fclk_mux findITerm A1]] fclk_mux_x fclk_mux_y
set fclk_mux_x [ord::dbu_to_microns $fclk_mux_x]
set fclk_mux_y [ord::dbu_to_microns $fclk_mux_y]
set fclk_wire [expr {abs($fclk_mux_x - $fclk_port_x) + abs($fclk_mux_y - $fclk_port_y)}]
set fclk_repeaters [expr {max(1, int(ceil($fclk_wire / 60.0)))}]
# the net that feeds the mux: the port's, or the last repeater's output
proc fclk_mux_net {} {
  set net [[[ord::get_db_block] findBTerm fclk] getNet]
  while 1 {
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1} {
      error "cts: [$net getName] on the fclk port's path has [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst getName] eq "u_fclk_test_mux.u_mux"} {
      return $net
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "cts: [$inst getName] on the fclk port's path"
    }
    set net [[$inst findITerm Y] getNet]
  }
}
for {set n 0} {$n < $fclk_repeaters} {incr n} {
  set fraction [expr {double($n) / $fclk_repeaters}]
  set x [expr {$fclk_port_x + ($fclk_mux_x - $fclk_port_x) * $fraction}]
  set y [expr {max(2.0, $fclk_port_y + ($fclk_mux_y - $fclk_port_y) * $fraction)}]
  set name [expr {$n == 0 ? "fclk_port_buf" : "fclk_repeater_$n"}]
  insert_buffer -net [[fclk_mux_net] getName] -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name $name
}
puts [format "cts: fclk port to mux %.1f um, %d repeaters" $fclk_wire $fclk_repeaters]
replace_cell u_fclk_test_mux.u_mux AO22x2_ASAP7_75t_SL
detailed_placement
estimate_parasitics -placement

# every clock pin below fab_clk, through buffers and clock gates, as {arrival term} pairs
proc fclk_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        lappend sinks [list [clock_arrival [term_pin $term] fclk] $term]
        continue
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $sinks
}

# the builder's delay buffers between a clock pin and fab_clk, the deepest first
proc fclk_delay_buffers {term} {
  set found {}
  set net [$term getNet]
  while {[$net getName] ne "fab_clk"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match delaybuf_*_fclk [$driver getName]]} {
      lappend found $driver
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $found
}

set fclk_removed 0
while 1 {
  sta::worst_slack_cmd max
  set sinks [lsort -real -index 0 [fclk_sinks [$block findNet fab_clk]]]
  set earliest [lindex $sinks 0 0]
  lassign [lindex $sinks end] latest latest_term
  set taken ""
  foreach buffer [fclk_delay_buffers $latest_term] {
    set delay [expr {[clock_arrival [term_pin [$buffer findITerm Y]] fclk] - \
      [clock_arrival [term_pin [$buffer findITerm A]] fclk]}]
    set below {}
    foreach pair [fclk_sinks [[$buffer findITerm Y] getNet]] {
      dict set below [lindex $pair 1] 1
    }
    set moved [lmap pair $sinks {expr {[dict exists $below [lindex $pair 1]] ? [lindex $pair 0] - $delay : [lindex $pair 0]}}]
    set new_latest [tcl::mathfunc::max {*}$moved]
    set new_skew [expr {$new_latest - [tcl::mathfunc::min {*}$moved]}]
    if {$new_latest < $latest - 1.0 && $new_skew <= max($fclk_skew_bound, $latest - $earliest)} {
      set taken $buffer
      break
    }
  }
  if {$taken eq ""} {
    break
  }
  puts [format "cts: fclk %.1f ps at %s, %s out (%.1f ps), expected %.1f ps and %.1f ps of skew" $latest \
    "[[$latest_term getInst] getName]/[[$latest_term getMTerm] getName]" [$taken getName] $delay $new_latest $new_skew]
  remove_buffers [$taken getName]
  incr fclk_removed
  estimate_parasitics -placement
}

# Then a delay buffer whose clock pins below all lie within 10 ps of the latest comes out, the deepest first, while
# the skew stays within the same bound. Run watch_3, with the first pass alone, left the snoop capture and the write
# path's address registers, behind four of the builder's delay buffers on a long way to the west edge, 2 ps under
# the latest register on this estimate; on global-route parasitics they came out 8 to 10 ps later (351.2 ps, against
# 342.5 ps for the latest ungated register).
proc fclk_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {[$net getName] ne "fab_clk"} {
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    incr depth
  }
  return $depth
}
while 1 {
  sta::worst_slack_cmd max
  set sinks [lsort -real -index 0 [fclk_sinks [$block findNet fab_clk]]]
  set earliest [lindex $sinks 0 0]
  set latest [lindex $sinks end 0]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_*_fclk [$inst getName]]} {
      lappend buffers [list [fclk_depth $inst] $inst]
    }
  }
  set taken ""
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set buffer [lindex $entry 1]
    set below [fclk_sinks [[$buffer findITerm Y] getNet]]
    if {![llength $below] || [lindex [lsort -real -index 0 $below] 0 0] < $latest - 10.0} {
      continue
    }
    set delay [expr {[clock_arrival [term_pin [$buffer findITerm Y]] fclk] - \
      [clock_arrival [term_pin [$buffer findITerm A]] fclk]}]
    set moved_terms {}
    foreach pair $below {
      dict set moved_terms [lindex $pair 1] 1
    }
    set moved [lmap pair $sinks {expr {[dict exists $moved_terms [lindex $pair 1]] ? [lindex $pair 0] - $delay : [lindex $pair 0]}}]
    set new_skew [expr {[tcl::mathfunc::max {*}$moved] - [tcl::mathfunc::min {*}$moved]}]
    if {$new_skew <= max($fclk_skew_bound, $latest - $earliest)} {
      set taken $buffer
      break
    }
  }
  if {$taken eq ""} {
    break
  }
  puts [format "cts: fclk %d clock pins within 10 ps of the latest (%.1f ps) below %s, out (%.1f ps)" \
    [llength $below] $latest [$taken getName] $delay]
  remove_buffers [$taken getName]
  incr fclk_removed
  estimate_parasitics -placement
}
puts [format "cts: fclk tree on the placement estimate, %d delay buffers out: insertion %.1f ps, skew %.1f ps" \
  $fclk_removed $latest [expr {$latest - $earliest}]]
if {$latest > $fclk_insertion_bound} {
  error [format "cts: fclk insertion %.1f ps on the placement estimate, over %.1f ps" $latest $fclk_insertion_bound]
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

# fclk and rclk SRAM clock pins hang on their stock trees by arrival
set plan {}
foreach {root_name clock} {fab_clk fclk reg_clk rclk} {
  set pins {}
  foreach entry $detached {
    lassign $entry term name
    if {$name eq $root_name} {
      lappend pins $term
    }
  }
  if {[llength $pins]} {
    lappend plan {*}[hang_sinks $root_name $clock $pins 0]
  }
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


# Core SRAM clock pins and the plane clock buffer: each hangs on a branch of its own from the nearest tap of the core
# tree, with buffers ahead of the branch until the pin reaches its planned arrival. The plan is the registers'
# mid-range arrival, and for pln_clk the mean of the plane output registers less 25 ps, the plane buffer's own delay
# to the port. An SRAM is then moved by half
# the difference between the setup slack of its outputs and of its inputs, measured with its clock at the
# mid-range, where either side has less than 150 ps, so that a macro whose write side is short takes its clock later
# and one whose read side is short takes it earlier, always within the registers' span: an SRAM clocked after the
# latest register would set the tree's insertion and skew.
proc core_registers {} {
  set registers {}
  set pending [list [[ord::get_db_block] findNet core_clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers $term
        continue
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $registers
}

# where a pin is: an SRAM's clock pin lies on its west edge, far from the macro's centre
proc pin_location {term} {
  if {[[[$term getInst] getMaster] isBlock]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [term_location $term]
}

proc nearest_tap {term} {
  global block microns
  lassign [pin_location $term] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_tap_* [$inst getName]]} {
      continue
    }
    lassign [term_location [$inst findITerm Y]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

sta::worst_slack_cmd max
set arrivals [lsort -real [lmap term [core_registers] {clock_arrival [term_pin $term] cdclk_a}]]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set middle [expr {($earliest + $latest) / 2.0}]
puts [format "cts: core registers %d, %.1f to %.1f ps, mid-range %.1f ps" [llength $arrivals] [lindex $arrivals 0] \
  [lindex $arrivals end] $middle]

# the registers that launch the plane outputs, found back from the ports through a few cells of logic
proc launching_registers {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[launching_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
set plane_registers {}
foreach port [$block getBTerms] {
  if {[regexp {^pln_(valid|data|line_end|frame_start)} [$port getName]]} {
    lappend plane_registers {*}[launching_registers [$port getNet] 4]
  }
}
set plane_arrivals [lmap inst [lsort -unique $plane_registers] {clock_arrival [term_pin [$inst findITerm CLK]] cdclk_a}]
if {![llength $plane_arrivals]} {
  error "cts: no register launches the plane outputs"
}
set plane_mean [expr {[tcl::mathop::+ {*}$plane_arrivals] / [llength $plane_arrivals]}]
puts [format "cts: plane output registers %d, mean %.1f ps" [llength $plane_arrivals] $plane_mean]

# a branch is a BUFx12f at the tap for the long wire and a BUFx6f beside the pin for its slew
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pin_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set branches {}
set index 0
foreach entry $detached {
  lassign $entry term name
  if {$name ne "core_clk"} {
    continue
  }
  set tap [nearest_tap $term]
  set buffer [odb::dbInst_create $block $branch_master clkbuf_branch_$index]
  set net [odb::dbNet_create $block clknet_branch_$index]
  $net setSigType CLOCK
  $buffer setLocation {*}[$tap getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  set pin_buffer [odb::dbInst_create $block $pin_master clkbuf_pin_$index]
  set pin_net [odb::dbNet_create $block clknet_pin_$index]
  $pin_net setSigType CLOCK
  lassign [pin_location $term] px py
  if {[[[$term getInst] getMaster] isBlock]} {
    set px [expr {$px - 2 * $microns}]
  }
  $pin_buffer setLocation $px $py
  $pin_buffer setPlacementStatus PLACED
  [$pin_buffer findITerm A] connect $net
  [$pin_buffer findITerm Y] connect $pin_net
  $term connect $pin_net
  set required [expr {[[$term getInst] getName] eq "u_pln_clk_buffer.u_buf" ? $plane_mean - 25 : $middle}]
  lappend branches [list $term $buffer $required]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# buffers ahead of each branch until every pin is within 6 ps of its plan; a buffer's delay is learnt as it goes
set pad_index 0
proc pad_branches {branches} {
  global block pad_master pad_index
  set step 15.0
  for {set round 1} {$round <= 10} {incr round} {
    sta::worst_slack_cmd max
    set added 0
    set before {}
    foreach entry $branches {
      lassign $entry term buffer required
      set arrival [clock_arrival [term_pin $term] cdclk_a]
      lappend before $arrival
      set count [expr {int(($required - $arrival) / $step)}]
      if {$required - $arrival > 6 && $count == 0} {
        set count 1
      }
      for {set n 0} {$n < $count} {incr n} {
        set input [$buffer findITerm A]
        set pad [odb::dbInst_create $block $pad_master clkbuf_plan_$pad_index]
        set net [odb::dbNet_create $block clknet_plan_$pad_index]
        $net setSigType CLOCK
        $pad setLocation {*}[$buffer getLocation]
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$pad findITerm Y] connect $net
        incr pad_index
      }
      incr added $count
    }
    puts "cts: planned branches, round $round, $added buffers"
    if {!$added} {
      break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gained 0.0
    foreach entry $branches arrival $before {
      set gained [expr {$gained + [clock_arrival [term_pin [lindex $entry 0]] cdclk_a] - $arrival}]
    }
    set step [expr {max(5.0, $gained / $added)}]
  }
}
pad_branches $branches

# the move of each SRAM from its slack
sta::worst_slack_cmd max
set planned {}
foreach entry $branches {
  lassign $entry term buffer required
  set inst [$term getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend planned $entry
    continue
  }
  set input_slack ""
  set output_slack ""
  foreach pin_term [$inst getITerms] {
    if {[$pin_term getNet] eq "NULL" || $pin_term eq $term || [[$pin_term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property [term_pin $pin_term] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {[$pin_term isInputSignal]} {
      set input_slack [expr {$input_slack eq "" ? $slack : min($input_slack, $slack)}]
    } else {
      set output_slack [expr {$output_slack eq "" ? $slack : min($output_slack, $slack)}]
    }
  }
  set arrival [clock_arrival [term_pin $term] cdclk_a]
  set move 0.0
  if {$input_slack ne "" && $output_slack ne "" && min($input_slack, $output_slack) < 150} {
    set move [expr {min(100.0, ($output_slack - $input_slack) / 2.0)}]
  }
  set target [expr {max($arrival, min($latest, $required + $move))}]
  puts [format "cts: %s input slack %s, output slack %s ps, clock %.1f ps, planned %.1f ps" [term_name $term] \
    $input_slack $output_slack $arrival $target]
  lappend planned [list $term $buffer $target]
}
pad_branches $planned
sta::worst_slack_cmd max
foreach entry $planned {
  lassign $entry term buffer required
  puts [format "cts: %s at %.1f ps for %.1f ps" [term_name $term] [clock_arrival [term_pin $term] cdclk_a] $required]
}
report_clock_latency -clocks {cdclk_a fclk rclk} -digits 1

# setup and hold at both corners
# The plane outputs leave this repair: with both corners in one session pln_clk, a generated clock, gets a latency
# that mixes them, and the repair chased -168 ps on pln_data that the one-corner reports show as -1.5 ps (run cts_2).
# They are judged by the one-corner stage reports instead. This exception lives in the flow session only.
set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]

# the gates' clones share their original's enable net, which now reaches every region the gate's registers lie in
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 75 -verbose
# Hold buffers may be the platform's delay cells, which its *xp* pattern bars; one of them replaces two or three
# buffers on a shift path.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
# Most hold endpoints are shift paths, a QN straight into the next SI, that meet hold at FF by a few ps: with a 10 ps
# margin the repair put a buffer on 12,000 of them. The margin is 4 ps, and the ECO on the routed database repairs
# what extraction shows.
repair_timing -hold -setup_margin 10 -hold_margin 4 -max_utilization 75 -verbose
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $out/5_cts_func.odb
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
