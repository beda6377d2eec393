# synthesis, equivalence and the router

GATESYN := gatesyn
EQCHECK := eqcheck
export OPENROAD_EXE := /usr/local/bin/laypnr

# the router's own clock tree options, which the levels' CTS_ARGS add to OpenROAD's: no skew spent
# on data paths at either level, and the partition's tree held to a skew of 0.1 ns
export L0C_QUAD_TREE_OPTIONS := -useful_skew 0 -may_skew 0 -max_skew 0.1
export L0C_TOP_TREE_OPTIONS := -useful_skew 0 -may_skew 0

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
comma := ,
space := $(subst ,, )

SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
# The top is built with the partition as a black box, timed by the slow view that the flow
# writes from the placed partition (QUAD_SLOW_LIB).
synth_files_l0c_quad = $(QUAD_RTL)
synth_files_l0c_top = $(TOP_RTL)
synth_blackbox_l0c_top = l0c_quad
synth_views_l0c_top = $(QUAD_SLOW_LIB)

SYNTH_NETLISTS := build/synth/l0c_quad/l0c_quad.v build/synth/l0c_top/l0c_top.v

# one level into the target's folder: top, sources, black boxes and their views
synthesize = rm -rf $(@D) && mkdir -p $(@D) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$(1).func.sdc SYNTH_FILES="$(2)" \
  SYNTH_BLACKBOX="$(3)" SYNTH_BLOCK_LIBS="$(4)" \
  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
  grep -h "FLOW-040" $(@D)/synth.log

.SECONDEXPANSION:
$(SYNTH_NETLISTS): build/synth/%.v: tools/synth.tcl constraints/$$(@F:.v=).func.sdc $$(synth_files_$$(@F:.v=)) $$(synth_views_$$(@F:.v=))
	$(call synthesize,$(@F:.v=),$(synth_files_$(@F:.v=)),$(synth_blackbox_$(@F:.v=)),$(synth_views_$(@F:.v=)))

# the ECO's partition from the patched sources, with the same script
ECO_SYNTH := build/synth/l0c_quad_eco/l0c_quad.v
$(ECO_SYNTH): tools/synth.tcl constraints/l0c_quad.func.sdc $(ECO_SRC)/patched
	$(call synthesize,l0c_quad,$(ECO_QUAD_RTL),,)

# equivalence of the partition with the RTL
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
equiv_job = sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
  -e 's|@CONSTANTS@|$(2)|' tools/equiv.yaml > $(3)
run_equiv = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status

build/equiv/l0c_quad/equivalent: build/synth/l0c_quad/l0c_quad.v tools/equiv.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(<D)/reference.v $(<D)/reference.v.boxes $(@D)/in/
	cp $< $(@D)/in/netlist.v
	cp -r $(<D)/stages $(@D)/in/stages
	$(call equiv_job,l0c_quad,,$(@D)/job.yaml)
	$(call run_equiv,$(@D))
	touch $@

# The layout adds the scan chains, so the scan outputs come off both designs and scan_en
# is held low. The arguments are the netlist, the RTL files and the stages of their synthesis.
equiv_laid_out = rm -rf $(@D) && mkdir -p $(@D)/in && \
  { $(GATESYN) ref --top l0c_quad $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    -o $(@D)/in/reference.v $(2) > $(@D)/reference.log 2>&1 || { tail $(@D)/reference.log; exit 1; }; } && \
  python3 tools/drop_ports.py $(1) l0c_quad scan_out > $(@D)/in/netlist.v && \
  cp -r $(3) $(@D)/in/stages && \
  $(call equiv_job,l0c_quad,scan_en: 0,$(@D)/job.yaml) && \
  ( $(call run_equiv,$(@D)) )

# the placed partition against the RTL
build/equiv/l0c_quad_placed/equivalent: $$(QUAD_PLACED_NETLIST) build/synth/l0c_quad/l0c_quad.v tools/equiv.yaml tools/drop_ports.py
	$(call equiv_laid_out,$<,$(QUAD_RTL),build/synth/l0c_quad/stages)
	touch $@

# the ECO's netlist against the patched RTL, with the stages of its resynthesis
build/equiv/l0c_quad_eco/equivalent: $$(ECO_NETLIST) $(ECO_SYNTH) tools/equiv.yaml tools/drop_ports.py
	$(call equiv_laid_out,$<,$(ECO_QUAD_RTL),$(dir $(ECO_SYNTH))stages)
	touch $@

# the testbench in four states, every run; a run passes on exit code 0 and BENCH PASS last
POPPY := poppy

sim-4state: $(TOP_RTL) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)/poppy
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/poppy/runs.txt
	failed=""; \
	while read -r words; do \
	  name=$$(echo $$words | tr -d '+' | tr ' ' ','); \
	  $(POPPY) sim +define+FUNCTIONAL $(KIT_MODELS) $(TOP_RTL) $(BENCH_FILES) --top l0c_tb \
	    $$words +period_ns=$(PERIOD_NS) > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/poppy/$$name.log | sort -u | tr '\n' ' '); \
	  echo "$$words: exit $$status, $$last"; \
	  test $$status -eq 0 -a "$$last" = "BENCH PASS " || failed=1; \
	done < $(SIM_DIR)/poppy/runs.txt; test -z "$$failed"
