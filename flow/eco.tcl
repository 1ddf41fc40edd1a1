# usage: MODE=functional|shift INPUT=5_route OUTPUT=5_eco_func openroad -exit flow/eco.tcl; ROUTE=1 routes the nets
# that this and earlier sessions left without wires.
# PARASITICS=global repairs a globally routed database on the global routes' parasitics (the repair ahead of the
# detailed route, stage grt_repair); the default, extracted, repairs a routed database on its extracted wires (the
# ECO). SETUP_MARGIN and HOLD_MARGIN are in ps.
source flow/setup.tcl
source flow/floorplan_settings.tcl
set mode $::env(MODE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 8}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
if {$parasitics ni {global extracted}} {
  error "eco: PARASITICS must be global or extracted, not $parasitics"
}
read_corners {ss ff}
read_db $out/$::env(INPUT).odb
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set block [ord::get_db_block]
file mkdir $out/reports
set report [open $out/reports/$::env(OUTPUT).txt w]

# Parasitics: every routed net is extracted, and a net that the repair makes or changes is estimated from its
# placement, since the resizer re-estimates the nets it touches with the source it was last given.
set_wire_estimates
if {$parasitics eq "global"} {
  if {![grt::have_routes]} {
    error "eco: $::env(INPUT).odb holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $out/scratch
  set spef $out/scratch/eco_${mode}_$::env(OUTPUT).spef
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  file delete $spef
}

set ::clock_tree_built 1
if {$mode eq "functional"} {
  read_sdc flow/mynah_fbc.sdc
  set_propagated_clock [all_clocks]
  # as in flow/cts.tcl: the generated pln_clk mixes the corners in a two-corner session
  set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
  set_false_path -hold -from [get_ports pln_ready]
} else {
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
  set_false_path -hold -from [get_ports pln_ready]
  # as in flow/cts_shift.tcl: the enable is held at the scan flops, so that the clock gates pass tclk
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
  set test_clock [at_mean_arrival tclk]
  set_input_delay -max 4000 {*}$test_clock $test_inputs
  set_input_delay -min 0 {*}$test_clock $test_inputs
  set_output_delay -max 4000 {*}$test_clock $test_outputs
  set_output_delay -min 0 {*}$test_clock $test_outputs
}

proc slack_line {label} {
  return [format "eco: %s %s setup %.1f ps (%.1f), hold %.1f ps (%.1f)" $::mode $label \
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

# Electrical repair first: routing left long nets past the 320 ps slew limit (57 pins in run signoff_1, 17 at SS in
# run signoff_3); the scan enable among them until flow/scan_enable.tcl took out the placer's slew buffers and
# planned its tree over all the pins.
repair_design

# The resizer's buffer removal walks the extracted networks into a crash (SIGSEGV in its buffered-net stitching), and
# an ECO keeps the buffers anyway. Setup is mended by sizing and threshold swaps alone: on route_3's database these
# took the functional modes from -21.2 to +1.9 ps, and the later moves of the same repair (a buffer and five pin swaps,
# whose changed nets lose their extracted parasitics for a placement estimate) then left -24.7 ps at its end.
# On the routed database, threshold swaps go first: the three flavours share each cell's outline and pins, so a swap
# leaves every wire as it is and the ECO has fewer nets to route again.
proc setup_repair {} {
  if {$::parasitics eq "extracted"} {
    repair_timing -setup -setup_margin $::setup_margin -sequence vt_swap -max_utilization 75 -verbose
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} {
      return
    }
  }
  repair_timing -setup -setup_margin $::setup_margin -max_utilization 75 -skip_buffer_removal -skip_buffering \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
}
setup_repair
puts $::report [slack_line "after setup repair"]
if {$mode eq "functional" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  source flow/eco_skew.tcl
  setup_repair
  puts $::report [slack_line "after useful skew"]
}
# the hold repair visits each endpoint once, so further rounds take what one buffer did not mend
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -setup_margin 5 -hold_margin $hold_margin -max_utilization 75 -verbose
}
puts $::report [slack_line "after hold repair"]
# hold buffers lengthen some setup paths; sizing takes back what they cost
setup_repair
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
puts $report "eco: $mode cells added $added, changed $changed, removed $removed, nets to route again [dict size $touched]"

if {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
  # every net without wires, from this session and the one before
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts $report "eco: $unrouted nets to route"
  detailed_route -output_drc $out/reports/5_eco_drc.rpt -verbose 1
  check_antennas -report_file $out/reports/5_eco_antennas.txt
}
close $report
write_db $out/$::env(OUTPUT).odb
