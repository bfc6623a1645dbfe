# CONSTRAINTS AFTER THE TREE
# The flow unsets SDC_FILE after synthesis, so the hooks read the constraints under a name of their own.
export BACKEND_SDC = $(abspath $(FLOW_DIR)/../constraints/heze_cfu_flow.sdc)

# CLOCK TREE
# CLOCK_TRUNK = 0 builds the stock tree from the clk pin, for comparison with the designed trunk.
CLOCK_TRUNK ?= 1
export CLOCK_TRUNK
# The flow unsets MACRO_PLACE_HALO after the floorplan, and the trunk finds the channel mouths from it.
export CLOCK_MACRO_HALO = $(MACRO_PLACE_HALO)
ifeq ($(CLOCK_TRUNK),1)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_trunk.tcl
endif
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 150
# CTS_ARGS replaces the flags that the variables above would give, so they are repeated here. The trunk
# hook adds -clk_nets with the tap nets and the gated nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_16 \
  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl

# TIMING REPAIR
# Routing and extraction at the corners' RC took up to 0.1 ns of hold and 0.15 ns of setup from the
# slack that the repairs before routing had left, so they aim higher by about that much. A hold margin
# of 0.12 ns took 1,493 hold cells instead of 384, most of them on scan paths.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_global_pre.tcl
# The hook after global routing repairs antennas with a margin, in place of the flow's own pass.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_global_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# Routes of this block reached no violation within ten iterations, so forty ends a run that is not
# converging.
export DETAILED_ROUTE_END_ITERATION = 40
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
