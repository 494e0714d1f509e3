source [file join [file dirname [info script]] scan_groups.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# Global placement database as DEF
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
