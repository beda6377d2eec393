FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = l0c_quad
export PLATFORM = ihp-sg13g2

# kit views, both corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export CORNERS = slow fast

# helpers that the hooks share
export L0C_COMMON_TCL = $(FLOW_DIR)/scripts/common.tcl

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/l0c_quad/l0c_quad.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/l0c_quad.func.sdc
export TEST_PINS_FREE = 1
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/derate.tcl
# Synthesis buffers are dropped at the floorplan instead of sized there. Before placement the
# unbuffered reset net misses setup by 31 ns, and the repair added buffers for it that placement
# then replaced.
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/l0c_quad/outline.tcl
export L0C_CORRIDOR_WIDTH = 29
export L0C_SOUTH_STRIP_ROWS = 10
export L0C_CELL_GROWTH = 0.20
export L0C_CELL_DENSITY = 0.55
export L0C_CHANNEL_SHARES = 0.40 0.40 0.20
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/l0c_quad/pins.tcl
export L0C_PIN_PITCH = 1.92
export L0C_DRAIN_REACH = 290
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/l0c_quad/macros.tcl
export MACRO_PLACE_HALO = 2.1 3.78
export TAPCELL_TCL = $(FLOW_DIR)/scripts/cut_rows.tcl
# The SRAMs' NWell reaches their sides and 0.23 um past one long edge, and a cell's NWell
# reaches up to 0.30 um past its sides and 0.39 um past its VDD edge. Rows end 2.1 um beside
# and 2.42 um above and below each macro, which leaves the 1.8 um of PWell that rule NW.b1
# asks between the two wells.
export L0C_ROW_HALO = 2.1 2.42
export PDN_TCL = $(FLOW_DIR)/l0c_quad/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supply.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export L0C_LOCKUP_LATCH = sg13g2_dllrq_1
export L0C_TIE_HIGH = sg13g2_tiehi L_HI
# The floorplan gives every tied pin its own tie cell, and the router's repair merges none of
# those on SRAM pins. Before repair, one tie cell takes up to eight tied pins of one SRAM, the
# fanout limit of the kit and the constraints. A group reaches no more than 40 um along the
# SRAM's pin edge, a little over two of its 17.68 um bit slices, so every tie net stays a
# short net beside that edge.
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/tie_groups.tcl
export L0C_TIE_GROUP_SIZE = 8
export L0C_TIE_GROUP_SPAN = 40

# clock tree
# The tree spends no skew on data paths, which keeps it shallow (the router's options for this
# are in the tools' make include), and its trunk nets run on Metal4 and Metal5. The kit's fanout
# limit of 8 binds the tree as well. The SRAMs' clock pins are left out of the tree and then
# tapped from it ahead of the registers, since their inputs would otherwise need hold buffers.
# Timing is repaired after the SDC is read again on the built tree, so that the port budgets
# count from its mean arrival.
$(if $(L0C_QUAD_TREE_OPTIONS),,$(error L0C_QUAD_TREE_OPTIONS is unset; include tools/tools.mk first))
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 $(L0C_QUAD_TREE_OPTIONS) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_setup.tcl
export L0C_CLOCK_LAYERS = Metal4-Metal5
export L0C_EARLY_CLOCK_MASTERS = $(SRAM_2P)
export L0C_EARLY_CLOCK_PORT = clk
export L0C_EARLY_CLOCK_LEAD = 0.8
export L0C_EARLY_CLOCK_REACH = 600
export L0C_EARLY_CLOCK_CELL = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/early_clocks.tcl
export L0C_ARRIVALS_TCL = $(FLOW_DIR)/scripts/arrivals.tcl
export L0C_CTS_REPAIR_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export L0C_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/corridors.tcl

# finishing, with no decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
