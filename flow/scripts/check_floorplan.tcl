set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$::env(RESULTS_DIR)/1_2_yosys.v"}]
set outline_report [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "$::env(REPORTS_DIR)/outline.txt"}]

set failures 0
set items 0
proc verdict {passed item text} {
  incr ::items
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

proc finish {} {
  puts "check-floorplan: $::items items, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# PLAN
set planned_utilization 0.52
set utilization_tolerance 0.005
set planned_aspect 1.6
set aspect_tolerance 0.005
set planned_channel 120.0
set channel_tolerance 10.0
set flush_tolerance 1.0
set clock_corner_reach 30.0
set core_chain_count 8
set chain_length_spread 3
set spare_reach 100.0
set spare_share {0.015 0.03}
set spare_beside 50.0
set bank_channel_density 0
set queue_channel_density 50
# The derivative opens a wider strip of its taller pocket, and names its width here.
set pocket_open [expr {[info exists ::env(CHECK_POCKET_OPEN)] ? $::env(CHECK_POCKET_OPEN) : 300.0}]
set capture_reach 60.0

# DATABASE
if {![file readable $database] || [catch {read_db $database} message]} {
  verdict 0 database "cannot read $database"
  finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
verdict 1 database "$database"

proc microns {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# UTILIZATION
# The synthesized cells without buffers and the macros, over the core, as the outline script counts them.
set synthesized {}
if {![file readable $netlist]} {
  verdict 0 utilization "cannot read the synthesized netlist $netlist"
} else {
  set stream [open $netlist]
  set masters {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> master]} {
      dict incr masters $master
    }
  }
  close $stream
  set cell_area 0.0
  set macro_area 0.0
  set unknown {}
  dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      lappend unknown $name
      continue
    }
    set area [expr {$count * [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* $name]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set outline_value ""
  if {[file readable $outline_report]} {
    set stream [open $outline_report]
    regexp -line {^starting utilization\s+([0-9.]+)} [read $stream] -> outline_value
    close $stream
  }
  if {[llength $unknown] || $cell_area == 0.0} {
    verdict 0 utilization "the netlist names cells that the database lacks: $unknown"
  } elseif {$outline_value eq ""} {
    verdict 0 utilization "cannot read the starting utilization from $outline_report"
  } else {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set passed [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance &&
                      abs($utilization - $outline_value) <= 0.001}]
    set detail [format "%.4f (%.0f um2 of cells, %.0f um2 of macros, core %.0f um2; plan %.2f +-%.3f, outline %s)" \
      $utilization $cell_area $macro_area $core_area $planned_utilization $utilization_tolerance $outline_value]
    # A frozen outline held the plan's utilization when it froze; the die must now be exactly that one.
    if {[info exists ::env(OUTLINE_DIE)]} {
      lassign $::env(OUTLINE_DIE) frozen_width frozen_height
      set passed [expr {abs($die_right - $die_left - $frozen_width) < 0.005 && abs($die_top - $die_bottom - $frozen_height) < 0.005 &&
                        abs($utilization - $outline_value) <= 0.001}]
      set detail [format "%.4f on the frozen die of %.2f x %.2f um (%.0f um2 of cells, %.0f um2 of macros, outline %s)" \
        $utilization $frozen_width $frozen_height $cell_area $macro_area $outline_value]
    }
    verdict $passed utilization $detail
  }
}

# ASPECT
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
verdict [expr {abs($aspect - $planned_aspect) <= $aspect_tolerance}] aspect \
  [format "die %.2f x %.2f um, %.4f (plan %.1f +-%.3f)" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  $aspect $planned_aspect $aspect_tolerance]

# MACROS
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_bank(\d)\.} $name -> index]} {
    set role bank$index
  } elseif {[regexp {^u_queue\.u_(low|high)\.} $name -> half]} {
    set role queue_$half
  } else {
    lappend bad "$name is neither a bank nor a queue macro"
    continue
  }
  dict set macros $role [list $inst {*}[microns [$inst getBBox]]]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad "$name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad "$name is [$inst getPlacementStatus]"
  }
}
set roles {bank0 bank1 bank2 bank3 bank4 bank5 queue_low queue_high}
if {[lsort [dict keys $macros]] ne [lsort $roles]} {
  lappend bad "found [lsort [dict keys $macros]]"
}
verdict [expr {[llength $bad] == 0}] macro_orientation \
  [expr {[llength $bad] ? [join $bad "; "] : "8 macros, all R0 or MX and fixed"}]

