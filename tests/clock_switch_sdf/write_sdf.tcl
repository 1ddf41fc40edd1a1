# usage: DATABASE=... SPEF=... CORNER=ss|ff OUTPUT=... [NETLIST=1] [FAULT=gates|bypass] openroad -exit write_sdf.tcl
source flow/setup.tcl
set corner $::env(CORNER)
set output $::env(OUTPUT)
read_corners [list $corner]
read_db $::env(DATABASE)
set block [ord::get_db_block]

# physical-only cells carry no function and no arcs
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# one corner a session, as for the hand-off views
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func_hi.sdc
set_propagated_clock [all_clocks]

# FUNC_HI holds the b side's gate output at 0, which leaves the gate and the root's B input without delays. The
# simulation runs both sides, so that case analysis is lifted here.
unset_case_analysis [get_pins u_clock_mux.u_b_gate/GCLK]

# the database keeps the netlist's escapes, which the patterns leave out
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock switch: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

set root [find_inst {u_clock_mux.u_root}]
set a_select [find_inst {u_clock_mux.u_a_sync.stage1\[1\]*}]
set b_select [find_inst {u_clock_mux.u_b_sync.stage1\[1\]*}]

# Faults. gates: each side's clock gate becomes a plain AND of its clock and enable, so an enable that changes
# while the clock is high cuts the pulse. bypass: the second flop of each enable synchronizer is bypassed by an
# inverter from the first flop's input, so each side sees the other side's enable as it changes.
set fault ""
if {[info exists ::env(FAULT)]} {
  set fault $::env(FAULT)
}
if {$fault eq "gates"} {
  set and_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  foreach side {a b} {
    set gate [find_inst "u_clock_mux.u_${side}_gate"]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    set plain [odb::dbInst_create $block $and_gate clock_switch_and_$side]
    [$plain findITerm A] connect $clock
    [$plain findITerm B] connect $enable
    [$plain findITerm Y] connect $gated
    puts "clock switch: fault, u_clock_mux.u_${side}_gate replaced by [$plain getName]"
  }
} elseif {$fault eq "bypass"} {
  set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
  foreach side {a b} {
    set first [find_inst "u_clock_mux.u_${side}_sync.stage1\\\[0\\\]*"]
    set second [find_inst "u_clock_mux.u_${side}_sync.q\\\[0\\\]*"]
    set enable [[$first findITerm D] getNet]
    set output_term [$second findITerm QN]
    set loads [$output_term getNet]
    $output_term disconnect
    set bypass [odb::dbInst_create $block $inverter clock_switch_bypass_$side]
    [$bypass findITerm A] connect $enable
    [$bypass findITerm Y] connect $loads
    puts "clock switch: fault, [$second getName] bypassed by an inverter from [$enable getName]"
  }
}

# Every instance takes a plain name, so that the SDF and the netlist can be matched line by line and the bench can
# reach the mux cells without escapes. The names are given in database order, which is the same in every session.
set taken [dict create]
foreach inst [$block getInsts] {
  set plain [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set name $plain
  set count 0
  while {[dict exists $taken $name]} {
    incr count
    set name "${plain}_$count"
  }
  dict set taken $name 1
  if {$name ne [$inst getName]} {
    $inst rename $name
  }
}

write_sdf -corner $corner -divider . -digits 4 -no_timestamp $output/mynah_fbc_$corner.sdf

if {[info exists ::env(NETLIST)]} {
  write_verilog $output/mynah_fbc.v
  set file [open $output/names.vh w]
  puts $file "`define CLOCK_ROOT [$root getName]"
  puts $file "`define A_SELECT [$a_select getName]"
  puts $file "`define B_SELECT [$b_select getName]"
  close $file
}
