# SPARE GROUPS
# Spare groups go in here, after global placement and ahead of the scan stitching, so that their flops
# join the chain of their neighbourhood. The gates are dont_touch. The flops stay free, because a
# dont_touch flop stops the clock tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# The derivative sets a closer group pitch, since its cells stand denser on the core than the base's.
set row_pitch 121.0
set group_pitch [expr {[info exists ::env(SPARE_GROUP_PITCH)] ? double($::env(SPARE_GROUP_PITCH)) : 140.0}]
set stagger [expr {$group_pitch / 2.0}]
set nearest_other $stagger

# Each tie cell keeps within the fanout limit of 8.
set group_cells {
  flop sg13g2_sdfrbpq_1
  mux sg13g2_mux2_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  logic {sg13g2_and2_1 sg13g2_or2_1}
  high sg13g2_tiehi
  low sg13g2_tielo
}
set tied_high {flop D flop RESET_B nand A nand B logic A logic B}
set tied_low {mux A0 mux A1 mux S nor A nor B inv A}

# ROWS AND MACROS
# A site is usable where a row lies, so the halos and the space under the macros are left out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$inst getOrient] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
}

set channels {}
foreach upper $macros {
  lassign $upper orient x0 y0 x1 y1
  if {$orient ne "R0"} {
    continue
  }
  set best {}
  foreach lower $macros {
    lassign $lower lower_orient lower_x0 lower_y0 lower_x1 lower_y1
    if {$lower_orient ne "MX" || $lower_y1 > $y0 || $lower_x0 >= $x1 || $lower_x1 <= $x0} {
      continue
    }
    if {$best eq "" || $lower_y1 > [lindex $best 1]} {
      set best [list $lower_y0 $lower_y1]
    }
  }
  if {$best ne ""} {
    lappend channels [list $x0 [lindex $best 1] $x1 $y0]
  }
}

# The point of a row nearest to x y, and its distance.
proc nearest_row_point {x y rows} {
  set best {}
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    set near_x [expr {min(max($x, $x0 + 20.0), $x1 - 20.0)}]
    set near_y [expr {min(max($y, $y0), $y1 - 3.78)}]
    set distance [expr {hypot($near_x - $x, $near_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  return $best
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# GROUP SITES
# Channel lines first, then the staggered grid. A grid site under a macro or in a halo moves to the
# nearest row when that is close, since the cells along a macro edge still need a group in reach.
set sites {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set count [expr {int(ceil(($x1 - $x0) / $group_pitch))}]
  set step [expr {($x1 - $x0) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [nearest_row_point [expr {$x0 + ($index + 0.5) * $step}] [expr {($y0 + $y1) / 2.0}] $rows] distance x y
    lappend sites [list $x $y channel]
  }
}

set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set row_count [expr {int(floor($height / $row_pitch)) + 1}]
set first_y [expr {$core_bottom + ($height - ($row_count - 1) * $row_pitch) / 2.0}]
set column_count [expr {int(floor($width / $group_pitch)) + 1}]
set first_x [expr {$core_left + ($width - ($column_count - 1) * $group_pitch) / 2.0}]
set edge_margin 20.0
for {set row 0} {$row < $row_count} {incr row} {
  set row_y [expr {$first_y + $row * $row_pitch}]
  set shift [expr {$row % 2 ? $stagger : 0.0}]
  for {set column -1} {$column <= $column_count} {incr column} {
    set y $row_y
    set x [clamp [expr {$first_x + $shift + $column * $group_pitch}] \
      [expr {$core_left + $edge_margin}] [expr {$core_right - $edge_margin}]]
    lassign [nearest_row_point $x $y $rows] distance x y
    if {$distance > $stagger} {
      continue
    }
    set crowded 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $nearest_other} {
        set crowded 1
        break
      }
    }
    if {!$crowded} {
      lappend sites [list $x $y grid]
    }
  }
}

# Two groups sit among the cells that the respin changes: the merge decision in the cluster former and
# the fit status register.
proc centre_of {block pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 9131 "no cell matches $pattern for a spare group"
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}
lappend sites [list {*}[centre_of $block {^u_former\.(open_count|offset|seed_seen)}] former]
lappend sites [list {*}[centre_of $block {^u_registers\.exhausted_fits}] fit_status]

# CELLS
set core_clock [[$block findBTerm clk] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [[$inst findITerm CLK] getNet] eq $core_clock} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 9132 "no scan flop on the clk net to take the scan enable from"
}

set power [$block findNet VDD]
set ground [$block findNet VSS]

set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-10s %-10s %9s %9s" group kind x y]
set group 0
set spare_area 0.0
foreach site $sites {
  lassign $site centre_x centre_y kind
  set name [format "spare_%03d" $group]
  set cells {}
  foreach {role masters} $group_cells {
    set master_name [lindex $masters [expr {$group % [llength $masters]}]]
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${name}_$role"]
    dict set cells $role $inst
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }

  foreach {tie pins} [list high $tied_high low $tied_low] {
    set net [odb::dbNet_create $block "${name}_tie_$tie"]
    [[dict get $cells $tie] findITerm [expr {$tie eq "high" ? "L_HI" : "L_LO"}]] connect $net
    foreach {role pin} $pins {
      [[dict get $cells $role] findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  [[dict get $cells flop] findITerm CLK] connect $core_clock
  [[dict get $cells flop] findITerm SCE] connect $scan_enable

  # global_connect skips dont_touch cells, so the supply pins are joined here.
  dict for {role inst} $cells {
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER {$iterm connect $power}
        GROUND {$iterm connect $ground}
      }
    }
  }

  # One row, centred on the site, which detailed placement then legalizes.
  set total 0
  dict for {role inst} $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set x [expr {int(round($centre_x * $dbu)) - $total / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $total))}]
  set y [expr {int(round($centre_y * $dbu))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 3780))}]
  dict for {role inst} $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
  }
  puts $report [format "%-10s %-10s %9.1f %9.1f" $name $kind $centre_x $centre_y]
  incr group
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set summary [format "%d spare groups, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $group $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report $summary
close $report
utl::info FLW 9130 $summary
