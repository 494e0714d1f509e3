# Slack of the paths through the change

set def_file $::env(PATHS_DEF)
set parasitics $::env(PATHS_PARASITICS)
set mode $::env(PATHS_MODE)
set grade $::env(PATHS_GRADE)
set corner $::env(PATHS_CORNER)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach file [list $def_file $parasitics $::env(PATHS_CONNECTIONS) constraints/$mode.sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

if {[file mtime $parasitics] < [file mtime $def_file]} {
  fail "parasitics $parasitics are older than the layout"
}

# Read the layout and the corner's libraries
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
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file
read_spef $parasitics

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/grade_$grade.sdc
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Collect the output pins of the used cells and the loads that moved
set pins {}
set file [open $::env(PATHS_CONNECTIONS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] inst_name pin_name
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {$pin eq ""} {
    fail "no pin $inst_name/$pin_name"
  }
  if {[get_property $pin direction] eq "output" || ![string match "spare_*" $inst_name]} {
    lappend pins $pin
  }
}
close $file

# Report the worst path through each pin, setup at SS and hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
set worst ""
foreach pin $pins {
  set path [find_timing_paths -through $pin -path_delay $check]
  if {$path eq ""} {
    puts [format "%-44s no timed path" [get_full_name $pin]]
    continue
  }
  set slack [get_property $path slack]
  puts [format "%-44s %s %s %s slack %7.1f ps to %s" [get_full_name $pin] $mode $corner $check $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  fail "no timed path through the change"
}
puts [format "Worst %s slack through the change, %s %s: %.1f ps" $check $mode $corner $worst]
