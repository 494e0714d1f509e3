# Paths through chosen registers

set def_file $::env(PATHS_DEF)
set parasitics $::env(PATHS_PARASITICS)
set mode $::env(PATHS_MODE)
set grade $::env(PATHS_GRADE)
set corner $::env(PATHS_CORNER)
set registers $::env(PATHS_REGISTERS)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "FAIL  $message"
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

# Read the layout and the corner's libraries
puts "Reading $def_file at $corner in $mode mode"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach threshold {RVT LVT SLVT} {
  foreach lib [list AO_${threshold}_${corner}_nldm_211120.lib.gz INVBUF_${threshold}_${corner}_nldm_220122.lib.gz \
      OA_${threshold}_${corner}_nldm_211120.lib.gz SIMPLE_${threshold}_${corner}_nldm_211120.lib.gz \
      SEQ_${threshold}_${corner}_nldm_220123.lib] {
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

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/grade_$grade.sdc
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst path into and out of each register, setup at SS and hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
set worst ""
foreach register $registers {
  set cells [get_cells -quiet $register]
  if {[llength $cells] != 1} {
    fail "$register matches [llength $cells] cells"
  }
  foreach direction {to from} {
    set paths [find_timing_paths -$direction $cells -path_delay $check]
    if {[llength $paths] == 0} {
      puts [format "%-8s %-36s %-4s %s %s no timed path" $mode [get_full_name $cells] $direction $corner $check]
      continue
    }

    # Take the worst over the path groups
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    set slack [get_property $path slack]
    set far_end [expr {$direction eq "to" ? [get_full_name [get_property $path startpoint]] \
      : [get_full_name [get_property $path endpoint]]}]
    puts [format "%-8s %-36s %-4s %s %s slack %7.1f ps, %s" $mode [get_full_name $cells] $direction $corner $check \
      $slack $far_end]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
}
if {$worst eq ""} {
  fail "no timed path through the registers"
}
puts [format "Worst %s slack through the registers, %s %s grade %s: %.1f ps" $check $mode $corner $grade $worst]
if {$worst < 0} {
  fail [format "%s slack %.1f ps" $check $worst]
}
