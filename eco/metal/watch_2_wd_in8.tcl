# Outside the build: this patch ran in the stage eco_patch (flow/eco_patch.tcl) at commit 6c46e96, from flow/patches/.
# Run watch_2: the ECO's route left one M2 spacing marker, 13 nm between the via at the top of the wd_in[8] net's
# trunk and segment-state macro 3, which the router's last 40 passes did not clear. The trunk now climbs on its own
# M3 track straight to the pin's row and takes a VIA34 there, so the M2 jog and its two vias go.
set name watch_2_wd_in8
set net [$block findNet _060046_]
set box {60000 175000 75000 215000}
set before [markers $box $out/reports/eco_patch_${name}_before.rpt]
if {$before == 0} {
  puts "eco_patch: $name not needed, no marker in its box"
} else {
  set handle [open $out/reports/eco_patch_${name}_before.rpt]
  set report [read $handle]
  close $handle
  set expected "bbox = (67.2710, 204.3000) - (67.2840, 204.3180) on Layer M2"
  if {$before != 1 || [string first $expected $report] < 0 || [[$net getWire] count] != 32} {
    error "eco_patch: $name was written for another wire ($before markers, [[$net getWire] count] codes)"
  }
  rewrite_wire _060046_ {
    M2 67257 181755 68013 181755 -
    M3 68013 178785 68013 181755 -
    M4 67257 205020 67296 205020 0
    M3 67257 181755 67257 205020 -
  } {
    M2 67257 181755 VIA23
    M2 68013 181755 VIA23
    M1 68013 178785 VIA12
    M2 68013 178785 VIA23
    M3 67257 205020 VIA34
    M2 68013 178785 {RECT -23 -9 0 9}
  }
  puts "eco_patch: $name applied to the wire, 1 marker before"
  lappend applied $name $box
}
