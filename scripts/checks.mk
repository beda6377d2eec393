# own checks of the routed levels, beside sign-off

CHECKS_DIR := build/checks
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= python3
CHECKS_STA ?= sta
CHECKS_LAYOUT_EXE ?= openroad
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# the routed databases; CHECKS_STAGE=3_place takes the placed ones, with estimated parasitics
# and ideal clocks
CHECKS_STAGE ?= 6_final
CHECKS_QUAD_DEF ?= $(l0c_quad_RESULTS)/$(CHECKS_STAGE).def
CHECKS_TOP_DEF ?= $(l0c_top_RESULTS)/$(CHECKS_STAGE).def
CHECKS_QUAD_LEF ?= $(QUAD_VIEWS)/l0c_quad.lef
CHECKS_QUAD_LIB ?= $(QUAD_VIEWS)/l0c_quad_slow.lib
ifeq ($(CHECKS_STAGE),3_place)
CHECKS_PARASITICS := estimated
CHECKS_CLOCKS := ideal
else
CHECKS_PARASITICS := extracted
CHECKS_CLOCKS := propagated
endif

CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECKS_SRAM)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CHECKS_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CHECKS_LIBS_slow := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECKS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(CHECKS_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CHECKS_LIBS_fast := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CHECKS_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(CHECKS_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
CHECKS_PARTITIONS := u_quad0 u_quad1 u_quad2 u_quad3

# Each check reads a copy of the layouts, taken when they change and dated as the original. A DEF
# that the flow is still writing lacks its last line and is refused. own-checks takes the copies
# once, so that all of its checks judge the same layouts.
CHECKS_LAYOUTS := $(CHECKS_DIR)/layouts
CHECKS_REFRESH := $(if $(CHECKS_KEEP_LAYOUTS),,FORCE)
checks_copy = @mkdir -p $(@D); \
  test -f $(1) || { echo "no layout $(1)"; exit 1; }; \
  cmp -s $(1) $@ || cp -p $(1) $@; \
  tail -n 1 $@ | grep -q "^END $(2)" || { rm -f $@; echo "$(1) is incomplete"; exit 1; }

$(CHECKS_LAYOUTS)/l0c_quad.def: $(CHECKS_REFRESH)
	$(call checks_copy,$(CHECKS_QUAD_DEF),DESIGN)

$(CHECKS_LAYOUTS)/l0c_top.def: $(CHECKS_REFRESH)
	$(call checks_copy,$(CHECKS_TOP_DEF),DESIGN)

$(CHECKS_LAYOUTS)/l0c_quad.lef: $(CHECKS_REFRESH)
	$(call checks_copy,$(CHECKS_QUAD_LEF),LIBRARY)

CHECKS_QUAD_COPY := $(CHECKS_LAYOUTS)/l0c_quad.def
CHECKS_TOP_COPY := $(CHECKS_LAYOUTS)/l0c_top.def
CHECKS_LEF_COPY := $(CHECKS_LAYOUTS)/l0c_quad.lef
checks-layouts: $(CHECKS_QUAD_COPY) $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)

# netlist and parasitics of each level
checks_views = mkdir -p $(2) && \
  CHECK_DEF=$(1) CHECK_OUT=$(2) CHECK_LEFS="$(CHECKS_LEFS) $(3)" CHECK_LIBS="$(CHECKS_LIBS_slow) $(4)" \
  CHECK_PARASITICS=$(CHECKS_PARASITICS) CHECK_RC_RULES=$(CHECKS_PLATFORM)/IHP_rcx_patterns.rules \
  CHECK_RC_SETTINGS=$(CHECKS_PLATFORM)/setRC.tcl \
  $(CHECKS_LAYOUT_EXE) -no_init -threads $(CHECKS_THREADS) -exit scripts/level_views.tcl > $(2)/views.log 2>&1 || \
  { tail -20 $(2)/views.log; exit 1; }

$(CHECKS_DIR)/views/l0c_quad/source: $(CHECKS_QUAD_COPY) scripts/level_views.tcl
	$(call checks_views,$(CHECKS_QUAD_COPY),$(@D),,)

$(CHECKS_DIR)/views/l0c_top/source: $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY) scripts/level_views.tcl
	$(call checks_views,$(CHECKS_TOP_COPY),$(@D),$(CHECKS_LEF_COPY),$(CHECKS_QUAD_LIB))

