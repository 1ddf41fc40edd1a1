# first step of the timing ECO on the routed database: useful skew at SRAM clock pins, with extracted parasitics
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

set block [ord::get_db_block]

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
  set inst [sta::sta_to_db_inst $macro]
  set inputs {}
  set outputs {}
  set clock_terms {}
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[regexp {clk$} $name]} {
      lappend clock_terms $term
    } elseif {[$term isOutputSignal]} {
      lappend outputs [get_pins "[$inst getName]/$name"]
    } else {
      lappend inputs [get_pins "[$inst getName]/$name"]
    }
  }
  for {set step 0} {$step < 3} {incr step} {
    set input_slack [worst_slack_of $inputs]
    set output_slack [worst_slack_of $outputs]
    if {$input_slack eq "" || $input_slack >= 5 || $output_slack eq "" || $output_slack < 40 - $input_slack} {
      break
    }
    set needed [expr {5 - $input_slack}]
    set master [[ord::get_db] findMaster [expr {$needed > 60 ? "HB4xp67_ASAP7_75t_R" : $needed > 30 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]]
    # one delay cell ahead of the macro's clock pins, which share a net, placed by the pins and legalized later
    set term [lindex $clock_terms 0]
    set source [$term getNet]
    set cell [odb::dbInst_create $block $master clock_skew_$skewed]
    set branch [odb::dbNet_create $block clock_skew_net_$skewed]
    $branch setSigType CLOCK
    set box [$term getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $branch
    # the source net's wires reach the moved pins, so it is routed again
    if {[$source getWire] ne "NULL"} {
      odb::dbWire_destroy [$source getWire]
    }
    foreach clock_term $clock_terms {
      if {[$clock_term getNet] eq $source} {
        $clock_term disconnect
        $clock_term connect $branch
      }
    }
    puts [format "eco: %s inputs %.1f ps, outputs %.1f ps, %s on its clock" [$inst getName] $input_slack $output_slack [$master getName]]
    incr skewed
  }
}
puts "eco: $skewed delay cells on SRAM clock pins"

# the new cells are legalized with every other cell held
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_skew_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
write_db $out/5_eco_skew.odb