# ARRANGEMENT
# Banks 0 to 3 stand flush left from the top down, banks 4, 5 and the queue flush right. Each R0 macro
# stands above an MX one, so both pin edges face the channel between them.
set arrangement {
  bank0 left R0 top
  bank1 left MX {}
  bank2 left R0 {}
  bank3 left MX {}
  bank4 right R0 top
  bank5 right MX {}
  queue_low right R0 {}
  queue_high right MX bottom
}
set bad {}
if {[llength $roles] == [dict size $macros]} {
  set previous {}
  foreach {role side orient flush} $arrangement {
    lassign [dict get $macros $role] inst x0 y0 x1 y1
    if {[$inst getOrient] ne $orient} {
      lappend bad "$role is [$inst getOrient], plan $orient"
    }
    if {$side eq "left" && abs($x0 - $core_left) > $flush_tolerance} {
      lappend bad [format "%s stands %.2f um off the core's left edge" $role [expr {$x0 - $core_left}]]
    }
    if {$side eq "right" && abs($core_right - $x1) > $flush_tolerance} {
      lappend bad [format "%s stands %.2f um off the core's right edge" $role [expr {$core_right - $x1}]]
    }
    if {$flush eq "top" && abs($core_top - $y1) > $flush_tolerance} {
      lappend bad [format "%s stands %.2f um under the core's top" $role [expr {$core_top - $y1}]]
    }
    if {$flush eq "bottom" && abs($y0 - $core_bottom) > $flush_tolerance} {
      lappend bad [format "%s stands %.2f um over the core's bottom" $role [expr {$y0 - $core_bottom}]]
    }
    if {$previous ne "" && [lindex $previous 0] eq $side && [lindex $previous 1] < $y1} {
      lappend bad "$role is not below [lindex $previous 2]"
    }
    set previous [list $side $y0 $role]
  }
}
verdict [expr {[llength $roles] == [dict size $macros] && [llength $bad] == 0}] macro_arrangement \
  [expr {[llength $bad] ? [join $bad "; "] : "banks 0-3 left, banks 4-5 and the queue right, R0 over MX, flush with the core"}]

