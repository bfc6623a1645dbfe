# CLOCK TRUNK
# The clk pin sits at the lower left corner, about 3 mm from the farthest sinks, and the SRAM strips block
# Metal1 to Metal4. A spine of strong buffers runs along the bottom edge and up the centre column to a hub,
# which feeds three group buffers (left mouths, centre column, right mouths) and through them every
# region's taps at one depth. The tree builder grows the trees below the taps and the clock gates.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster sg13g2_buf_16]
# The gate buffers drive the long wire from the gate to the root of its tree.
set gate_buffer_master [$db findMaster sg13g2_buf_16]
set small_master [$db findMaster sg13g2_buf_4]
set delay_master [$db findMaster sg13g2_buf_8]
set longest_segment 750.0
set delay_stages 2
lassign $::env(CLOCK_MACRO_HALO) halo_x halo_y

proc micron {value} {
  return [expr {double($value) / $::trunk_dbu}]
}
set ::trunk_dbu $dbu

# FLOORPLAN FROM THE MACROS
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]
set die_width [micron [[$block getDieArea] xMax]]
set left_macros {}
set right_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] [$inst getOrient]]
  if {[lindex $edges 0] + [lindex $edges 2] < $die_width} {
    lappend left_macros $edges
  } else {
    lappend right_macros $edges
  }
}
set left_edge [expr {[tcl::mathfunc::max {*}[lmap edges $left_macros {lindex $edges 2}]] + $halo_x}]
set right_edge [expr {[tcl::mathfunc::min {*}[lmap edges $right_macros {lindex $edges 0}]] - $halo_x}]
set centre_x [expr {($left_edge + $right_edge) / 2.0}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]

# REGIONS
# Each region has a name, a box, the column that feeds it and a tap location. A channel lies between an
# MX macro and the R0 macro above it, whose pin rows face each other, and is tapped at its mouth. Other
# gaps in a column, the corner under the left column and the thirds of the centre column are tapped at
# the centroid of their sinks.
set regions {}
foreach column {left right} macros [list $left_macros $right_macros] {
  set sorted [lsort -real -index 1 $macros]
  set mouth_x [expr {$column eq "left" ? $left_edge : $right_edge}]
  set x0 [expr {$column eq "left" ? $core_left : $right_edge}]
  set x1 [expr {$column eq "left" ? $left_edge : $core_right}]
  for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
    set lower [lindex $sorted $index]
    set upper [lindex $sorted [expr {$index + 1}]]
    set y0 [lindex $lower 3]
    set y1 [lindex $upper 1]
    if {$y1 - $y0 < 60.0} {
      continue
    }
    if {[lindex $lower 4] eq "MX" && [lindex $upper 4] eq "R0"} {
      lappend regions [list ${column}_channel_$index [list $x0 $y0 $x1 $y1] $column [list $mouth_x [expr {($y0 + $y1) / 2.0}]]]
    } else {
      lappend regions [list ${column}_bay_$index [list $x0 $y0 $x1 $y1] $column {}]
    }
  }
}
set left_column_bottom [tcl::mathfunc::min {*}[lmap edges $left_macros {lindex $edges 1}]]
lappend regions [list lower_left [list $core_left $core_bottom $left_edge [expr {$left_column_bottom - $halo_y}]] left {}]
# The derivative's wider centre column, with twice the clock gates, is also split at its middle, and its
# gate taps hang on a group buffer of their own, which keeps every group within the fanout limit.
set centre_split [expr {[info exists ::env(CLOCK_CENTRE_SPLIT)] && $::env(CLOCK_CENTRE_SPLIT)}]
set third [expr {($core_top - $core_bottom) / 3.0}]
foreach part {0 1 2} label {lower middle upper} {
  set y0 [expr {$core_bottom + $part * $third}]
  set y1 [expr {$y0 + $third}]
  if {$centre_split} {
    lappend regions [list centre_${label}_west [list $left_edge $y0 $centre_x $y1] centre {}]
    lappend regions [list centre_${label}_east [list $centre_x $y0 $right_edge $y1] centre {}]
  } else {
    lappend regions [list centre_$label [list $left_edge $y0 $right_edge $y1] centre {}]
  }
}