CHECKS_VIEWS := $(CHECKS_DIR)/views/l0c_quad/source $(CHECKS_DIR)/views/l0c_top/source

# flat timing, one session a mode and corner
flat_session = FLAT_TOP=l0c_top FLAT_PARTITIONS="$(CHECKS_PARTITIONS)" FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LIBS="$(CHECKS_LIBS_$(2))" FLAT_TOP_DIR=$(CHECKS_DIR)/views/l0c_top FLAT_QUAD_DIR=$(CHECKS_DIR)/views/l0c_quad \
  FLAT_CLOCKS=$(CHECKS_CLOCKS) FLAT_SDC="$(3)" FLAT_REPORT=$(4) \
  $(CHECKS_STA) -threads $(CHECKS_THREADS) -no_init -exit scripts/flat_timing.tcl > $(4:.rpt=.log) 2>&1 || \
  { tail -20 $(4:.rpt=.log); exit 1; }

CHECKS_FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_DIR)/flat/$(mode)_$(corner).rpt))

$(CHECKS_DIR)/flat/%.rpt: $(CHECKS_VIEWS) scripts/flat_timing.tcl constraints/l0c_top.func.sdc constraints/l0c_top.shift.sdc
	@mkdir -p $(@D)
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/l0c_top.$(word 1,$(subst _, ,$*)).sdc,$@)

check-flat-timing: $(CHECKS_FLAT_REPORTS)
	$(CHECKS_PYTHON) scripts/check_flat.py timing $^

check-clock-skew: $(CHECKS_FLAT_REPORTS)
	$(CHECKS_PYTHON) scripts/check_flat.py skew $^

# the flat run must fail with 3.7 ns of the core clock's period taken by uncertainty, and the
# skew check on a report in which one partition's clock arrives late
CHECKS_FAST_CLOCK := constraints/l0c_top.func.sdc tests/cases/flat_timing_fast_clock.sdc
flat-timing-fails: $(CHECKS_VIEWS)
	@mkdir -p $(CHECKS_DIR)/cases
	$(call flat_session,func,slow,$(CHECKS_FAST_CLOCK),$(CHECKS_DIR)/cases/fast_clock.rpt)
	! $(CHECKS_PYTHON) scripts/check_flat.py timing $(CHECKS_DIR)/cases/fast_clock.rpt

clock-skew-fails:
	! $(CHECKS_PYTHON) scripts/check_flat.py skew tests/cases/flat_skew_late_partition.rpt

# scan flush of every chain, with cell models read from Liberty
CHECKS_CELL_LIB := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAM_MODELS := $(addprefix $(CHECKS_SRAM)/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v)

$(CHECKS_DIR)/scan/cells.v: $(CHECKS_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || \
	  { tail $(@D)/cells.log; exit 1; }

scan_build = mkdir -p $(1) && \
  verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_flush_tb $(3) -Mdir $(1)/obj -o ../sim $(CHECKS_DIR)/scan/cells.v scripts/scan_cells.v \
  $(CHECKS_SRAM_MODELS) $(2) scripts/scan_flush_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

scan_run = (bits=$$($(CHECKS_PYTHON) scripts/check_scan_flush.py --top $(2) $(3)) || { echo "$$bits"; exit 1; }; \
  $(1)/sim +bits=$$bits +seed=1 +verilator+rand+reset+2 > $(1)/run.log 2>&1; \
  $(CHECKS_PYTHON) scripts/check_scan_flush.py --top $(2) --log $(1)/run.log $(3))

CHECKS_QUAD_NETLIST := $(CHECKS_DIR)/views/l0c_quad/netlist.v
CHECKS_TOP_NETLIST := $(CHECKS_DIR)/views/l0c_top/netlist.v

CHECKS_SCAN_SOURCES := $(CHECKS_DIR)/scan/cells.v scripts/scan_cells.v scripts/scan_flush_tb.sv

$(CHECKS_DIR)/scan/l0c_quad/sim: $(CHECKS_SCAN_SOURCES) $(CHECKS_DIR)/views/l0c_quad/source
	$(call scan_build,$(@D),$(CHECKS_QUAD_NETLIST),)

$(CHECKS_DIR)/scan/l0c_top/sim: $(CHECKS_SCAN_SOURCES) $(CHECKS_VIEWS)
	$(call scan_build,$(@D),$(CHECKS_QUAD_NETLIST) $(CHECKS_TOP_NETLIST),+define+SCAN_TOP)

check-scan-flush: $(CHECKS_DIR)/scan/l0c_quad/sim $(CHECKS_DIR)/scan/l0c_top/sim
	@echo "l0c_quad:"
	@$(call scan_run,$(CHECKS_DIR)/scan/l0c_quad,l0c_quad,$(CHECKS_QUAD_NETLIST)); status=$$?; \
	echo "l0c_top:"; \
	$(call scan_run,$(CHECKS_DIR)/scan/l0c_top,l0c_top,$(CHECKS_QUAD_NETLIST) $(CHECKS_TOP_NETLIST)) && test $$status -eq 0

# a partition whose chains 5, 6 and 7 are broken
scan-flush-fails: $(CHECKS_SCAN_SOURCES)
	$(call scan_build,$(CHECKS_DIR)/cases/scan,tests/cases/scan_broken_chain.v,)
	! $(call scan_run,$(CHECKS_DIR)/cases/scan,l0c_quad,tests/cases/scan_broken_chain.v)

# utilization and outline of the routed levels
CHECKS_UTILIZATION_ARGS ?=
check-utilization: $(CHECKS_QUAD_COPY) $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)
	$(CHECKS_PYTHON) scripts/check_utilization.py --top $(CHECKS_TOP_COPY) --partition $(CHECKS_QUAD_COPY) \
	  $(CHECKS_UTILIZATION_ARGS) \
	  $(CHECKS_LEFS) $(CHECKS_LEF_COPY)

