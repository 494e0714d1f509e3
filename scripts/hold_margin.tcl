# Hold margin of one mode at FF

set def_file $::env(HOLD_DEF)
set parasitics $::env(HOLD_PARASITICS)
set mode $::env(HOLD_MODE)
set grade $::env(HOLD_GRADE)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "FAIL  $message"
  puts "Hold $::mode FF: FAIL"
  exit 1
}

foreach file [list $def_file $parasitics constraints/$mode.sdc constraints/grade_$grade.sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[file mtime $parasitics] < [file mtime $def_file]} {
  fail "parasitics $parasitics are older than the layout"
}

# Read the layout and the fast corner's libraries
puts "Reading $def_file at FF in $mode mode"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach threshold {RVT LVT SLVT} {
  foreach lib [list AO_${threshold}_FF_nldm_211120.lib.gz INVBUF_${threshold}_FF_nldm_220122.lib.gz \
      OA_${threshold}_FF_nldm_211120.lib.gz SIMPLE_${threshold}_FF_nldm_211120.lib.gz \
      SEQ_${threshold}_FF_nldm_220123.lib] {
    if {![file readable $platform/lib/NLDM/asap7sc7p5t_$lib]} {
      fail "library asap7sc7p5t_$lib is missing"
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file
read_spef $parasitics

# Read the mode's constraints, derates included, on the built tree
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/grade_$grade.sdc
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst hold endpoint over every path group
set paths [find_timing_paths -path_delay min -group_path_count 1]
if {[llength $paths] == 0} {
  fail "no constrained hold path"
}
set worst [lindex $paths 0]
foreach path $paths {
  if {[get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}

# Slack is in the libraries' unit, which is ps in this kit
set slack_ps [get_property $worst slack]
set endpoint [get_full_name [get_property $worst endpoint]]
puts [format "Hold %s FF: worst slack %.1f ps at %s (%d path groups)" $mode $slack_ps $endpoint [llength $paths]]
if {$slack_ps < 0} {
  fail [format "hold slack %.1f ps in %s mode" $slack_ps $mode]
}
puts "Hold $mode FF: PASS"
