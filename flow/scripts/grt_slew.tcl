# slew and capacitance repaired again after global routing
# Hold buffers placed by the repair at global route can leave an SRAM input over its slew
# limit, and nothing repairs slew after them, so repair_design runs once more on the global
# routes and the guides are written again.

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
