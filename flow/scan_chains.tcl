# sourced by global_place.tcl: 16 chains, each in one clock domain, stitched by location

set chain_count 16
source flow/scan_common.tcl

# the flop that a synchronizer's first stage feeds, directly or through one inverter or buffer
proc successor_of {inst} {
  set flops {}
  foreach term [loads_of [[$inst findITerm QN] getNet]] {
    set load [$term getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
      lappend flops $load
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach next [loads_of [[$load findITerm Y] getNet]] {
        if {[string match SDFH* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          lappend flops [$next getInst]
        }
      }
    }
  }
  if {[llength $flops] != 1} {
    error "scan: synchronizer stage [$inst getName] feeds [llength $flops] flops"
  }
  return [lindex $flops 0]
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]

# units to stitch: single flops, and each synchronizer's first stage followed by its second
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set following {}
foreach inst $flops {
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    dict set following [$inst getName] [successor_of $inst]
  }
}
set second_stages [dict values $following]
set units [dict create]
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $following [$inst getName]]} {
    lappend unit [dict get $following [$inst getName]]
  }
  dict lappend units [domain_of $inst] $unit
}

# one chain for each domain, the rest to the domains whose chains are longest
set chains [dict create]
dict for {domain members} $units {
  dict set chains $domain 1
}
for {set spare [expr {$chain_count - [dict size $chains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length 0
  dict for {domain members} $units {
    set each [expr {[llength $members] / double([dict get $chains $domain])}]
    if {$each > $length} {
      set longest $domain
      set length $each
    }
  }
  dict incr chains $longest
}

# within a domain: bands by x, each band up its west half and down its east half, so both ends lie south
proc order_band {band} {
  set by_x [lsort -integer -index 1 $band]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core_bottom [[$block getCoreArea] yMin]

proc gate {name a b out} {
  global block gate_master
  set inst [odb::dbInst_create $block $gate_master $name]
  [$inst findITerm A] connect $a
  [$inst findITerm B] connect $b
  [$inst findITerm Y] connect $out
  return $inst
}

proc place_near_port {inst port} {
  global block core_bottom
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {$core_bottom + 540}]
  $inst setPlacementStatus PLACED
}

set index 0
set lengths {}
foreach domain [lsort [dict keys $units]] {
  set members {}
  foreach unit [dict get $units $domain] {
    lassign [location_of [lindex $unit 0]] x y
    lappend members [list $unit $x $y]
  }
  set members [lsort -integer -index 1 $members]
  set count [dict get $chains $domain]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set band 0} {$band < $count} {incr band} {
    set ordered [order_band [lrange $members [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
    set chain {}
    foreach member $ordered {
      lappend chain {*}[lindex $member 0]
    }

    # scan_in, gated by scan_mode, into the first flop
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set in_net [$port_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $port_in connect $in_net
    }
    set head_net [odb::dbNet_create $block "scan_head_$index"]
    place_near_port [gate "scan_in_gate_$index" $in_net $scan_mode $head_net] "scan_in\[$index\]"
    set previous $head_net

    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the last flop, gated by scan_mode, onto scan_out in place of the tie that held it low
    set port_out [$block findBTerm "scan_out\[$index\]"]
    set tail_net [$port_out getNet]
    if {$tail_net eq "NULL"} {
      set tail_net [odb::dbNet_create $block "scan_out\[$index\]"]
      $port_out connect $tail_net
    }
    foreach term [$tail_net getITerms] {
      if {[$term isOutputSignal]} {
        $term disconnect
      }
    }
    # buffer_ports passes over an output that the flow's case analysis holds low, so the port gets its buffer here
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    place_near_port [gate "scan_out_gate_$index" $previous $scan_mode $gated_net] "scan_out\[$index\]"
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    [$port_buffer findITerm A] connect $gated_net
    [$port_buffer findITerm Y] connect $tail_net
    place_near_port $port_buffer "scan_out\[$index\]"

    lappend lengths "$domain:[llength $chain]"
    incr index
  }
}

# ties and buffers left driving nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set out_term NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set out_term $term
      }
    }
    if {$out_term eq "NULL"} {
      continue
    }
    set net [$out_term getNet]
    if {$net eq "NULL" || ([llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

puts "scan: $index chains, flops in each: $lengths"