# HALOS AND ROWS
set halo_setting [expr {[info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : ""}]
if {[llength $halo_setting] != 2 || ![string is double -strict [lindex $halo_setting 0]] ||
    ![string is double -strict [lindex $halo_setting 1]]} {
  verdict 0 halos "cannot read MACRO_PLACE_HALO ('$halo_setting')"
  set halo_x 0.0
  set halo_y 0.0
} else {
  lassign $halo_setting halo_x halo_y
  set keepouts {}
  dict for {role entry} $macros {
    lassign $entry inst x0 y0 x1 y1
    lappend keepouts [list $role [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  }
  set intrusions {}
  foreach row [$block getRows] {
    lassign [microns [$row getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
      lassign $keepout role k0 l0 k1 l1
      if {$x0 < $k1 - 0.001 && $x1 > $k0 + 0.001 && $y0 < $l1 - 0.001 && $y1 > $l0 + 0.001} {
        lappend intrusions "row [$row getName] in the halo of $role"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
      lassign $keepout role k0 l0 k1 l1
      if {$x0 < $k1 - 0.001 && $x1 > $k0 + 0.001 && $y0 < $l1 - 0.001 && $y1 > $l0 + 0.001} {
        lappend intrusions "[$inst getName] in the halo of $role"
      }
    }
  }
  verdict [expr {$halo_x > 0 && $halo_y > 0 && [llength $intrusions] == 0}] halos \
    [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, first [lrange $intrusions 0 2]" : \
      "$halo_x x $halo_y um around every macro, free of rows and cells"}]
}

# Every row must take the widest cell in the design.
set widest 0.0
set widest_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getWidth] / $dbu > $widest} {
    set widest [expr {[$master getWidth] / $dbu}]
    set widest_name [$master getName]
  }
}
set narrow {}
set row_boxes {}
foreach row [$block getRows] {
  lassign [microns [$row getBBox]] x0 y0 x1 y1
  lappend row_boxes [list $x0 $y0 $x1 $y1]
  if {$x1 - $x0 < $widest} {
    lappend narrow [format "%s %.2f um" [$row getName] [expr {$x1 - $x0}]]
  }
}
verdict [expr {[llength $row_boxes] > 0 && [llength $narrow] == 0}] row_width \
  [expr {[llength $narrow] ? "[llength $narrow] rows narrower than $widest_name ($widest um): [lrange $narrow 0 2]" : \
    "[llength $row_boxes] rows, none narrower than $widest_name ($widest um)"}]

set channel_pairs {A bank0 bank1 B bank2 bank3 C bank4 bank5 D queue_low queue_high}
set channel_lines {}
set bad {}
if {[llength $roles] == [dict size $macros]} {
  foreach {channel upper lower} $channel_pairs {
    lassign [dict get $macros $upper] - ux0 uy0 ux1 uy1
    lassign [dict get $macros $lower] - lx0 ly0 lx1 ly1
    set gap [expr {$uy0 - $ly1}]
    set row_bottom ""
    set row_top ""
    foreach box $row_boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 >= $ly1 && $y1 <= $uy0 && $x0 < $ux1 && $x1 > $ux0} {
        set row_bottom [expr {$row_bottom eq "" ? $y0 : min($row_bottom, $y0)}]
        set row_top [expr {$row_top eq "" ? $y1 : max($row_top, $y1)}]
      }
    }
    set rows_height [expr {$row_bottom eq "" ? 0.0 : $row_top - $row_bottom}]
    lappend channel_lines [format "%s %.1f um with %.1f um of rows" $channel $gap $rows_height]
    if {abs($gap - $planned_channel) > $channel_tolerance} {
      lappend bad [format "channel %s is %.1f um (plan %.0f +-%.0f)" $channel $gap $planned_channel $channel_tolerance]
    }
    if {$rows_height < $gap - 2.0 * $halo_y - 2 * 3.78} {
      lappend bad [format "channel %s holds %.1f um of rows of %.1f um" $channel $rows_height [expr {$gap - 2.0 * $halo_y}]]
    }
  }
}
verdict [expr {[llength $channel_lines] == 4 && [llength $bad] == 0}] channels \
  [expr {[llength $bad] ? [join $bad "; "] : [join $channel_lines ", "]}]

# PINS
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    return ""
  }
  lassign [microns [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set edge ""
  if {abs($y1 - $::die_top) < 0.01} {
    set edge top
  } elseif {abs($y0 - $::die_bottom) < 0.01} {
    set edge bottom
  } elseif {abs($x0 - $::die_left) < 0.01} {
    set edge left
  } elseif {abs($x1 - $::die_right) < 0.01} {
    set edge right
  }
  return [list $edge $x $y]
}
set pins {}
foreach bterm [$block getBTerms] {
  dict set pins [$bterm getName] [pin_place $bterm]
}
proc pins_matching {patterns} {
  set names {}
  foreach name [dict keys $::pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
proc pins_on_edge {item patterns edge {extra ""}} {
  set names [pins_matching $patterns]
  set wrong {}
  foreach name $names {
    lassign [dict get $::pins $name] pin_edge x y
    if {$pin_edge ne $edge || ($extra ne "" && ![apply $extra $x $y])} {
      lappend wrong "$name ([expr {$pin_edge eq "" ? "off the edge" : $pin_edge}] at [format %.1f $x] [format %.1f $y])"
    }
  }
  verdict [expr {[llength $names] > 0 && [llength $wrong] == 0}] $item \
    [expr {[llength $names] == 0 ? "no port matches $patterns" : ([llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 3]" : \
      "[llength $names] ports on the $edge edge")}]
}

pins_on_edge pins_hit {hit*} top
set streams {}
foreach stream {0 1 2} {
  set xs [lmap name [pins_matching hit${stream}_*] {lindex [dict get $pins $name] 1}]
  lappend streams [expr {[llength $xs] ? [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : {}}]
}
set ordered [expr {[llength [lindex $streams 0]] && [llength [lindex $streams 1]] && [llength [lindex $streams 2]] &&
  [lindex $streams 0 1] < [lindex $streams 1 0] && [lindex $streams 1 1] < [lindex $streams 2 0]}]
verdict $ordered pins_hit_order [join [lmap span $streams index {0 1 2} {
  format "stream %d %s" $index [expr {[llength $span] ? [format "%.1f-%.1f um" {*}$span] : "absent"}]
}] ", "]
pins_on_edge pins_record {rec_*} right
pins_on_edge pins_left {trig_* apb_* pclk presetn rst_n} left
pins_on_edge pins_scan {scan_* test_mode} bottom [list {x y} "expr {\$x <= [expr {($die_left + $die_right) / 2.0}]}"]
if {[dict exists $pins clk] && [llength [dict get $pins clk]]} {
  lassign [dict get $pins clk] edge x y
  set reach [expr {hypot($x - $die_left, $y - $die_bottom)}]
  verdict [expr {$edge ne "" && $reach <= $clock_corner_reach}] pins_clk \
    [format "clk on the %s edge, %.1f um from the lower left corner (plan %.0f)" $edge $reach $clock_corner_reach]
} else {
  verdict 0 pins_clk "clk is not placed"
}
set unplaced [lmap name [dict keys $pins] {expr {[dict get $pins $name] eq "" ? $name : [continue]}}]
verdict [expr {[llength $unplaced] == 0}] pins_placed \
  [expr {[llength $unplaced] ? "unplaced: [lrange $unplaced 0 5]" : "[dict size $pins] ports placed"}]

# ROUTING LAYERS
set layer_faults {}
foreach {variable wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![info exists ::env($variable)]} {
    lappend layer_faults "$variable is not set"
  } elseif {$::env($variable) ne $wanted} {
    lappend layer_faults "$variable is $::env($variable), plan $wanted"
  }
}
set forbidden TopMetal2
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $forbidden} {
        lappend layer_faults "[$net getName] has a strap on $forbidden"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $forbidden} {
        lappend layer_faults "port [$bterm getName] has a shape on $forbidden"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $forbidden} {
    lappend layer_faults "an obstruction lies on $forbidden"
  }
}
verdict [expr {[llength $layer_faults] == 0}] routing_layers \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 3] "; "] : "signals on Metal2 to Metal5, nothing on $forbidden"}]

