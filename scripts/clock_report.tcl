source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CORNERS)
set stage [file rootname [file tail $::env(CLOCK_DB)]]
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set max_insertion 2.7
set max_skew 0.6
set max_port_offset 0.3
set max_clock_slew 0.15
set max_fanout 8
set faults {}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/heze_cfu_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [load_parasitics [dict get {slow 1.12 fast 0.88 typ 1.0} $corner] clock_report_$corner]

# SINKS
# Every flop and macro clock pin, with its latest and earliest rising arrival.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  dict lappend sinks [get_name $clocks] [list [get_full_name $pin] $late $early [expr {($late + $early) / 2.0}]]
}

set report [open $::env(REPORTS_DIR)/clock_${stage}_${mode}_$corner.txt w]
proc say {report line} {
  puts $report $line
  puts $line
}
say $report "clock report: $stage, mode $mode, corner $corner, parasitics $parasitics"
say $report [format "%-6s %6s %9s %9s %9s %9s  %s" clock sinks "insert" "earliest" "mean" "skew" "latest and earliest sink"]

set means {}
dict for {clock entries} $sinks {
  set by_late [lsort -real -index 1 $entries]
  set by_middle [lsort -real -index 3 $entries]
  set insertion [lindex $by_late end 1]
  set earliest [lindex [lsort -real -index 2 $entries] 0 2]
  set skew [expr {[lindex $by_middle end 3] - [lindex $by_middle 0 3]}]
  set flop_sum 0.0
  set flop_count 0
  foreach entry $entries {
    if {![string match *u_sram/* [lindex $entry 0]]} {
      set flop_sum [expr {$flop_sum + [lindex $entry 3]}]
      incr flop_count
    }
  }
  set mean [expr {$flop_sum / max($flop_count, 1)}]
  dict set means $clock $mean
  say $report [format "%-6s %6d %9.3f %9.3f %9.3f %9.3f  %s, %s" $clock [llength $entries] $insertion \
    $earliest $mean $skew [lindex $by_middle end 0] [lindex $by_middle 0 0]]
  if {$insertion > $max_insertion} {
    lappend faults [format "%s insertion %.3f ns over %.1f" $clock $insertion $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend faults [format "%s skew %.3f ns over %.1f" $clock $skew $max_skew]
  }
}

# MACRO CLOCK PINS
say $report ""
say $report "macro clock pins (ns, rising, late)"
foreach entry [lsort -index 0 [dict get $sinks clk]] {
  if {[string match *u_sram/* [lindex $entry 0]]} {
    say $report [format "  %-40s %7.3f" [lindex $entry 0] [lindex $entry 1]]
  }
}

# PORT REGISTERS
# Registers reached from an input port, or reaching an output port, through logic alone.
proc is_register {cell} {
  return [expr {[get_property $cell is_memory] || [regexp {^sg13g2_(s?dfr|sdfbb|dl|slgcp|lgcp)} [get_property $cell ref_name]]}]
}
proc registers_from {net direction} {
  set found {}
  set seen [dict create [get_full_name $net] 1]
  set queue [list $net]
  set entry [expr {$direction eq "forward" ? "input" : "output"}]
  set exit [expr {$direction eq "forward" ? "output" : "input"}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $entry"] {
      set cell [get_cells -of_objects $pin]
      if {[is_register $cell]} {
        dict set found [get_full_name $cell] $cell
        continue
      }
      foreach other [get_pins -quiet -of_objects $cell -filter "direction == $exit"] {
        set next [get_nets -quiet -of_objects $other]
        if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set clock_ports {clk pclk}
set unclocked_ports {rst_n presetn test_mode scan_en}
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $unclocked_ports} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "forward" : "backward"}]
  set port_registers [dict merge $port_registers [registers_from $net $direction]]
}

set arrivals {}
dict for {clock entries} $sinks {
  foreach entry $entries {
    dict set arrivals [lindex $entry 0] [list $clock [lindex $entry 3]]
  }
}
set worst_offset 0.0
set worst_register ""
set late_registers 0
set counted 0
dict for {name cell} $port_registers {
  if {[get_property $cell is_memory] || [string match *slgcp* [get_property $cell ref_name]]} {
    continue
  }
  set pin "$name/CLK"
  if {![dict exists $arrivals $pin]} {
    continue
  }
  incr counted
  lassign [dict get $arrivals $pin] clock arrival
  set offset [expr {$arrival - [dict get $means $clock]}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
    set worst_register $pin
  }
  if {abs($offset) > $max_port_offset} {
    incr late_registers
  }
}
say $report ""
say $report [format "port registers: %d, worst offset from the mean %.3f ns at %s, %d beyond %.1f ns" \
  $counted $worst_offset $worst_register $late_registers $max_port_offset]
if {$late_registers} {
  lappend faults "$late_registers port registers beyond $max_port_offset ns of the mean"
}

# CLOCK TREE PINS
# Every pin on a net between a clock port and the sinks, through buffers, inverters and clock gates.
set tree_pins {}
set wide_nets {}
set queue [lmap port $clock_ports {get_nets $port}]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend tree_pins {*}[get_pins -quiet -of_objects $net]
  foreach pin $loads {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "NULL" && [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [get_property $cell ref_name]]} {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  # Antenna diodes are no load in the kit's fanout rule.
  set counted [lsearch -all -inline -not [lmap pin $loads {
    set cell [get_cells -quiet -of_objects $pin]
    expr {$cell eq "NULL" ? "port" : [get_property $cell ref_name]}
  }] sg13g2_antennanp]
  if {[llength $counted] > $max_fanout} {
    lappend wide_nets "[get_full_name $net] ([llength $counted])"
  }
}
set slews {}
foreach pin $tree_pins {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set slow_pins 0
foreach entry $slews {
  if {[lindex $entry 0] <= $max_clock_slew} {
    break
  }
  incr slow_pins
}
say $report [format "clock tree pins: %d, worst slew %.3f ns at %s, %d over %.2f ns" \
  [llength $tree_pins] {*}[lindex $slews 0] $slow_pins $max_clock_slew]
foreach entry [lrange $slews 0 [expr {min($slow_pins, 12) - 1}]] {
  say $report [format "  slew %.3f ns  %s" {*}$entry]
}
say $report "clock nets over a fanout of $max_fanout: [llength $wide_nets] [lrange $wide_nets 0 9]"
if {$slow_pins && $corner eq "typ"} {
  lappend faults "$slow_pins clock tree pins over $max_clock_slew ns"
}
if {[llength $wide_nets]} {
  lappend faults "[llength $wide_nets] clock nets over a fanout of $max_fanout"
}

# MACRO HOLD BY PIN GROUP
# Inputs driven by logic, grouped by port and bus (A_DIN, B_ADDR and so on). Tied pins have no path.
say $report ""
say $report [format "%-12s %6s %10s %10s  %s" "macro pins" count "hold" "setup" "worst hold pin"]
set groups {}
foreach macro [get_cells -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set group [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    if {![string match *CLK $group]} {
      dict lappend groups $group $pin
    }
  }
}
foreach group [lsort [dict keys $groups]] {
  set worst_hold INF
  set worst_setup INF
  set worst_pin ""
  foreach pin [dict get $groups $group] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold)} {
      set worst_hold $hold
      set worst_pin [get_full_name $pin]
    }
    if {$setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup)} {
      set worst_setup $setup
    }
  }
  if {$worst_hold eq "INF"} {
    continue
  }
  say $report [format "%-12s %6d %10.3f %10s  %s" $group [llength [dict get $groups $group]] $worst_hold \
    [expr {$worst_setup eq "INF" ? "-" : [format %.3f $worst_setup]}] $worst_pin]
}

# SLACK
say $report ""
set figures [lmap value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
  [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] {sta::time_sta_ui $value}]
say $report [format "setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" {*}$figures]

# VERDICT
foreach fault $faults {
  say $report "FAIL $fault"
}
if {![llength $faults]} {
  say $report "PASS clock targets in mode $mode at corner $corner"
}
close $report
