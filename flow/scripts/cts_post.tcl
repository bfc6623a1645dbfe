set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS AND GATE BUFFERS BACK IN PLACE
# The tree builder has moved the driver of every net it built to the root of its tree. Each tap returns
# to the place that the trunk gave it, and each clock gate buffer to its gate, so that the weak gate
# output stays short and the strong buffers drive the long wires.
if {[info exists ::clock_tap_places]} {
  dict for {name place} $::clock_tap_places {
    lassign $place x y
    [$block findInst $name] setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  }
  foreach inst [$block getInsts] {
    if {![string match clock_gate_buffer_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        $inst setLocation {*}[[$iterm getInst] getLocation]
      }
    }
  }
  detailed_placement
}

# BALANCE
# The tree builder balances each net on its own. Every gated tree, macro tap and free flop tap whose
# sinks arrive early gets buffers at its root, until its mean arrival at the slow corner is within a
# tenth of a nanosecond of the latest tree's.
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "NULL"} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv)} $master]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend queue $next
          }
        }
      } elseif {[get_property $pin is_register_clock] && ![string match sg13g2_*lgcp* $master]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The tree builder's buffers below a root, leaves first
proc tree_buffers {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
        continue
      }
      set name [get_full_name $cell]
      if {[string match clkbuf_* $name] || [string match clock_split_* $name]} {
        lappend found [list $cell [expr {$depth + 1}]]
      }
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$next ne ""} {
        lappend queue [list $next [expr {$depth + 1}]]
      }
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

proc output_load {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  return [expr {([$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max]) * 1e12}]
}

