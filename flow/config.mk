export DESIGN_NAME = heze_cfu
export DESIGN_NICKNAME = heze_cfu
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# SOURCES
# VERILOG_FILES comes from design.json through the top-level Makefile.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(abspath $(FLOW_DIR)/../constraints/heze_cfu_flow.sdc)

# SRAM VIEWS
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
# Synthesis maps against the slow corner, where the period is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC maps once, for delay, with the period as its target, and the buffers that it adds are stripped at
# the floorplan.
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
# The flow constraints hold no -period line for the platform to read the clock from.
export ABC_CLOCK_PERIOD_IN_PS = 7142
export ABC_LOAD_IN_FF = 10
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
# Halos of 12 um leave about 96 um of rows in each 120 um channel, where the platform's 40 um would leave 40.
export MACRO_PLACE_HALO = 12 12
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# PLACEMENT
# Wires decide timing here: without timing-driven placement the repair left -0.3 to -0.4 ns on paths
# that cross the die. The flops are swapped for scan flops at the floorplan and the chains are stitched
# after global placement, so the placer's own buffer removal touches neither.
export GPL_TIMING_DRIVEN = 1

# Keep-outs between the macros (the plan derives the shares). The flow unsets MACRO_PLACE_HALO after the
# floorplan, so the hook gets it under a name of its own.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/keepouts.tcl
export KEEPOUT_MACRO_HALO = $(MACRO_PLACE_HALO)
export KEEPOUT_BANK_CHANNEL_DENSITY = 0
export KEEPOUT_QUEUE_CHANNEL_DENSITY = 50
export KEEPOUT_POCKET_OPEN = 300

# Register copies, made after the first global placement so that the timing-driven one sees them. The
# worst setup paths of run R06 start at these registers and cross a tree of four buffers (0.87 ns at the
# slow corner) before their logic.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/duplicate_registers.tcl
export DUPLICATE_REGISTERS = g_engine*.u_engine.a2_accumulate u_dispatcher.order_read[0]
export DUPLICATE_LOADS = 20

# The keep-outs take about 435,000 um2 of rows from the placer, which leaves 61% of the rest to fill.
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/detail_place_post.tcl
include $(FLOW_DIR)/backend.mk
