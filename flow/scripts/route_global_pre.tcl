# LAYER CAPACITY
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. The horizontal layers
# keep less, because every signal of a channel leaves it horizontally through the channel's mouth.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Clock nets that drive no register, the trunk and the upper levels of the tree, stay on Metal4 and
# Metal5, which cross the channels and the centre column with the least resistance.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# REPAIR AFTER GLOBAL ROUTING
# The routed wires from the read-data registers in the channels to the centre came out over the Liberty
# limits after routing (343 fF against 300), so the repair keeps 20% clear of them.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Rebuffering strung 61 sg13g2_buf_1 in a row on a scan input path in one run and then failed on it
# (-0.41 ns). Taking the chain out again crashes in this session (GlobalRouter::removeNet), so the setup
# repair here does without rebuffering.
set ::env(SETUP_MOVE_SEQUENCE) "unbuffer,sizeup,swap,clone,split"

# DIODES AT THE MACROS
# The SRAM abstract has no antenna values, so the checker sees no gate behind a macro input and no
# diffusion behind a macro output. Every macro input that logic drives, and every gate that a macro
# output drives, gets a diode of its own beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {block master net iterm} {
  upvar diode_count count
  set diode [odb::dbInst_create $block $master "macro_diode_$count"]
  [$diode findITerm A] connect $net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {![driven_by_tie $net]} {
        add_diode $block $diode_master $net $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $block $diode_master $net $load
        }
      }
    }
  }
}
utl::info FLW 9160 "$diode_count diodes placed beside macro pins and the gates that macros drive"

global_connect
detailed_placement
check_placement -verbose
