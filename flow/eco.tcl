# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_eco.spef

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # Read the wires into every corner, or the fast one keeps its estimates
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc violations {} {
  dict create \
    setup_wns [worst_slack -max] \
    setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc report_state {label state} {
  puts [format "%-7s setup WNS %7.1f ps, TNS %9.1f ps, %d ends; hold WNS %7.1f ps, %d ends; slew %d, capacitance %d, fanout %d" \
    $label [dict get $state setup_wns] [dict get $state setup_tns] [dict get $state setup_ends] \
    [dict get $state hold_wns] [dict get $state hold_ends] \
    [dict get $state slew] [dict get $state capacitance] [dict get $state fanout]]
}

# Pins of every net with their cells' places, to find what an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Time the routed design on extracted wires
# The constraints are read once the wires are, so that each port budget counts
# from the mean clock arrival of the routed tree, as sign-off takes it.
extract_and_read $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Raise thresholds where slack is to spare, to give back leakage
# A cell with over 60 ps of setup slack steps one flavor up, and steps back if
# its slack then falls under 10 ps. A slower cell only adds hold slack.
source [file join [file dirname [info script]] threshold_assign.tcl]
raise_thresholds 60 10
set before [violations]
report_state before $before
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Hold is repaired here to 5 ps on the extracted wires. Global routing pads hold
# to 10 ps on its own estimates, and detailed routing leaves a few hundred ends
# below 5 ps, the lowest near 1.5 ps.
set hold_margin 5.0
set clean [expr {[dict get $before setup_ends] == 0 && [dict get $before hold_wns] >= $hold_margin && [dict get $before slew] == 0 && [dict get $before capacitance] == 0}]
if {$clean} {
  puts "Nothing to repair, the routed design is written unchanged"
} else {
  # Repair slew, setup and hold on the extracted wires
  remove_fillers
  set pins_before [net_pins]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # Drop the wires of nets whose pins changed or moved
  set rerouted 0
  set pins_after [net_pins]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "Nets to route again: $rerouted"
  global_route -end_incremental

  # Route the changes and fill the rows again
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_and_read $spef
  report_state after [violations]
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
}

# Write the result for the final report and the GDS merge of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO done"
