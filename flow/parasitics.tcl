# parasitics for timing: extracted once the block has detailed wires, else estimated from the global or placed routes
proc load_parasitics {} {
  global platform out
  set_wire_estimates
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join $out scratch parasitics_[pid].spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    return extracted
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return global
  }
  estimate_parasitics -placement
  return placement
}