proc is_leaf {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

# With CLOCK_BALANCE_AHEAD_OF_GATES the padding of a gate's only tree goes ahead of the gate's clock pin. The tree
# arrives as late as before, and the gate's enable check gains the padding, since the gate's clock pin is a
# gated tree's depth earlier than the registers that compute its enable (-0.02 ns at global route on engine 1's
# worst-strip gate, run R14's first attempt).
proc balance_entry {driver} {
  set input [get_pins -of_objects $driver -filter "direction == input"]
  if {![info exists ::env(CLOCK_BALANCE_AHEAD_OF_GATES)] || !$::env(CLOCK_BALANCE_AHEAD_OF_GATES)} {
    return $input
  }
  set net [get_nets -of_objects $input]
  set source [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {[string match sg13g2_*lgcp* [get_property $source ref_name]] &&
      [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
    return [get_pins -of_objects $source -filter "lib_pin_name == CLK"]
  }
  return $input
}

if {[info exists ::clock_tap_places]} {
  set_propagated_clock [all_clocks]

  # FANOUT
  # The kit's Liberty limits every net to a fanout of 8, and a few tree roots come out wider. Their loads
  # are split by position behind new buffers, so that every load keeps the same depth.
  set split_master [expr {[info exists ::env(CLOCK_SPLIT_BUFFER)] ? $::env(CLOCK_SPLIT_BUFFER) : "sg13g2_buf_16"}]
  set split 0
  foreach net [get_nets -quiet clknet_*] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= 8} {
      continue
    }
    set placed [lmap pin $loads {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      list $pin {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    }]
    set placed [lsort -real -index 1 $placed]
    set parts [expr {int(ceil([llength $placed] / 8.0))}]
    set size [expr {int(ceil([llength $placed] / double($parts)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set part [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $part {lindex $entry 2}]] / [llength $part]}]
      insert_buffer -buffer_cell $split_master -load_pins [lmap entry $part {lindex $entry 0}] \
        -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_net_$split
      incr split
    }
  }
  if {$split} {
    detailed_placement
  }

  estimate_parasitics -placement
  set groups {}
  foreach name $::clock_tree_roots {
    set net [get_nets $name]
    set sinks [tree_sinks $net]
    if {[llength $sinks]} {
      dict set groups [get_full_name $net] $sinks
    }
  }

  # CLOCK BUFFER SIZES
  # The derivative gives each tree that arrives early the smallest buffers that drive their loads (pins and
  # estimated wire) within the first of the CLOCK_RESIZE_LOADS ladders that keeps the tree a tenth of a
  # nanosecond ahead of the latest one, from the leaves up. A sixteen-strength buffer on a leaf of eight flops
  # burns four times the internal power of a four-strength one, and the early trees would only be padded.
  # The estimated parasitics of a net go with a resized driver, so each ladder is judged after a new estimate.
  if {[info exists ::env(CLOCK_RESIZE_LOADS)]} {
    set means [dict map {name sinks} $groups {mean_arrival $sinks}]
    set resize_target [expr {[tcl::mathfunc::max {*}[dict values $means]] - 0.1}]
    set pending [lsearch -all -inline -not [dict keys $groups] *_macros_net]
    set buffers [dict map {name sinks} $groups {tree_buffers [get_nets $name]}]
    set original [dict map {name cells} $buffers {lmap cell $cells {get_property $cell ref_name}}]
    set accepted {}
    foreach ladder $::env(CLOCK_RESIZE_LOADS) {
      # With CLOCK_RESIZE_UNIFORM_LEAVES every leaf of a tree gets the cell of its heaviest leaf, so that the
      # sizes add no skew inside the tree.
      set uniform [expr {[info exists ::env(CLOCK_RESIZE_UNIFORM_LEAVES)] && $::env(CLOCK_RESIZE_UNIFORM_LEAVES)}]
      foreach name $pending {
        set leaf_load 0.0
        set leaves {}
        foreach cell [dict get $buffers $name] {
          if {$uniform && [is_leaf $cell]} {
            lappend leaves [get_full_name $cell]
            set leaf_load [expr {max($leaf_load, [output_load $cell])}]
          }
        }
        foreach cell [dict get $buffers $name] {
          set load [expr {[get_full_name $cell] in $leaves ? $leaf_load : [output_load $cell]}]
          foreach {master limit} $ladder {
            if {$load <= $limit} {
              break
            }
          }
          if {$master ne [get_property $cell ref_name]} {
            replace_cell $cell $master
          }
        }
      }
      estimate_parasitics -placement
      set failed {}
      foreach name $pending {
        if {[mean_arrival [dict get $groups $name]] <= $resize_target} {
          lappend accepted $name
        } else {
          lappend failed $name
        }
      }
      foreach name $failed {
        foreach cell [dict get $buffers $name] master [dict get $original $name] {
          if {$master ne [get_property $cell ref_name]} {
            replace_cell $cell $master
          }
        }
      }
      estimate_parasitics -placement
      set pending $failed
    }
    set resized [dict create]
    foreach name $accepted {
      foreach cell [dict get $buffers $name] {
        dict incr resized [get_property $cell ref_name]
      }
    }
    utl::info FLW 9172 "clock buffer sizes: [llength $accepted] trees resized ($resized), [llength $pending] kept, macro taps as built"
    detailed_placement
    estimate_parasitics -placement
  }

  # A buffer of the chain adds about stage_delay at the slow corner. The derivative may name a smaller cell
  # and its delay (CLOCK_BALANCE_BUFFER, CLOCK_BALANCE_STAGE_DELAY); the base keeps sg13g2_buf_8.
  set stage_delay [expr {[info exists ::env(CLOCK_BALANCE_STAGE_DELAY)] ? $::env(CLOCK_BALANCE_STAGE_DELAY) : 0.11}]
  set tolerance 0.1
  set balance_master [expr {[info exists ::env(CLOCK_BALANCE_BUFFER)] ? $::env(CLOCK_BALANCE_BUFFER) : "sg13g2_buf_8"}]
  # With small balance cells the chain goes ahead of the tree's driver, which keeps driving the wire.
  set balance_at_input [expr {[info exists ::env(CLOCK_BALANCE_AT_INPUT)] && $::env(CLOCK_BALANCE_AT_INPUT)}]
  set inserted 0
  set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
  # The target stays that of the first pass, so that a tree that a buffer pushed too far does not pull
  # every other tree after it.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set means [dict map {name sinks} $groups {mean_arrival $sinks}]
    if {$pass == 1} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts $report [format "pass %d: target %.3f ns, earliest tree %.3f ns" $pass $target \
      [tcl::mathfunc::min {*}[dict values $means]]]
    set changed 0
    dict for {name mean} $means {
      set count [expr {int(($target - $mean - $tolerance / 2.0) / $stage_delay)}]
      if {$target - $mean <= $tolerance || $count < 1} {
        continue
      }
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
      set location [lmap value [[sta::sta_to_db_inst $driver] getLocation] {expr {double($value) / $dbu}}]
      set entry [balance_entry $driver]
      for {set index 0} {$index < $count} {incr index} {
        if {$balance_at_input} {
          insert_buffer -buffer_cell $balance_master -load_pins $entry \
            -location $location -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
        } else {
          insert_buffer -buffer_cell $balance_master -net $name -location $location \
            -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
        }
        incr inserted
      }
      puts $report [format "  %-40s %7.3f ns, %d buffers" $name $mean $count]
      incr changed
    }
    if {!$changed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 9171 "clock balance: $inserted buffers in [dict size $groups] trees"
  close $report
}

# A name pattern with * as its only wildcard, as a regular expression
proc pattern_expression {pattern} {
  set expression "^"
  foreach character [split $pattern ""] {
    if {$character eq "*"} {
      append expression ".*"
    } elseif {[string is alnum $character] || $character eq "_"} {
      append expression $character
    } else {
      append expression "\\$character"
    }
  }
  return "$expression\$"
}

# EARLY LAUNCH
# The operand selects of the multipliers start the worst setup paths after routing (run R14's first layout:
# engine 1's op_nb to multiplier B at -0.003 ns, its own input at +5.7 ns), launched from the late side of a free
# tap's tree against a gated tree that arrives 0.36 ns earlier at the slow corner. Each register that
# CLOCK_EARLY_REGISTERS names (patterns with * as the only wildcard) moves its clock pin one level up its
# tree, onto the input net of its leaf buffer, so that it launches a stage earlier. The hold repair below
# covers its outputs.
if {[info exists ::env(CLOCK_EARLY_REGISTERS)] && $::env(CLOCK_EARLY_REGISTERS) ne ""} {
  set moved 0
  set skipped 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set register [lindex [split $name \$] 0]
    set matched 0
    foreach pattern $::env(CLOCK_EARLY_REGISTERS) {
      if {[regexp [pattern_expression $pattern] $register]} {
        set matched 1
        break
      }
    }
    set clock [$inst findITerm CLK]
    if {!$matched || $clock eq "NULL" || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set leaf_net [$clock getNet]
    set leaf [lindex [lmap iterm [$leaf_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      continue
    }
    # The parent keeps the kit's fanout limit of 8 (run R18 put 14 loads on one parent).
    set parent_net [[$leaf findITerm A] getNet]
    set parent_loads [llength [lmap iterm [$parent_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$parent_loads >= 8} {
      incr skipped
      continue
    }
    $clock disconnect
    $clock connect $parent_net
    incr moved
  }
  utl::info FLW 9175 "early launch: $moved registers clocked one tree level up, $skipped left where the parent has 8 loads"
  estimate_parasitics -placement
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)

# Routing took about 0.1 ns of hold at the SRAM inputs, where the repair before routing had left just
# its margin, so the macros' clock pins carry twice the hold uncertainty in the flow alone. The
# written SDC keeps it for the repair after global routing; sign-off reads the project's own SDC.
set_clock_uncertainty -hold 0.1 [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "lib_pin_name =~ *_CLK"]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SETUP AND HOLD
# Hold is repaired at both corners in one pass. The SRAM inputs hold up to 1 ns at the slow corner, and
# the repair puts their delay cells beside the macro pins, in the channels.
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
