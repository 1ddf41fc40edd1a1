# usage: MODE=func_hi STAGE=5_cts openroad -exit flow/clock_report.tcl; limits in ps from CORE_INSERTION, CORE_SKEW,
# FCLK_INSERTION and FCLK_SKEW
source flow/setup.tcl
source flow/parasitics.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set core_clock [dict get {func_hi cdclk_a func_lo cdclk_b} $mode]
set limits [dict create core_insertion 400 core_skew 80 fclk_insertion 350 fclk_skew 80]
foreach key [dict keys $limits] {
  set name [string toupper $key]
  if {[info exists ::env($name)]} {
    dict set limits $key $::env($name)
  }
}
read_corners {ss}
read_db $out/$stage.odb
set block [ord::get_db_block]

# register and SRAM clock pins below a root net, through clock buffers, inverters and gates
proc tree_sinks {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "no net $root_name"
  }
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {[$master isBlock]} {
        lappend sinks $term
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK"} {
        lappend sinks $term
      } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]] && $pin in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# latest rising arrival of a clock at a pin, counted from the clock's source pin
proc clock_arrival {pin_name clock} {
  set pin [get_pins $pin_name]
  set latest ""
  foreach vertex [$pin vertices] {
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
    error "no propagated $clock arrival at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

proc tree_figures {root_name clock} {
  set arrivals {}
  foreach term [tree_sinks $root_name] {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    lappend arrivals [list [clock_arrival $name $clock] $name]
  }
  if {[llength $arrivals] < 2} {
    error "$root_name reaches [llength $arrivals] clock pins"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  return [list [llength $arrivals] $latest [expr {$latest - $earliest}] $first $last]
}

set rows {}
set failures {}
proc judge {mode clock figures insertion_limit skew_limit} {
  upvar rows rows failures failures
  lassign $figures count insertion skew first last
  set verdict pass
  if {$insertion_limit ne "" && $insertion > $insertion_limit} {
    set verdict fail
    lappend failures "$mode $clock insertion [format %.1f $insertion] ps over $insertion_limit ps at $last"
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    set verdict fail
    lappend failures "$mode $clock skew [format %.1f $skew] ps over $skew_limit ps, $first to $last"
  }
  lappend rows [format "%-8s %-8s %6d %10.1f %8s %8.1f %8s %6s" $mode $clock $count $insertion \
    [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew [expr {$skew_limit eq "" ? "-" : $skew_limit}] $verdict]
}

# the core clock from its own PLL pin through the mux; the trees are the layout's from here
set ::clock_tree_built 1
set status [catch {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  load_parasitics
  sta::worst_slack_cmd max
  judge $mode $core_clock [tree_figures core_clk $core_clock] [dict get $limits core_insertion] [dict get $limits core_skew]
  judge $mode fclk [tree_figures fab_clk fclk] [dict get $limits fclk_insertion] [dict get $limits fclk_skew]
  judge $mode rclk [tree_figures reg_clk rclk] "" ""
  set port_driver [[[$block findBTerm pln_clk] getNet] getFirstOutput]
  set driver_name "[[$port_driver getInst] getName]/[[$port_driver getMTerm] getName]"
  lappend rows [format "%-8s %-8s %6s %10.1f   at the pln_clk port driver" $mode pln_clk - [clock_arrival $driver_name $core_clock]]
} message]
if {$status} {
  lappend failures "figures not read: $message"
}

file mkdir $out/reports
set file [open $out/reports/${stage}_clocks_$mode.txt w]
puts $file "clock trees, mode $mode, stage $stage, corner ss, latest rising arrival from the clock's pin (ps)"
puts $file [format "%-8s %-8s %6s %10s %8s %8s %8s %6s" mode clock sinks insertion limit skew limit result]
foreach row $rows {
  puts $file $row
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
puts [exec cat $out/reports/${stage}_clocks_$mode.txt]
if {[llength $failures]} {
  exit 1
}
