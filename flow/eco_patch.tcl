# usage: openroad -exit flow/eco_patch.tcl
# Metal patches of the routed database, each in flow/patches/ and tied to the wires of one run; none at present (a
# patch that a later layout no longer needs moves to eco/metal/, outside the build). A patch runs the router's checker
# in its own box before its edit: it is skipped when its marker is gone and fails when the net's
# wire is not the one it was written for. The checker keeps the design that it first read, so the boxes are checked
# again in a session of their own on the written database, and any marker left there fails the stage.
source flow/setup.tcl
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "patch"}]
set boxes_file $out/reports/eco_patch_boxes.txt
file mkdir $out/reports

proc markers {box file} {
  drt::check_drc -box $box -output_file $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -all -line {^violation type:} $text]
}

proc rewrite_wire {net_name paths vias} {
  global block tech
  set net [$block findNet $net_name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach {layer x1 y1 x2 y2 extension} $paths {
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    if {$extension eq "-"} {
      $encoder addPoint $x2 $y2
    } else {
      $encoder addPoint $x2 $y2 $extension
    }
  }
  foreach {layer x y via} $vias {
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    if {[string match RECT* $via]} {
      $encoder addRect {*}[lrange $via 1 end]
    } else {
      $encoder addTechVia [$tech findVia $via]
    }
  }
  $encoder end
}

if {$step eq "check"} {
  read_db $out/5_eco_patch.odb
  set handle [open $boxes_file]
  set left 0
  foreach {name box} [read $handle] {
    set count [markers $box $out/reports/eco_patch_${name}_after.rpt]
    puts "eco_patch: $name, $count markers after the patch"
    incr left $count
  }
  close $handle
  if {$left} {
    puts "eco_patch: $left markers left"
    exit 1
  }
  exit 0
}

read_db $out/5_eco.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set applied {}
foreach patch [lsort [glob -nocomplain flow/patches/*.tcl]] {
  source $patch
}
set handle [open $boxes_file w]
puts $handle $applied
close $handle
puts "eco_patch: [expr {[llength $applied] / 2}] patches applied"
write_db $out/5_eco_patch.odb
exec env STEP=check openroad -no_init -threads 2 -exit flow/eco_patch.tcl >@ stdout 2>@ stderr
