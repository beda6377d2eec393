# hand-off views of both designs, and the sign-off of every level

# One design's views are built by handoff-design from the layouts that the CHECKS_ and HANDOFF_
# variables name, the frozen design's by default. The ECO design is the same target in a second
# make with its own layouts and its own checks folder.
HANDOFF_DESIGN ?= frozen
HANDOFF_DIR = build/handoff/$(HANDOFF_DESIGN)
HANDOFF_WORK = $(CHECKS_DIR)/handoff
HANDOFF_QUAD_RESULTS ?= $(l0c_quad_RESULTS)
HANDOFF_TOP_RESULTS ?= $(l0c_top_RESULTS)
HANDOFF_QUAD_VIEWS ?= $(QUAD_VIEWS)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_LEVELS := l0c_quad l0c_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

CHECKS_LIBS_typ := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHECKS_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

ECO_CHECKS_DIR := build/checks-eco
ECO_DESIGN_VARS = HANDOFF_DESIGN=eco CHECKS_DIR=$(ECO_CHECKS_DIR) \
  CHECKS_QUAD_DEF=$(ECO_QUAD_RESULTS)/6_final.def CHECKS_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def \
  CHECKS_QUAD_LEF=$(ECO_QUAD_VIEWS)/l0c_quad.lef CHECKS_QUAD_LIB=$(ECO_QUAD_VIEWS)/l0c_quad_slow.lib \
  HANDOFF_QUAD_RESULTS=$(ECO_QUAD_RESULTS) HANDOFF_TOP_RESULTS=$(ECO_TOP_RESULTS) \
  HANDOFF_QUAD_VIEWS=$(ECO_QUAD_VIEWS) HANDOFF_TOP_VIEWS=$(ECO_TOP_VIEWS) \
  CHECKS_UTILIZATION_ARGS=--frozen-top=$(l0c_top_RESULTS)/6_final.def
eco_design = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(ECO_DESIGN_VARS)

# constraints that stand alone
# A session on the committed constraints writes them with each clock reference as numbers at its
# corner, with the port budgets and the slack of every port. A second session reads the written
# file alone, and must find every port's slack again and no warning.
handoff_lefs_l0c_quad = $(CHECKS_LEFS)
handoff_lefs_l0c_top = $(CHECKS_LEFS) $(CHECKS_LEF_COPY)
handoff_libs_l0c_quad = $(CHECKS_LIBS_$(1))
handoff_libs_l0c_top = $(CHECKS_LIBS_$(1)) $(HANDOFF_QUAD_VIEWS)/l0c_quad_$(1).lib

# level, mode, corner, written file, script
handoff_session = HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" \
  HANDOFF_NETLIST=$(CHECKS_DIR)/views/$(1)/netlist.v HANDOFF_TOP=$(1) HANDOFF_SPEF=$(CHECKS_DIR)/views/$(1)/$(3).spef \
  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUT=$(4) \
  HANDOFF_BUDGETS=$(4:.sdc.part=.budgets) HANDOFF_PORTS=$(4:.sdc.part=.ports) \
  $(CHECKS_LAYOUT_EXE) -no_init -threads $(CHECKS_THREADS) -exit scripts/$(5).tcl > $(4:.sdc.part=.$(5).log) 2>&1 || \
  { tail -20 $(4:.sdc.part=.$(5).log); exit 1; }

HANDOFF_SCRIPTS := scripts/handoff_sdc.tcl scripts/handoff_check.tcl scripts/handoff_common.tcl

define handoff_sdc_rule
$(HANDOFF_WORK)/$(1).$(2).$(3).sdc: $(CHECKS_DIR)/views/$(1)/source constraints/$(1).$(2).sdc $(HANDOFF_SCRIPTS) \
    $(call handoff_libs_$(1),$(3))
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(2),$(3),$$@.part,handoff_sdc)
	$$(call handoff_session,$(1),$(2),$(3),$$@.part,handoff_check)
	@! grep -E '^\[(WARNING|ERROR)|^(Warning|Error)' $$(@:.sdc=.handoff_check.log)
	grep '^handoff:' $$(@:.sdc=.handoff_check.log)
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(level).$(mode).$(corner).sdc)))

