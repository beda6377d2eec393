# the top reassembled with the ECO partition, as a variant of the frozen routed top

ECO_VARIANT := eco
ECO_QUAD_RESULTS ?= $(FLOW_BUILD)/l0c_quad/results/ihp-sg13g2/l0c_quad/$(ECO_VARIANT)
ECO_QUAD_VIEWS ?= $(FLOW_BUILD)/l0c_quad/views_$(ECO_VARIANT)
ECO_QUAD_VIEW_FILES = $(ECO_QUAD_VIEWS)/l0c_quad.lef $(ECO_QUAD_VIEWS)/l0c_quad_slow.lib \
  $(ECO_QUAD_VIEWS)/l0c_quad_typ.lib $(ECO_QUAD_VIEWS)/l0c_quad_fast.lib

ECO_TOP_RESULTS := $(FLOW_BUILD)/l0c_top/results/ihp-sg13g2/l0c_top/$(ECO_VARIANT)
ECO_TOP_LOGS := $(FLOW_BUILD)/l0c_top/logs/ihp-sg13g2/l0c_top/$(ECO_VARIANT)
ECO_TOP_REPORTS := $(FLOW_BUILD)/l0c_top/reports/ihp-sg13g2/l0c_top/$(ECO_VARIANT)
ECO_TOP_VIEWS := $(FLOW_BUILD)/l0c_top/views_$(ECO_VARIANT)

# the stock flow on the variant, with the partition's new views and layout in place of the frozen ones
orfs_top_eco = $(call orfs,l0c_top) FLOW_VARIANT=$(ECO_VARIANT) QUAD_VIEWS=$(ECO_QUAD_VIEWS) \
  QUAD_GDS=$(ECO_QUAD_RESULTS)/6_final.gds

# new views on the frozen routed top, then the stock final report and GDS
$(ECO_TOP_RESULTS)/6_1_fill.odb: $(l0c_top_RESULTS)/6_final.odb $(ECO_QUAD_VIEW_FILES) $(FLOW_DIR)/l0c_top/eco.tcl
	rm -f $@
	$(orfs_top_eco) L0C_ECO_START=$< L0C_ECO_PARTITION_LEF=$(ECO_QUAD_VIEWS)/l0c_quad.lef \
	  RUN_SCRIPT=$(FLOW_DIR)/l0c_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(PYTHON3) $(FLOW_DIR)/check_log.py $(ECO_TOP_LOGS)/6_eco.log
	cat $(ECO_TOP_REPORTS)/6_eco_summary.txt

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb
	rm -f $@
	$(orfs_top_eco) do-6_report
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc

$(ECO_TOP_RESULTS)/6_final.def: $(ECO_TOP_RESULTS)/6_final.odb

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_QUAD_RESULTS)/6_final.gds
	$(orfs_top_eco) do-gds

$(ECO_TOP_REPORTS)/6_summary.txt: $(ECO_TOP_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/report_final.tcl
	$(orfs_top_eco) RUN_SCRIPT=$(FLOW_DIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=6_summary run
	$(PYTHON3) $(FLOW_DIR)/check_log.py $(ECO_TOP_LOGS)/6_summary.log
	cat $@

# the top's views for chip integration, as for the frozen top
$(ECO_TOP_VIEWS)/l0c_top.sdc: $(ECO_TOP_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/view_sdc.py
	@mkdir -p $(@D)
	$(VIEW_SDC) $(ECO_TOP_RESULTS)/6_final.sdc $@

$(ECO_TOP_VIEWS)/l0c_top_%.lib: $(ECO_TOP_VIEWS)/l0c_top.sdc $(FLOW_DIR)/scripts/views.tcl $(ECO_QUAD_VIEW_FILES)
	$(orfs_top_eco) CORNERS=$* VIEW_SDC=$< VIEW_DIR=$(ECO_TOP_VIEWS) VIEW_SOURCE=6_final \
	  ADDITIONAL_TYP_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(ECO_QUAD_VIEWS)/l0c_quad_typ.lib" \
	  RUN_SCRIPT=$(FLOW_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* run
	test -s $@

# the abstract as for the frozen top, from a DEF that keeps the keep-out's blockages
$(ECO_TOP_VIEWS)/l0c_top.lef: $(ECO_TOP_VIEWS)/l0c_top_slow.lib $(FLOW_DIR)/scripts/finish_abstract.py \
    $(ECO_TOP_RESULTS)/6_final.blocked.def
	$(FINISH_ABSTRACT) $(ECO_TOP_VIEWS)/l0c_top_raw.lef $(ECO_TOP_RESULTS)/6_final.blocked.def $(KIT_LEFS) \
	  $(ECO_QUAD_VIEWS)/l0c_quad.lef --open "Metal1 Metal2 Metal3 Metal4" --out $@

ECO_TOP_VIEW_FILES := $(ECO_TOP_VIEWS)/l0c_top.lef $(ECO_TOP_VIEWS)/l0c_top_slow.lib $(ECO_TOP_VIEWS)/l0c_top_typ.lib \
  $(ECO_TOP_VIEWS)/l0c_top_fast.lib

# the routed ECO partition comes from its own rules
# the frozen top written with its blockages, the start that the ECO top's frozen table reads
gds-top-eco: $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_REPORTS)/6_summary.txt $(l0c_top_RESULTS)/6_final.blocked.def
views-top-eco: $(ECO_TOP_VIEW_FILES)

.PHONY: gds-top-eco views-top-eco top-eco-fails

# the stage must stop on a partition abstract whose pin has moved
ECO_CASES := $(FLOW_BUILD)/cases/top_eco
top-eco-fails: $(l0c_top_RESULTS)/6_final.odb $(ECO_QUAD_VIEW_FILES)
	mkdir -p $(ECO_CASES)
	awk '/^ *PIN tdc_data\[0\] *$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$2 += 0.96; $$4 += 0.96; moved = 1 } { print }' \
	  $(ECO_QUAD_VIEWS)/l0c_quad.lef > $(ECO_CASES)/l0c_quad_moved_pin.lef
	! cmp -s $(ECO_QUAD_VIEWS)/l0c_quad.lef $(ECO_CASES)/l0c_quad_moved_pin.lef
	! $(orfs_top_eco) FLOW_VARIANT=eco_case L0C_ECO_START=$< L0C_ECO_PARTITION_LEF=$(ECO_CASES)/l0c_quad_moved_pin.lef \
	  RUN_SCRIPT=$(FLOW_DIR)/l0c_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run > $(ECO_CASES)/moved_pin.log 2>&1
	grep -h "FLW-0951" $(ECO_CASES)/moved_pin.log

