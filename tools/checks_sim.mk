# four-state run of the RTL top after reset, from an all-X start, in the simulator
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_BENCH := tests/l0c_reset_x_tb.sv

reset_x_run = mkdir -p $(2) && \
  $(POPPY) sim --threads $(CHECKS_THREADS) +define+FUNCTIONAL $(KIT_MODELS) $(1) $(RESET_X_BENCH) \
    --top l0c_reset_x_tb > $(2)/run.log 2>&1; \
  status=$$?; \
  grep -m 10 "is .* at clk cycle" $(2)/run.log; \
  last=$$(tail -n 1 $(2)/run.log); \
  echo "exit $$status, $$last"; \
  test $$status -eq 0 -a "$$last" = "RESET X PASS"

check-reset-x: $(TOP_RTL) $(RESET_X_BENCH)
	@$(call reset_x_run,$(TOP_RTL),$(RESET_X_DIR)/design)

# a reset synchronizer that never asserts leaves the core's control outputs unknown
reset-x-fails: $(TOP_RTL) $(RESET_X_BENCH) tests/cases/l0c_reset_sync_stuck.sv
	@! { $(call reset_x_run,$(filter-out rtl/l0c_reset_sync.sv,$(TOP_RTL)) tests/cases/l0c_reset_sync_stuck.sv,$(RESET_X_DIR)/stuck_sync); }

.PHONY: check-reset-x reset-x-fails
