source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(RESPIN_BASE_VARIANT)/6_final.odb ../$::env(RESPIN_BASE_VARIANT)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc stop {message} {
  utl::error FLW 9300 "respin ECO: $message"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# SNAPSHOT
# Every cell with its master, place and orientation, and every net with its pins, to prove afterwards
# that only connections changed.
proc cell_state {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return $pins
}

set cells_before [cell_state $block]
set pins_before [net_pins $block]

# Registers by their RTL name, which synthesis keeps ahead of a $ suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^([^$]+)\$} $name -> rtl_name] && [$inst findITerm Q] ne "NULL"} {
    dict lappend registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    stop "no register $name"
  }
  set found [dict get $::registers $name]
  if {[llength $found] != 1} {
    stop "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    stop "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "no pin $pin on $inst_name"
  }
  return $iterm
}

proc net_on {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    stop "[pin_name $iterm] is not connected"
  }
  return $net
}

proc driver_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The loads of a register's Q net other than scan inputs. A Q net whose only such load is a repair
# buffer hands over to the buffer's output net. They are found once, before the first edit, so that a
# spare input added to the net is never taken for a load.
set functional [dict create]
proc functional_loads {name} {
  if {[dict exists $::functional $name]} {
    return [dict get $::functional $name]
  }
  set net [net_on [[register $name] findITerm Q]]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [net_on [[[lindex $loads 0] getInst] findITerm X]]
      continue
    }
    if {[llength $loads] == 0} {
      stop "the Q net of $name has no functional load"
    }
    dict set ::functional $name [list $net $loads]
    return [list $net $loads]
  }
}

# The kit's Liberty allows a fanout of 8. A source net that has no room left hands over to the output net
# of a buffer in its tree, the one with room nearest to the spare cell. The buffer carries the same value.
set fanout_limit 8
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc with_room {net inst} {
  if {[load_count $net] < $::fanout_limit} {
    return $net
  }
  lassign [$inst getLocation] x y
  set best ""
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $load]} {
        continue
      }
      set buffered [net_on [$load findITerm X]]
      lappend queue $buffered
      if {[load_count $buffered] < $::fanout_limit} {
        lassign [$load getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $buffered]
        }
      }
    }
  }
  if {$best eq ""} {
    stop "[$net getName] has $::fanout_limit loads and no buffer below it with room"
  }
  utl::info FLW 9306 "respin ECO: [$net getName] is full, [[lindex $best 1] getName] serves [$inst getName]"
  return [lindex $best 1]
}

proc source_net {spec {inst ""}} {
  lassign $spec kind name pin
  switch $kind {
    register {
      set net [lindex [functional_loads $name] 0]
    }
    reset {
      set net [net_on [[register $name] findITerm RESET_B]]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        stop "no net $name"
      }
    }
    output {
      if {![dict exists $::outputs $name]} {
        stop "$name is used before its own entry"
      }
      set net [dict get $::outputs $name]
    }
    pin {
      set net [net_on [pin_of $name $pin]]
    }
    default {
      stop "unknown source $spec"
    }
  }
  if {[driver_count $net] != 1} {
    stop "source net [$net getName] ($spec) has [driver_count $net] drivers"
  }
  if {$kind ne "output" && $inst ne ""} {
    set net [with_room $net $inst]
  }
  return $net
}

# The pin must still hang on its group's tie net, or the spare is already in use.
proc check_tied {iterm group} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ni [list ${group}_tie_high ${group}_tie_low]} {
    set on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    stop "[pin_name $iterm] is on $on, not on a tie net of $group: the spare is in use"
  }
}

# PATCH
source $::env(RESPIN_GATES)
set outputs [dict create]
set use [open $reports/spare_use.tsv w]
puts $use [join {change group instance master function x y} \t]
set moved_loads {}
foreach gate $respin_gates {
  foreach {pin spec} [lindex $gate 5] {
    if {[lindex $spec 0] eq "register"} {
      functional_loads [lindex $spec 1]
    }
  }
  if {[lindex $gate 6 0] eq "functional"} {
    functional_loads [lindex $gate 6 1]
  }
  # A gate that keeps its output net, the spare flop, can feed gates listed ahead of it.
  if {[lindex $gate 6 0] eq "keep"} {
    dict set outputs [lindex $gate 1] [net_on [pin_of [lindex $gate 1] [lindex $gate 3]]]
  }
}

global_route -start_incremental

