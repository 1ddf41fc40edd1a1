# usage: openroad -exit flow/views_layout.tcl
source flow/setup.tcl
set views build/views
if {[info exists ::env(VIEWS_OUT)]} {
  set views $::env(VIEWS_OUT)
}
file mkdir $views
read_db $out/6_final.odb

write_abstract_lef -bloat_occupied_layers $views/mynah_fbc.lef

# the kit's extraction rules hold one process corner, so every corner's SPEF is the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  file delete $views/mynah_fbc_$corner.spef
  write_spef $views/mynah_fbc_$corner.spef
  if {![file exists $views/mynah_fbc_$corner.spef]} {
    error "views: no parasitics extracted, 6_final.odb holds no detailed routes"
  }
}