utilization-fails:
	! $(CHECKS_PYTHON) scripts/check_utilization.py --top tests/cases/utilization_wide_top.def \
	  --partition tests/cases/utilization_partition.def $(CHECKS_LEFS) tests/cases/targets_bad_partition.lef

# the remaining targets of the specification
check-channels: $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)
	$(CHECKS_PYTHON) scripts/check_targets.py channels $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)

check-keepout: $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)
	$(CHECKS_PYTHON) scripts/check_targets.py keepout $(CHECKS_TOP_COPY) $(CHECKS_LEFS) $(CHECKS_LEF_COPY)

check-pins: $(CHECKS_TOP_COPY)
	$(CHECKS_PYTHON) scripts/check_targets.py pins $(CHECKS_TOP_COPY)

check-partition-layers: $(CHECKS_LEF_COPY)
	$(CHECKS_PYTHON) scripts/check_targets.py layers $(CHECKS_LEF_COPY)

# placed cells of each level by kind, against the synthesized netlists
CELL_KINDS := $(CHECKS_PYTHON) scripts/cell_kinds.py
CELL_KINDS_QUAD_NETLIST ?= build/synth/l0c_quad/l0c_quad.v
CELL_KINDS_TOP_NETLIST ?= build/synth/l0c_top/l0c_top.v
cell-kinds: $(CHECKS_QUAD_COPY) $(CHECKS_TOP_COPY) $(CHECKS_LEF_COPY)
	$(CELL_KINDS) --level l0c_quad $(CHECKS_QUAD_COPY) $(CELL_KINDS_QUAD_NETLIST) \
	  --level l0c_top $(CHECKS_TOP_COPY) $(CELL_KINDS_TOP_NETLIST) $(CHECKS_LEFS) $(CHECKS_LEF_COPY)

# the small case passes, and fails with an instance of no kind and with a component missing
CELL_KINDS_CASE := tests/cases/cell_kinds_partition
cell-kinds-fails:
	$(CELL_KINDS) --level case $(CELL_KINDS_CASE).def $(CELL_KINDS_CASE).v $(CHECKS_LEFS)
	@mkdir -p $(CHECKS_DIR)/cases
	sed 's/rebuffer7/spare7/' $(CELL_KINDS_CASE).def > $(CHECKS_DIR)/cases/cell_kinds_unknown.def
	! $(CELL_KINDS) --level case $(CHECKS_DIR)/cases/cell_kinds_unknown.def $(CELL_KINDS_CASE).v $(CHECKS_LEFS)
	sed 's/^COMPONENTS 9 ;/COMPONENTS 10 ;/' $(CELL_KINDS_CASE).def > $(CHECKS_DIR)/cases/cell_kinds_short.def
	! $(CELL_KINDS) --level case $(CHECKS_DIR)/cases/cell_kinds_short.def $(CELL_KINDS_CASE).v $(CHECKS_LEFS)

