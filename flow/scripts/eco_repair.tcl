# The extraction rewrites the routed wires into a form that the detailed router then refuses (DRT-1010), so
# each extraction that a round reads is made in a session of its own. ECO_STEP = extract writes the
# parasitics of the routed database, ECO_STEP = repair reads them and writes 5_4_eco.odb with its own
# extraction, and ECO_STEP = size reads that database and its extraction and writes 5_route.odb.
# ECO_STEP = resize repeats the sizing on 5_route.odb and its own extraction, where the size round left the
# setup slack under the project margin.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step ni {extract repair size resize}} {
  error "ECO: ECO_STEP must be extract, repair, size or resize, not $step"
}
if {$step eq "resize"} {
  load_design 5_route.odb 5_route.sdc
} elseif {$step eq "size"} {
  load_design 5_4_eco.odb 5_route.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set corners {slow 1.12 fast 0.88}

set hold_margin 0.03

proc report_state {tag} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  utl::info FLW 9200 [format "ECO %s: %d slew and %d capacitance violations, worst setup %.3f ns, worst hold %.3f ns" \
    $tag $slews $caps $setup $hold]
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_$tag.rpt
}

# PARASITICS
# The kit's rules give the nominal wires. Sign-off scales only their capacitance, by 12% towards each
# corner, and so does this stage.
proc extract_corners {tag corners} {
  define_process_corner -ext_model_index 0 X
  foreach {corner scale} $corners {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    set spef $::env(OBJECTS_DIR)/eco_${tag}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

if {$step eq "extract"} {
  extract_corners before $corners
  report_state before
  exit 0
}
set parasitics [dict get {repair before size after resize sized} $step]
foreach {corner scale} $corners {
  set spef $::env(OBJECTS_DIR)/eco_${parasitics}_$corner.spef
  if {![file readable $spef]} {
    error "ECO: no parasitics in $spef; run the step before this one first"
  }
  read_spef -corner $corner $spef
}

# SNAPSHOT
# Each instance's master and each net's pins, to find what the repairs change.
proc snapshot {block} {
  set masters [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $masters $pins]
}

# EDITS
remove_fillers
lassign [snapshot $block] masters_before pins_before
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental

if {$step eq "repair"} {
  # LONG ROUTED NETS
  # The nets over the limits are wires that detour round a macro, such as from the scanner's multiplexer
  # above the record queue to its loads between the two queue macros (about 1.2 mm for 0.25 mm between the
  # pins, 0.244 pF on an sg13g2_a22oi_1 in run P2-i). repair_design does not see them: it sizes its buffering
  # by straight Steiner trees, and in run P2-j it left every one of them and added buffers whose new wires
  # detoured in turn (setup -0.51 ns). So each net at 75% of a slew or capacitance limit or more gets one
  # sg13g2_buf_4 beside its driver, which then drives the whole detour. At 85%, rerouting round the new
  # buffers pushed a neighbouring net from under that share to 2.52 ns (trial P2-j). The report lists pins
  # by slack, so it must reach well past the SRAM pins with their small limits.
  set limit_share 0.75
  set ::sta_report_default_digits 4
  report_check_types -max_slew -max_capacitance -max_count 20000 > $reports/eco_limits.rpt
  set section ""
  set long_nets [dict create]
  set checks [open $reports/eco_limits.rpt]
  while {[gets $checks line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      set section $kind
    } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value]} {
      if {$section eq "" || $value < $limit_share * $limit} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net ne "" && $net ne "NULL"} {
        dict set long_nets [get_full_name $net] [list $net "$section $value $limit at $pin"]
      }
    }
  }
  close $checks
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  dict for {name entry} $long_nets {
    lassign $entry net reason
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 9203 "ECO: $name has no driving cell ($reason); left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_buffer_$buffered -net_name eco_net_$buffered
    utl::info FLW 9204 "ECO: eco_buffer_$buffered after [get_full_name $driver] ($reason)"
    incr buffered
  }

  # SETUP SIZING
  # Weak cells on the fit engine's accumulate paths drove up to 60 fF with 0.65 ns edges in run R06, which
  # left 0.01 ns of setup slack. Cells are sized up only, since new buffers would need new wires, with the
  # base revision's margin for the metal-only respin in hand.
  set setup_margin 0.08
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap

  # HOLD
  # New wires are estimated without parasitics here, which makes hold look worse and not better.
  repair_timing -hold -hold_margin $hold_margin

  # CLOCK-TREE SLEW
  # A clock-tree buffer whose net ends in a slow edge gets the strongest buffer. The limit of 0.15 ns holds
  # at the typical corner, where run P2-i read 0.151 ns at a pin that read 0.216 ns at the slow corner, so
  # this step acts from 0.19 ns at the slow corner. The tree is walked from the clock ports through buffers,
  # inverters and clock gates.
  set clock_slew_limit 0.19
  set strongest sg13g2_buf_16
  set queue [get_nets {clk pclk}]
  set seen [dict create]
  set upsized {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || $cell eq "NULL"} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [get_property $cell ref_name]]} {
        lappend queue {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_slew_limit && [llength $driver] == 1} {
      set driver_cell [get_cells -quiet -of_objects $driver]
      if {$driver_cell ne "" && $driver_cell ne "NULL" && [regexp {^sg13g2_buf_[1248]$} [get_property $driver_cell ref_name]]} {
        lappend upsized [get_full_name $driver_cell]
        [sta::sta_to_db_inst $driver_cell] swapMaster [[ord::get_db] findMaster $strongest]
      }
    }
  }
  utl::info FLW 9202 "ECO: [llength $upsized] clock-tree buffers made $strongest: $upsized"
} else {
  # SETUP SIZING ON THE ROUTED WIRES
  # In run R07 the first round's sizing reached +0.071 ns on the old wires, and the routing of the nets that
  # it changed then took 0.085 ns from the worst path (u_dispatcher.strip_read[2] to strip_space, -0.014 ns
  # at sign-off). This round reads the first round's extraction, so it sizes against the routed wires. It
  # sizes up only and adds no cell for setup, so only the nets of the cells that it resizes are routed again.
  set setup_margin 0.1
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
  repair_timing -hold -hold_margin $hold_margin
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend resized "$name [dict get $masters_before $name] [[$inst getMaster] getName]"
    }
  }
  utl::info FLW 9205 "ECO: [llength $resized] cells resized on the routed wires"
  set listing [open $reports/eco_resized.txt w]
  puts $listing [join $resized \n]
  close $listing
}

