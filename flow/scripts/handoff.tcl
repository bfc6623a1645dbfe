# HANDOFF_STEP picks one session: the netlist and abstract, one corner's parasitics and timing view, or one
# mode's constraints. A timing view written with several corners loaded takes the slow clock-to-output at
# every corner, so each corner has a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

if {![file readable $database]} {
  puts "FAIL handoff: cannot read $database"
  exit 1
}
read_db $database
set ::clock_tree_built 1
file mkdir $views

# NETLIST AND ABSTRACT
if {$step eq "views"} {
  write_verilog $views/heze_cfu.v
  write_abstract_lef -bloat_occupied_layers $views/heze_cfu.lef
  exit 0
}

# CONSTRAINTS
# The SPEF of both corners is read first, so that the register picked as each clock's mean arrival is the
# one nearest the mean at both corners with the routed wires.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  foreach corner $::env(CORNERS) {
    set spef $views/heze_cfu_$corner.spef
    if {![file readable $spef]} {
      puts "FAIL handoff: no $spef, so the corner views must be written first"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  read_sdc constraints/heze_cfu_$mode.sdc
  write_sdc -no_timestamp $views/heze_cfu_$mode.sdc
  exit 0
}

# PARASITICS
# Extracted as sign-off extracts them: the kit's nominal rules, and the capacitance alone scaled by 12%
# towards the slow and the fast corner.
set corner $::env(HANDOFF_CORNER)
set capacitance_scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views/heze_cfu_$corner.spef
read_spef $views/heze_cfu_$corner.spef

# TIMING VIEW
# The driving cell would be counted into every arc of the view, so the view is written with ideal drivers.
read_sdc constraints/heze_cfu_func.sdc
set_drive 0 [all_inputs]
write_timing_model -library_name heze_cfu_$corner $views/heze_cfu_$corner.lib
exit 0
