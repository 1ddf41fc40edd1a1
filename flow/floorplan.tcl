source flow/setup.tcl
source flow/floorplan_settings.tcl
read_physical
read_corners {ss}
read_verilog $out/1_synth.v
link_design mynah_fbc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# synthesized area against the outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.3f" $cell_area $macro_area \
  $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set left $die_margin
set bottom $die_margin
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$right + $die_margin}] [expr {$top + $die_margin}]] \
  -core_area [list $left $bottom $right $top]
source $platform/openRoad/make_tracks.tcl

# macro sizes, from the LEF
foreach {master count} {fakeregfile_128x64 4 fakeram_256x128 4 fakeram_256x64 5} {
  if {[llength [instances_of $master]] != $count} {
    error "floorplan: [llength [instances_of $master]] instances of $master, $count expected"
  }
}
set regfile [lindex [instances_of fakeregfile_128x64] 0]
set history [lindex [instances_of fakeram_256x128] 0]
set table [lindex [instances_of fakeram_256x64] 0]
foreach {name inst} [list regfile $regfile history $history table $table] {
  set master [$inst getMaster]
  set width($name) [expr {[$master getWidth] / double($dbu)}]
  set height($name) [expr {[$master getHeight] / double($dbu)}]
}

# Macros sit on the site and row grid, so that rows stay whole beside them, and on a row whose height also puts their
# pins on the M4 tracks. The pins are 24 nm squares at the macro's edge, and the router cannot reach one whose centre
# lies between tracks (DRT-0419, then DRT-0255 in run route_1). Both grids meet every 2.16 um.
set m4_pitch 0.048
set m4_offset 0.012
proc on_pin_tracks {inst y} {
  global m4_pitch m4_offset dbu
  foreach term [[$inst getMaster] getMTerms] {
    if {[regexp {clk$} [$term getName]]} {
      set pin [$term getBBox]
      break
    }
  }
  set centre [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $m4_offset}]
  set steps [expr {$centre / $m4_pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

proc place {inst x y orientation} {
  global left bottom site_width row_height
  set x [expr {$left + $site_width * ceil(($x - $left) / $site_width - 1e-6)}]
  set y [expr {$bottom + $row_height * ceil(($y - $bottom) / $row_height - 1e-6)}]
  while {![on_pin_tracks $inst $y]} {
    set y [expr {$y + $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc below_grid {y {inst ""}} {
  global bottom row_height
  set y [expr {$bottom + $row_height * floor(($y - $bottom) / $row_height + 1e-6)}]
  while {$inst ne "" && ![on_pin_tracks $inst $y]} {
    set y [expr {$y - $row_height}]
  }
  return $y
}

proc left_of_grid {x} {
  global left site_width
  return [expr {$left + $site_width * floor(($x - $left) / $site_width + 1e-6)}]
}

proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# return buffer: a column behind the fclk strip, pins east toward the core
set regfiles [instances_of fakeregfile_128x64]
set column_height [expr {[llength $regfiles] * $height(regfile)}]
set table_bottom [below_grid [expr {$top - $height(table)}] $table]
set column_top [expr {$bottom + ($table_bottom - $bottom - $macro_spacing + $column_height) / 2.0}]
set x [expr {$left + $fclk_strip}]
set y [expr {$column_top - $column_height}]
foreach inst [lreverse $regfiles] {
  place $inst $x $y MY
  set y [lindex [box_of $inst] 3]
}

# line history: 2 x 2 on the east side, pins west toward the pixel pipe, plane strip east of it
set histories [instances_of fakeram_256x128]
set east_column [left_of_grid [expr {$right - $plane_strip - $width(history)}]]
set west_column [left_of_grid [expr {$east_column - $pin_channel - $width(history)}]]
set history_bottom [expr {$bottom + ($core_height - 2 * $height(history)) / 2.0}]
place [lindex $histories 2] $west_column $history_bottom R0
place [lindex $histories 3] $east_column $history_bottom R0
set history_middle [lindex [box_of [lindex $histories 2]] 3]
place [lindex $histories 0] $west_column $history_middle R0
place [lindex $histories 1] $east_column $history_middle R0
lassign [box_of [lindex $histories 2]] west_column history_bottom
lassign [box_of [lindex $histories 1]] east_column - - history_top

# segment state: a row on the north edge from the west corner, in pairs that face each other across a pin channel
set tables [instances_of fakeram_256x64]
set x $left
set orientation MY
foreach inst $tables {
  if {$orientation eq "R0"} {
    set x [expr {$x + $pin_channel}]
  }
  place $inst $x $table_bottom $orientation
  lassign [box_of $inst] - - x
  set orientation [expr {$orientation eq "MY" ? "R0" : "MY"}]
}
set table_right $x
if {$table_right + $pin_channel > $west_column - $pin_channel && $top - $height(table) < $history_top} {
  error "floorplan: the segment-state row ($table_right um) runs into the line-history channel ($west_column um)"
}

# pin channels: the global placer leaves them mostly free for the hold buffers of the macro inputs
foreach inst [concat $regfiles $histories $tables] {
  lassign [box_of $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "MY"} {
    set x1 $x2
    set x2 [expr {$x2 + $pin_channel}]
  } else {
    set x2 $x1
    set x1 [expr {$x1 - $pin_channel}]
  }
  set blockage [odb::dbBlockage_create $block [dbu [expr {max($x1, $left)}]] [dbu $y1] [dbu [expr {min($x2, $right)}]] [dbu $y2]]
  $blockage setMaxDensity $channel_density
}

# M3 beside the macros' west and east edges: the macros obstruct M1 to M4 whole, and the site grid (54 nm) puts the
# first M3 track outside an edge 27 to 29 nm from it. A wire there keeps the 18 nm spacing, but a VIA23 there has an
# M2 pad 14 nm to the side and lies 13 to 15 nm from the macro's M2 obstruction. Each M3 track nearer to an edge
# than that pad's half width and the spacing is taken by a routing obstruction, so that the router places no via
# on it; the next track out keeps its full spacing to the obstruction.
proc m3_edge_obstructions {insts} {
  global block
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set grid [$block findTrackGrid $m3]
  set tracks [$grid getGridX]
  set via_half 0
  foreach box [[$tech findVia VIA23] getBoxes] {
    if {[$box getTechLayer] eq $m2} {
      set via_half [expr {max($via_half, ([$box xMax] - [$box xMin]) / 2)}]
    }
  }
  set reach [expr {$via_half + [$m2 getSpacing]}]
  set keep [expr {[$m3 getWidth] / 2 + [$m3 getSpacing]}]
  set count 0
  foreach inst $insts {
    set box [$inst getBBox]
    set west [$box xMin]
    set east [$box xMax]
    set outer_west {}
    set outer_east {}
    foreach x $tracks {
      if {$x < $west && $west - $x >= $reach} {
        set outer_west $x
      }
      if {$x > $east && $x - $east >= $reach && $outer_east eq ""} {
        set outer_east $x
      }
    }
    foreach {x1 x2} [list [expr {$outer_west + $keep}] $west $east [expr {$outer_east - $keep}]] {
      if {$x2 > $x1} {
        odb::dbObstruction_create $block $m3 $x1 [$box yMin] $x2 [$box yMax]
        incr count
      }
    }
  }
  puts "floorplan: $count M3 obstructions at macro edges (VIA23 pad $via_half nm, spacing [$m2 getSpacing] nm)"
}
m3_edge_obstructions [concat $regfiles $histories $tables]

# rows end a halo short of every macro, then taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: fabric west and plane east on M4 and M6, the rest south and north on M5 and M7; the placer's notes on
# snapping each pin to its track are left out
suppress_message PPL 70
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $found]
}

proc spread {names edge from to layers} {
  global left right bottom top die_margin
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list [expr {$right + $die_margin}] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [expr {$top + $die_margin}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $::pin_size($layer) -force_to_die_boundary
    incr index
  }
}

set pin_size(M4) {0.096 0.024}
set pin_size(M6) {0.128 0.032}
set pin_size(M5) {0.024 0.096}
set pin_size(M7) {0.032 0.128}

set fabric_pins [ports {fab_rd_* fab_wr_* fab_snp_*}]
spread $fabric_pins west [expr {$bottom + 2}] [expr {$table_bottom - 2}] {M4 M6}

set plane_pins [ports pln_*]
spread $plane_pins east $history_bottom $history_top {M4 M6}

# pt_in and pt_out: same bit order and x on both edges, over the line-history block
set pass_from [expr {$west_column - $pin_channel}]
set pass_to [expr {$right - 2}]
spread [ports pt_in*] north $pass_from $pass_to {M5 M7}
spread [ports pt_out*] south $pass_from $pass_to {M5 M7}

set south_pins [concat [ports reg_*] [ports {core_rst_n fab_rst_n}] [ports {cdclk_a cdclk_b fclk rclk tclk}] [ports scan_*]]
spread $south_pins south [expr {$left + $fclk_strip}] [expr {$pass_from - 2}] {M5 M7}

# pass-through stages north and south of the line-history block, plane queue and pln_clk buffer east of it; they
# are packed in bit order beside their pins and held while the placer runs, since its fences do not mix with the
# channels' partial blockages
proc bit_of {inst} {
  if {[regexp {\[([0-9]+)\\?\]\$[^\[]*$} [$inst getName] -> bit]} {
    return $bit
  }
  return -1
}

proc pin_at {name axis} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {($axis eq "x" ? [$box xCenter] : [$box yCenter]) / double($::dbu)}]
}

proc flops_in {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# slots of a scan flop's width, spread over the strip in key order: along y by rows, or along x by columns
proc pack {name members box fill} {
  global site_width row_height
  lassign $box x1 y1 x2 y2
  set slot [expr {1.35 + 2 * $site_width}]
  set columns [expr {int(floor(($x2 - $x1) / $slot))}]
  set rows [expr {int(floor(($y2 - $y1) / $row_height))}]
  set count [llength $members]
  if {$count > $columns * $rows} {
    error "floorplan: $name needs $count slots, the strip has [expr {$columns * $rows}]"
  }
  set lines [expr {$fill eq "rows" ? $rows : $columns}]
  set depth [expr {$fill eq "rows" ? $columns : $rows}]
  set filled [dict create]
  set line 0
  set index 0
  foreach member [lsort -real -index 1 $members] {
    set inst [lindex $member 0]
    set line [expr {max($line, $index * $lines / $count)}]
    while {[dict exists $filled $line] && [dict get $filled $line] >= $depth} {
      incr line
    }
    dict incr filled $line
    set place [expr {[dict get $filled $line] - 1}]
    if {$fill eq "rows"} {
      lassign [list $place $line] column row
    } else {
      lassign [list $line $place] column row
    }
    set x [dbu [left_of_grid [expr {$x1 + $column * $slot}]]]
    set y [dbu [below_grid [expr {$y1 + $row * $row_height}]]]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "floorplan: %s holds %d cells" $name $count]
}

set row_orient [dict create]
foreach row [[ord::get_db_block] getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set pass_north {}
set pass_south {}
foreach inst [flops_in u_passthrough.*] {
  set member [list $inst [pin_at "pt_in\[[bit_of $inst]\]" x]]
  if {[llength [[[$inst findITerm D] getNet] getBTerms]]} {
    lappend pass_north $member
  } else {
    lappend pass_south $member
  }
}
set plane_cells {}
foreach inst [flops_in u_fetch.u_plane_out.*] {
  set bit [bit_of $inst]
  set pin [expr {$bit >= 0 ? "pln_data\[[expr {$bit % 128}]\]" : "pln_valid"}]
  lappend plane_cells [list $inst [pin_at $pin y]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_pln_clk_buffer.* [$inst getName]]} {
    lappend plane_cells [list $inst [pin_at pln_clk y]]
  }
}

# a micron clear of the halo, where the rails run whole
set clear [expr {$macro_halo + 1.0}]
set pass_left [expr {$west_column - $pin_channel}]
set strip_left [expr {$east_column + $width(history) + $clear}]
pack pass_north $pass_north [list $pass_left [expr {$history_top + $clear}] $right $top] columns
pack pass_south $pass_south [list $pass_left [expr {$history_bottom - $clear - 4.0}] $right [expr {$history_bottom - $clear}]] columns
pack plane_strip $plane_cells [list $strip_left $history_bottom $right $history_top] rows

write_db $out/2_floorplan.odb
