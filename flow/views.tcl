# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Load this corner's libraries alone, so the view takes no other corner's delays
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $views/model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the abstract and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_sdc $views/$design.sdc
}
puts "Views of the $corner corner written"
