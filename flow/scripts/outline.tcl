# AREA OF THE SYNTHESIZED NETLIST
# Buffers are left out of the cell area because the floorplan step removes the ones ABC added.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core starts at 52% utilization and the die is 1.6 times as wide as it is tall. The margins put
# the core corner on the site and row grid (0.48 by 3.78 um) and on the signal tracks.
set utilization 0.52
set aspect 1.6
set margin_x 10.08
set margin_y 11.34
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {2.0 * $margin_x + 2.0 * $aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set row_height 3.78
set site_width 0.48
set core_height [expr {ceil(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {ceil($aspect * $die_height / $site_width) * $site_width}]

# A frozen outline (OUTLINE_DIE, width and height in um) replaces the derived one, whatever the netlist's area.
if {[info exists ::env(OUTLINE_DIE)]} {
  lassign $::env(OUTLINE_DIE) die_width die_height
  set core_height [expr {$die_height - 2.0 * $margin_y}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "outline: the frozen die height $die_height um leaves no whole number of rows"
  }
}
set core_width [expr {$die_width - 2.0 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  "standard cells without buffers (um2)" [format %.0f $cell_area] \
  "macros (um2)" [format %.0f $macro_area] \
  "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
  "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
  "die aspect" [format %.4f [expr {$die_width / $die_height}]] \
  "starting utilization" [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts $report [format "%-40s %s" $label $value]
  puts [format "outline: %-40s %s" $label $value]
}
close $report
