# SHIFT after the functional repair of flow/cts.tcl, in a session of its own so that only the SHIFT constraints are
# loaded. tclk reaches every root through a test mux, so in SHIFT the crossings between the functional domains are
# paths inside one clock between trees of different latency: the rclk and fclk trees are 150 to 300 ps shorter than
# the core tree, and run cts_3's first pass put 882 hold buffers on those paths, which pushed the functional crossings
# past their 600 ps bound. Instead, delay cells on each test mux's tclk input bring every tree's mean register arrival
# to the core's, on a branch that the functional clocks never take; hold repair then handles the spread that is left.
source flow/setup.tcl
read_corners {ss ff}
read_db $out/5_cts_func.odb
set_wire_estimates
set_dont_use $dont_use
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
# as in flow/cts.tcl: the generated pln_clk mixes the corners in a two-corner session
set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
set_false_path -hold -from [get_ports pln_ready]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves every gated register
# without a tclk arrival in this session, while sign-off times them (the scan inputs missed hold by 43 ps there, run
# signoff_1). The enable is therefore held at the scan flops' own SE pins rather than at the port, and the test ports'
# delays are set again from the mean arrival over every register, as the mode's constraints set them, once the trees
# are balanced below.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# latest rising tclk arrival at a pin over both corners, which is the slow one's
proc tclk_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[$path arrival] > 1e6 || ($latest ne "" && [$path arrival] <= $latest)} {
        continue
      }
      set latest [$path arrival]
    }
    $paths finish
  }
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# register clock pins below a test mux output, through buffers, inverters and clock gates
proc domain_registers {driver_inst} {
  set registers {}
  set pending [list [[[ord::get_db_block] findInst $driver_inst] findITerm Y]]
  while {[llength $pending]} {
    set pending [lassign $pending output]
    set net [$output getNet]
    # the tree's dummy loads drive nothing
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [$inst findITerm Y]
      } elseif {[regexp {^ICG} $master]} {
        lappend pending [$inst findITerm GCLK]
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [tclk_arrival [get_pins $pin]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts_shift: no tclk arrival at any of [llength $pins] registers"
  }
  return [expr {$sum / $count}]
}

set core_registers [domain_registers u_clock_mux.u_root]
set core_mean [mean_arrival $core_registers]
puts [format "cts_shift: core tree %d registers, mean tclk arrival %.1f ps" [llength $core_registers] $core_mean]

# Each other tree's tclk input gets delay cells, one at a time, from the largest delay down, filling from below: a
# cell stays only if the tree's mean stays within 5 ps past the core's, so what is left is less than the smallest
# cell. With HB4 alone, one cell (about 135 ps at SS) took the fclk tree from 48 ps early to 88 ps late; with a cell
# kept whenever it came closer, run cts_4 left the trees 22 to 36 ps late, and those crossings missed hold in SHIFT
# by up to 6.6 ps at SS (run signoff_3).
set delay_masters {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set index 0
foreach mux {u_fclk_test_mux.u_mux u_rclk_test_mux.u_mux u_clock_mux.u_a_test_mux.u_mux u_clock_mux.u_b_test_mux.u_mux} {
  set registers [domain_registers $mux]
  if {![llength $registers]} {
    error "cts_shift: no registers below $mux"
  }
  set input [[$block findInst $mux] findITerm B1]
  set mean [mean_arrival $registers]
  set before $mean
  foreach master_name $delay_masters {
    set master [[ord::get_db] findMaster $master_name]
    while {$core_mean - $mean > 5.0} {
      set net [$input getNet]
      set cell [odb::dbInst_create $block $master tclk_delay_$index]
      set branch [odb::dbNet_create $block tclk_delay_net_$index]
      $branch setSigType CLOCK
      set box [[$input getInst] getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      $input disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $branch
      $input connect $branch
      detailed_placement
      estimate_parasitics -placement
      set trial [mean_arrival $registers]
      if {$trial <= $mean} {
        error "cts_shift: a delay cell on $mux did not delay it"
      }
      if {$trial > $core_mean + 5.0} {
        # too long: the cell goes, and a smaller one is tried
        $input disconnect
        $input connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $branch
        estimate_parasitics -placement
        break
      }
      set mean $trial
      incr index
    }
  }
  puts [format "cts_shift: %s, %d registers, mean %.1f ps, now %.1f ps against the core's %.1f ps" $mux \
    [llength $registers] $before $mean $core_mean]
}
puts "cts_shift: $index delay cells on the tclk inputs"

# test ports against the balanced trees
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
set test_clock [at_mean_arrival tclk]
puts "cts_shift: test ports against $test_clock"
set_input_delay -max 4000 {*}$test_clock $test_inputs
set_input_delay -min 0 {*}$test_clock $test_inputs
set_output_delay -max 4000 {*}$test_clock $test_outputs
set_output_delay -min 0 {*}$test_clock $test_outputs

report_worst_slack -min -digits 1
report_tns -min -digits 1
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
# the same margin as the functional repair (flow/cts.tcl); the ECO repairs what extraction shows
repair_timing -hold -hold_margin 4 -max_utilization 75 -verbose
detailed_placement
check_placement -verbose
write_db $out/5_cts.odb
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
