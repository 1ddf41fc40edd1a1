source flow/setup.tcl
source flow/floorplan_settings.tcl
read_corners {ss ff}
read_db $out/3_scan.odb
read_sdc flow/mynah_fbc.sdc
set_wire_estimates
set_dont_use $dont_use

# signals stay on M1 to M7 (M1 is the cells' own)
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

# global placement, timing driven
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# the pin channels' partial blockages have served the placer; the legalizer would take them as full ones and keep
# hold buffers out
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# the cells that the floorplan packed beside their pins may now be legalized
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# chains by location, then the nets they changed
source flow/scan_chains.tcl

write_db $out/4_1_global.odb
