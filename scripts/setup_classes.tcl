# Setup endpoints by path class

set def_file $::env(CLASS_DEF)
set parasitics $::env(CLASS_PARASITICS)
set grade $::env(CLASS_GRADE)
set slack_limit_ps $::env(CLASS_SLACK_PS)
set report_file $::env(CLASS_REPORT)
set platform $::env(PLATFORM_DIR)
file delete -force $report_file

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach file [list $def_file $parasitics constraints/grade_$grade.sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {[file mtime $parasitics] < [file mtime $def_file]} {
  fail "parasitics $parasitics are older than the layout"
}

# Read the layout and the slow corner's libraries
puts "Reading $def_file at SS for the $grade grade"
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
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file
read_spef $parasitics

# Read the functional constraints of the grade, derates included, on the built tree
set ::clock_tree_built 1
read_sdc constraints/grade_$grade.sdc
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Sort an endpoint into the classes of the closure plan
proc path_class {start end start_clock end_clock} {
  if {[llength [get_ports -quiet $start]]} {
    return "port input"
  }
  if {[llength [get_ports -quiet $end]]} {
    return "port output"
  }
  if {$start_clock ne $end_clock} {
    return "crossing"
  }
  if {[string match *u_ram* $start]} {
    return "SRAM output"
  }
  if {[string match *u_ram* $end]} {
    return "SRAM input"
  }
  foreach {pattern name} {
    u_predictor.* "fixed loop"
    u_search.u_nearest.* "nearest three"
    u_search.u_lane* "distance lanes"
    u_search.u_weight.* "weights"
    u_search.u_fetch.* "fetch"
    u_search.* "search, other"
    u_color_store.* "color store"
    u_lod_builder.* "LoD builder"
    u_res_skid.* "residual skid"
    u_geom_skid.* "geometry skid"
    u_out_skid.* "output skid"
    u_reg_file.* "register file"
  } {
    if {[string match $pattern $end]} {
      return $name
    }
  }
  return "other"
}

# Worst path to each endpoint under the bound, in the libraries' unit (ps)
set slack_limit $slack_limit_ps
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
puts "Worst setup slack [format %.1f [worst_slack -max]] ps, [llength $paths] endpoints under $slack_limit_ps ps"

set out [open $report_file w]
puts $out "slack_ps\tclass\tstart\tend"
set counts [dict create]
set failing [dict create]
set worst [dict create]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set slack_ps [get_property $path slack]
  set class [path_class $start $end $start_clock $end_clock]
  puts $out [format "%.1f\t%s\t%s\t%s" $slack_ps $class $start $end]
  dict incr counts $class
  if {$slack_ps < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack_ps $start $end]
  }
}
close $out

# Summary by class, worst first
puts [format "%-16s %9s %9s %10s  %s" class endpoints failing "worst ps" "worst path"]
foreach class [lsort -real -index 1 [lmap {name entry} $worst { list $name [lindex $entry 0] }]] {
  set name [lindex $class 0]
  lassign [dict get $worst $name] slack_ps start end
  set fails [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
  puts [format "%-16s %9d %9d %10.1f  %s to %s" $name [dict get $counts $name] $fails $slack_ps $start $end]
}
puts "Wrote $report_file"