# cells that the layout added to each level, by step and kind of net, from a DEF of every stage
# database. REPAIR_SOURCES_FLOW can name the flow folder of another build.
REPAIR_SOURCES_FLOW ?= build/flow
REPAIR_SOURCES_DIR := $(CHECKS_DIR)/repair_sources
REPAIR_SOURCES_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route \
  5_3_fillcell 6_1_fill 6_final
REPAIR_SOURCES_QUAD_LEF ?= $(REPAIR_SOURCES_FLOW)/l0c_quad/views/l0c_quad.lef
# placed cells of release 1.2 (specification, section Placed size)
REPAIR_SOURCES_PLACED ?= l0c_quad:16493 l0c_top:15659
repair_sources_db = $(REPAIR_SOURCES_FLOW)/$(1)/results/ihp-sg13g2/$(1)/base/$(2).odb
repair_sources_defs = $(foreach stage,$(REPAIR_SOURCES_STAGES),$(REPAIR_SOURCES_DIR)/$(1)/$(stage).def)

# The DEFs are written again whenever the flow folder changes, since a DEF of another build may
# be newer than the databases it is compared with.
$(REPAIR_SOURCES_DIR)/flow: FORCE
	@mkdir -p $(@D)
	@echo "$(abspath $(REPAIR_SOURCES_FLOW))" | cmp -s - $@ || echo "$(abspath $(REPAIR_SOURCES_FLOW))" > $@

$(REPAIR_SOURCES_DIR)/%.def: $$(wildcard $$(call repair_sources_db,$$(patsubst %/,%,$$(dir $$*)),$$(notdir $$*))) \
    $(REPAIR_SOURCES_DIR)/flow flow/scripts/write_def.tcl
	@mkdir -p $(@D)
	@test -f $(call repair_sources_db,$(*D),$(*F)) || { echo "no layout database $(call repair_sources_db,$(*D),$(*F))"; exit 1; }
	LAYOUT_DB=$(call repair_sources_db,$(*D),$(*F)) LAYOUT_DEF=$@ \
	  $(OPENROAD_EXE) -no_init -threads $(CHECKS_THREADS) -exit flow/scripts/write_def.tcl > $(@:.def=.log) 2>&1 || \
	  { rm -f $@; tail $(@:.def=.log); exit 1; }
	@tail -n 1 $@ | grep -q "^END DESIGN" || { rm -f $@; echo "$@ is incomplete"; exit 1; }

REPAIR_SOURCES := $(CHECKS_PYTHON) scripts/repair_sources.py
repair-sources: $(call repair_sources_defs,l0c_quad) $(call repair_sources_defs,l0c_top)
	@test -f $(REPAIR_SOURCES_QUAD_LEF) || { echo "no partition abstract $(REPAIR_SOURCES_QUAD_LEF)"; exit 1; }
	$(REPAIR_SOURCES) --level l0c_quad $(call repair_sources_defs,l0c_quad) --level l0c_top $(call repair_sources_defs,l0c_top) \
	  $(foreach level,$(REPAIR_SOURCES_PLACED),--placed $(subst :, ,$(level))) --lef $(KIT_LEFS) $(REPAIR_SOURCES_QUAD_LEF)

# the small case passes, and fails with a cell that no step takes and with a count it does not reach
REPAIR_SOURCES_CASE := $(addprefix tests/cases/repair_sources/,1_synth.def 2_1_floorplan.def 3_3_place_gp.def 4_1_cts.def)
repair-sources-fails:
	$(REPAIR_SOURCES) --level case $(REPAIR_SOURCES_CASE) tests/cases/repair_sources/6_final.def --placed case 8 \
	  --lef $(KIT_LEFS)
	@mkdir -p $(CHECKS_DIR)/cases/repair_sources
	sed 's/rebuffer7/spare7/' tests/cases/repair_sources/6_final.def > $(CHECKS_DIR)/cases/repair_sources/6_final.def
	! $(REPAIR_SOURCES) --level case $(REPAIR_SOURCES_CASE) $(CHECKS_DIR)/cases/repair_sources/6_final.def --lef $(KIT_LEFS)
	! $(REPAIR_SOURCES) --level case $(REPAIR_SOURCES_CASE) tests/cases/repair_sources/6_final.def --placed case 9 \
	  --lef $(KIT_LEFS)

