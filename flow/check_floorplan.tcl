# holds the placed database to the floorplan and scan targets; CHECK_DB names another database to hold
source flow/setup.tcl
source flow/floorplan_settings.tcl
set database $out/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
source flow/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

# a section passes when it added no failure
proc section {message} {
  global failures section_start
  if {[llength $failures] == $section_start} {
    pass $message
  }
  set section_start [llength $failures]
}
set section_start 0

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# utilization at the floorplan: the outline against the synthesized area
set stat [open $out/1_synth_stat.txt]
set synthesized ""
regexp {Chip area for module '\\mynah_fbc': ([0-9.]+)} [read $stat] -> synthesized
close $stat
if {$synthesized eq ""} {
  fail "no synthesized area in $out/1_synth_stat.txt"
} else {
  set start [expr {$synthesized / ($core_width * $core_height)}]
  if {abs($start - $utilization) > 0.02} {
    fail [format "utilization at the floorplan %.3f, %.2f expected" $start $utilization]
  } else {
    pass [format "utilization at the floorplan %.3f" $start]
  }
}
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - $aspect) > 0.05} {
  fail [format "outline %.1f x %.1f um, height to width %.2f, %.2f expected" $core_width $core_height $ratio $aspect]
} else {
  pass [format "outline %.1f x %.1f um, height to width %.2f" $core_width $core_height $ratio]
}

# macros: orientation and the side their pins face, group positions
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : [$inst getOrient] in {MY R180} ? "east" : "turned"}]
}

set regfiles [instances_of fakeregfile_128x64]
set histories [instances_of fakeram_256x128]
set tables [instances_of fakeram_256x64]
foreach {name group count} [list return_buffer $regfiles 4 line_history $histories 4 segment_state $tables 5] {
  if {[llength $group] != $count} {
    fail "$name has [llength $group] macros, $count expected"
  }
}
if {[llength $failures]} {
  puts "check_floorplan: the macros are missing, so nothing else is judged"
  exit 1
}
set section_start [llength $failures]

# macros sit on the site and row grid, so positions hold to within a site or a row
set site_pitch [expr {round(0.054 * $dbu)}]
set row_pitch [expr {round(0.270 * $dbu)}]
set column_x [expr {[$core xMin] + round($fclk_strip * $dbu)}]
foreach inst $regfiles {
  set box [$inst getBBox]
  if {[pin_side $inst] ne "east" || abs([$box xMin] - $column_x) >= $site_pitch} {
    fail "return buffer [$inst getName] at [microns [$box xMin]] um, [$inst getOrient]: the column stands [format %.1f $fclk_strip] um in from the west edge with pins east"
  }
}
section "return buffer column, pins east"

# every macro's pins on the M4 tracks: a pin between tracks cannot be reached by the router
set macro_grid [expr {round(2.16 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
foreach inst [concat $regfiles $histories $tables] {
  foreach term [$inst getITerms] {
    if {[regexp {clk$} [[$term getMTerm] getName]]} {
      set pin [$term getBBox]
      break
    }
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2 - $m4_offset}]
  if {$centre % $m4_pitch != 0} {
    fail "[$inst getName] at y = [microns [[$inst getBBox] yMin]] um puts its pins between the M4 tracks"
  }
}
section "macro pins on the M4 tracks"

set east_edge [expr {[$core xMax] - round($plane_strip * $dbu)}]
set columns {}
set rows {}
foreach inst $histories {
  set box [$inst getBBox]
  lappend columns [$box xMin]
  lappend rows [$box yMin]
  if {[pin_side $inst] ne "west"} {
    fail "line history [$inst getName] is [$inst getOrient], pins must face west"
  }
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
if {[llength $columns] != 2 || [llength $rows] != 2} {
  fail "line history is not a 2 x 2 block"
} else {
  set east_right 0
  foreach inst $histories {
    set east_right [expr {max($east_right, [[$inst getBBox] xMax])}]
  }
  if {abs($east_right - $east_edge) >= $site_pitch} {
    fail "line history ends at [microns $east_right] um, the plane strip needs it at [microns $east_edge] um"
  }
  set channel [expr {[lindex $columns 1] - [lindex $columns 0] - [[[lindex $histories 0] getMaster] getWidth]}]
  if {$channel < round($pin_channel * $dbu)} {
    fail "line history pin channel [microns $channel] um, at least $pin_channel um"
  }
}
section "line history 2 x 2, pins west, plane strip east of it"

set previous_side ""
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables] {
  set box [$inst getBBox]
  if {abs([$box yMax] - [$core yMax]) >= $macro_grid} {
    fail "segment state [$inst getName] is not on the north edge"
  }
  set side [pin_side $inst]
  if {$side eq "turned" || $side eq $previous_side} {
    fail "segment state [$inst getName] is [$inst getOrient]: the row alternates pins east and west"
  }
  set previous_side $side
}
section "segment state row on the north edge, pins in facing pairs"

# keep-outs: pin channels with room left for hold buffers, and rows a halo clear of every macro
proc occupancy {x1 y1 x2 y2} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  return [expr {$used / (double($x2 - $x1) * ($y2 - $y1))}]
}

set channel [expr {round($pin_channel * $dbu)}]
set crowded_channels {}
foreach inst [concat $regfiles $histories $tables] {
  set box [$inst getBBox]
  if {[pin_side $inst] eq "west"} {
    set x1 [expr {[$box xMin] - $channel}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $channel}]
  }
  set used [occupancy $x1 [$box yMin] $x2 [$box yMax]]
  if {$used > $channel_limit} {
    lappend crowded_channels [format "%s %.0f%%" [$inst getName] [expr {100 * $used}]]
  }
}
if {[llength $crowded_channels]} {
  fail "pin channels fuller than [expr {round(100 * $channel_limit)}]%: $crowded_channels"
} else {
  pass "every macro's pin channel leaves room for hold buffers"
}
set halo [expr {round($macro_halo * $dbu) - 1}]
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat $regfiles $histories $tables] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded rows reach inside a macro's halo of $macro_halo um"
} else {
  pass "rows keep a halo of $macro_halo um from every macro"
}

