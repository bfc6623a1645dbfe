set faults {}

# KIT VIEWS AND NETLIST
define_corners slow fast
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $::env(CHECK_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(CHECK_NETLIST)
link_design heze_cfu

# PARASITICS AND CONSTRAINTS
# Every message from here on counts, and the SDC may source nothing, so a file of the repository or of
# the sign-off tools can never stand in for a line that the hand-off SDC lacks.
rename ::source ::check_source
proc ::source {args} {
  error "the SDC sources [lindex $args end]"
}
utl::teeStringBegin
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $::env(CHECK_SPEF_[string toupper $corner])} message]} {
    lappend faults "read_spef $corner: $message"
  }
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  lappend faults "read_sdc: $message"
}
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend faults $line
  }
}

# CLOCKS AND ENDPOINTS
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {clk pclk}} {
  lappend faults "clocks are {$clocks}, not {clk pclk}"
}
set unconstrained {}
foreach group [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $group 1 end]
}
if {[llength $unconstrained]} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
}

# VERDICT
set sdc [file tail $::env(CHECK_SDC)]
foreach fault $faults {
  puts "FAIL handoff sdc $sdc: $fault"
}
if {[llength $faults]} {
  exit 1
}
set sdc_file [open $::env(CHECK_SDC)]
set delays [regexp -all -line {^set_(?:input|output)_delay } [read $sdc_file]]
close $sdc_file
puts "PASS handoff sdc $sdc: clocks $clocks, $delays port delays, no warning, no unconstrained endpoint"
exit 0
