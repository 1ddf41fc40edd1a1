source flow/setup.tcl
read_corners {ss}
read_db $out/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop without an asynchronous reset becomes the scan flop of the same drive and Vt
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}_scan"]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name

  # flops that the floorplan packed beside their pins stay there
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: $kept"

write_db $out/3_scan.odb
