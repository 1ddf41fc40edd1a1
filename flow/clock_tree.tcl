source flow/setup.tcl
read_corners {ss}
read_db $out/4_place.odb
read_sdc flow/mynah_fbc.sdc
set_wire_estimates
set_dont_use $dont_use
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set report_file [file join $out reports clock_tree.txt]
file mkdir [file dirname $report_file]
set report [open $report_file w]

# The core tree is planned from the floorplan: the OR3 root stays beside the PLL pins on the south edge, a buffered
# trunk climbs to the core's centre, and an H-tree of strong buffers on the upper clock layers spreads it to one tap
# in each of 4 x 4 regions. Each clock gate is cloned so that every clone's registers lie in one region, and every
# clone sits at its region's tap. The registers without a gate hang on a buffer at the tap, so that every register
# sees a tap, one gate-like stage and a leaf tree.
set columns 4
set rows 4
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set stage_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

# Every gate of the tree drives a leaf of up to 300 registers, and the mux's cells set the start of every branch:
# both take the fast threshold and the gates a larger size.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach {name master} {u_clock_mux.u_a_gate ICGx2_ASAP7_75t_SL u_clock_mux.u_b_gate ICGx2_ASAP7_75t_SL
    u_clock_mux.u_root OR3x2_ASAP7_75t_SL} {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

proc region_of {x y} {
  global core core_width core_height columns rows
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) * $columns / $core_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) * $rows / $core_height)))}]
  return [list $column $row]
}

proc region_centre {column row} {
  global core core_width core_height columns rows
  return [list [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}] \
    [expr {[$core yMin] + int(($row + 0.5) * $core_height / $rows)}]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# SRAM clock pins and the plane clock buffer leave the tree while it is built. They are hung later on a branch of
# their own whose latency is planned from their paths' slack (flow/cts.tcl).
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {}
    foreach term [$inst getITerms] {
      if {[regexp {clk$} [[$term getMTerm] getName]]} {
        lappend pins $term
      }
    }
  } elseif {[$inst getName] eq "u_pln_clk_buffer.u_buf"} {
    set pins [list [$inst findITerm A]]
  } else {
    continue
  }
  foreach term $pins {
    set net [$term getNet]
    lappend detached "[$inst getName] [[$term getMTerm] getName] [$net getName]"
    $term disconnect
  }
}
puts "clock_tree: [llength $detached] clock pins detached"
set detached_file [open [file join $out clock_tree_detached.txt] w]
puts $detached_file [join $detached \n]
close $detached_file

# the core root's loads: gates and registers
set root_net [$block findNet core_clk]
set gates {}
set ungated {}
foreach term [$root_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
    lappend ungated $term
  } else {
    error "clock_tree: core_clk drives [$inst getName] ($master), neither a gate nor a register"
  }
}
puts "clock_tree: core_clk drives [llength $gates] gates and [llength $ungated] registers"

