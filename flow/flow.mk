FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= 8
PYTHON3 ?= python3
PICTURE_EXE ?= openroad
PICTURE_QUANTIZE ?= magick

ifeq ($(OPENROAD_EXE),)
$(error OPENROAD_EXE names no router; include the tools' make include first)
endif

# one call of the stock flow for a level; NAME_NETLIST and NAME_SDC override its inputs
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  $(if $($(1)_NETLIST),SYNTH_NETLIST_FILES=$(abspath $($(1)_NETLIST))) \
  $(if $($(1)_SDC),SDC_FILE=$(abspath $($(1)_SDC)))

# step, the step before it, the stage whose inputs it reads, the stock targets that make it
FLOW_STEPS := \
  1_synth:none:synth:do-yosys,do-1_synth \
  2_1_floorplan:1_synth:floorplan:do-2_1_floorplan \
  2_2_floorplan_macro:2_1_floorplan:floorplan:do-2_2_floorplan_macro \
  2_3_floorplan_tapcell:2_2_floorplan_macro:floorplan:do-2_3_floorplan_tapcell \
  2_4_floorplan_pdn:2_3_floorplan_tapcell:floorplan:do-2_4_floorplan_pdn \
  2_floorplan:2_4_floorplan_pdn:floorplan:do-2_floorplan,do-2_floorplan.sdc \
  3_1_place_gp_skip_io:2_floorplan:place:do-3_1_place_gp_skip_io \
  3_2_place_iop:3_1_place_gp_skip_io:place:do-3_2_place_iop \
  3_3_place_gp:3_2_place_iop:place:do-3_3_place_gp \
  3_4_place_resized:3_3_place_gp:place:do-3_4_place_resized \
  3_5_place_dp:3_4_place_resized:place:do-3_5_place_dp \
  3_place:3_5_place_dp:place:do-3_place,do-3_place.sdc \
  4_1_cts:3_place:cts:do-4_1_cts \
  4_cts:4_1_cts:cts:do-4_cts \
  5_1_grt:4_cts:grt:do-5_1_grt \
  5_2_route:5_1_grt:route:do-5_2_route \
  5_3_fillcell:5_2_route:route:do-5_3_fillcell \
  5_route:5_3_fillcell:route:do-5_route,do-5_route.sdc \
  6_1_fill:5_route:final:do-6_1_fill,do-6_1_fill.sdc \
  6_final:6_1_fill:final:do-6_final.sdc,do-6_report

field = $(word $(2),$(subst :, ,$(1)))
comma := ,

# a step remakes its database when the one before it is newer or its stage's inputs changed
define step_rule
$$($(1)_RESULTS)/$(call field,$(2),1).odb: \
    $(if $(filter-out none,$(call field,$(2),2)),$$($(1)_RESULTS)/$(call field,$(2),2).odb) \
    $$($(1)_STAMPS)/$(call field,$(2),3).digest
	$$(call orfs,$(1)) $(subst $(comma), ,$(call field,$(2),4))
$(if $(filter 6_final,$(call field,$(2),1)),$(final_def))
endef

# The stock final step deletes the routing blockages before it writes its DEF, which then
# lacks the top's keep-out. The DEF is written again from the final database, which keeps them.
define final_def
	$$(call orfs,$(1)) RUN_SCRIPT=$(FLOW_DIR)/scripts/final_def.tcl RUN_LOG_NAME_STEM=6_def run
	tail -n 1 $$($(1)_RESULTS)/6_final.def | grep -q "^END DESIGN"
endef

define level_rules
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
$(1)_LOGS := $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base
$(1)_STAMPS := $(FLOW_BUILD)/$(1)/stamps
$(1)_REPORTS := $(FLOW_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base

$$($(1)_STAMPS)/%.digest: FORCE
	@mkdir -p $$(@D)
	@$$(call orfs,$(1)) print-ISSUE_VARIABLES | L0C_BUILD_DIR=$(PROJECT_DIR)/build $(PYTHON3) $(FLOW_DIR)/stage_digest.py $$* $$@

$(foreach step,$(FLOW_STEPS),$(call step_rule,$(1),$(step))
)

$$($(1)_RESULTS)/3_place.def: $$($(1)_RESULTS)/3_place.odb $(FLOW_DIR)/scripts/report_place.tcl
	$$(call orfs,$(1)) RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	$(PYTHON3) $(FLOW_DIR)/check_log.py $$($(1)_LOGS)/1_synth.log $$($(1)_LOGS)/3_report.log

$(FLOW_BUILD)/$(1)/$(1)_place.png: $$($(1)_RESULTS)/3_place.def $(FLOW_DIR)/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) OPENROAD_EXE=$$(shell command -v $(PICTURE_EXE)) \
	  DEF_FILE=$$< IMAGE_FILE=$$@ RUN_SCRIPT=$(FLOW_DIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture run

# reports of the routed design, then its GDS with every macro merged
$$($(1)_REPORTS)/6_summary.txt: $$($(1)_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/report_final.tcl
	$$(call orfs,$(1)) RUN_SCRIPT=$(FLOW_DIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary run
	$(PYTHON3) $(FLOW_DIR)/check_log.py $$($(1)_LOGS)/4_1_cts.log $$($(1)_LOGS)/6_summary.log
	cat $$@

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call orfs,$(1)) do-gds

$(FLOW_BUILD)/$(1)/$(1)_final.png: $$($(1)_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1)) OPENROAD_EXE=$$(shell command -v $(PICTURE_EXE)) \
	  DEF_FILE=$$($(1)_RESULTS)/6_final.def IMAGE_FILE=$$@ RUN_SCRIPT=$(FLOW_DIR)/scripts/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final run
	$(PICTURE_QUANTIZE) $$@ -colors 24 PNG8:$$@
endef

$(eval $(call level_rules,l0c_quad))
$(eval $(call level_rules,l0c_top))
$(l0c_quad_RESULTS)/6_final.odb $(l0c_top_RESULTS)/6_final.odb: $(FLOW_DIR)/scripts/final_def.tcl
$(l0c_top_RESULTS)/6_final.gds: $(l0c_quad_RESULTS)/6_final.gds

# partition views for the top from the routed partition, one session a corner, from constraints
# without driving cells and without the flow's setup cut on the test pins
QUAD_VIEWS := $(FLOW_BUILD)/l0c_quad/views
QUAD_VIEW_SOURCE ?= 6_final
VIEW_SDC := $(PYTHON3) $(FLOW_DIR)/scripts/view_sdc.py
$(QUAD_VIEWS)/l0c_quad.sdc: $(l0c_quad_RESULTS)/$(QUAD_VIEW_SOURCE).odb $(FLOW_DIR)/scripts/view_sdc.py
	@mkdir -p $(@D)
	$(VIEW_SDC) $(l0c_quad_RESULTS)/$(QUAD_VIEW_SOURCE).sdc $@

$(QUAD_VIEWS)/l0c_quad_%.lib: $(QUAD_VIEWS)/l0c_quad.sdc $(FLOW_DIR)/scripts/views.tcl
	rm -f $@
	$(call orfs,l0c_quad) CORNERS=$* VIEW_SDC=$< VIEW_DIR=$(QUAD_VIEWS) VIEW_SOURCE=$(QUAD_VIEW_SOURCE) \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* run
	test -s $@

# the router's abstract, with the antenna areas of each pin checked against the layout and
# added where it states none
FINISH_ABSTRACT := $(PYTHON3) $(FLOW_DIR)/scripts/finish_abstract.py
$(QUAD_VIEWS)/l0c_quad.lef: $(QUAD_VIEWS)/l0c_quad_slow.lib $(FLOW_DIR)/scripts/finish_abstract.py
	$(FINISH_ABSTRACT) $(QUAD_VIEWS)/l0c_quad_raw.lef $(l0c_quad_RESULTS)/$(QUAD_VIEW_SOURCE).def $(KIT_LEFS) --out $@

QUAD_VIEW_FILES := $(QUAD_VIEWS)/l0c_quad.lef $(QUAD_VIEWS)/l0c_quad_slow.lib $(QUAD_VIEWS)/l0c_quad_typ.lib \
  $(QUAD_VIEWS)/l0c_quad_fast.lib
QUAD_SLOW_LIB := $(QUAD_VIEWS)/l0c_quad_slow.lib
$(l0c_top_STAMPS)/synth.digest $(l0c_top_STAMPS)/floorplan.digest $(l0c_top_STAMPS)/place.digest: $(QUAD_VIEW_FILES)

# the top's views for chip integration, written the same way
TOP_VIEWS := $(FLOW_BUILD)/l0c_top/views
$(TOP_VIEWS)/l0c_top.sdc: $(l0c_top_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/view_sdc.py
	@mkdir -p $(@D)
	$(VIEW_SDC) $(l0c_top_RESULTS)/6_final.sdc $@

# the layout runs at the slow and fast corners only, so the typical view is given the
# partition's typical view here
$(TOP_VIEWS)/l0c_top_%.lib: $(TOP_VIEWS)/l0c_top.sdc $(FLOW_DIR)/scripts/views.tcl $(QUAD_VIEW_FILES)
	rm -f $@
	$(call orfs,l0c_top) CORNERS=$* VIEW_SDC=$< VIEW_DIR=$(TOP_VIEWS) VIEW_SOURCE=6_final \
	  ADDITIONAL_TYP_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(QUAD_VIEWS)/l0c_quad_typ.lib" \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* run
	test -s $@

# The keep-out's blockages keep the core's wires off Metal1 to Metal4 there. The chip's monitor
# uses those layers in the square, so the abstract leaves it open on them.
$(TOP_VIEWS)/l0c_top.lef: $(TOP_VIEWS)/l0c_top_slow.lib $(FLOW_DIR)/scripts/finish_abstract.py
	$(FINISH_ABSTRACT) $(TOP_VIEWS)/l0c_top_raw.lef $(l0c_top_RESULTS)/6_final.def $(KIT_LEFS) $(QUAD_VIEWS)/l0c_quad.lef \
	  --open "Metal1 Metal2 Metal3 Metal4" --out $@

TOP_VIEW_FILES := $(TOP_VIEWS)/l0c_top.lef $(TOP_VIEWS)/l0c_top_slow.lib $(TOP_VIEWS)/l0c_top_typ.lib \
  $(TOP_VIEWS)/l0c_top_fast.lib

# floorplan and scan targets of the placed levels
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CHECK_FLOORPLAN := $(PYTHON3) $(PROJECT_DIR)/scripts/check_floorplan.py

check-floorplan: check-floorplan-quad check-floorplan-fails

check-floorplan-quad: $(l0c_quad_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) quad $(FLOW_DIR)/l0c_quad/config.mk $< $(KIT_LEFS)

check-floorplan-top: $(l0c_top_RESULTS)/3_place.def $(l0c_quad_RESULTS)/3_place.def $(QUAD_VIEWS)/l0c_quad.lef
	$(CHECK_FLOORPLAN) top $(FLOW_DIR)/l0c_top/config.mk $(l0c_top_RESULTS)/3_place.def \
	  $(l0c_quad_RESULTS)/3_place.def $(KIT_LEFS) $(QUAD_VIEWS)/l0c_quad.lef

# the same checks on the routed levels
check-floorplan-routed: $(l0c_quad_RESULTS)/6_final.odb $(l0c_top_RESULTS)/6_final.odb $(QUAD_VIEWS)/l0c_quad.lef
	$(CHECK_FLOORPLAN) quad $(FLOW_DIR)/l0c_quad/config.mk $(l0c_quad_RESULTS)/6_final.def $(KIT_LEFS)
	$(CHECK_FLOORPLAN) top $(FLOW_DIR)/l0c_top/config.mk $(l0c_top_RESULTS)/6_final.def \
	  $(l0c_quad_RESULTS)/6_final.def $(KIT_LEFS) $(QUAD_VIEWS)/l0c_quad.lef

# the routed top must fail without its keep-out blockages
check-floorplan-routed-fails: $(l0c_top_RESULTS)/6_final.odb $(QUAD_VIEWS)/l0c_quad.lef
	mkdir -p $(FLOW_CASES)
	grep -v -E '^ *- LAYER Metal[1-4] RECT' $(l0c_top_RESULTS)/6_final.def > $(FLOW_CASES)/l0c_top_no_keepout.def
	! $(CHECK_FLOORPLAN) top $(FLOW_DIR)/l0c_top/config.mk $(FLOW_CASES)/l0c_top_no_keepout.def \
	  $(l0c_quad_RESULTS)/6_final.def $(KIT_LEFS) $(QUAD_VIEWS)/l0c_quad.lef

# the abstract step must reject a pin whose gate area differs from the layout's, and a top
# without the keep-out's blockages
abstract-fails: $(QUAD_VIEWS)/l0c_quad.lef $(TOP_VIEWS)/l0c_top.lef
	mkdir -p $(FLOW_CASES)
	sed '0,/ANTENNAGATEAREA [0-9.]*/s//ANTENNAGATEAREA 9.9/' $(QUAD_VIEWS)/l0c_quad_raw.lef > $(FLOW_CASES)/l0c_quad_gate_area.lef
	! $(FINISH_ABSTRACT) $(FLOW_CASES)/l0c_quad_gate_area.lef $(l0c_quad_RESULTS)/$(QUAD_VIEW_SOURCE).def $(KIT_LEFS) \
	  --out $(FLOW_CASES)/l0c_quad_gate_area.out.lef
	grep -v -E '^ *- LAYER Metal[1-4] RECT' $(l0c_top_RESULTS)/6_final.def > $(FLOW_CASES)/l0c_top_no_keepout.def
	! $(FINISH_ABSTRACT) $(TOP_VIEWS)/l0c_top_raw.lef $(FLOW_CASES)/l0c_top_no_keepout.def $(KIT_LEFS) \
	  $(QUAD_VIEWS)/l0c_quad.lef --open "Metal1 Metal2 Metal3 Metal4" --out $(FLOW_CASES)/l0c_top_no_keepout.lef

# the top's feed points for the drop analysis, for the sign-off configuration
feed-points-top: $(l0c_top_RESULTS)/6_final.def
	$(PYTHON3) $(FLOW_DIR)/scripts/feed_points.py $< VDD VSS

# the check must reject a partition that breaks the plan
check-floorplan-fails:
	! $(CHECK_FLOORPLAN) quad $(FLOW_DIR)/l0c_quad/config.mk \
	  $(PROJECT_DIR)/tests/cases/l0c_quad_bad_floorplan.def $(KIT_LEFS)

# the tie hook must stop on a group over the fanout limit, on a tie that holds pins of two
# SRAMs and on one whose pins lie too far apart, each with its own message
TIE_CASES := size:960 blocks:961 span:962
tie-groups-fails: $(l0c_quad_RESULTS)/3_3_place_gp.odb
	for case in $(TIE_CASES); do \
	  name=$${case%:*}; \
	  ! $(call orfs,l0c_quad) L0C_TIE_CASE=$$name $$(test $$name = size && echo L0C_TIE_GROUP_SIZE=9) \
	    RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/tie_groups_bad.tcl RUN_LOG_NAME_STEM=tie_case_$$name run \
	    > /dev/null 2>&1 || exit 1; \
	  grep "ERROR FLW-0$${case#*:}" $(l0c_quad_LOGS)/tie_case_$$name.log || exit 1; \
	done

# vertical routes past the partition's SRAM strips, written by the global route step
$(l0c_quad_REPORTS)/5_corridors.rpt: $(l0c_quad_RESULTS)/5_1_grt.odb
	cat $@

# the flow must stop on a constraint that matches nothing and on inputs without a budget;
# the second case is the partition's constraints with the TDC data inputs left out
FLOW_CASES := $(FLOW_BUILD)/cases
flow-checks-fail:
	! $(PYTHON3) $(FLOW_DIR)/check_log.py $(PROJECT_DIR)/tests/cases/flow_unmatched_constraint.log
	mkdir -p $(FLOW_CASES)
	sed 's/tdc_valid\* tdc_data\*/tdc_valid*/' $(PROJECT_DIR)/constraints/l0c_quad.func.sdc > $(FLOW_CASES)/no_tdc_data_delay.sdc
	! $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk FLOW_BUILD=$(FLOW_CASES) \
	  l0c_quad_SDC=$(FLOW_CASES)/no_tdc_data_delay.sdc $(FLOW_CASES)/l0c_quad/results/ihp-sg13g2/l0c_quad/base/3_place.def

.PHONY: FORCE place-quad place-top views-quad gds-quad gds-top pictures corridors-quad feed-points-top \
  flow-checks-fail check-floorplan check-floorplan-quad check-floorplan-top check-floorplan-fails \
  check-floorplan-routed check-floorplan-routed-fails abstract-fails tie-groups-fails
FORCE:

corridors-quad: $(l0c_quad_REPORTS)/5_corridors.rpt
place-quad: $(l0c_quad_RESULTS)/3_place.def
views-quad: $(QUAD_VIEW_FILES)
views-top: $(TOP_VIEW_FILES)
gds-quad: $(l0c_quad_RESULTS)/6_final.gds $(l0c_quad_REPORTS)/6_summary.txt $(QUAD_VIEW_FILES)
place-top: $(l0c_top_RESULTS)/3_place.def
gds-top: $(l0c_top_RESULTS)/6_final.gds $(l0c_top_REPORTS)/6_summary.txt
pictures: $(FLOW_BUILD)/l0c_quad/l0c_quad_place.png $(FLOW_BUILD)/l0c_top/l0c_top_place.png \
  $(FLOW_BUILD)/l0c_quad/l0c_quad_final.png $(FLOW_BUILD)/l0c_top/l0c_top_final.png

# the parity ECO: a script on the routed partition's database, written as a variant of its own
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_BUILD)/l0c_quad/results/ihp-sg13g2/l0c_quad/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_BUILD)/l0c_quad/logs/ihp-sg13g2/l0c_quad/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/l0c_quad/reports/ihp-sg13g2/l0c_quad/$(ECO_VARIANT)
ECO_SCRIPT := $(FLOW_DIR)/l0c_quad/eco_parity.tcl
eco_orfs = $(call orfs,l0c_quad) FLOW_VARIANT=$(ECO_VARIANT) ECO_START=$(l0c_quad_RESULTS)/6_final

# the edited netlist alone, for equivalence before any layout
$(FLOW_BUILD)/l0c_quad/eco_netlist/l0c_quad.v: $(l0c_quad_RESULTS)/6_final.odb $(ECO_SCRIPT) $(FLOW_DIR)/scripts/common.tcl
	@mkdir -p $(@D)
	$(eco_orfs) ECO_NETLIST=$@ RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco_netlist run > $(@D)/eco.log 2>&1 || \
	  { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "ECO netlist edit" $(@D)/eco.log

$(ECO_RESULTS)/6_1_fill.odb: $(l0c_quad_RESULTS)/6_final.odb $(ECO_SCRIPT) $(FLOW_DIR)/scripts/common.tcl
	$(eco_orfs) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco run
	$(PYTHON3) $(FLOW_DIR)/check_log.py $(ECO_LOGS)/eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_orfs) do-6_report

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(eco_orfs) do-gds

$(ECO_REPORTS)/6_summary.txt: $(ECO_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/report_final.tcl
	$(eco_orfs) RUN_SCRIPT=$(FLOW_DIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary run
	$(PYTHON3) $(FLOW_DIR)/check_log.py $(ECO_LOGS)/6_summary.log
	cat $@

# the ECO partition's views, written as the frozen one's
ECO_VIEWS := $(FLOW_BUILD)/l0c_quad/views_$(ECO_VARIANT)
$(ECO_VIEWS)/l0c_quad.sdc: $(ECO_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/view_sdc.py
	@mkdir -p $(@D)
	$(VIEW_SDC) $(ECO_RESULTS)/6_final.sdc $@

$(ECO_VIEWS)/l0c_quad_%.lib: $(ECO_VIEWS)/l0c_quad.sdc $(FLOW_DIR)/scripts/views.tcl
	rm -f $@
	$(eco_orfs) CORNERS=$* VIEW_SDC=$< VIEW_DIR=$(ECO_VIEWS) VIEW_SOURCE=6_final \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* run
	test -s $@

$(ECO_VIEWS)/l0c_quad.lef: $(ECO_VIEWS)/l0c_quad_slow.lib $(FLOW_DIR)/scripts/finish_abstract.py
	$(FINISH_ABSTRACT) $(ECO_VIEWS)/l0c_quad_raw.lef $(ECO_RESULTS)/6_final.def $(KIT_LEFS) --out $@

ECO_VIEW_FILES := $(ECO_VIEWS)/l0c_quad.lef $(ECO_VIEWS)/l0c_quad_slow.lib $(ECO_VIEWS)/l0c_quad_typ.lib \
  $(ECO_VIEWS)/l0c_quad_fast.lib

.PHONY: eco-netlist eco-layout gds-eco views-eco
eco-netlist: $(FLOW_BUILD)/l0c_quad/eco_netlist/l0c_quad.v
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
gds-eco: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/6_summary.txt
views-eco: $(ECO_VIEW_FILES)