# SCAN FLOPS
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_(df|dl|sdl)} $master] && ![string match sg13g2_dlygate* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict [expr {[llength $scan_flops] > 0 && [llength $plain] == 0}] scan_flops \
  [expr {[llength $plain] ? "[llength $plain] storage cells without scan: [lrange $plain 0 3]" : "[llength $scan_flops] flops, all scan flops"}]

# Follows a net through buffers and delay cells to the pins and ports that it reaches.
proc fanout_of {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend reached [list pin $iterm]
      }
    }
  }
  return $reached
}

# The clock port that drives a clock pin, through buffers and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master [$inst getName]"
    }
  }
  return ""
}

# SCAN CHAINS
set chain_faults {}
set chains {}
set chained {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach input $scan_inputs {
  regexp {\[(\d+)\]} $input -> chain
  set flops {}
  set clocks {}
  set net [[$block findBTerm $input] getNet]
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set next {}
    foreach target [fanout_of $net] {
      lassign $target kind object
      if {$kind eq "port" && [string match scan_out* $object]} {
        lappend next $target
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
        lappend next $target
      }
    }
    if {[llength $next] != 1} {
      set ended "broken after [llength $flops] flops: [llength $next] scan loads"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    set flop [$object getInst]
    if {[dict exists $chained [$flop getName]]} {
      set ended "loops back to [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    lappend flops $flop
    dict set clocks [clock_source [$flop findITerm CLK]] 1
    set net [[$flop findITerm Q] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain from $input: $ended"
  }
  dict set chains $chain [list $flops [dict keys $clocks]]
}
set core_lengths {}
set described {}
dict for {chain entry} $chains {
  lassign $entry flops clocks
  set wanted [expr {$chain < $core_chain_count ? "clk" : "pclk"}]
  if {$clocks ne $wanted} {
    lappend chain_faults "chain $chain is clocked by {$clocks}, plan $wanted"
  }
  if {$chain < $core_chain_count} {
    lappend core_lengths [llength $flops]
  }
  lappend described "$chain:[llength $flops]"
}
if {[dict size $chains] != $core_chain_count + 1} {
  lappend chain_faults "[dict size $chains] chains, plan [expr {$core_chain_count + 1}]"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $chain_length_spread} {
  lappend chain_faults "core chains from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
set unchained [llength [lmap inst $scan_flops {expr {[dict exists $chained [$inst getName]] ? [continue] : $inst}}]]
if {$unchained} {
  lappend chain_faults "$unchained scan flops in no chain"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "flops by chain [join $described { }], every scan flop chained"}]

set bad_ends {}
dict for {chain entry} $chains {
  set last [lindex $entry 0 end]
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend bad_ends "chain $chain ends on [$last getName]"
  }
}
verdict [expr {[dict size $chains] > 0 && [llength $bad_ends] == 0}] chain_ends \
  [expr {[llength $bad_ends] ? [join $bad_ends "; "] : "no chain ends on a synchronizer's first stage"}]

# SPARE GROUPS
set groups {}
set spare_area 0.0
set cell_area 0.0
set free_flops {}
set touchable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group role]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  dict lappend groups $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$role eq "flop"} {
    if {[$inst isDoNotTouch] || [clock_source [$inst findITerm CLK]] ne "clk"} {
      lappend free_flops [$inst getName]
    }
  } elseif {![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
}
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
verdict [expr {[dict size $groups] > 0 && $share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1] &&
  [llength $free_flops] == 0 && [llength $touchable] == 0}] spare_groups \
  [format "%d groups, %.0f um2, %.2f%% of cell area (plan %.1f%% to %.1f%%)%s%s" [dict size $groups] $spare_area \
    [expr {100.0 * $share}] [expr {100.0 * [lindex $spare_share 0]}] [expr {100.0 * [lindex $spare_share 1]}] \
    [expr {[llength $free_flops] ? "; flops dont_touch or not on clk: [lrange $free_flops 0 2]" : ""}] \
    [expr {[llength $touchable] ? "; gates without dont_touch: [lrange $touchable 0 2]" : ""}]]

