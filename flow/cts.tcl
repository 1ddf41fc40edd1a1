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

# leaf buffers of a tree that drive registers, not counting the trees behind clock gates
proc leaf_buffers {root_name} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    set clocks_flops 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$term isInputSignal]} {
        continue
      }
      if {[regexp {^BUF} [$master getName]]} {
        set output [[[$term getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# each detached pin joins the nearest leaf of its own tree, so that it is clocked with the registers around it
set leaf_reach [expr {20 * $microns}]
foreach root_name [lsort -unique [lmap entry $detached {lindex $entry 1}]] {
  set leaves [leaf_buffers $root_name]
  foreach entry $detached {
    lassign $entry term name
    if {$name ne $root_name} {
      continue
    }
    lassign [$term getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf buffer on the $root_name tree"
    }
    set net [[$best findITerm Y] getNet]
    set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {$best_distance <= $leaf_reach} {
      $term connect $net
      puts [format "cts: %s on %s, %.1f um away" $pin_name [$net getName] [expr {$best_distance / double($microns)}]]
      continue
    }

    # Farther away, an SRAM gets a buffer of its own, fed from the net above that leaf and placed at its pin, so
    # that the long wire is driven ahead of one buffer as the leaf's own wires are.
    set parent [[$best findITerm A] getNet]
    $term connect $parent
    insert_buffer -buffer_cell [[$best getMaster] getName] -net [$parent getName] -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "cts: %s beside %s on %s, %.1f um away" $pin_name [$best getName] [$parent getName] [expr {$best_distance / double($microns)}]]
  }
}
detailed_placement

# port budgets follow the tree from here
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {cdclk_a fclk rclk} -digits 1

# setup and hold at both corners
repair_timing -setup_margin 10 -hold_margin 10 -max_utilization 75 -verbose
detailed_placement
check_placement -verbose
optimize_mirroring

write_db $out/5_cts.odb
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
