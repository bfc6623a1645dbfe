# DUAL-ENGINE DERIVATIVE
# The base settings hold, but for those set below. The outline, macro places, pins, keep-outs, spare grid and
# clock trunk are derived from the synthesized netlist and the placed macros by the same scripts.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# FLOORPLAN
# The outline is frozen at release 1.1's die (run R12: 0.5187 starting utilization), whatever the netlist's area.
export OUTLINE_DIE = 2256.00 1409.94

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
# a_negate to multiplier A. The operand selects op_nb and op_na_high start the worst paths after the tree
# of release 1.2's trials, through four buffers over 450 um to the partial products of multiplier B.
# The dispatcher's read pointer selects the head of its 40-entry strip buffer: at run R19's placement
# strip_read[0] reached 521 loads through seven levels of small buffers (3.2 ns) and started the worst path,
# -0.197 ns to window_read.
export DUPLICATE_REGISTERS = g_engine*.u_engine.a2_accumulate g_engine*.u_engine.a2_use_na g_engine*.u_engine.op_d \
  g_engine*.u_engine.op_nb g_engine*.u_engine.op_na_high \
  g_engine*.u_engine.a_negate u_dispatcher.order_read[0] u_dispatcher.strip_read[*]

# Spare groups 122 um apart on each grid row instead of 140, for about 2% of the derivative's denser cells
# (the plan derives it).
export SPARE_GROUP_PITCH = 122

# CLOCK TREE
# The centre column's taps cover halves of its thirds, and its gate taps hang on a group buffer of their own
# (trial D-C1 of record R12: the trees from the gate taps to 72 gates in one third took 0.68 ns).
export CLOCK_CENTRE_SPLIT = 1
export CLOCK_CENTRE_HALVES = 1

# CLOCK POWER
# The tree builder's buffers stay the stock choice, and the hook after the tree gives each tree that arrives
# early the smallest buffers for its loads (record R13). Balance stages are sg13g2_buf_2 ahead of each tree's
# driver, or ahead of the gate where a gate drives one tree. Gates far from their registers move towards them,
# and the operand selects launch one tree level early (the plan gives the reasons).
CLOCK_SINK_BUFFER ?= sg13g2_buf_16
CLOCK_TREE_BUFFER ?= sg13g2_buf_16
CLOCK_ROOT_BUFFER ?= sg13g2_buf_16
CLOCK_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_BUF_LIST = $(CLOCK_BUFFERS)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)} -root_buf $(CLOCK_ROOT_BUFFER) \
  -sink_clustering_buffer $(CLOCK_SINK_BUFFER) -tree_buf $(CLOCK_TREE_BUFFER) -dont_use_dummy_load -apply_ndr none
CLOCK_RESIZE_LOADS ?= {sg13g2_buf_4 0.06 sg13g2_buf_8 0.12 sg13g2_buf_16 1000} {sg13g2_buf_4 0.03 sg13g2_buf_8 0.07 sg13g2_buf_16 1000} \
  {sg13g2_buf_8 0.05 sg13g2_buf_16 1000}
CLOCK_BALANCE_BUFFER ?= sg13g2_buf_2
CLOCK_BALANCE_STAGE_DELAY ?= 0.13
CLOCK_BALANCE_AT_INPUT ?= 1
CLOCK_BALANCE_AHEAD_OF_GATES ?= 1
CLOCK_GATE_MOVE_DISTANCE ?= 450
CLOCK_EARLY_REGISTERS ?= g_engine*.u_engine.op_nb g_engine*.u_engine.op_na_low g_engine*.u_engine.op_na_high \
  g_engine*.u_engine.a_negate g_engine[1].u_engine.op_d
export CLOCK_EARLY_REGISTERS CLOCK_BALANCE_AHEAD_OF_GATES CLOCK_GATE_MOVE_DISTANCE CLOCK_RESIZE_LOADS CLOCK_BALANCE_BUFFER CLOCK_BALANCE_STAGE_DELAY CLOCK_BALANCE_AT_INPUT