foreach gate $respin_gates {
  lassign $gate change cell function output_pin output_name inputs loads
  if {![regexp {^(spare_\d+)_[a-z]+$} $cell -> group]} {
    stop "$cell is not a spare cell"
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    stop "no spare cell $cell"
  }
  set output [pin_of $cell $output_pin]

  # Sources first, since a load may be the pin that gives the source.
  set sources {}
  foreach {pin spec} $inputs {
    set iterm [pin_of $cell $pin]
    check_tied $iterm $group
    lappend sources $iterm [source_net $spec $inst]
  }
  switch [lindex $loads 0] {
    keep {
      set load_pins {}
      set net [net_on $output]
    }
    functional {
      set load_pins [lindex [functional_loads [lindex $loads 1]] 1]
    }
    pin {
      set load_pins [list [pin_of [lindex $loads 1] [lindex $loads 2]]]
    }
    "" {
      set load_pins {}
    }
    default {
      stop "unknown loads $loads for $cell"
    }
  }
  if {[lindex $loads 0] ne "keep"} {
    if {[$output getNet] ne "NULL"} {
      stop "[pin_name $output] already drives [[$output getNet] getName]: the spare is in use"
    }
    if {[$block findNet $output_name] ne "NULL"} {
      stop "a net $output_name already exists"
    }
  }

  # dont_touch on the spare and its tie net would refuse the new connections, so it is lifted for the
  # edit and set again after it.
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach tie {high low} {
    set tie_net [$block findNet ${group}_tie_$tie]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
    }
  }

  if {[lindex $loads 0] ne "keep"} {
    set net [odb::dbNet_create $block $output_name]
    $output connect $net
  }
  foreach {iterm source} $sources {
    $iterm disconnect
    $iterm connect $source
  }
  foreach iterm $load_pins {
    lappend moved_loads "[pin_name $iterm] [[$iterm getNet] getName] [$net getName]"
    $iterm disconnect
    $iterm connect $net
  }
  dict set outputs $cell $net

  $inst setDoNotTouch $protected
  foreach tie {high low} {
    set tie_net [$block findNet ${group}_tie_$tie]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 1
    }
  }

  lassign [$inst getLocation] x y
  puts $use [join [list $change $group $cell [[$inst getMaster] getName] $function \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
  utl::info FLW 9301 "respin ECO: $cell ($function) drives [$net getName]: [join [lmap {iterm source} $sources {
    format "%s from %s" [[$iterm getMTerm] getName] [$source getName]}] {, }]"
}
close $use
foreach line $moved_loads {
  utl::info FLW 9302 "respin ECO: load moved: $line"
}

# CHECKS BEFORE ROUTING
set cells_after [cell_state $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  stop "[dict size $cells_before] cells before the edit and [dict size $cells_after] after"
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    stop "cell $name is gone"
  }
  if {[dict get $cells_after $name] ne $state} {
    stop "cell $name changed from $state to [dict get $cells_after $name]"
  }
}

set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    stop "net $name is gone"
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[driver_count $net] != 1} {
    stop "net $name has [driver_count $net] drivers after the edit"
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads == 0 && ![regexp {^spare_\d+_tie_(high|low)$} $name]} {
    stop "net $name has no load after the edit"
  }
}

# A net whose pins changed loses its wires and is routed again. So do the clock trunk nets with their
# non-default rule: left in place, the detailed router wrote them back open (four trunk nets in two to
# four pieces at sign-off's LVS in the first respin trial), as it did in the base ECO stage.
set rerouted $changed
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $rerouted} {
    lappend rerouted [$net getName]
  }
}
set destroyed 0
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 9303 "respin ECO: [llength $changed] nets changed, $destroyed routed wires removed: $rerouted"

# ROUTING
# The layer settings of the base's global route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -end_incremental

set route_args [list -output_drc $reports/respin_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_respin.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
file delete $reports/respin_drc.rpt
detailed_route {*}$route_args

# ANTENNAS
# No diode can be added in a metal-only change. A changed net over the limit is routed once more
# from Metal3 up, which keeps its long runs off Metal2, the layer with the tightest ratio.
proc antenna_nets {names} {
  set found {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend found $name
    }
  }
  return $found
}

set total [check_antennas -report_file $reports/respin_antennas.log]
set offending [antenna_nets $rerouted]
if {$total > [llength $offending]} {
  stop "[expr {$total - [llength $offending]}] antenna violations on nets that the ECO did not touch; see $reports/respin_antennas.log"
}
if {[llength $offending]} {
  utl::warn FLW 9304 "respin ECO: antenna violations on $offending; routed again on Metal3 to Metal5"
  global_route -start_incremental
  foreach name $offending {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal Metal3-Metal5 -clock Metal4-Metal5
  global_route -end_incremental
  detailed_route {*}$route_args
  set total [check_antennas -report_file $reports/respin_antennas.log]
  if {$total > 0} {
    stop "$total antenna violations remain after routing again without Metal2; see $reports/respin_antennas.log"
  }
}

if {![design_is_routed]} {
  stop "the design has unrouted nets"
}
if {![file exists $reports/respin_drc.rpt]} {
  stop "the detailed router wrote no $reports/respin_drc.rpt"
}
set drc [open $reports/respin_drc.rpt]
set markers [regexp -all {violation type} [read $drc]]
close $drc
if {$markers > 0} {
  stop "$markers routing violations remain; see $reports/respin_drc.rpt"
}

# CHECKS AFTER ROUTING
# The router must not have moved or swapped a cell either.
set cells_routed [cell_state $block]
dict for {name state} $cells_before {
  if {![dict exists $cells_routed $name] || [dict get $cells_routed $name] ne $state} {
    stop "cell $name changed in routing"
  }
}
if {[dict size $cells_routed] != [dict size $cells_before]} {
  stop "routing changed the cell count"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::env(RESPIN_BASE_VARIANT)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_1_fill.v
utl::info FLW 9305 "respin ECO: [llength $respin_gates] spare cells used, [llength $rerouted] nets routed again"
