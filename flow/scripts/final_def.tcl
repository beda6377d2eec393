# final DEF, with the routing blockages that the stock final step deletes before it writes one

read_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
