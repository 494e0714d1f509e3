# Clock skew by domain and shift group

set def_file $::env(SKEW_DEF)
set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set parasitics $::env(SKEW_PARASITICS)
set limit_ps $::env(SKEW_LIMIT_PS)
set platform $::env(PLATFORM_DIR)
set failures {}
file delete -force $::env(SKEW_REPORT)

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "Clock skew $::mode $::corner: FAIL ([llength $::failures] failed)"
    exit 1
  }
  puts "Clock skew $::mode $::corner: PASS"
  exit 0
}

foreach file [list $def_file $platform/lef/asap7_tech_1x_201209.lef] {
  if {![file readable $file]} {
    fail "$file is missing"
    finish
  }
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
      finish
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# Read the macros last, because the first library sets the units
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file
set block [ord::get_db_block]

# Clocks as built, without derates. The functional mode reads its speed grade first.
if {$mode eq "func"} {
  read_sdc constraints/grade_$::env(SKEW_GRADE).sdc
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Parasitics
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
} elseif {[file readable $parasitics]} {
  if {[file mtime $parasitics] < [file mtime $def_file]} {
    fail "parasitics $parasitics are older than the layout"
    finish
  }
  read_spef $parasitics
  puts "Parasitics read from $parasitics"
} else {
  fail "parasitics $parasitics are missing"
  finish
}
set_cmd_units -time ps

proc iterm_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect register clock pins, macros apart
set clock_name [expr {$mode eq "func" ? "clk" : "test_clk"}]
set register_pins [dict create]
set macro_pins [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    dict set macro_pins [iterm_key $iterm] $pin
  } else {
    dict set register_pins [iterm_key $iterm] $pin
  }
}
puts "[dict size $register_pins] register and [dict size $macro_pins] macro clock pins on $clock_name"
if {[dict size $register_pins] == 0} {
  fail "no register is clocked by $clock_name"
  finish
}

# Follow a clock net through buffers, inverters and gates to its sinks
proc clock_sinks {root_nets} {
  set sinks {}
  set visited [dict create]
  set queue $root_nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {$::parasitics ne "placement" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      fail "clock net [$net getName] is not routed"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set key [iterm_key $iterm]
      if {[dict exists $::register_pins $key] || [dict exists $::macro_pins $key]} {
        lappend sinks $key
        continue
      }

      # Stop at other registers and macros, and pass through clock gates
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK"
          || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

# Group the sinks
set groups [dict create]
if {$mode eq "func"} {
  dict set groups core [dict keys $register_pins]
  dict set groups core_macros [dict keys $macro_pins]
} else {
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {u_group_gate\\?\[(\d+)\\?\]} [$inst getName] -> group]
        && [string match ICG* [[$inst getMaster] getName]]} {
      dict set gates $group $inst
    }
  }
  if {[dict size $gates] != 4} {
    fail "expected 4 group clock gates, found [dict size $gates]"
    finish
  }

  # Trace an enable back through buffers, delay buffers among them, to the net of its logic
  proc enable_source {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return $net
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  # A gate whose enable comes from a group gate's enable logic shifts with that group.
  # Repair may put a buffer or a delay buffer between the two enables.
  set other_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch [dict values $gates] $inst] < 0} {
      set enable [[$inst findITerm ENA] getNet]
      if {$enable ne "NULL"} {
        lappend other_gates [list $inst [[enable_source $enable] getName]]
      }
    }
  }
  foreach group [lsort [dict keys $gates]] {
    set gate [dict get $gates $group]
    set source [[enable_source [[$gate findITerm ENA] getNet]] getName]
    set roots [list [[$gate findITerm GCLK] getNet]]
    foreach entry $other_gates {
      lassign $entry inst other_source
      if {$other_source eq $source} {
        puts "[$inst getName] shifts with group $group"
        lappend roots [[$inst findITerm GCLK] getNet]
      }
    }
    set registers {}
    set macros {}
    foreach key [clock_sinks $roots] {
      if {[dict exists $register_pins $key]} {
        lappend registers $key
      } else {
        lappend macros $key
      }
    }
    dict set groups group_$group $registers
    dict set groups group_${group}_macros $macros
  }

  # Every scan flop shifts in some group
  set grouped [dict create]
  foreach name [dict keys $groups] {
    foreach key [dict get $groups $name] {
      dict set grouped $key 1
    }
  }
  set loose_scan {}
  set loose_plain 0
  dict for {key pin} $register_pins {
    if {[dict exists $grouped $key]} {
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend loose_scan $key
    } else {
      incr loose_plain
    }
  }
  puts "$loose_plain plain registers on $clock_name outside the groups"
  if {[llength $loose_scan] > 0} {
    fail "[llength $loose_scan] scan flops in no group, such as [lindex $loose_scan 0]"
  }
}

# Check the tree of the core domain too
if {$mode eq "func"} {
  clock_sinks [list [[$block findBTerm clk] getNet]]
}

# Spread of the rising clock arrivals in each group
# Late arrivals are compared with late ones and early with early, because the
# early and late searches of one pin differ by their slews, which is no skew.
set report [open $::env(SKEW_REPORT) w]
puts $report "group sinks late_min_ps late_max_ps early_min_ps early_max_ps skew_ps limit_ps result"
foreach name [dict keys $groups] {
  set keys [dict get $groups $name]
  set judged [expr {![string match *_macros $name]}]
  if {[llength $keys] == 0} {
    if {$judged} {
      fail "$name has no registers"
      puts $report "$name 0 - - - - - $limit_ps FAIL"
    }
    continue
  }
  set arrivals {late {} early {}}
  foreach key $keys {
    set pin [dict get [expr {$judged ? $register_pins : $macro_pins}] $key]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e9 || abs($late) > 1e9} {
      fail "$key has no clock arrival"
      continue
    }
    dict lappend arrivals late [list $late $key]
    dict lappend arrivals early [list $early $key]
  }
  if {[llength [dict get $arrivals late]] == 0} {
    continue
  }
  set late [lsort -real -index 0 [dict get $arrivals late]]
  set early [lsort -real -index 0 [dict get $arrivals early]]
  set late_spread [expr {[lindex $late end 0] - [lindex $late 0 0]}]
  set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
  set skew [expr {max($late_spread, $early_spread)}]
  if {!$judged} {
    set result "not judged"
  } elseif {$skew <= $limit_ps} {
    set result PASS
  } else {
    set result FAIL
  }
  puts [format "%-16s %6d sinks  late %7.1f to %7.1f ps  early %7.1f to %7.1f ps  skew %6.1f ps  %s" \
    $name [llength $keys] [lindex $late 0 0] [lindex $late end 0] [lindex $early 0 0] [lindex $early end 0] \
    $skew $result]
  puts "                 first [lindex $late 0 1], last [lindex $late end 1]"
  puts $report [format "%s %d %.1f %.1f %.1f %.1f %.1f %s %s" $name [llength $keys] \
    [lindex $late 0 0] [lindex $late end 0] [lindex $early 0 0] [lindex $early end 0] $skew $limit_ps \
    [string map {" " _} $result]]
  if {$result eq "FAIL"} {
    fail [format "%s skew %.1f ps over %s ps" $name $skew $limit_ps]
  }
}
close $report
finish
