# One session writes the corner-free views, and one session per corner writes its parasitics and timing view,
# since a view written with several corners loaded takes the slow clock-to-output at every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(HANDOFF_DB)
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

if {![file readable $database]} {
  puts "FAIL handoff: cannot read $database"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
file mkdir $views

# CORNER-FREE VIEWS
if {$corner eq "none"} {
  write_verilog $views/heze_cfu.v
  write_abstract_lef -bloat_occupied_layers $views/heze_cfu.lef
  write_sdc -no_timestamp $views/heze_cfu.sdc
  exit 0
}

# PARASITICS AND TIMING VIEW
# The flow's rules give the nominal wires, scaled by 11% towards the slow and the fast corner as the
# clock report and the ECO stage do.
set scale [dict get {slow 1.11 fast 0.89 typ 1.0} $corner]
extract_parasitics -ext_model_file $::env(RCX_RULES) -corner_cnt 1
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/heze_cfu_$corner.spef
read_spef $views/heze_cfu_$corner.spef

# The driving cell would be counted into every arc of the view, so the view is written with ideal drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name heze_cfu_$corner $views/heze_cfu_$corner.lib
exit 0
