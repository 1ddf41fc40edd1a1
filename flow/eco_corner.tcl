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

# The constraints come before the parasitics, as in the stage timing (flow/report_timing.tcl), whose functional
# figures equal the sign-off's (route_3 against signoff_3: hold at FF -8.1 ps in both): the SDC's port budgets
# choose their reference registers (at_mean_arrival) from the arrivals at that point, and reading the parasitics
# first moved a SHIFT port path by 15 ps (reg_req into u_regs.ack on 5_2_grt: -6.4 ps against +8.9 ps).
# Parasitics: every routed net is extracted, and a net that the repair makes or changes is estimated from its
# placement, since the resizer re-estimates the nets it touches with the source it was last given.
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

# The global router takes the routed database's guides as they stand and reroutes only the nets changed from here on
# (run eco_1 routed every net again and its detailed route met the old wires with new guides).
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
global_route -start_incremental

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
# and the delay cells are weak drivers: signoff_3's worst slew (381 ps) was a hold buffer's output
repair_design
puts $report [slack_line "after repair"]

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
global_route -end_incremental
puts $report "eco: $mode $corner cells added $added, changed $changed, removed $removed, nets to route again [dict size $touched]"

close $report
write_db $out/$::env(OUTPUT).odb
