source flow/setup.tcl
source flow/floorplan_settings.tcl
read_db $out/5_eco_shift.odb
set block [ord::get_db_block]

# The nets that the ECO changed have no wires. Past ECO_ROUTE_LIMIT of them, every signal wire goes and the router
# starts again from the guides (the routed database's, and those of the global route below); up to it, they are
# routed among the old wires. On this block the router's first pass costs as much among the old wires as from
# scratch: 2,753 changed nets grew past 44 GB a quarter of the way through it (run eco_3), and 25 changed nets took
# 20 minutes of pin access and 16 for the first tenth of the pass on 5 threads, at 17.9 GB (run eco_4), against
# 7 and 2.5 minutes on 14 threads for the full route of route_5. So the default is the full route.
set limit [expr {[info exists ::env(ECO_ROUTE_LIMIT)] ? $::env(ECO_ROUTE_LIMIT) : 0}]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets without wires"

# The nets without wires are routed globally, with the stage's settings (flow/global_route.tcl); the global router
# leaves the routed nets, their wires and guides, as they are (run eco_4: 341 nets).
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25
global_route -congestion_iterations 50 -allow_congestion -verbose
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    error "eco_route: [$net getName] has neither wires nor guides"
  }
}

set route 1
if {$unrouted == 0} {
  puts "eco_route: nothing to route"
  set route 0
} elseif {$unrouted > $limit} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_route: more than $limit, wires of $destroyed more nets removed, full route from the guides"
} else {
  puts "eco_route: routed among the old wires"
}

file mkdir $out/reports
if {$route} {
  detailed_route -output_drc $out/reports/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $out/reports/5_eco_antennas.txt

write_db $out/5_eco.odb
