# timing ECO on the routed database: repair with extracted parasitics, then route only what changed
source flow/setup.tcl
source flow/parasitics.tcl
source flow/floorplan_settings.tcl
read_corners {ss ff}
read_db $out/5_route.odb
set_dont_use $dont_use
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
# as in flow/cts.tcl: the generated pln_clk mixes the corners in a two-corner session
set_false_path -hold -to [get_ports {pln_valid pln_data* pln_line_end pln_frame_start}]
set_false_path -hold -from [get_ports pln_ready]
set_wire_estimates

# the routed wires' parasitics at both corners; new nets get estimates
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out/scratch
write_spef $out/scratch/eco.spef
read_spef -corner ss $out/scratch/eco.spef
read_spef -corner ff $out/scratch/eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# what each instance is and where, to find the nets that the repair touches
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
global_route -start_incremental

# An SRAM whose inputs miss setup while its read paths have room gets its clock later by delay cells at its clock
# pin: at global route the segment-state SRAMs took their write data 95 ps after the forwarding registers were
# clocked and missed by up to 64 ps, with about 380 ps to spare on the read side.
proc worst_slack_of {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
set skewed 0
foreach macro [get_cells -filter "ref_name =~ fake*" *] {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set clock_pin [get_pins $name/clk]
  for {set step 0} {$step < 3} {incr step} {
    set input_slack [worst_slack_of $inputs]
    set output_slack [worst_slack_of $outputs]
    if {$input_slack eq "" || $input_slack >= 5 || $output_slack eq "" || $output_slack < 40 - $input_slack} {
      break
    }
    set needed [expr {5 - $input_slack}]
    set cell [expr {$needed > 60 ? "HB4xp67_ASAP7_75t_R" : $needed > 30 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    set box [[[sta::sta_to_db_inst $macro] findITerm clk] getBBox]
    insert_buffer -buffer_cell $cell -load_pins $clock_pin -buffer_name clock_skew_$skewed -net_name clock_skew_net_$skewed \
      -location [list [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}]]
    puts [format "eco: %s inputs %.1f ps, outputs %.1f ps, %s on its clock" $name $input_slack $output_slack $cell]
    incr skewed
  }
}
puts "eco: $skewed delay cells on SRAM clock pins"
repair_timing -setup -setup_margin 5 -max_utilization 75 -verbose
repair_timing -hold -setup_margin 5 -hold_margin 5 -max_utilization 75 -verbose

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
