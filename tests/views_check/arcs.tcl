# arc records for the comparison, one a line, times in ps
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc transition {path} {
  return [dict get {^ rise v fall} [$path edge]]
}

proc clock_port {clock} {
  return [get_full_name [lindex [$clock sources] 0]]
}

proc write_ports {file} {
  foreach port [get_ports *] {
    puts $file "port [get_full_name $port] [get_property $port direction]"
  }
}

# The launching clock edge and its time. Only the path's tag names the edge, so its text is parsed, and a tag
# in another form stops the run.
proc launch_edge {end} {
  set tag [[$end path] tag]
  if {![regexp {^\d+ \S+ [\^v](max|min) (\S+) ([\^v])( \(clock \w+\))? clk_src } $tag -> side clock edge kind]} {
    error "views check: path tag not parsed: $tag"
  }
  set waveform [[get_clocks $clock] waveform]
  if {$edge eq "^"} {
    return [list rise [lindex $waveform 0]]
  }
  return [list fall [lindex $waveform 1]]
}

# Input arcs as the timing model defines them: the delay from the port to the capturing pin, less that pin's clock
# latency, plus its setup or hold time. Both sides count from the port's driving cell and from the clock source,
# and the worst path of each port, clock and transition is kept.
proc write_inputs {file name ends} {
  set worst [dict create]
  foreach end $ends {
    if {[$end is_output_delay]} {
      puts $file "unexpected $name [get_full_name [$end pin]] through"
      continue
    }
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
      puts $file "unexpected $name [get_full_name [$end pin]] unclocked"
      continue
    }
    set start [lindex [get_property $end points] 0]
    set delay [expr {[[$end path] arrival] - [$start arrival]}]
    set latency [$end target_clk_delay]
    if {[$end min_max] eq "max"} {
      set check setup
      set value [expr {$delay - $latency + [$end margin]}]
    } else {
      set check hold
      set value [expr {$latency - $delay + [$end margin]}]
    }
    set key [list $check $name [clock_port $clock] [transition $start]]
    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
      dict set worst $key $value
    }
  }
  dict for {key value} $worst {
    puts $file "arc [join $key] [ps $value]"
  }
}

# clock to output: arrival at the port from the launching clock edge, the latest or the earliest
proc write_outputs {file name ends kind} {
  set worst [dict create]
  foreach end $ends {
    lassign [launch_edge $end] edge time
    set value [expr {[[$end path] arrival] - $time}]
    set key [list $kind $name [clock_port [get_property $end startpoint_clock]] $edge [transition [$end path]]]
    if {![dict exists $worst $key] || ($kind ne "output_min" && $value > [dict get $worst $key])
        || ($kind eq "output_min" && $value < [dict get $worst $key])} {
      dict set worst $key $value
    }
  }
  dict for {key value} $worst {
    puts $file "arc [join $key] [ps $value]"
  }
}
