# Placed timing and utilization

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode [file rootname [file tail [lindex $::env(CHECK_SDC) end]]]
set stem $::env(REPORTS_DIR)/3_place_$mode

# Setup paths, ideal clocks
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${stem}_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${stem}_hold.txt
set setup_slack [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_slack [worst_slack -min]

# Utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set summary [open ${stem}_summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel [format "mode                  %s" $mode]
  puts $channel [format "setup WNS             %.1f ps" $setup_slack]
  puts $channel [format "setup TNS             %.1f ps" $setup_total]
  puts $channel [format "hold WNS              %.1f ps" $hold_slack]
  puts $channel [format "standard cells        %d" $cells]
  puts $channel [format "SLVT cells            %.1f %%" [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "cell area             %.1f um2" $cell_area]
  puts $channel [format "macro area            %.1f um2" $macro_area]
  puts $channel [format "core area             %.1f um2" $core_area]
  puts $channel [format "utilization           %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}
close $summary
