# Decoder synthesis
set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef -library $lef
}
flow_source $::env(SET_RC_TCL)

# Bar flops without a scan twin and the platform's congestion cells
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n cfg_rst_n}

# Infer clock gates on enabled registers
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4 -max_bits 32

# Keep the units apart for the counting run only
if {$::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -all
}

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_RTL_FILES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Hold the wrapper gates as written
set wrapper_gates [get_cells -quiet -hierarchical $::env(SYNTH_KEEP_CELLS)]
if {[llength $wrapper_gates]} {
  set_dont_touch $wrapper_gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
