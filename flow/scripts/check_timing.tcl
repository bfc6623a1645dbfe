source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(RESULTS_DIR)/3_place.sdc"}]

set failures 0
proc verdict {passed item text} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

if {![file readable $database] || ![file readable $constraints] ||
    [catch {read_db $database; read_sdc $constraints} message]} {
  verdict 0 inputs "cannot read $database with $constraints"
  exit 1
}
# A routed database comes with the slow corner's parasitics of the ECO stage, and its clocks are propagated.
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
  if {![file readable $::env(CHECK_SPEF)] || [catch {read_spef -corner slow $::env(CHECK_SPEF)} message]} {
    verdict 0 inputs "cannot read the parasitics $::env(CHECK_SPEF)"
    exit 1
  }
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The worst setup slack may be 5% of the clk period below zero at placement.
set period 7.142
set bound [expr {-0.05 * $period}]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -corner slow] 0]
set worst [get_property $path slack]
# On the routed layout the setup slack is sign-off's to judge, so it is only printed.
verdict [expr {$routed || $worst >= $bound}] setup_wns [format "%.3f ns, %s to %s (%s)" $worst \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  [expr {$routed ? "judged by sign-off" : [format "bound %.3f" $bound]}]]
verdict 1 setup_tns [format "%.2f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# MERGE LOOP
# The respin rewires the merge decision through spare gates, which costs about 0.5 ns, so the registers
# that the decision feeds, and the input stage that feeds it, keep 0.6 ns.
proc worst_into {names} {
  set pins {}
  foreach name $names {
    foreach cell [get_cells -quiet "u_former.${name}*"] {
      lappend pins [get_pins -quiet [get_full_name $cell]/D]
    }
  }
  if {[llength $pins] == 0} {
    return ""
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack -corner slow] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [llength $pins]]
}
set merge_bound 0.6
foreach {item names} {
  merge_loop {open_count offset seed_seen beat_last beat_keep beat_first first_strip}
  merge_input {input_near input_step input_last input_gap strip_above_seed input_valid input_window_end}
} {
  set result [worst_into $names]
  if {$result eq ""} {
    verdict 0 $item "no register of u_former matches $names"
    continue
  }
  lassign $result slack from to count
  verdict [expr {$slack >= $merge_bound}] $item [format "%.3f ns over %d registers, %s to %s (bound %.1f)" \
    $slack $count $from $to $merge_bound]
}

puts "check-timing: $failures failed"
exit [expr {$failures ? 1 : 0}]
