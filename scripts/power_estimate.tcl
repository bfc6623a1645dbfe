source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/heze_cfu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] parasitics.tcl]
set parasitics [load_parasitics 1.0 power_estimate]
set_propagated_clock [all_clocks]

# ACTIVITY
# Sign-off's activity file of the workload sets ::so::activity(PIN) to {toggle rate, duty} and applies it to
# the pins it names. New cells, such as the buffers of a new tree, get what the timer propagates.
set activity_file $::env(POWER_ACTIVITY)
if {![file exists $activity_file]} {
  error "power estimate: no activity file $activity_file"
}
namespace eval ::so {}
source $activity_file

# CLOCK NETWORK
# A walk from each clock port through buffers, inverters and clock gates, down to the register clock pins.
proc is_gate {master} {
  return [string match sg13g2_*lgcp* $master]
}
set class [dict create]
set gated_of [dict create]
set clock_nets {}
foreach port {clk pclk} {
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    lappend clock_nets [list $net $gated]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set out [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        set next [$out getNet]
        if {$next eq "NULL"} {
          dict set class $name dummy_load
        } else {
          dict set class $name buffer
          lappend queue [list $next $gated]
        }
        dict set gated_of $name $gated
      } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set class $name clock_gate
        dict set gated_of $name $gated
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next 1]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        dict set class $name macro
        dict set gated_of $name $gated
      } else {
        dict set class $name register
        dict set gated_of $name $gated
      }
    }
  }
}

# Buffers by their name and place. A leaf drives a register, gate or macro clock pin.
proc buffer_kind {inst} {
  set name [$inst getName]
  foreach {pattern kind} {clock_trunk_* trunk clock_tap_* tap clock_gate_buffer_* gate_buffer
      clock_balance_* balance clock_split_* split clkload* dummy_load} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  set master [[$inst getMaster] getName]
  set out [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return leaf
    }
  }
  if {[regexp {^clkbuf_0_} $name]} {
    return root
  }
  return tree
}

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tclass\tgated\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind combinational
  set gated -
  if {[dict exists $class $name]} {
    set kind [dict get $class $name]
    set gated [expr {[dict get $gated_of $name] ? "gated" : "free"}]
    if {$kind eq "buffer"} {
      set kind [buffer_kind $inst]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  }
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
  puts $table [join [list [string map {\\ {}} $name] $master $kind $gated $internal $switching $leakage $total] \t]
}
close $table

# CLOCK NETS
set nets_out [open $::env(POWER_NETS) w]
puts $nets_out "net\tgated\tdriver\tloads\tpin_cap_pf\twire_cap_pf"
foreach entry $clock_nets {
  lassign $entry net gated
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "power estimate: clock net [$net getName] not found by the timer"
  }
  set pin_cap [expr {[$sta_net pin_capacitance [sta::cmd_scene] max] * 1e12}]
  set wire_cap [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e12}]
  set driver -
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
    } else {
      incr loads
    }
  }
  puts $nets_out [join [list [$net getName] [expr {$gated ? "gated" : "free"}] $driver $loads $pin_cap $wire_cap] \t]
}
close $nets_out
puts "power estimate: $parasitics, [llength $clock_nets] clock nets"
report_power
