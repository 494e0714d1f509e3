# Global placement database as DEF
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
