# DUAL-ENGINE DERIVATIVE
# The base settings hold, but for those set below. The outline, macro places, pins, keep-outs, spare grid and
# clock trunk are derived from the synthesized netlist and the placed macros by the same scripts.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# PLACEMENT
# repair_design works to 75% of each slew and capacitance limit at placement and global route, the share at
# which the routed repair buffers a net, so that the routed repair finds only what routing changed.
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# The pocket between bank 5 and the queue is 106 um taller than the base's, and the second engine needs
# rows. An open strip of 470 um keeps the movable cells at the base's 61% of the rows that the keep-outs
# leave (the plan derives it). The floorplan check holds the blockage to the same figure.
export KEEPOUT_POCKET_OPEN = 470
export CHECK_POCKET_OPEN = 470

# Each engine gets a fence for the global placement alone, 10% larger than its cells need at the
# placement density, and the APB side keeps a strip of 250 um along the left edge (the plan derives both).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/engine_regions.tcl
export ENGINE_REGION_GROWTH = 1.10
export ENGINE_REGION_LEFT_STRIP = 250
# The hook runs the timing-driven placement, and the flow's own call keeps its result and its buffers.
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place -skip_nesterov_place

# Three more control registers of each engine start the worst paths of trial D-P5 at placement, each
# through a tree of buffers to its multiplexers: a2_use_na to the residual and solve registers, op_d and
# a_negate to multiplier A.
export DUPLICATE_REGISTERS = g_engine*.u_engine.a2_accumulate g_engine*.u_engine.a2_use_na g_engine*.u_engine.op_d \
  g_engine*.u_engine.a_negate u_dispatcher.order_read[0]

# Spare groups 122 um apart on each grid row instead of 140, for about 2% of the derivative's denser cells
# (the plan derives it).
export SPARE_GROUP_PITCH = 122

# CLOCK TREE
# The centre column's taps cover halves of its thirds, and its gate taps hang on a group buffer of their own
# (trial D-C1 of record R12: the trees from the gate taps to 72 gates in one third took 0.68 ns).
export CLOCK_CENTRE_SPLIT = 1
