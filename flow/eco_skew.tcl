# sourced by flow/eco.tcl when sizing leaves setup misses in the functional session

# The misses left by sizing are captured on early branches of the core tree (the ahead-queue registers sit 58 ps
# before the registers that launch into them, run cts_5). A buffer on the capture registers' own leaf branch makes
# their clock later, as far as the slack of the paths they launch allows; hold is repaired after this.
set skew_margin 5.0
set skew_masters {BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L}

proc skew_arrival {pin} {
  # the iterator reads the last search, so the timing is brought up to date first
  sta::worst_slack_cmd max
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "eco_skew: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui $latest]
}

proc skew_launch_slack {clock_pin} {
  set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  return $slack
}

# failing register endpoints, grouped by the net that clocks them; the path ends are read out before the next search,
# which frees them
set skew_failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {![$end is_path_delay]} {
    lappend skew_failing [list [get_cells -of_objects [$end pin]] [sta::time_sta_ui [$end slack]]]
  }
}
set skew_groups [dict create]
foreach failing $skew_failing {
  lassign $failing inst slack
  if {![regexp {^(SDFH|DFFH)} [get_property $inst ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1} {
    error "eco_skew: [get_full_name $inst] has [llength $clock_pin] clock pins"
  }
  set needed [expr {-$slack + $skew_margin}]
  set allowed [expr {[skew_launch_slack $clock_pin] - $skew_margin}]
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  dict lappend skew_groups [$net getName] [list $clock_pin $needed $allowed]
}

set skew_index 0
dict for {net_name members} $skew_groups {
  set needed 0.0
  set allowed 1e6
  set pins {}
  foreach member $members {
    lassign $member pin member_needed member_allowed
    set needed [expr {max($needed, $member_needed)}]
    set allowed [expr {min($allowed, $member_allowed)}]
    lappend pins $pin
  }
  if {$allowed < 3.0} {
    puts $report [format "eco: skew none on %s, %d registers need %.1f ps, their launches allow %.1f ps" $net_name \
      [llength $pins] $needed $allowed]
    continue
  }

  # the buffer stands at the registers' centre
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set location [list [ord::dbu_to_microns [expr {int($sx / [llength $pins])}]] \
    [ord::dbu_to_microns [expr {int($sy / [llength $pins])}]]]
  set before [skew_arrival [lindex $pins 0]]
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell [lindex $skew_masters 0] \
    -location $location -buffer_name skew_buffer -net_name skew_net
  set skew_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {[$skew_net getName] eq $net_name} {
    error "eco_skew: no buffer went in on $net_name"
  }
  $skew_net setSigType CLOCK
  set buffer ""
  foreach term [$skew_net getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [[$term getInst] getName]
    }
  }

  # the slowest master whose delay stays within what the launches allow
  set chosen ""
  set gain 0.0
  foreach master $skew_masters {
    replace_cell $buffer $master
    set trial [expr {[skew_arrival [lindex $pins 0]] - $before}]
    if {$trial > $allowed} {
      break
    }
    set chosen $master
    set gain $trial
    if {$trial >= $needed} {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffers $buffer
    puts $report [format "eco: skew none on %s, the fastest buffer (%s) is later than the %.1f ps allowed" $net_name \
      [lindex $skew_masters 0] $allowed]
    continue
  }
  replace_cell $buffer $chosen
  puts $report [format "eco: skew %s (%s) on %s for %d registers, %.1f ps later (needed %.1f, allowed %.1f)" $chosen \
    $buffer $net_name [llength $pins] $gain $needed $allowed]
  incr skew_index
}
puts $report "eco: $skew_index skew buffers"
