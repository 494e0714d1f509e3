# Leakage of the threshold mix

set def_file $::env(LEAKAGE_DEF)
set platform $::env(PLATFORM_DIR)
set report $::env(LEAKAGE_REPORT)
file delete -force $report

proc fail {message} {
  puts "FAIL  $message"
  puts "Threshold leakage: FAIL"
  exit 1
}

foreach file [list $def_file $platform/lef/asap7_tech_1x_201209.lef {*}$::env(LEAKAGE_MACRO_LIBS)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Read the layout at SS, the corner of sign-off's power
puts "Reading $def_file at SS"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach threshold {RVT LVT SLVT} {
  foreach lib [list AO_${threshold}_SS_nldm_211120.lib.gz INVBUF_${threshold}_SS_nldm_220122.lib.gz \
      OA_${threshold}_SS_nldm_211120.lib.gz SIMPLE_${threshold}_SS_nldm_211120.lib.gz \
      SEQ_${threshold}_SS_nldm_220123.lib] {
    if {![file readable $platform/lib/NLDM/asap7sc7p5t_$lib]} {
      fail "library asap7sc7p5t_$lib is missing"
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# Read the macros without their power groups, as sign-off does
foreach lib $::env(LEAKAGE_MACRO_LIBS) {
  read_liberty $lib
}
read_def $def_file

# Select cells as the flow's threshold stage does, which needs the clocks and slack
read_sdc constraints/grade_8533.sdc
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/threshold_assign.tcl

proc leakage_mw {} {
  set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
  if {![string is double -strict $leakage] || $leakage <= 0.0} {
    fail "no leakage figure from the power report ($leakage)"
  }
  expr {$leakage * 1e3}
}

# Measure the layout as built
set counts [threshold_counts]
set built [leakage_mw]
set candidates [threshold_candidates]
if {[llength $candidates] == 0} {
  fail "no cell that the threshold stage may change"
}

# Measure again with every such cell at RVT
set changed 0
foreach entry $candidates {
  lassign $entry cell stem flavor slack
  if {$flavor ne "R"} {
    replace_cell $cell ${stem}R
    incr changed
  }
}
set all_rvt [leakage_mw]

set text [format "Cells: %d RVT, %d LVT, %d SLVT\n" [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
append text [format "Cells that the threshold stage may change: %d, of which %d below RVT\n" [llength $candidates] $changed]
append text [format "Leakage at SS as built: %.4f mW\n" $built]
append text [format "Leakage at SS with those cells at RVT: %.4f mW\n" $all_rvt]
append text [format "Leakage added by the threshold mix: %.4f mW\n" [expr {$built - $all_rvt}]]
set out [open $report w]
puts -nonewline $out $text
close $out
puts -nonewline $text
puts "Threshold leakage: written to $report"