# the check must refuse constraints whose budgets count from the clock port, not the registers
handoff-sdc-fails: $(HANDOFF_WORK)/l0c_quad.func.slow.sdc
	mkdir -p $(HANDOFF_WORK)/cases
	sed -e '/sdc\.tcl/d' -e 's/\[at_mean_arrival \([a-z_]*\)\]/"-clock \1"/' constraints/l0c_quad.func.sdc \
	  > $(HANDOFF_WORK)/cases/port_reference.sdc.part
	cp $(HANDOFF_WORK)/l0c_quad.func.slow.ports $(HANDOFF_WORK)/cases/port_reference.ports
	! $(call handoff_session,l0c_quad,func,slow,$(HANDOFF_WORK)/cases/port_reference.sdc.part,handoff_check)

# the new checks, each seen to fail on its bad input; an ECO must keep the frozen outline
OWN_CHECKS_FAIL += handoff-sdc-fails top-eco-fails utilization-eco-fails
utilization-eco-fails: $(CHECKS_QUAD_COPY) $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)
	! $(CHECKS_PYTHON) scripts/check_utilization.py --top $(CHECKS_TOP_COPY) --partition $(CHECKS_QUAD_COPY) \
	  --frozen-top tests/cases/utilization_wide_top.def $(CHECKS_LEFS) $(CHECKS_LEF_COPY)

# every view of one design
handoff_views_l0c_quad = $(HANDOFF_QUAD_VIEWS)
handoff_views_l0c_top = $(HANDOFF_TOP_VIEWS)
handoff_results_l0c_quad = $(HANDOFF_QUAD_RESULTS)
handoff_results_l0c_top = $(HANDOFF_TOP_RESULTS)
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(handoff_results_$(level))/6_final.gds \
  $(handoff_views_$(level))/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views_$(level))/$(level)_$(corner).lib))

