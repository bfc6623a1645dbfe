# PARASITICS
# A routed layout is extracted with the kit's rules, its capacitance scaled towards the corner by the factor
# given, as sign-off does. Earlier stages are estimated from their global routes or from placement.
proc load_parasitics {scale spef_name} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef $::env(OBJECTS_DIR)/$spef_name.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    return "extracted x$scale"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "estimated from global routes"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}
