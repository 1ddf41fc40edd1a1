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
# the constraints. The writer also ignores the derates, which are held back as well, so that the session can time
# the model's arcs without them and then with them.
rename set_driving_cell {}
rename set_load {}
rename set_timing_derate {}
set port_drives {}
set port_loads {}
set derates {}
proc set_driving_cell {args} {
  lappend ::port_drives $args
}
proc set_load {args} {
  lappend ::port_loads $args
}
proc set_timing_derate {args} {
  lappend ::derates $args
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

# The clock and the time of the edge that a path's tag names, the only place where the launching edge is kept
proc tag_clock {path} {
  global tag_clocks
  if {![regexp {^\d+ \S+ [\^v](?:max|min) (\S+) ([\^v])( \(clock \w+\))? clk_src } [$path tag] -> name mark]} {
    error "views: path tag not parsed: [$path tag]"
  }
  if {![info exists tag_clocks($name)]} {
    set clock [get_clocks $name]
    set tag_clocks($name) [list [get_full_name [lindex [$clock sources] 0]] [$clock waveform]]
  }
  lassign $tag_clocks($name) port waveform
  return [list $port [dict get {^ rising v falling} $mark] [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]]
}

proc keep_worst {arcs key value side} {
  upvar $arcs found
  if {![dict exists $found $key] || ($side eq "max" && $value > [dict get $found $key])
      || ($side eq "min" && $value < [dict get $found $key])} {
    dict set found $key $value
  }
}

# The model's arcs as this session times them at the model's own conditions, in ps, keyed by pin, related pin,
# timing type and table: at an input the delay to the capturing pin less that pin's clock latency plus its setup
# or hold time, at an output the latest arrival from the launching edge, and at a clock pin the earliest and
# latest arrival at the register clock pins.
proc time_port_arcs {core_clock} {
  set arcs [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [lindex [$clock sources] 0]]
  }

  # inputs, one transition at a time because path enumeration fills an endpoint with its worse transition first
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach from {-rise_from -fall_from} table {rise_constraint fall_constraint} {
      foreach end [find_timing_paths $from $port -path_delay min_max -group_path_count 1000000 \
          -endpoint_path_count 8] {
        set clock [$end target_clk]
        if {[$end is_output_delay] || $clock eq "NULL"} {
          error "views: $name reaches [get_full_name [$end pin]] with no capturing clock"
        }
        set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
        set start [lindex [get_property $end points] 0]
        set delay [expr {[[$end path] arrival] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          set check setup_$edge
          set value [expr {$delay - $latency + [$end margin]}]
        } else {
          set check hold_$edge
          set value [expr {$latency - $delay + [$end margin]}]
        }
        set key [list $name [get_full_name [lindex [$clock sources] 0]] $check $table]
        keep_worst arcs $key [expr {$value * 1e12}] max
      }
    }
  }

  # outputs
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach to {-rise_to -fall_to} table {cell_rise cell_fall} {
      foreach end [find_timing_paths $to $port -path_delay max -group_path_count 1000 -endpoint_path_count 64] {
        lassign [tag_clock [$end path]] clock edge time
        set key [list $name $clock ${edge}_edge $table]
        keep_worst arcs $key [expr {([[$end path] arrival] - $time) * 1e12}] max
      }
    }
  }

  # the forwarded plane clock at its pin, which the model relates to the core clock's pin
  set vertex [lindex [[sta::get_port_pin [get_ports pln_clk]] vertices] 0]
  foreach transition {rise fall} table {cell_rise cell_fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [tag_clock $path] clock edge time
      if {$clock in [list pln_clk $core_clock]} {
        keep_worst arcs [list pln_clk $core_clock combinational $table] [expr {([$path arrival] - $time) * 1e12}] max
      }
    }
    $paths finish
  }

  # clock insertion; the edge's time is left in, since only the derates' share is taken from these
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} table {cell_rise cell_fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set clock [lindex [tag_clock $path] 0]
          keep_worst arcs [list $clock "" ${side}_clock_tree_path $table] [expr {[$path arrival] * 1e12}] $side
        }
        $paths finish
      }
    }
  }
  return $arcs
}

# Every arc of the model takes the derates' share of its timing: a constraint or a clock insertion the difference
# between the derated and the nominal timing, and a clock-to-output table their ratio, because the output stage's
# delay grows with the load and is derated with the rest of the path.
proc derate_library {library nominal derated} {
  set file [open $library]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set found [dict create]
  set shares [dict create]
  set key ""
  set text {}
  foreach line $lines {
    if {[regexp {^    (?:pin|bus)\("(.+)"\) \{$} $line -> pin]} {
      set related ""
    } elseif {[regexp {^      timing\(\) \{$} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^        related_pin : "(.+)";$} $line -> related]} {
    } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^        (cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{$} $line -> table]} {
      set key [list $pin $related $type $table]
      if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
        error "views: no timing for the arc $key of $library"
      }
      dict set found $key 1
    } elseif {$key ne "" && [regexp {^(          values\(")(.*)("\);)$} $line -> head values tail]} {
      set before [dict get $nominal $key]
      set after [dict get $derated $key]
      set scaled {}
      if {$type in {rising_edge falling_edge combinational}} {
        if {$before <= 0} {
          error "views: $key of $library has no positive delay to scale"
        }
        foreach value [split $values ","] {
          lappend scaled [format %.5f [expr {$value * $after / $before}]]
        }
        set share [expr {$after / $before}]
      } else {
        foreach value [split $values ","] {
          lappend scaled [format %.5f [expr {$value + $after - $before}]]
        }
        set share [expr {$after - $before}]
      }
      set line $head[join $scaled ","]$tail
      set kind [lindex $key 2]
      if {![dict exists $shares $kind]} {
        dict set shares $kind [list $share $share 0]
      }
      lassign [dict get $shares $kind] low high count
      dict set shares $kind [list [expr {min($low, $share)}] [expr {max($high, $share)}] [incr count]]
      set key ""
    } elseif {$key ne "" && [regexp {^        \}$} $line]} {
      error "views: the arc $key of $library has no values in one line"
    }
    lappend text $line
  }
  foreach key [dict keys $nominal] {
    if {![dict exists $found $key]} {
      error "views: $key timed but not in $library"
    }
  }
  set file [open $library w]
  puts $file [join $text "\n"]
  close $file
  dict for {kind share} $shares {
    lassign $share low high count
    if {$kind in {rising_edge falling_edge combinational}} {
      puts [format "views: %d %s tables scaled by %.4f to %.4f" $count $kind $low $high]
    } else {
      puts [format "views: %d %s values moved by %+.1f to %+.1f ps" $count $kind $low $high]
    }
  }
}

# timing model of a functional mode, and its arcs timed before and after the derates
if {$mode ne "shift"} {
  set library $views/mynah_fbc_${mode}_$corner.lib
  set core_clock [dict get {func_hi cdclk_a func_lo cdclk_b} $mode]
  write_timing_model -library_name mynah_fbc_${mode}_$corner -cell_name mynah_fbc $library
  relate_plane_clock $library $core_clock
  set nominal [time_port_arcs $core_clock]
}
foreach derate $derates {
  sta::set_timing_derate {*}$derate
}
if {$mode ne "shift"} {
  derate_library $library $nominal [time_port_arcs $core_clock]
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