# drop of both levels from their sign-off reports, which a whole run writes
CHECKS_SIGNOFF_REPORTS ?= build/signoff/l0c_quad/report.json build/signoff/l0c_top/report.json
check-ir-share:
	$(CHECKS_PYTHON) scripts/check_targets.py ir $(CHECKS_SIGNOFF_REPORTS)

# the ECO's changed instances against the frozen partition, once the ECO has its own sign-off run;
# moved cells count as changed
ECO_FROZEN_REPORT ?= build/signoff/l0c_quad/report.json
ECO_REPORT ?= build/signoff/l0c_quad_eco/report.json
check-eco-share:
	$(CHECKS_PYTHON) scripts/check_targets.py eco $(ECO_FROZEN_REPORT) $(ECO_REPORT)

targets-fails:
	! $(CHECKS_PYTHON) scripts/check_targets.py channels tests/cases/targets_bad_top.def tests/cases/targets_bad_partition.lef
	! $(CHECKS_PYTHON) scripts/check_targets.py keepout tests/cases/targets_bad_top.def $(CHECKS_LEFS) \
	  tests/cases/targets_bad_partition.lef
	! $(CHECKS_PYTHON) scripts/check_targets.py pins tests/cases/targets_bad_top.def
	! $(CHECKS_PYTHON) scripts/check_targets.py layers tests/cases/targets_bad_partition.lef
	! $(CHECKS_PYTHON) scripts/check_targets.py ir tests/cases/ir_share_quad.json tests/cases/ir_share_top.json
	! $(CHECKS_PYTHON) scripts/check_targets.py eco tests/cases/eco_frozen_report.json tests/cases/eco_change_report.json
	! $(CHECKS_PYTHON) scripts/check_targets.py eco tests/cases/eco_frozen_report.json tests/cases/eco_moved_report.json

# The kit's extra DRC rules on the whole top GDS, in the kit's deep mode on several threads.
# Sign-off's own run of these rules does not end on the top within a working session (see the
# README, What is not closed); this check stands in for the latch-up part until it does. It
# reads the whole GDS, partitions and the kit's SRAMs included; markers inside the kit's SRAM
# cells are listed and not counted, since sign-off takes the kit's macros as right.
EXTRA_DRC_THREADS ?= 8
EXTRA_DRC_HOURS ?= 5
EXTRA_DRC_KIT_CELLS := RM_IHPSG13_
extra_drc = $(CHECKS_PYTHON) scripts/check_extra_drc.py --gds $(1) --top $(2) --out $(3) \
  --threads $(EXTRA_DRC_THREADS) --hours $(EXTRA_DRC_HOURS) --kit-cells $(EXTRA_DRC_KIT_CELLS)

check-extra-drc: $(l0c_top_RESULTS)/6_final.gds
	$(call extra_drc,$<,l0c_top,$(CHECKS_DIR)/extra_drc/l0c_top)

check-extra-drc-eco: $(ECO_TOP_RESULTS)/6_final.gds
	$(call extra_drc,$<,l0c_top,$(CHECKS_DIR)/extra_drc/l0c_top_eco)

# a substrate tie that reaches 10.3 um from its contact must give LU.c1
extra-drc-fails:
	@mkdir -p $(CHECKS_DIR)/cases/extra_drc
	$(CHECKS_PYTHON) tests/cases/latchup_far_tie.py $(CHECKS_DIR)/cases/extra_drc/latchup_far_tie.gds
	! $(call extra_drc,$(CHECKS_DIR)/cases/extra_drc/latchup_far_tie.gds,latchup_far_tie,$(CHECKS_DIR)/cases/extra_drc) \
	  > $(CHECKS_DIR)/cases/extra_drc/check.log
	grep -q "^  LU.c1: 1 in latchup_far_tie$$" $(CHECKS_DIR)/cases/extra_drc/check.log

# The latch-up rules LU.c and LU.c1 alone, the part of the extra rules that neither sign-off's run
# nor the deep-mode check above ended on the top: the kit's deck cut down to these two rules and
# the layers that they derive, run flat in tiles on several threads. A tile sees 20 um of its
# neighbours, and the rules reach 6 um from a contact. A marker that crosses a tile line comes in
# parts and is counted once, as the region that they merge into. Markers in the kit's SRAMs count
# here, since a flat run cannot tell them apart.
LATCHUP_RULES := LU.c LU.c1
LATCHUP_TILE := 200
LATCHUP_BORDER := 20
LATCHUP_HOURS ?= 2
latchup_drc = $(CHECKS_PYTHON) scripts/check_extra_drc.py --gds $(1) --top $(2) --out $(3) \
  --threads $(EXTRA_DRC_THREADS) --hours $(LATCHUP_HOURS) --rules $(LATCHUP_RULES) \
  --tile $(LATCHUP_TILE) --border $(LATCHUP_BORDER)