# Only the new and resized cells move: the rest are locked while the placement is made legal.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net whose pins changed, or that reaches a cell that moved or changed, loses its wires and is routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set names {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lappend names "$name/[[$iterm getMTerm] getName]"
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      set touched 1
    }
  }
  set net_name [$net getName]
  if {$touched || ![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne [lsort $names]} {
    lappend changed $net
  }
}
# The trunk nets carry a non-default rule. Their wires, read back from the database and written again by
# the detailed router, lost their connections in trial P2-j (five trunk nets partly open at sign-off's
# extraction), so they are routed again from their guides.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
set destroyed 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 9201 "ECO: [llength $changed] nets changed, $destroyed routed wires removed"
global_route -end_incremental

# ROUTING
set route_args [list -output_drc $reports/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set round [dict get {repair {5_4_eco.odb after} size {5_route.odb sized} resize {5_route.odb sized}} $step]
lassign $round database tag
orfs_write_db $::env(RESULTS_DIR)/$database

# The figures after the round come from a new extraction, after the database is written. eco_after.txt
# and eco_sized.txt keep the counts for the run record.
extract_corners $tag $corners
report_state $tag

# CONNECTIVITY
# A driver whose loads the extraction reaches only in part is an open in the routed database.
report_parasitic_annotation -report_unannotated > $reports/eco_annotation.rpt
set annotation [open $reports/eco_annotation.rpt]
set partial ""
while {[gets $annotation line] >= 0} {
  regexp {^Found (\d+) partially unannotated drivers} $line -> partial
}
close $annotation
if {$partial eq ""} {
  error "ECO: no count of partially annotated drivers in $reports/eco_annotation.rpt"
}
if {$partial > 0} {
  error "ECO: $partial drivers reach their loads only in part after routing; see $reports/eco_annotation.rpt"
}
set status [open $reports/eco_$tag.txt w]
puts $status [format "slew %d capacitance %d setup %.4f hold %.4f" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]
close $status