# GATES FAR FROM THEIR REGISTERS
# The placer puts a clock gate by its enable logic, up to 700 um from its registers, and the gate buffer's wire
# to the root of the gated tree then edges at 0.17 ns at the typical corner. With CLOCK_GATE_MOVE_DISTANCE
# (um, Manhattan) a gate farther than that from its registers' centroid moves halfway towards them. The enable
# path takes the longer wire, and the legalizer after the tree finds the gate its row.
if {[info exists ::env(CLOCK_GATE_MOVE_DISTANCE)] && $::env(CLOCK_GATE_MOVE_DISTANCE) ne ""} {
  set moved 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_slgcp* $master_name] && ![string match sg13g2_lgcp* $master_name]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set sink_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set sink_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [$inst getLocation] x y
    if {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu) > $::env(CLOCK_GATE_MOVE_DISTANCE)} {
      $inst setLocation [expr {int(($x + $sink_x) / 2.0)}] [expr {int(($y + $sink_y) / 2.0)}]
      incr moved
    }
  }
  utl::info FLW 9174 "clock gates moved towards their registers: $moved"
}

# SINKS
# Flops, clock gates and macro clock pins on the clk net, each by the location of its clock pin.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_slgcp* [$master getName]] || [string match sg13g2_lgcp* [$master getName]]} {
    set kind gate
  } else {
    set kind flop
  }
  lappend sinks [list $iterm $kind [micron $x] [micron $y]]
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - 0.01 && $x <= $x1 + 0.01 && $y >= $y0 - 0.01 && $y <= $y1 + 0.01}]
}

proc region_of {regions x y} {
  foreach region $regions {
    if {[inside [lindex $region 1] $x $y]} {
      return [lindex $region 0]
    }
  }
  set chosen ""
  set best ""
  foreach region $regions {
    lassign [lindex $region 1] x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen [lindex $region 0]
    }
  }
  return $chosen
}

set members {}
foreach sink $sinks {
  lassign $sink iterm kind x y
  dict lappend members [region_of $regions $x $y] $sink
}

# TAP LOCATIONS
# A region without a mouth is tapped at the centroid of its sinks.
set taps {}
foreach region $regions {
  lassign $region name box column location
  if {![dict exists $members $name]} {
    continue
  }
  if {$location eq ""} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [dict get $members $name] {
      set sum_x [expr {$sum_x + [lindex $sink 2]}]
      set sum_y [expr {$sum_y + [lindex $sink 3]}]
    }
    set count [llength [dict get $members $name]]
    set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  dict set taps $name [list $column $location]
}

# CELLS
proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set dbu $::trunk_dbu
  $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {inst net_name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}
set trunk_nets {}
set tap_nets {}
# The tree builder moves the driver of every net that it builds to the root of that net's tree. The
# hook after the tree puts the tap buffers and the clock gate buffers back where they belong.
set ::clock_tap_places {}

# SPINE
# From the pin along the bottom edge to the centre column and up to the hub, one buffer every segment.
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {max([micron [$pin xMax]], $core_left)}]
set start_y [expr {max([micron [$pin yMin]], $core_bottom)}]
set route [list [list $start_x $start_y] [list $centre_x $start_y] [list $centre_x $middle_y]]
set length [expr {abs($centre_x - $start_x) + abs($middle_y - $start_y)}]
set segments [expr {int(ceil($length / $longest_segment))}]
set step [expr {$length / $segments}]

proc along {route distance} {
  lassign $route a b
  set first [expr {abs([lindex $b 0] - [lindex $a 0])}]
  if {$distance <= $first} {
    return [list [expr {[lindex $a 0] + $distance}] [lindex $a 1]]
  }
  return [list [lindex $b 0] [expr {[lindex $b 1] + ($distance - $first)}]]
}

set previous $clock_net
for {set stage 0} {$stage <= $segments} {incr stage} {
  lassign [along $route [expr {$stage * $step}]] x y
  set name [expr {$stage == $segments ? "clock_trunk_hub" : "clock_trunk_spine_$stage"}]
  set inst [add_buffer $name $trunk_master $x $y]
  [$inst findITerm A] connect $previous
  set previous [drive $inst ${name}_net]
  lappend trunk_nets [$previous getName]
}
set hub_net $previous