# Spare cells by bins of the reach, so that each cell looks at the nine bins around it.
set bins {}
dict for {group points} $groups {
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]" $point
  }
}
proc nearest_spare {x y} {
  set best ""
  set bin_x [expr {int(floor($x / $::spare_reach))}]
  set bin_y [expr {int(floor($y / $::spare_reach))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
      if {![dict exists $::bins $key]} {
        continue
      }
      foreach point [dict get $::bins $key] {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  return $best
}
set far 0
set worst 0.0
set worst_name ""
set counted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr counted
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  set distance [nearest_spare [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$distance eq ""} {
    set distance [expr {2.0 * $spare_reach}]
  }
  if {$distance > $spare_reach} {
    incr far
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
verdict [expr {[dict size $groups] > 0 && $far == 0}] spare_reach \
  [format "%d of %d cells beyond %.0f um of a spare cell, the farthest %s at %s um" $far $counted $spare_reach \
    $worst_name [expr {$worst >= 2.0 * $spare_reach ? "over [expr {2 * $spare_reach}]" : [format %.1f $worst]}]]

# KEEP-OUTS
# Four soft blockages over the channels at their planned placer densities, and one over the pocket
# between bank 5 and the queue, open only along its mouth.
set halo [lindex $::env(KEEPOUT_MACRO_HALO) 1]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$inst getName] [$inst getOrient] {*}[microns [$inst getBBox]]]
  }
}
set expected {}
foreach upper $macro_boxes {
  lassign $upper name orient x0 y0 x1 y1
  if {$orient ne "R0"} {
    continue
  }
  foreach lower $macro_boxes {
    lassign $lower lower_name lower_orient lx0 ly0 lx1 ly1
    if {$lower_orient eq "MX" && $ly1 <= $y0 && $lx0 < $x1 && $lx1 > $x0 && $y0 - $ly1 < 2 * $planned_channel} {
      set density [expr {[string match u_queue* $name] ? $queue_channel_density : $bank_channel_density}]
      lappend expected [list "channel under $name" [expr {max($x0 - $halo, $core_left)}] [expr {$ly1 + $halo}] \
        [expr {min($x1 + $halo, $core_right)}] [expr {$y0 - $halo}] $density]
    }
  }
}
set right_column [lsort -real -index 3 [lmap box $macro_boxes {expr {[lindex $box 2] > ($core_left + $core_right) / 2 ? $box : [continue]}}]]
set widest 0.0
foreach below [lrange $right_column 0 end-1] above [lrange $right_column 1 end] {
  if {[lindex $above 3] - [lindex $below 5] > $widest} {
    set widest [expr {[lindex $above 3] - [lindex $below 5]}]
    set pocket [list "pocket" [expr {[lindex $below 2] - $halo + $pocket_open}] [expr {[lindex $below 5] + $halo}] \
      $core_right [expr {[lindex $above 3] - $halo}] 0]
  }
}
if {[info exists pocket]} {
  lappend expected $pocket
}
set found {}
foreach blockage [$block getBlockages] {
  lappend found [list [$blockage isSoft] [expr {round([$blockage getMaxDensity])}] {*}[microns [$blockage getBBox]]]
}
set missing {}
foreach want $expected {
  lassign $want label x0 y0 x1 y1 density
  set match 0
  foreach have $found {
    lassign $have soft have_density hx0 hy0 hx1 hy1
    if {$soft && $have_density == $density && abs($hx0 - $x0) < 0.5 && abs($hy0 - $y0) < 0.5 &&
        abs($hx1 - $x1) < 0.5 && abs($hy1 - $y1) < 0.5} {
      set match 1
    }
  }
  if {!$match} {
    lappend missing $label
  }
}
verdict [expr {[llength $expected] == 5 && [llength $found] == 5 && [llength $missing] == 0}] keepouts \
  [format "%d soft blockages found, %d planned%s" [llength $found] [llength $expected] \
    [expr {[llength $missing] ? ", not as planned: [join $missing {, }]" : ""}]]

# SRAM CAPTURE REGISTERS
# Each register that an SRAM output drives alone stands beside that pin.
set captures 0
set far_captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap other [[$iterm getNet] getITerms] {
      expr {$other eq $iterm || [[[$other getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $other}
    }]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    lassign [microns [$iterm getBBox]] px0 py0 px1 py1
    lassign [microns [[[lindex $loads 0] getInst] getBBox]] fx0 fy0 fx1 fy1
    set distance [expr {abs(($px0 + $px1 - $fx0 - $fx1) / 2.0) + abs(($py0 + $py1 - $fy0 - $fy1) / 2.0)}]
    incr captures
    if {$distance > $capture_reach} {
      lappend far_captures [format "%s %.0f um" [[[lindex $loads 0] getInst] getName] $distance]
    }
  }
}
verdict [expr {$captures > 0 && [llength $far_captures] == 0}] capture_registers \
  [format "%d registers on SRAM outputs, %d farther than %.0f um from their pin%s" $captures [llength $far_captures] \
    $capture_reach [expr {[llength $far_captures] ? ": [join [lrange $far_captures 0 4] {, }]" : ""}]]

# One group among the merge registers of the cluster former and one at the fit status register.
foreach {item pattern} {spare_former {^u_former\.(open_count|offset|seed_seen)} spare_fit_status {^u_registers\.exhausted_fits}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lassign [microns [$inst getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    verdict 0 $item "no cell matches $pattern"
    continue
  }
  set distance [nearest_spare [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  verdict [expr {$distance ne "" && $distance <= $spare_beside}] $item \
    [format "a spare cell %s um from the centre of %d registers (plan %.0f)" \
      [expr {$distance eq "" ? "over $spare_reach" : [format %.1f $distance]}] $count $spare_beside]
}

finish