# register clock pins of each gate by region; a region with fewer than 16 of a gate's registers joins the gate's
# nearest larger group, since a clone for a handful of registers would have a much shorter leaf, and a group of more
# than 128 is split across, since its leaf would need a level more than the rest
set smallest 16
set largest 128
set groups {}
foreach gate $gates {
  set by_region [dict create]
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set load [$term getInst]
    if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]] || [[$term getMTerm] getName] ne "CLK"} {
      error "clock_tree: [$gate getName] drives [$load getName], not a register"
    }
    dict lappend by_region [region_of {*}[centre_of $load]] $term
  }
  set large [dict create]
  dict for {region terms} $by_region {
    if {[llength $terms] >= $smallest} {
      dict set large $region {}
    }
  }
  if {![dict size $large]} {
    set most ""
    dict for {region terms} $by_region {
      if {$most eq "" || [llength $terms] > $most_count} {
        set most $region
        set most_count [llength $terms]
      }
    }
    dict set large $most {}
  }
  dict for {region terms} $by_region {
    lassign $region column row
    set nearest ""
    dict for {other members} $large {
      lassign $other c r
      set distance [expr {abs($c - $column) + abs($r - $row)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    dict lappend large $nearest {*}$terms
  }
  lappend groups [list $gate $large]
}

# clones; the largest group keeps the original gate
set stages [dict create]
set leaf_nets {}
set table {}
set clone_count 0
foreach entry $groups {
  lassign $entry gate by_region
  set parts {}
  dict for {region terms} $by_region {
    set count [expr {int(ceil([llength $terms] / double($largest)))}]
    set sorted [lsort -integer -index 1 [lmap term $terms {list $term {*}[centre_of [$term getInst]]}]]
    set size [expr {int(ceil([llength $terms] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      lappend parts [list $region $part [lmap entry $slice {lindex $entry 0}]]
    }
  }
  set ordered [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $parts]
  set first 1
  foreach entry $ordered {
    lassign $entry region part terms
    lassign $region column row
    set suffix [expr {$part ? "_r${column}_${row}_$part" : "_r${column}_$row"}]
    if {$first} {
      set cell $gate
      $gate swapMaster $gate_master
      set net [[$gate findITerm GCLK] getNet]
      [$gate findITerm CLK] disconnect
      set first 0
    } else {
      set cell [odb::dbInst_create $block $gate_master "[$gate getName]$suffix"]
      foreach term [$gate getITerms] {
        set name [[$term getMTerm] getName]
        if {$name in {ENA SE} && [$term getNet] ne "NULL"} {
          [$cell findITerm $name] connect [$term getNet]
        }
      }
      set net [new_clock_net "[[[$gate findITerm GCLK] getNet] getName]$suffix"]
      [$cell findITerm GCLK] connect $net
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
      incr clone_count
    }
    dict lappend stages $region [$cell findITerm CLK]
    lappend leaf_nets $net
    lappend table [list [$cell getName] $column $row [llength $terms] $net]
  }
}
puts "clock_tree: $clone_count gate clones"

# registers without a gate, by region and in runs of up to 128, on a buffer that stands in for a gate
set by_region [dict create]
foreach term $ungated {
  dict lappend by_region [region_of {*}[centre_of [$term getInst]]] $term
}
dict for {region terms} $by_region {
  lassign $region column row
  set count [expr {int(ceil([llength $terms] / double($largest)))}]
  set sorted [lsort -integer -index 1 [lmap term $terms {list $term {*}[centre_of [$term getInst]]}]]
  set size [expr {int(ceil([llength $terms] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set name free_${column}_${row}_$part
    set net [new_clock_net clknet_$name]
    set cell [new_cell $stage_master clkbuf_$name {*}[region_centre $column $row]]
    [$cell findITerm Y] connect $net
    set slice [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    foreach entry $slice {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $net
    }
    dict lappend stages $region [$cell findITerm A]
    lappend leaf_nets $net
    lappend table [list [$cell getName] $column $row [llength $slice] $net]
  }
}

# Taps: the gates of a region stand in a block of rows at its centre, and a tap buffer drives each run of 6. One
# buffer for a region's 60 gates gave 136 ps of slew, and runs of 8 about 59 ps at TT against the 60 ps limit.
set per_tap 6
set across 6
set pitch [expr {3 * $microns}]
set row_step [expr {4 * 270}]
set taps [dict create]
dict for {region inputs} $stages {
  lassign $region column row
  lassign [region_centre $column $row] cx cy
  set count [llength $inputs]
  set lines [expr {int(ceil($count / double($across)))}]
  set index 0
  foreach term $inputs {
    set x [expr {$cx + (($index % $across) - ($across - 1) / 2.0) * $pitch}]
    set y [expr {$cy + (($index / $across) - ($lines - 1) / 2.0) * $row_step}]
    place_at [$term getInst] [expr {int($x)}] [expr {int($y)}]
    incr index
  }
  for {set first 0} {$first < $count} {incr first $per_tap} {
    set run [lrange $inputs $first [expr {$first + $per_tap - 1}]]
    set sx 0
    set sy 0
    foreach term $run {
      lassign [centre_of [$term getInst]] x y
      incr sx $x
      incr sy $y
    }
    set name tap_${column}_${row}_[expr {$first / $per_tap}]
    set net [new_clock_net clknet_$name]
    set buffer [new_cell $trunk_master clkbuf_$name [expr {$sx / [llength $run]}] [expr {$sy / [llength $run]}]]
    [$buffer findITerm Y] connect $net
    foreach term $run {
      $term connect $net
    }
    dict lappend taps $region $buffer
  }
}
puts "clock_tree: [llength [concat {*}[dict values $taps]]] tap buffers in [dict size $taps] regions"

# The H-tree: the centre splits east and west, then north and south, and each of those four nodes drives the tap
# buffers of its 2 x 2 regions. A node with more than six loads is doubled at the same place.
proc tree_node {name x y loads} {
  global trunk_master
  set net [new_clock_net clknet_$name]
  set buffer [new_cell $trunk_master clkbuf_$name $x $y]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    [$load findITerm A] connect $net
  }
  return $buffer
}

proc subtree {name x0 y0 x1 y1 level} {
  global taps
  if {$x1 - $x0 <= 2 && $y1 - $y0 <= 2} {
    set loads {}
    for {set column $x0} {$column < $x1} {incr column} {
      for {set row $y0} {$row < $y1} {incr row} {
        if {[dict exists $taps [list $column $row]]} {
          lappend loads {*}[dict get $taps [list $column $row]]
        }
      }
    }
  } else {
    if {$level % 2 == 0} {
      set middle [expr {$x0 + ($x1 - $x0) / 2}]
      set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    } else {
      set middle [expr {$y0 + ($y1 - $y0) / 2}]
      set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    }
    set loads {}
    set index 0
    foreach half $halves {
      lappend loads {*}[subtree ${name}_$index {*}$half [expr {$level + 1}]]
      incr index
    }
  }
  if {![llength $loads]} {
    return {}
  }
  lassign [node_point $x0 $y0 $x1 $y1] px py
  set nodes {}
  set count [expr {int(ceil([llength $loads] / 6.0))}]
  set size [expr {int(ceil([llength $loads] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set suffix [expr {$index ? "_n$index" : ""}]
    lappend nodes [tree_node $name$suffix $px $py [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
  }
  return $nodes
}

# a node sits at the centre of the regions below it
proc node_point {x0 y0 x1 y1} {
  global core core_width core_height columns rows
  return [list [expr {[$core xMin] + int(($x0 + $x1) / 2.0 * $core_width / $columns)}] \
    [expr {[$core yMin] + int(($y0 + $y1) / 2.0 * $core_height / $rows)}]]
}

set centre [lindex [subtree htree 0 0 $columns $rows 0] 0]
lassign [centre_of $centre] centre_x centre_y

# trunk from the OR3 to the centre, a repeater every 70 um or so
set root [$block findInst u_clock_mux.u_root]
lassign [centre_of $root] root_x root_y
set length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set repeaters [expr {max(1, int(ceil($length / double(70 * $microns))))}]
set load $centre
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  set fraction [expr {$index / double($repeaters)}]
  set px [expr {int($root_x + ($centre_x - $root_x) * $fraction)}]
  set py [expr {int($root_y + ($centre_y - $root_y) * $fraction)}]
  set load [tree_node trunk_$index $px $py [list $load]]
}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    error "clock_tree: core_clk still drives [[$term getInst] getName]"
  }
}
[$load findITerm A] connect $root_net
puts [format "clock_tree: trunk of %d repeaters over %.1f um to the centre at %.1f %.1f um" $repeaters \
  [expr {$length / double($microns)}] [expr {$centre_x / double($microns)}] [expr {$centre_y / double($microns)}]]

global_connect
detailed_placement
check_placement

# Leaves below every gate and tap buffer. With the net list the builder keeps the trunk as it is and builds each leaf
# net alone; the leaves are balanced across the gates afterwards (flow/cts.tcl). The builder splits the list on
# spaces and looks each name up in the database, so the names go as one string, escapes and all. Its clock net
# repair stays for flow/cts.tcl: here it would buffer the fclk and rclk roots, and the builder then skips them.
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -clk_nets [join [lmap net $leaf_nets {$net getName}] " "] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load
detailed_placement

# latest rising arrival of a clock at a pin
proc clock_pin_arrival {pin_name clock} {
  set latest ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "clock_tree: no propagated $clock arrival at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

# arrivals at the register clock pins below a load of a leaf net
proc leaf_arrivals {term clock} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list [clock_pin_arrival "[$inst getName]/[[$term getMTerm] getName]" $clock]]
  }
  # the builder's dummy loads drive nothing
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set arrivals {}
  foreach next [$net getITerms] {
    if {[$next isInputSignal]} {
      lappend arrivals {*}[leaf_arrivals $next $clock]
    }
  }
  return $arrivals
}

# arrival span of the registers below a gate or free buffer
proc stage_span {row} {
  lassign $row name column row_index count net
  set arrivals {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend arrivals {*}[leaf_arrivals $term cdclk_a]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc stage_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Balance: a branch whose earliest register is more than 60 ps before the latest register of the tree gets a buffer
# ahead of its gate, one a round, as long as that keeps its own latest register ahead of the tree's.
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set skew_goal 60
set pads [dict create]
set pad_count 0
for {set round 1} {$round <= 8} {incr round} {
  sta::worst_slack_cmd max
  set spans {}
  set latest 0
  foreach row $table {
    set span [stage_span $row]
    lappend spans $span
    set latest [expr {max($latest, [lindex $span 1])}]
  }
  set padded 0
  foreach row $table span $spans {
    lassign $span early late
    if {$early >= $latest - $skew_goal || $late + 12 > $latest} {
      continue
    }
    set inst [$block findInst [lindex $row 0]]
    set input [stage_input $inst]
    set pad [odb::dbInst_create $block $pad_master clkbuf_pad_$pad_count]
    set branch [new_clock_net clknet_pad_$pad_count]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $branch
    [$pad findITerm Y] connect $branch
    dict incr pads [lindex $row 0]
    incr pad_count
    incr padded
  }
  puts [format "clock_tree: balance round %d, latest %.1f ps, %d branches padded" $round $latest $padded]
  if {!$padded} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# branch latency of every gate and free buffer at SS, placement parasitics
sta::worst_slack_cmd max
puts $report "clock_tree: core leaves at SS, FUNC_HI, placement parasitics (ps)"
puts $report [format "%-70s %6s %5s %4s %9s %9s %9s" stage region flops pads gate_in earliest latest]
foreach row $table {
  lassign $row name column row_index count net
  set inst [$block findInst $name]
  set gate_in [clock_pin_arrival "$name/[[[stage_input $inst] getMTerm] getName]" cdclk_a]
  lassign [stage_span $row] early late
  set padding [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
  puts $report [format "%-70s %3d,%-2d %5d %4d %9.1f %9.1f %9.1f" $name $column $row_index $count $padding $gate_in \
    $early $late]
}
close $report

write_db $out/5_tree.odb