# GROUPS AND TAPS
# A group buffer stands halfway up its taps, which keeps its longest branch short. The left and right
# groups stand on the line of the channel mouths, since a branch from inside a channel to another region
# of the column has to go round a macro. A region without a mouth then has its tap moved to the point of
# the region nearest its group, so that the rest of the way to the region's tree is driven by the tap's
# own buffer.
set columns {}
foreach column {left centre right} {
  set xs {}
  set ys {}
  dict for {name tap} $taps {
    if {[lindex $tap 0] eq $column} {
      lappend xs [lindex $tap 1 0]
      lappend ys [lindex $tap 1 1]
    }
  }
  set x [dict get [dict create left $left_edge right $right_edge \
    centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]] $column]
  dict set columns $column [list $x [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
set inset 10.0
foreach region $regions {
  lassign $region name box column mouth
  if {$mouth ne "" || ![dict exists $taps $name] || ($centre_split && $column eq "centre")} {
    continue
  }
  lassign $box x0 y0 x1 y1
  lassign [dict get $columns $column] group_x group_y
  set tap_x [expr {min(max($group_x, $x0 + $inset), $x1 - $inset)}]
  set tap_y [expr {min(max($group_y, $y0 + $inset), $y1 - $inset)}]
  dict set taps $name [list $column [list $tap_x $tap_y]]
}
set report [open $::env(REPORTS_DIR)/clock_trunk.txt w]
puts $report [format "%-18s %-7s %9s %9s %6s %6s %6s" tap column x y gates macros flops]
# With CLOCK_CENTRE_HALVES the centre column's groups are split at mid-height, each half's group buffer
# halfway up its taps, since one group buffer for taps 1,100 um apart gave 0.18 ns edges at their inputs.
set centre_halves [expr {$centre_split && [info exists ::env(CLOCK_CENTRE_HALVES)] && $::env(CLOCK_CENTRE_HALVES)}]
set half_nets {}
if {$centre_halves} {
  set centre_x [lindex [dict get $columns centre] 0]
  foreach half {lower upper} {
    set ys {}
    dict for {name tap} $taps {
      lassign $tap tap_column tap_location
      if {$tap_column eq "centre" && (([lindex $tap_location 1] < $middle_y) == ($half eq "lower"))} {
        lappend ys [lindex $tap_location 1]
      }
    }
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    foreach kind {flop gate} label {"" _gates} {
      set group [add_buffer clock_trunk_centre${label}_$half $trunk_master $centre_x $y]
      [$group findITerm A] connect $hub_net
      set net [drive $group clock_trunk_centre${label}_${half}_net]
      lappend trunk_nets [$net getName]
      dict set half_nets $half $kind $net
    }
  }
} elseif {$centre_split} {
  lassign [dict get $columns centre] x y
  set gate_group [add_buffer clock_trunk_centre_gates $trunk_master $x $y]
  [$gate_group findITerm A] connect $hub_net
  set gate_group_net [drive $gate_group clock_trunk_centre_gates_net]
  lappend trunk_nets [$gate_group_net getName]
}
dict for {column location} $columns {
  lassign $location x y
  if {!$centre_halves || $column ne "centre"} {
    set group [add_buffer clock_trunk_$column $trunk_master $x $y]
    [$group findITerm A] connect $hub_net
    set group_net [drive $group clock_trunk_${column}_net]
    lappend trunk_nets [$group_net getName]
  }

  dict for {name tap} $taps {
    lassign $tap tap_column tap_location
    if {$tap_column ne $column} {
      continue
    }
    lassign $tap_location tap_x tap_y
    set kinds [dict create gate {} macro {} flop {}]
    foreach sink [dict get $members $name] {
      dict lappend kinds [lindex $sink 1] [lindex $sink 0]
    }

    foreach kind {gate macro flop} label {gates macros flops} {
      set iterms [dict get $kinds $kind]
      if {![llength $iterms]} {
        continue
      }
      set buffer [add_buffer clock_tap_${name}_$label $trunk_master $tap_x $tap_y]
      if {$centre_halves && $column eq "centre"} {
        set half [expr {$tap_y < $middle_y ? "lower" : "upper"}]
        [$buffer findITerm A] connect [dict get $half_nets $half [expr {$kind eq "gate" ? "gate" : "flop"}]]
      } elseif {$centre_split && $column eq "centre" && $kind eq "gate"} {
        [$buffer findITerm A] connect $gate_group_net
      } else {
        [$buffer findITerm A] connect $group_net
      }
      dict set ::clock_tap_places [$buffer getName] [list $tap_x $tap_y]
      set stages [expr {$kind eq "flop" ? $delay_stages : 0}]
      set net [drive $buffer [expr {$stages ? "clock_tap_${name}_${label}_chain_0" : "clock_tap_${name}_${label}_net"}]]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set delay [add_buffer clock_tap_${name}_${label}_delay_$stage $delay_master $tap_x $tap_y]
        [$delay findITerm A] connect $net
        dict set ::clock_tap_places [$delay getName] [list $tap_x $tap_y]
        set net [drive $delay [expr {$stage == $stages ? "clock_tap_${name}_${label}_net" : "clock_tap_${name}_${label}_chain_$stage"}]]
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      lappend tap_nets [$net getName]
    }

    puts $report [format "%-18s %-7s %9.1f %9.1f %6d %6d %6d" $name $column $tap_x $tap_y \
      [llength [dict get $kinds gate]] [llength [dict get $kinds macro]] [llength [dict get $kinds flop]]]
  }
}
close $report

# ONE STRONG BUFFER FOR EACH CLOCK GATE
# No leaf net may span a macro, since it would detour through a channel mouth. The centre column reaches
# every region through its mouth, so a gate's tree may cover the centre column and one region on each
# side. Registers in further regions of a side get a tree and a buffer of their own, beside the gate.
set columns_of_regions [dict create {*}[concat {*}[lmap region $regions {list [lindex $region 0] [lindex $region 2]}]]]
set gated_nets {}
set index 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_slgcp* $master_name] && ![string match sg13g2_lgcp* $master_name]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set found_regions {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend found_regions [region_of $regions [micron $x] [micron $y]] $iterm
  }

  # The main part takes the centre column and the largest region of each side.
  set largest {}
  dict for {region iterms} $found_regions {
    set column [dict get $columns_of_regions $region]
    if {$column ne "centre" && (![dict exists $largest $column] ||
        [llength $iterms] > [llength [dict get $found_regions [dict get $largest $column]]])} {
      dict set largest $column $region
    }
  }
  set main {}
  set order {}
  dict for {region iterms} $found_regions {
    set column [dict get $columns_of_regions $region]
    if {$column eq "centre" || [dict get $largest $column] eq $region} {
      lappend main {*}$iterms
    } else {
      lappend order [list $region $iterms]
    }
  }
  set order [concat [list [list main $main]] $order]

  lassign [$inst getLocation] x y
  foreach part $order {
    lassign $part region iterms
    set suffix [expr {$region eq "main" ? "" : "_$region"}]
    set buffer [add_buffer clock_gate_buffer_$index$suffix $gate_buffer_master [micron $x] [micron $y]]
    set net [drive $buffer clock_gate_net_$index$suffix]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend gated_nets [$net getName]

    # The buffers of a split gate sit behind small ones, which keep the load on the weak gate output low.
    if {[llength $order] == 1} {
      [$buffer findITerm A] connect $gated_net
    } else {
      set small [add_buffer clock_gate_buffer_$index${suffix}_input $small_master [micron $x] [micron $y]]
      [$small findITerm A] connect $gated_net
      [$buffer findITerm A] connect [drive $small clock_gate_net_$index${suffix}_input]
    }
  }
  incr index
}
global_connect

# ROUTING RULE FOR THE TRUNK
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# TREE BELOW THE TAPS
# The trunk nets stay out of the list, so the tree builder leaves them as they are.
# The hook after the tree balances exactly these trees, pclk aside.
set ::clock_tree_roots [concat $tap_nets $gated_nets]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $::clock_tree_roots pclk]]]
utl::info FLW 9170 "clock trunk: [llength $trunk_nets] trunk nets, [llength $tap_nets] tap nets, $index gate buffers, [llength $gated_nets] gated trees"
