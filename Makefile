# designs
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
QUAD_RTL := $(call json_list,designs/l0c_quad.json,["files"])
TOP_RTL := $(call json_list,design.json,["files"])
BENCH_FILES := $(wildcard $(call json_list,design.json,["bench"]["files"]))

# the placed partition's files, which the equivalence rule names as prerequisites
QUAD_PLACED_DEF = $(l0c_quad_RESULTS)/3_place.def
QUAD_PLACED_NETLIST = $(l0c_quad_RESULTS)/3_place.odb.v

# the ECO's patched copy of the sources, which synthesis and equivalence read
ECO_SRC := build/eco/src
ECO_QUAD_RTL := $(addprefix $(ECO_SRC)/,$(QUAD_RTL))

include tools/tools.mk
include flow/flow.mk
include flow/top_eco.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/handoff.mk

# the flow starts from the synthesized netlists
$(l0c_quad_RESULTS)/1_synth.odb: build/synth/l0c_quad/l0c_quad.v
$(l0c_top_RESULTS)/1_synth.odb: build/synth/l0c_top/l0c_top.v

.DEFAULT_GOAL := all
.PHONY: all handoff sim sim-quad sim-rules sim-4state synth equiv early ci signoff

all: handoff

# hand-off views of both designs, in scripts/handoff.mk

# testbench in Verilator, every run
SIM_DIR ?= build/sim
PERIOD_NS := 7.5
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v)

sim: $(SIM_DIR)/l0c_tb sim-quad sim-rules
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	failed=""; \
	while read -r words; do \
	  name=$$(echo $$words | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/l0c_tb $$words +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$name.log | sort -u | tr '\n' ' '); \
	  echo "$$words: $$last"; \
	  test "$$last" = "BENCH PASS " || failed=1; \
	done < $(SIM_DIR)/runs.txt; test -z "$$failed"

$(SIM_DIR)/l0c_tb: $(TOP_RTL) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module l0c_tb +define+FUNCTIONAL \
	  -Mdir $(SIM_DIR)/obj -o ../l0c_tb $(KIT_MODELS) $(TOP_RTL) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || \
	  { tail -20 $(SIM_DIR)/build.log; exit 1; }

# the partition's own bench, with its runs from the partition's sign-off configuration
QUAD_BENCH_FILES := tb/l0c_tb_pkg.sv tb/l0c_quad_tb.sv
QUAD_KIT_MODELS := $(filter-out %1P_256x64_c2_bm_bist.v %1P_core_behavioral_bm_bist.v,$(KIT_MODELS))

sim-quad: $(SIM_DIR)/l0c_quad_tb
	python3 -c 'import tomllib; print("\n".join(tomllib.load(open("signoff/l0c_quad.toml", "rb"))["extra_bench"][0]["plusargs"]))' > $(SIM_DIR)/quad-runs.txt
	failed=""; \
	while read -r words; do \
	  name=quad-$$(echo $$words | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/l0c_quad_tb $$words +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$name.log | sort -u | tr '\n' ' '); \
	  echo "partition $$words: $$last"; \
	  test "$$last" = "BENCH PASS " || failed=1; \
	done < $(SIM_DIR)/quad-runs.txt; test -z "$$failed"

$(SIM_DIR)/l0c_quad_tb: $(QUAD_RTL) $(QUAD_BENCH_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module l0c_quad_tb +define+FUNCTIONAL \
	  -Mdir $(SIM_DIR)/quad-obj -o ../l0c_quad_tb $(QUAD_KIT_MODELS) $(QUAD_RTL) $(QUAD_BENCH_FILES) \
	  > $(SIM_DIR)/quad-build.log 2>&1 || { tail -20 $(SIM_DIR)/quad-build.log; exit 1; }

# the rules bench of the top, with its runs from the top's sign-off configuration
RULES_BENCH_FILES := tb/l0c_tb_pkg.sv tb/l0c_rules_tb.sv

sim-rules: $(SIM_DIR)/l0c_rules_tb
	python3 -c 'import tomllib; print("\n".join(next(b for b in tomllib.load(open("signoff/l0c_top.toml", "rb"))["extra_bench"] if b["top"] == "l0c_rules_tb")["plusargs"]))' > $(SIM_DIR)/rules-runs.txt
	failed=""; \
	while read -r words; do \
	  name=rules-$$(echo $$words | tr -d '+' | tr ' ' ','); \
	  $(SIM_DIR)/l0c_rules_tb $$words +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$name.log | sort -u | tr '\n' ' '); \
	  echo "rules $$words: $$last"; \
	  test "$$last" = "BENCH PASS " || failed=1; \
	done < $(SIM_DIR)/rules-runs.txt; test -z "$$failed"

$(SIM_DIR)/l0c_rules_tb: $(TOP_RTL) $(RULES_BENCH_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module l0c_rules_tb +define+FUNCTIONAL \
	  -Mdir $(SIM_DIR)/rules-obj -o ../l0c_rules_tb $(KIT_MODELS) $(TOP_RTL) $(RULES_BENCH_FILES) \
	  > $(SIM_DIR)/rules-build.log 2>&1 || { tail -20 $(SIM_DIR)/rules-build.log; exit 1; }

# synthesis and equivalence
synth: $(SYNTH_NETLISTS)

equiv: build/equiv/l0c_quad/equivalent

# constraints before routing, the top against all three of the partition's views
QUAD_EARLY ?= build/synth/l0c_quad/l0c_quad.v

early: $(QUAD_EARLY) build/synth/l0c_top/l0c_top.v $(QUAD_VIEW_FILES) $(QUAD_VIEWS)/l0c_quad_typ.lib
	signoff run signoff/l0c_quad.toml --early $(QUAD_EARLY)
	signoff run signoff/l0c_top.toml --early build/synth/l0c_top/l0c_top.v

# the placed partition, as CI builds it

$(l0c_quad_RESULTS)/3_place.odb.v: $(l0c_quad_RESULTS)/3_place.odb
	$(call orfs,l0c_quad) $(@F)

# the test command, which runs every step and fails at the end if any step failed
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	failed=""; \
	signoff run signoff/l0c_quad.toml --only $(CI_CHECKS) || failed="$$failed bench-quad"; \
	signoff run signoff/l0c_top.toml --only $(CI_CHECKS) || failed="$$failed bench-top"; \
	$(MAKE) $(QUAD_PLACED_DEF) || failed="$$failed place"; \
	$(MAKE) build/equiv/l0c_quad_placed/equivalent || failed="$$failed equiv"; \
	$(MAKE) early QUAD_EARLY=$(QUAD_PLACED_DEF) || failed="$$failed early"; \
	$(MAKE) check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) tie-groups-fails || failed="$$failed tie-groups"; \
	test -z "$$failed" || { echo "ci failed:$$failed"; exit 1; }

# sign-off of both designs, in scripts/handoff.mk
