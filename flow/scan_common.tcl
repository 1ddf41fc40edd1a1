# clock domains of the scan flops, shared by the chain stitching and the floorplan check
set clock_roots [dict create \
  u_clock_mux.u_root core \
  u_fclk_test_mux.u_mux fabric \
  u_rclk_test_mux.u_mux register \
  u_clock_mux.u_a_test_mux.u_mux select_a \
  u_clock_mux.u_b_test_mux.u_mux select_b]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc loads_of {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

# the clock domain of a flop: its clock net traced back through gates and buffers to a root
proc domain_of {inst} {
  global clock_roots
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set term [driver_of $net]
    if {$term eq "NULL"} {
      break
    }
    set driver [$term getInst]
    if {[dict exists $clock_roots [$driver getName]]} {
      return [dict get $clock_roots [$driver getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock root found for [$inst getName]"
}

