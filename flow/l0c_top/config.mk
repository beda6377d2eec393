FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist
QUAD_VIEWS = $(abspath $(WORK_HOME)/../l0c_quad/views)
QUAD_GDS = $(abspath $(WORK_HOME)/../l0c_quad/results/ihp-sg13g2/l0c_quad/base/6_final.gds)

export DESIGN_NAME = l0c_top
export PLATFORM = ihp-sg13g2

# kit views and the routed partition's views and layout, both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_1P).lef $(QUAD_VIEWS)/l0c_quad.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_1P).gds $(QUAD_GDS)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(QUAD_VIEWS)/l0c_quad_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib $(QUAD_VIEWS)/l0c_quad_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export CORNERS = slow fast

# helpers that the hooks share
export L0C_COMMON_TCL = $(FLOW_DIR)/scripts/common.tcl
export L0C_PARTITION = l0c_quad

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/l0c_top/l0c_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/l0c_top.func.sdc
export TEST_PINS_FREE = 1
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/derate.tcl
# Synthesis buffers are dropped at the floorplan instead of sized there. Before placement the
# unbuffered reset net misses setup by 31 ns, and the repair added buffers for it that placement
# then replaced.
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/l0c_top/outline.tcl
# The die was fixed at RTL freeze from a utilization of 52% of the core less the keep-out, at 3:2,
# and the chip integrates it as it stands. The floorplan check still holds both figures.
export L0C_DIE_SIZE = 3146.88 2097.90
export L0C_UTILIZATION = 0.52
export L0C_ASPECT = 1.5
export L0C_CHANNEL_WIDTH = 10
export L0C_EDGE_MARGIN = 10
export L0C_SOUTH_STRIP_ROWS = 8
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/l0c_top/keepout.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/l0c_top/macros.tcl
export MACRO_PLACE_HALO = 2.1 3.78
export TAPCELL_TCL = $(FLOW_DIR)/scripts/cut_rows.tcl
# The SRAMs' NWell reaches their sides and 0.23 um past one long edge, and a cell's NWell
# reaches up to 0.30 um past its sides and 0.39 um past its VDD edge. Rows end 2.1 um beside
# and 2.42 um above and below each macro, which leaves the 1.8 um of PWell that rule NW.b1
# asks between the two wells.
export L0C_ROW_HALO = 2.1 2.42
export L0C_SRAM_GAP = 20
export L0C_NORTH_MARGIN = 30
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/l0c_top/pins.tcl
export L0C_PIN_PITCH = 1.92
export PDN_TCL = $(FLOW_DIR)/l0c_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supply.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export L0C_LOCKUP_LATCH = sg13g2_dllrq_1
export L0C_TIE_HIGH = sg13g2_tiehi L_HI
# As in the partition, one tie cell takes up to eight tied pins of one SRAM side before repair.
# 40 um along the pin edge is about three and a half of the packet buffer's 11.24 um bit slices.
# The router's repair still merges the ties of standard cells.
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/tie_groups.tcl
export L0C_TIE_GROUP_SIZE = 8
export L0C_TIE_GROUP_SPAN = 40
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/l0c_top/port_buffers.tcl

# clock tree
# As in the partition, the tree spends no skew on data paths, the SDC is read again on the built
# tree before timing is repaired, and the fanout limit binds. The trunk to the partitions' clock
# pins runs from Metal4 up to TopMetal2.
$(if $(L0C_TOP_TREE_OPTIONS),,$(error L0C_TOP_TREE_OPTIONS is unset; include tools/tools.mk first))
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 $(L0C_TOP_TREE_OPTIONS)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_setup.tcl
export L0C_CLOCK_LAYERS = Metal4-TopMetal2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/l0c_top/clocks.tcl
export L0C_ARRIVALS_TCL = $(FLOW_DIR)/scripts/arrivals.tcl
export L0C_CTS_REPAIR_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export L0C_CLOCK_DELAY_CELL = sg13g2_dlygate4sd3_1
export L0C_CLOCK_DELAY_LIMIT = 16
export L0C_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.12
export SETUP_SLACK_MARGIN = 0.1

# routing
# The repair after the tree and at global route estimates wires with each corner's parasitics as
# sign-off extracts them. With the platform's nominal values the top's routed layout missed
# setup by 66 ps at sign-off while the flow's own report gave +0.120 ns.
export L0C_CORNER_RC_TCL = $(FLOW_DIR)/scripts/corner_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(L0C_CORNER_RC_TCL)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_slew.tcl

# finishing, with no decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
