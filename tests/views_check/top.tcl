# usage: VIEWS=dir MODE=func_hi CORNER=ss OUTPUT=file [CONDITIONS=ideal] openroad -exit tests/views_check/top.tcl
source tests/views_check/arcs.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set core_clock [dict get {func_hi cdclk_a func_lo cdclk_b} $mode]

# the block as a macro: its abstract and its timing model only
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/mynah_fbc.lef
read_liberty $views/mynah_fbc_${mode}_$corner.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[string toupper $corner]_nldm_220122.lib.gz
read_verilog tests/views_check/top.v
link_design fbc_top

# floorplan with the block placed in it
initialize_floorplan -die_area {0 0 240 280} -core_area {10.044 10.8 229.956 269.28} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_inst -name u_fbc -origin {24.84 25.92} -orientation R0 -status FIRM
set block [ord::get_db_block]
set instance [$block findInst u_fbc]
set master [$instance getMaster]
set box [$instance getBBox]
puts "views check: u_fbc [$master getName] class [$master getType],\
  [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um,\
  placed [$instance getPlacementStatus] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
if {![$master isBlock]} {
  error "views check: mynah_fbc is not a block in its LEF"
}
set core [$block getCoreArea]
if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  error "views check: u_fbc lies outside the core"
}
place_pins -hor_layers M4 -ver_layers M5

# supply pins reach the top grid's nets
add_global_connection -net VDD -inst_pattern u_fbc -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_fbc -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  set iterm [$instance findITerm $net]
  set connected [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net}]
  puts "views check: $net [$mterm getSigType] shapes $layers connected $connected"
  if {!$connected} {
    error "views check: u_fbc/$net is not connected to $net"
  }
}

# the block's clocks at the top
create_clock -name cdclk_a -period 1000 [get_ports cdclk_a]
create_clock -name cdclk_b -period 1600 [get_ports cdclk_b]
create_clock -name fclk -period 1250 [get_ports fclk]
create_clock -name rclk -period 5000 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks cdclk_a]
set_clock_uncertainty -setup 48 [get_clocks cdclk_b]
set_clock_uncertainty -setup 38 [get_clocks fclk]
set_clock_uncertainty -setup 150 [get_clocks rclk]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Every pin launched and captured by some clock, with the block's port drive and load, so that both sides count
# from the same BUFx4 on every input including the clocks.
set clock_ports {cdclk_a cdclk_b fclk rclk}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
# The block's own timing derates the port drivers with everything else, so the top derates its cells as the
# constraints do. The model's arcs carry the block's derates already and take none.
if {![info exists ::env(CONDITIONS)] || $::env(CONDITIONS) ne "ideal"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */mynah_fbc]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */mynah_fbc]
}
set_input_delay 0 -clock fclk $data_inputs
set_output_delay 0 -clock fclk [all_outputs]
set_output_delay 0 -clock $core_clock [get_ports pln_clk]
set_load 5 [all_outputs]

set file [open $::env(OUTPUT) w]
write_ports $file
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach to {-rise_to -fall_to} {
    write_inputs $file $name [find_timing_paths $to [get_pins u_fbc/$name] -path_delay min_max \
      -group_path_count 1000 -endpoint_path_count 64]
  }
}
foreach port [all_outputs] {
  foreach to {-rise_to -fall_to} {
    write_outputs $file [get_full_name $port] \
      [find_timing_paths $to $port -path_delay max -group_path_count 1000 -endpoint_path_count 64] output
  }
}
close $file
