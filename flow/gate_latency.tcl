# usage: DB=build/flow/5_cts_plane_ss.odb OUT=file openroad -exit flow/gate_latency.tcl
# registers and clock arrival at SS (FUNC_HI, placement parasitics) below each clock gate of the core tree, with
# the clones of a gate counted as the gate, and the ungated registers as one group
source flow/setup.tcl
read_corners {ss}
read_db $::env(DB)
set_wire_estimates
set ::clock_tree_built 1
read_sdc flow/mynah_fbc.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc clock_pin_arrival {pin_name} {
  set latest ""
  foreach vertex [[get_pins $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ cdclk_a \^ \(clock prop\)} [$path tag]]} {
        continue
      }
      if {$latest eq "" || [$path arrival] > $latest} {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "gate_latency: no cdclk_a arrival at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

# walk the core tree from the OR3's net; a register takes the name of the last gate above it
set groups [dict create]
set pending [list [list [$block findNet core_clk] ungated]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net group
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      regsub {_r[0-9]+_[0-9]+(_[0-9]+)?$} [$inst getName] {} name
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $name]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $group]
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
      dict lappend groups $group [clock_pin_arrival "[$inst getName]/CLK"]
    }
  }
}

set file [open $::env(OUT) w]
dict for {group arrivals} $groups {
  set sorted [lsort -real $arrivals]
  puts $file [format "%s %d %.1f %.1f" $group [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}
close $file
