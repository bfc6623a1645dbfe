# ENGINE REGIONS FOR GLOBAL PLACEMENT
# Unguided, the global placer spread each of the derivative's two engines over 300 to 450 um per
# multiplier and split one engine between the pocket and the lower centre column (trial D-P1, -8.9 ns
# before repair). The global placement therefore runs here with a fence for each engine, sized from its
# own cells, and the fences are removed after it, so that repair buffers and legalization are free again. Synthesis is flat, so a
# combinational cell belongs to an engine when every register in its fan-in cone is one of that
# engine's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density $::env(PLACE_DENSITY)
set growth $::env(ENGINE_REGION_GROWTH)

# OWNERS
# Registers and clock gates keep the engine's instance path in their names.
proc owner_of {name} {
  if {[regexp {^g_engine\\?\[(\d+)\\?\]\.} $name -> engine]} {
    return $engine
  }
  return other
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [string match sg13g2_slgcp* [$master getName]]}]
}

set labels [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set labels [$inst getName] other
    lappend pending $inst
  } elseif {[is_sequential $inst]} {
    dict set labels [$inst getName] [owner_of [$inst getName]]
    lappend pending $inst
  }
}

# Labels flow from each register through the combinational cells until the next register.
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set label [dict get $labels [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {$load eq $iterm || [[$sink getMaster] isBlock] || [is_sequential $sink]} {
          continue
        }
        set name [$sink getName]
        set known [expr {[dict exists $labels $name] ? [dict get $labels $name] : {}}]
        set merged [lsort -unique [concat $known $label]]
        if {$merged ne $known} {
          dict set labels $name $merged
          lappend next $sink
        }
      }
    }
  }
  set pending $next
}

set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $labels $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set label [dict get $labels $name]
  if {[llength $label] == 1 && $label ne "other"} {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict lappend members $label $inst
    dict set areas $label [expr {([dict exists $areas $label] ? [dict get $areas $label] : 0.0) + $area}]
  }
}
if {[lsort [dict keys $members]] ne {0 1}} {
  utl::error FLW 9190 "expected the cells of engines 0 and 1, found engines [dict keys $members]"
}

# PLACES FROM THE MACROS
# Engine 1 fills the pocket's open strip and reaches left into the centre column, over the height of the
# pocket. Engine 0 stands under the left bank column and in the lower centre column, over the same
# height, with a strip along the left edge kept for the APB side and the trigger logic.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
lassign $::env(KEEPOUT_MACRO_HALO) halo_x halo_y
set left_column_bottom {}
set right_column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$x0 > ($core_left + $core_right) / 2.0} {
    lappend right_column [list $x0 $y0 $y1]
  } elseif {$left_column_bottom eq "" || $y0 < $left_column_bottom} {
    set left_column_bottom $y0
  }
}
set right_column [lsort -real -index 1 $right_column]
set widest 0.0
foreach below [lrange $right_column 0 end-1] above [lrange $right_column 1 end] {
  set gap [expr {[lindex $above 1] - [lindex $below 2]}]
  if {$gap > $widest} {
    set widest $gap
    set pocket_left [expr {[lindex $below 0] - $halo_x}]
    set pocket_bottom [expr {[lindex $below 2] + $halo_y}]
    set pocket_top [expr {[lindex $above 1] - $halo_y}]
  }
}
set pocket_end [expr {$pocket_left + $::env(KEEPOUT_POCKET_OPEN)}]
set band [expr {$pocket_top - $pocket_bottom}]

proc region {block name x0 y0 x1 y1 insts} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Each fence holds its engine's cells at the placement density, with room for the timing-driven
# placer's growth of the cells it sizes.
set width_1 [expr {[dict get $areas 1] * $growth / $density / $band}]
set x0_1 [expr {$pocket_end - $width_1}]
region $block engine_1_region $x0_1 $pocket_bottom $pocket_end $pocket_top [dict get $members 1]

set apb_strip $::env(ENGINE_REGION_LEFT_STRIP)
set top_0 [expr {$left_column_bottom - $halo_y}]
set height_0 [expr {$top_0 - $core_bottom}]
set width_0 [expr {[dict get $areas 0] * $growth / $density / $height_0}]
set x0_0 [expr {$core_left + $apb_strip}]
region $block engine_0_region $x0_0 $core_bottom [expr {$x0_0 + $width_0}] $top_0 [dict get $members 0]

foreach engine {0 1} x0 [list $x0_0 $x0_1] x1 [list [expr {$x0_0 + $width_0}] $pocket_end] \
        y0 [list $core_bottom $pocket_bottom] y1 [list $top_0 $pocket_top] {
  utl::info FLW 9191 [format "engine %d: %d cells, %.0f um2, fence %.1f %.1f %.1f %.1f um for global placement" \
    $engine [llength [dict get $members $engine]] [dict get $areas $engine] $x0 $y0 $x1 $y1]
}
if {$x0_1 < $x0_0 + $width_0 && $pocket_bottom < $top_0} {
  utl::error FLW 9192 "the two engine fences overlap"
}

# STAND-INS FOR THE KEEP-OUTS
# The placer counts every soft blockage into each fence's fixed area, wherever it lies, and then finds the
# fences over 100% full (GPL-0301). For this placement each blockage is replaced by fixed fill cells over its
# rows, every row at a density of 0 and every other row at 50%, and put back afterwards.
set filler [[ord::get_db] findMaster sg13g2_fill_8]
set filler_width [$filler getWidth]
set blockages {}
set fillers {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set max_density [$blockage getMaxDensity]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] $max_density]
  set row_index 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    incr row_index
    if {$max_density > 0 && $row_index % 2} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + int(ceil(double(max([$box xMin], [$row_box xMin]) - [$row_box xMin]) / $site)) * $site}]
    set end [expr {min([$box xMax], [$row_box xMax])}]
    while {$x + $filler_width <= $end} {
      set inst [odb::dbInst_create $block $filler "keepout_fill_[llength $fillers]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend fillers $inst
      incr x $filler_width
    }
  }
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 9195 "[llength $fillers] fill cells stand in for [llength $blockages] keep-outs"

# TIMING-DRIVEN PLACEMENT
# The buffers from the floorplan's repair go first, as the flow does ahead of a timing-driven placement. The
# flow's own call then only keeps the result and the placer's buffers (GPL_TIMING_DRIVEN = 0 and
# GLOBAL_PLACEMENT_ARGS = -skip_nesterov_place).
remove_buffers

# The placer's rebuffering of the scan enable's fanout tree (about 9,800 loads) stops with RSZ-2008 on the
# tree's root. scan_en is 0 in the functional mode, so it stays constant and untouched during this placement,
# and the resize stage's repair buffers it.
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]
global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -routability_driven -timing_driven \
  -force_center_initial_place -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_nets scan_en]

foreach inst $fillers {
  odb::dbInst_destroy $inst
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach entry $blockages {
  lassign $entry x0 y0 x1 y1 soft max_density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}
utl::info FLW 9194 "fenced placement done, the fill cells and fences removed, [llength $blockages] keep-outs restored"
