# MACRO COLUMNS
# No vertical signal layer crosses a macro, so a cell placed across a macro from its fan-in or fan-out costs
# a wire round the macro's end. The placer sees only the straight line. These blockages keep the dead-end
# areas between macros for the cells that belong there. They are soft, so the legaliser, the repairs and
# the spare groups may still use the rows, and the global placer reads their density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [$core xMax]
lassign $::env(KEEPOUT_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 9135 "expected eight macros for the keep-outs, found [llength $macros]"
}

proc soft_blockage {block x0 y0 x1 y1 density label} {
  set core [$block getCoreArea]
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  if {$density > 0} {
    $blockage setMaxDensity $density
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 9136 [format "keep-out %s: %.1f %.1f %.1f %.1f um, placer density %d%%" $label \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $density]
}

# CHANNELS
# Between an R0 macro and the MX macro under it both pin rows face the channel. The global placer leaves
# a bank channel empty: the capture registers, the spare groups and the hold and repair buffers are put
# there after it. The queue channel also holds the queue's registers and the record port registers, so
# the placer may fill it to the density below. The plan derives both figures.
set bank_channel_density $::env(KEEPOUT_BANK_CHANNEL_DENSITY)
set queue_channel_density $::env(KEEPOUT_QUEUE_CHANNEL_DENSITY)
set channels 0
foreach upper $macros {
  lassign $upper upper_name orient x0 y0 x1 y1
  if {$orient ne "R0"} {
    continue
  }
  set lower ""
  foreach candidate $macros {
    lassign $candidate name candidate_orient cx0 cy0 cx1 cy1
    if {$candidate_orient eq "MX" && $cy1 <= $y0 && $cx0 < $x1 && $cx1 > $x0 &&
        ($lower eq "" || $cy1 > [lindex $lower 5])} {
      set lower $candidate
    }
  }
  if {$lower eq ""} {
    continue
  }
  set density [expr {[string match u_queue* $upper_name] ? $queue_channel_density : $bank_channel_density}]
  soft_blockage $block [expr {$x0 - $halo_x}] [expr {[lindex $lower 5] + $halo_y}] [expr {$x1 + $halo_x}] \
    [expr {$y0 - $halo_y}] $density "channel under $upper_name"
  incr channels
}
if {$channels != 4} {
  utl::error FLW 9137 "expected four channels between facing macros, found $channels"
}

# POCKET
# The pocket between bank 5 and the record queue faces no macro pin and reaches the rest of the block only
# through its mouth on the centre column. Cells there are pulled towards the queue channel below or the
# bank channel above, and their wires then run round a macro, so only a strip along the mouth stays open.
# A wire from that strip into a channel runs at most twice the strip's width further than the straight line.
set pocket_open [expr {round($::env(KEEPOUT_POCKET_OPEN) * $dbu)}]
set right_column {}
foreach macro $macros {
  if {[lindex $macro 2] > ([$core xMin] + $core_right) / 2} {
    lappend right_column $macro
  }
}
set right_column [lsort -integer -index 3 $right_column]
set widest_gap 0
foreach below [lrange $right_column 0 end-1] above [lrange $right_column 1 end] {
  set gap [expr {[lindex $above 3] - [lindex $below 5]}]
  if {$gap > $widest_gap} {
    set widest_gap $gap
    set pocket [list [lindex $below 5] [lindex $above 3] [lindex $below 2]]
  }
}
lassign $pocket pocket_bottom pocket_top pocket_left
soft_blockage $block [expr {$pocket_left - $halo_x + $pocket_open}] [expr {$pocket_bottom + $halo_y}] $core_right \
  [expr {$pocket_top - $halo_y}] 0 "pocket"
