# timing ECO on the routed database: repair with extracted parasitics, then route only what changed
source flow/setup.tcl
source flow/floorplan_settings.tcl
read_corners {ss ff}
read_db $out/5_eco_skew.odb
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
# as in flow/cts.tcl: the generated pln_clk mixes the corners in a two-corner session
set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
set_false_path -hold -from [get_ports pln_ready]
set_wire_estimates

# what each instance is and where, to find the nets that the repair touches
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# The repair runs on global-route parasitics, in a session of its own, since the estimator cannot take nets made in
# the session of flow/eco_skew.tcl (EST-0104). Setup reads worse there than extracted, so the repair errs on the safe
# side.
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 5 -max_utilization 75 -verbose
# the hold repair visits each endpoint once, so a second round takes what one buffer did not mend
for {set round 0} {$round < 2} {incr round} {
  repair_timing -hold -setup_margin 5 -hold_margin 5 -max_utilization 75 -verbose
}

# only new and resized cells move in legalization, and the global routes follow them
global_route -start_incremental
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
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"
if {![dict size $touched]} {
  write_db $out/5_eco.odb
  exit
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $out/reports/5_eco_drc.rpt -verbose 1
write_db $out/5_eco.odb