handoff-design: $(HANDOFF_INPUTS) $(CHECKS_VIEWS) $(HANDOFF_SDCS) $(CHECKS_FLAT_REPORTS)
	rm -rf $(HANDOFF_DIR)
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	done
	$(foreach level,$(HANDOFF_LEVELS),\
	  cp $(handoff_results_$(level))/6_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds && \
	  cp $(handoff_views_$(level))/$(level).lef $(HANDOFF_DIR)/$(level)/ && \
	  cp $(CHECKS_DIR)/views/$(level)/netlist.v $(HANDOFF_DIR)/$(level)/$(level).v && \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(handoff_views_$(level))/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)/$(level).$(corner).lib && \
	    cp $(CHECKS_DIR)/views/$(level)/$(corner).spef $(HANDOFF_DIR)/$(level)/$(level).$(corner).spef &&) \
	  $(foreach mode,$(HANDOFF_MODES),\
	    cp $(HANDOFF_WORK)/$(level).$(mode).slow.budgets $(HANDOFF_DIR)/$(level)/$(level).$(mode).budgets.txt && \
	    $(foreach corner,$(HANDOFF_CORNERS),\
	      cp $(HANDOFF_WORK)/$(level).$(mode).$(corner).sdc $(HANDOFF_DIR)/$(level)/ &&)) true;)
	mkdir -p $(HANDOFF_DIR)/flat
	cp $(CHECKS_FLAT_REPORTS) $(HANDOFF_DIR)/flat/
	commit="$$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with changes')"; \
	cd $(HANDOFF_DIR) && { echo "design $(HANDOFF_DESIGN)"; echo "commit $$commit"; \
	  find . -type f ! -name manifest.txt | sort | xargs sha256sum; } > manifest.txt
	ls -l $(HANDOFF_DIR)/*

handoff-frozen:
	$(MAKE) --no-print-directory gds-quad gds-top views-top
	$(MAKE) --no-print-directory handoff-design

handoff-eco:
	$(MAKE) --no-print-directory gds-top-eco views-top-eco
	$(eco_design) handoff-design

handoff: handoff-frozen handoff-eco

# flat timing of the ECO design
check-flat-timing-eco:
	$(eco_design) check-flat-timing check-clock-skew

# the floorplan rules on the routed ECO layouts
# The ECO stages' final DEF leaves out the routing blockages, over the keep-out too, so the check
# reads a DEF written from the final database.
%/6_final.blocked.def: %/6_final.odb $(FLOW_DIR)/scripts/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@.part $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/scripts/write_def.tcl \
	  > $(@:.def=.log) 2>&1 || { tail -20 $(@:.def=.log); exit 1; }
	mv $@.part $@

check-floorplan-eco: $(ECO_QUAD_RESULTS)/6_final.blocked.def $(ECO_TOP_RESULTS)/6_final.blocked.def \
    $(ECO_QUAD_VIEWS)/l0c_quad.lef $(l0c_top_RESULTS)/6_final.blocked.def
	$(CHECK_FLOORPLAN) quad $(FLOW_DIR)/l0c_quad/config.mk $(ECO_QUAD_RESULTS)/6_final.blocked.def $(KIT_LEFS); status=$$?; \
	L0C_FROZEN_TOP_DEF=$(l0c_top_RESULTS)/6_final.blocked.def \
	$(CHECK_FLOORPLAN) top $(FLOW_DIR)/l0c_top/config.mk $(ECO_TOP_RESULTS)/6_final.blocked.def \
	  $(ECO_QUAD_RESULTS)/6_final.blocked.def $(KIT_LEFS) $(ECO_QUAD_VIEWS)/l0c_quad.lef && test $$status -eq 0

# The ECO design's own checks are those of the frozen one on its layouts, with the patched RTL for
# the four-state run and its sign-off reports for the drop.
ECO_DESIGN ?= build/eco/design.json
ECO_OWN_CHECKS := check-flat-timing check-clock-skew check-scan-flush check-reset-x check-utilization \
  check-channels check-keepout check-pins check-partition-layers check-ir-share
own-checks-eco: $(ECO_DESIGN)
	$(eco_design) checks-layouts
	@$(call run_each,$(ECO_OWN_CHECKS),ECO own checks failed,$(ECO_DESIGN_VARS) CHECKS_KEEP_LAYOUTS=1 \
	  TOP_RTL="$(call json_list,$(ECO_DESIGN),["files"])" \
	  CHECKS_SIGNOFF_REPORTS="build/signoff/l0c_quad_eco/report.json build/signoff/l0c_top_eco/report.json")

# sign-off of every level of both designs, partitions first, then every own check. Each step
# runs to its end, and the target fails at the end if any failed. A level whose layout failed to
# build is not signed off, since its run would judge an older layout.
SIGNOFF_LEVELS := l0c_quad:gds-quad l0c_top:gds-top l0c_quad_eco:eco l0c_top_eco:gds-top-eco
SIGNOFF_OWN := own-checks own-checks-eco check-latchup-eco check-eco-share check-floorplan check-floorplan-top \
  check-floorplan-routed check-floorplan-eco handoff

signoff:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  config=$${level%%:*}; steps=$$(echo $${level#*:} | tr ',' ' '); \
	  echo "== $$steps"; \
	  if $(MAKE) --no-print-directory $$steps; then \
	    echo "== signoff $$config"; \
	    signoff run signoff/$$config.toml --out build/signoff/$$config || failed="$$failed signoff-$$config"; \
	  else \
	    failed="$$failed $$config-layout"; \
	  fi; \
	done; \
	for step in $(SIGNOFF_OWN); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff failed:$$failed"; exit 1; }

.PHONY: handoff handoff-frozen handoff-eco handoff-design handoff-sdc-fails check-flat-timing-eco utilization-eco-fails \
  check-floorplan-routed check-floorplan-eco own-checks-eco signoff
