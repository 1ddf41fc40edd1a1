# sourced by place.tcl after buffer_ports: the scan enable as a planned buffer tree

# Leaves of up to 24 enable pins, cut by region and then by position, each on a BUFx4f at its pins' centre; the
# leaves of a region on hubs (BUFx12f at the region's centre, up to 12 leaves each). repair_design then buffers the
# port's net to the hubs. Left to repair_design alone, the enable's 20,000 pins came out of routing with 57 pins
# over the 320 ps slew limit (run signoff_1).
set enable_block [ord::get_db_block]
set enable_port_net [[$enable_block findBTerm scan_en] getNet]
set enable_net ""
foreach term [$enable_port_net getITerms] {
  if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
    set enable_net [[[$term getInst] findITerm Y] getNet]
  }
}
if {$enable_net eq ""} {
  error "scan_enable: scan_en has no port buffer"
}

# The timing-driven global placement has already hung the pins on a chain of slew buffers, so the port buffer's net
# holds a few buffers and run place_5 planned one leaf for them. Those buffers go first, and every pin below them
# comes onto the port buffer's net, where the plan below finds them.
proc enable_flatten {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      if {[llength [$below getBTerms]]} {
        error "scan_enable: [$inst getName] drives a port"
      }
      foreach load [$below getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr removed
      set again 1
    }
  }
  return $removed
}
set enable_removed [enable_flatten $enable_net]
set enable_pins [llength [$enable_net getITerms]]
puts "scan_enable: $enable_removed buffers taken out, $enable_pins pins on [$enable_net getName]"
if {$enable_pins < 10000} {
  error "scan_enable: only $enable_pins pins below the port buffer"
}

set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set hub_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set enable_core [$enable_block getCoreArea]
set enable_columns 6
set enable_rows 6

proc enable_centre {terms} {
  set sx 0
  set sy 0
  foreach term $terms {
    set box [[$term getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $terms]}] [expr {$sy / [llength $terms]}]]
}

proc enable_buffer {master name location input loads} {
  global enable_block
  set inst [odb::dbInst_create $enable_block $master $name]
  set net [odb::dbNet_create $enable_block ${name}_net]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return [$inst findITerm A]
}

# pins by region
set by_region [dict create]
foreach term [$enable_net getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  lassign [enable_centre [list $term]] x y
  set column [expr {min($enable_columns - 1, int(($x - [$enable_core xMin]) * $enable_columns / ([$enable_core xMax] - [$enable_core xMin])))}]
  set row [expr {min($enable_rows - 1, int(($y - [$enable_core yMin]) * $enable_rows / ([$enable_core yMax] - [$enable_core yMin])))}]
  dict lappend by_region [list $column $row] [list $term $x $y]
}

# leaves in strips: the region's pins sorted by x into strips, each strip by y into runs of 24
set leaf_count 0
set hub_count 0
dict for {region pins} $by_region {
  lassign $region column row
  set leaves {}
  set strips [expr {max(1, int(round(sqrt([llength $pins] / 24.0))))}]
  set by_x [lsort -integer -index 1 $pins]
  set strip_size [expr {int(ceil([llength $by_x] / double($strips)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set by_y [lsort -integer -index 2 [lrange $by_x [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]]
    for {set first 0} {$first < [llength $by_y]} {incr first 24} {
      set run [lmap pin [lrange $by_y $first [expr {$first + 23}]] {lindex $pin 0}]
      lappend leaves [enable_buffer $leaf_master scan_en_leaf_$leaf_count [enable_centre $run] $enable_net $run]
      incr leaf_count
    }
  }
  for {set first 0} {$first < [llength $leaves]} {incr first 12} {
    set run [lrange $leaves $first [expr {$first + 11}]]
    enable_buffer $hub_master scan_en_hub_$hub_count [enable_centre $run] $enable_net $run
    incr hub_count
  }
}
puts "scan_enable: $leaf_count leaves on $hub_count hubs in [dict size $by_region] regions"
