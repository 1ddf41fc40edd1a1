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

# write_timing_model counts a port's driving cell into every arc and adds the port load to every point of its
# output tables, so the mode's drives and loads are held back until the model is written, and then applied for
# the constraints
rename set_driving_cell {}
rename set_load {}
set port_drives {}
set port_loads {}
proc set_driving_cell {args} {
  lappend ::port_drives $args
}
proc set_load {args} {
  lappend ::port_loads $args
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The model relates pln_clk to itself, because the generated clock sits on that pin, and a timer drops an arc
# from an output pin. The two arcs are replaced by one positive-unate arc from the core clock's pin, which takes
# the rise from the rising-edge tables and the fall from the falling-edge tables.
proc relate_plane_clock {library core_clock} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first "    pin(\"pln_clk\") \{\n" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "views: no pln_clk pin in $library"
  }
  set group [string range $text $start $end]
  set tables [dict create]
  foreach arc [lrange [split [string map [list "      timing() \{" \x01] $group] \x01] 1 end] {
    if {![regexp {related_pin : "pln_clk";\s+timing_type : (rising_edge|falling_edge);} $arc -> type]} {
      error "views: pln_clk arc not in the expected form in $library"
    }
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
      if {[regexp "\n        $table\\(template_1\\) \\{\[^\}\]*\\}" $arc body]} {
        dict set tables $type $table $body
      }
    }
  }
  if {[dict size $tables] != 2} {
    error "views: pln_clk has arcs [dict keys $tables] in $library"
  }
  set arc "\n      timing() \{\n        related_pin : \"$core_clock\";\n        timing_sense : positive_unate;"
  append arc "\n        timing_type : combinational;"
  append arc [dict get $tables rising_edge cell_rise] [dict get $tables rising_edge rise_transition]
  append arc [dict get $tables falling_edge cell_fall] [dict get $tables falling_edge fall_transition]
  append arc "\n      \}"
  regexp {^[^\n]*\n[^\n]*\n[^\n]*\n} $group head
  set file [open $library w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$head[string trimleft $arc "\n"]
  puts -nonewline $file [string range $text $end end]
  close $file
}

# timing model of a functional mode
if {$mode ne "shift"} {
  write_timing_model -library_name mynah_fbc_${mode}_$corner -cell_name mynah_fbc $views/mynah_fbc_${mode}_$corner.lib
  relate_plane_clock $views/mynah_fbc_${mode}_$corner.lib [dict get {func_hi cdclk_a func_lo cdclk_b} $mode]
}

# constraints as the slow corner resolves them
if {$corner eq "ss"} {
  foreach drive $port_drives {
    sta::set_driving_cell {*}$drive
  }
  foreach load $port_loads {
    sta::set_load {*}$load
  }
  write_sdc -no_timestamp $views/mynah_fbc_$mode.sdc
}
