# usage: VIEWS=dir MODE=func_hi CORNER=ss OUTPUT=file [CONDITIONS=ideal] openroad -exit tests/views_check/block.tcl
source flow/setup.tcl
source tests/views_check/arcs.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set core_clock [dict get {func_hi cdclk_a func_lo cdclk_b} $mode]

# the block's own views: netlist, parasitics and the mode's constraints
read_physical
read_corners [list $corner]
read_verilog $views/mynah_fbc.v
link_design mynah_fbc
read_spef $views/mynah_fbc_$corner.spef

# CONDITIONS=ideal times the block as write_timing_model sees it, with no port drives and no OCV derates
set ideal [expr {[info exists ::env(CONDITIONS)] && $::env(CONDITIONS) eq "ideal"}]
if {$ideal} {
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
}
read_sdc $views/mynah_fbc_$mode.sdc
if {$ideal} {
  set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
  foreach side {-early -late} {
    set_timing_derate $side 1.0
    set_timing_derate $side -cell_delay 1.0 $macros
  }
}

# parasitics on every net that reaches a load; the tree's load cells and the unused snoop address bit drive none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "views check: parasitic annotation not as expected\n$annotation"
}
set floating 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set nets [get_nets -quiet -of_objects $pin]
    set others -1
  } else {
    set nets [get_nets -quiet $name]
    set others -1
  }
  set nets [lsearch -all -inline -not -exact $nets NULL]
  foreach net $nets {
    incr others [llength [get_pins -quiet -of_objects $net]]
    incr others [llength [get_ports -quiet [get_full_name $net]]]
  }
  if {[llength $nets] && $others > 0} {
    error "views check: $name drives a net without parasitics"
  }
  incr floating
}
if {$floating != $count} {
  error "views check: $count unannotated drivers, $floating of them listed"
}
puts "views check: parasitics on every loaded net, $floating drivers without a net"

set file [open $::env(OUTPUT) w]
write_ports $file
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [clock_port $clock]
}

# Arcs of every data input and every output. Path enumeration fills its count at an endpoint with the worse
# transition first, so each transition of the port is asked for alone.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    foreach from {-rise_from -fall_from} {
      write_inputs $file $name \
        [find_timing_paths $from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 8]
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach to {-rise_to -fall_to} {
    write_outputs $file $name [find_timing_paths $to $port -path_delay max -group_path_count 1000 \
      -endpoint_path_count 64] output
    write_outputs $file $name [find_timing_paths $to $port -path_delay min -group_path_count 1000 \
      -endpoint_path_count 64] output_min
  }
}

# the forwarded plane clock: its generated clock gives way to the core clock carried as data to the pin
delete_generated_clock [get_clocks pln_clk]
set_output_delay 0 -clock [get_clocks $core_clock] [get_ports pln_clk]
write_outputs $file pln_clk [find_timing_paths -to [get_ports pln_clk] -path_delay max -group_path_count 10 \
  -endpoint_path_count 8] output
close $file