# pins: side and layer by prefix
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc layer_of {bterm} {
  set shapes [[lindex [$bterm getBPins] 0] getBoxes]
  return [[[lindex $shapes 0] getTechLayer] getName]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match fab_rst_n $name]} {
    set want {south M5 M7}
  } elseif {[string match fab_* $name]} {
    set want {west M4 M6}
  } elseif {[string match pln_* $name]} {
    set want {east M4 M6}
  } elseif {[string match pt_in* $name]} {
    set want {north M5 M7}
  } else {
    set want {south M5 M7}
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [side_of $bterm]
  set layer [layer_of $bterm]
  if {$side ne [lindex $want 0] || $layer ni [lrange $want 1 end]} {
    lappend misplaced "$name $side $layer"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their side or layer: [lrange $misplaced 0 9]"
} else {
  pass "every pin on its side and layer"
}

set skewed {}
for {set bit 0} {$bit < 280} {incr bit} {
  set north [[lindex [[$block findBTerm "pt_in\[$bit\]"] getBPins] 0] getBBox]
  set south [[lindex [[$block findBTerm "pt_out\[$bit\]"] getBPins] 0] getBBox]
  if {abs([$north xCenter] - [$south xCenter]) > 0.2 * $dbu} {
    lappend skewed $bit
  }
  if {$bit > 0 && [$north xCenter] <= $last_x} {
    lappend skewed "$bit order"
  }
  set last_x [$north xCenter]
}
if {[llength $skewed]} {
  fail "pt_in and pt_out differ in x or order at bits [lrange $skewed 0 9]"
} else {
  pass "pt_in and pt_out in the same order and x"
}

# pass-through stages north and south of the line-history block, plane queue east of it

# whether a net comes from an input pin, directly or through the port buffer
proc from_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [llength [[[[$driver getInst] findITerm A] getNet] getBTerms]]
  }
  return 0
}
set history_bottom [lindex $rows 0]
set history_top [expr {[lindex $rows end] + [[[lindex $histories 0] getMaster] getHeight]}]
set strip_left [expr {[lindex $columns end] + [[[lindex $histories 0] getMaster] getWidth]}]
set north 0
set south 0
set astray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_passthrough.* $name]} {
    if {[from_port [[$inst findITerm D] getNet]]} {
      incr north
      if {[$box yMin] < $history_top} { lappend astray $name }
    } else {
      incr south
      if {[$box yMax] > $history_bottom} { lappend astray $name }
    }
  } elseif {[string match u_fetch.u_plane_out.* $name] && [$box xMin] < $strip_left} {
    lappend astray $name
  }
}
if {$north != 280 || $south != 280 || [llength $astray]} {
  fail "pass-through stages $north north and $south south of 280 each; [llength $astray] flops off their strip: [lrange $astray 0 4]"
} else {
  pass "pass-through stages north and south of the line history, plane queue flops east of it"
}

# scan: 16 chains from scan_in to scan_out, each in one clock domain, none ending on a synchronizer's first stage
proc next_in_chain {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach term [loads_of $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} $master] || ([string match AND2* $master] && [string match scan_*_gate_* [$inst getName]])} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained 0
set chain_faults {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] unconnected"
    continue
  }
  set domains {}
  set last ""
  set step [next_in_chain [$port getNet]]
  set length 0
  while {[llength $step] == 1 && [lindex $step 0] ni [$block getBTerms] && $length < 100000} {
    set last [lindex $step 0]
    dict set domains [domain_of $last] 1
    incr length
    set step [next_in_chain [[$last findITerm QN] getNet]]
  }
  if {[llength $step] != 1 || [[lindex $step 0] getName] ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index breaks after $length flops"
    continue
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index spans [dict keys $domains]"
  }
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$last getName]]} {
    lappend chain_faults "chain $index ends on the first stage [$last getName]"
  }
  incr chained $length
}
set scan_flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDFH}]]
set plain_flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQN}]]
if {$chained != $scan_flops} {
  lappend chain_faults "$chained flops in chains, $scan_flops scan flops"
}
if {$plain_flops} {
  lappend chain_faults "$plain_flops flops without scan"
}
if {[llength $chain_faults]} {
  fail "scan: [join $chain_faults {; }]"
} else {
  pass "16 chains of $chained flops, each in one clock domain"
}

# routing layers: signals on M1 to M7
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
    }
  }
}
set flow_top [$block getMaxRoutingLayer]
if {$max_signal_layer ne "M7" || $flow_top > $top_level || $high} {
  fail "signal layers: settings end at $max_signal_layer, the database's limit is level $flow_top, $high wires above $max_signal_layer"
} else {
  pass "signals limited to M1 to $max_signal_layer"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
