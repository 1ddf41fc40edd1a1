# usage: MODE=func_hi CORNER=ss openroad -exit flow/views.tcl
source flow/setup.tcl
set views build/views
if {[info exists ::env(VIEWS_OUT)]} {
  set views $::env(VIEWS_OUT)
}
set mode $::env(MODE)
set corner $::env(CORNER)

# one corner a session: with several loaded, the fast model takes the slow clock-to-output
read_corners [list $corner]
read_db $out/6_final.odb
read_spef $views/mynah_fbc_$corner.spef

# write_timing_model counts a port's driving cell into every arc, so the mode's drives are held back until the
# model is written, and then applied for the constraints
rename set_driving_cell {}
set port_drives {}
proc set_driving_cell {args} {
  lappend ::port_drives $args
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# timing model of a functional mode
if {$mode ne "shift"} {
  write_timing_model -library_name mynah_fbc_${mode}_$corner -cell_name mynah_fbc $views/mynah_fbc_${mode}_$corner.lib
}

# constraints as the slow corner resolves them
if {$corner eq "ss"} {
  foreach drive $port_drives {
    sta::set_driving_cell {*}$drive
  }
  write_sdc -no_timestamp $views/mynah_fbc_$mode.sdc
}