check-latchup: $(l0c_top_RESULTS)/6_final.gds
	$(call latchup_drc,$<,l0c_top,$(CHECKS_DIR)/latchup/l0c_top)

check-latchup-eco: $(ECO_TOP_RESULTS)/6_final.gds
	$(call latchup_drc,$<,l0c_top,$(CHECKS_DIR)/latchup/l0c_top_eco)

# the far substrate tie must give LU.c1 once, the far NWell tie LU.c once; and substrate ties that cross the tile lines, half of them too long,
# must give one LU.c1 for each long one, which the case's generator counts
latchup-fails:
	@mkdir -p $(CHECKS_DIR)/cases/latchup
	$(CHECKS_PYTHON) tests/cases/latchup_far_tie.py $(CHECKS_DIR)/cases/latchup/latchup_far_tie.gds
	! $(call latchup_drc,$(CHECKS_DIR)/cases/latchup/latchup_far_tie.gds,latchup_far_tie,$(CHECKS_DIR)/cases/latchup/far_tie) \
	  > $(CHECKS_DIR)/cases/latchup/far_tie.log
	grep -q "^  LU.c1: 1 in latchup_far_tie$$" $(CHECKS_DIR)/cases/latchup/far_tie.log
	$(CHECKS_PYTHON) tests/cases/latchup_far_tie.py $(CHECKS_DIR)/cases/latchup/latchup_far_ntie.gds nwell
	! $(call latchup_drc,$(CHECKS_DIR)/cases/latchup/latchup_far_ntie.gds,latchup_far_ntie,$(CHECKS_DIR)/cases/latchup/far_ntie) \
	  > $(CHECKS_DIR)/cases/latchup/far_ntie.log
	grep -q "^  LU.c: 1 in latchup_far_ntie$$" $(CHECKS_DIR)/cases/latchup/far_ntie.log
	long=$$($(CHECKS_PYTHON) tests/cases/latchup_tile_lines.py $(CHECKS_DIR)/cases/latchup/latchup_tile_lines.gds) && \
	! $(call latchup_drc,$(CHECKS_DIR)/cases/latchup/latchup_tile_lines.gds,latchup_tile_lines,$(CHECKS_DIR)/cases/latchup/tile_lines) \
	  > $(CHECKS_DIR)/cases/latchup/tile_lines.log && \
	test "$$(grep '^  LU' $(CHECKS_DIR)/cases/latchup/tile_lines.log)" = "  LU.c1: $$long in latchup_tile_lines"

# the four-state run is the simulator's, in the tools' own include
include tools/checks_sim.mk

# every own check, each run to its end; the target fails if any of them failed
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
run_each = failed=""; \
  for target in $(1); do \
    echo "== $$target"; \
    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(3) $$target || failed="$$failed $$target"; \
  done; \
  test -z "$$failed" || { echo "$(2):$$failed"; exit 1; }

OWN_CHECKS := check-flat-timing check-clock-skew check-scan-flush check-reset-x check-utilization \
  check-channels check-keepout check-pins check-partition-layers check-ir-share check-latchup
own-checks: checks-layouts
	@$(call run_each,$(OWN_CHECKS),own checks failed,CHECKS_KEEP_LAYOUTS=1)

# each check seen to fail on its bad input
OWN_CHECKS_FAIL := flat-timing-fails clock-skew-fails scan-flush-fails reset-x-fails utilization-fails targets-fails \
  cell-kinds-fails repair-sources-fails extra-drc-fails latchup-fails
own-checks-fail:
	@$(call run_each,$(OWN_CHECKS_FAIL),checks that passed a bad input)

.PHONY: own-checks own-checks-fail checks-layouts check-flat-timing check-clock-skew check-scan-flush check-utilization \
  check-channels check-keepout check-pins check-partition-layers check-ir-share check-eco-share \
  flat-timing-fails clock-skew-fails scan-flush-fails utilization-fails targets-fails cell-kinds cell-kinds-fails \
  repair-sources repair-sources-fails check-extra-drc check-extra-drc-eco extra-drc-fails \
  check-latchup check-latchup-eco latchup-fails
