source flow/setup.tcl
source flow/scan_common.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set output $::env(OUTPUT)

# the flops and scan_out ports that a net reaches through buffers, inverters and the scan gates, each with the
# number of inversions on the way
proc next_in_chain {net} {
  set pending [list [list $net 0]]
  set seen [dict create]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach term [loads_of $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
        continue
      }
      if {[regexp {^(BUF|HB)} $master] || ([string match AND2* $master] && [string match scan_*_gate_* [$inst getName]])} {
        set step 0
      } elseif {[string match INV* $master]} {
        set step 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$inverted ^ $step}]]
        }
      }
    }
  }
  return $found
}

# each chain from scan_in to scan_out: its flops, and whether scan_out carries scan_in inverted
set chains {}
set file [open $output/chains.txt w]
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "scan shift: scan_in\[$index\] is not connected"
  }
  set flops {}
  set visited [dict create]
  set inverted 0
  while 1 {
    set step [next_in_chain $net]
    if {[llength $step] != 1} {
      error "scan shift: chain $index reaches [llength $step] flops or ports after [llength $flops] flops"
    }
    lassign [lindex $step 0] kind target path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$index\]"} {
        error "scan shift: chain $index ends on [$target getName]"
      }
      break
    }
    if {[dict exists $visited [$target getName]]} {
      error "scan shift: chain $index loops back to [$target getName]"
    }
    lappend flops $target
    dict set visited [$target getName] 1
    set inverted [expr {!$inverted}]
    set net [[$target findITerm QN] getNet]
  }
  puts $file "$index [llength $flops] $inverted"
  puts "scan shift: chain $index, [llength $flops] flops, [expr {$inverted ? {inverting} : {not inverting}}]"
  lappend chains $flops
  incr chained [llength $flops]
}
close $file

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "scan shift: $chained flops in chains, $scan_flops scan flops"
}

# faults, made after the expected chains were written: swap trades the scan inputs of the middle flops of chains 0
# and 1, tie holds the scan input of the middle flop of chain 2 low
set fault ""
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}
if {$fault eq "swap"} {
  set first [lindex $chains 0 [expr {[llength [lindex $chains 0]] / 2}]]
  set second [lindex $chains 1 [expr {[llength [lindex $chains 1]] / 2}]]
  set first_term [$first findITerm SI]
  set second_term [$second findITerm SI]
  set first_net [$first_term getNet]
  set second_net [$second_term getNet]
  $first_term disconnect
  $second_term disconnect
  $first_term connect $second_net
  $second_term connect $first_net
  puts "scan shift: fault, scan inputs of [$first getName] and [$second getName] swapped"
} elseif {$fault eq "tie"} {
  set flop [lindex $chains 2 [expr {[llength [lindex $chains 2]] / 2}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_shift_fault_tie]
  set low [odb::dbNet_create $block scan_shift_fault_low]
  [$tie findITerm L] connect $low
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $low
  puts "scan shift: fault, scan input of [$flop getName] tied low"
} elseif {$fault ne ""} {
  error "scan shift: unknown fault $fault"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $output/mynah_fbc.v
