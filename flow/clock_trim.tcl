# Clock tree trim of late branches

# A branch of the built tree can end well after the rest of its group behind
# one small buffer with a slow output slope, loaded by a long wire, a clock gate
# or an SRAM clock buffer. The tree builder sizes a buffer for the load that it
# sees and does not come back to it after the SRAMs are hung. Each branch that
# ends more than 12 ps after its group's median is trimmed here by upsizing the
# buffer with the slowest output on its path, and a new size is kept only if it
# narrows its group's spread of late arrivals. Buffers above more than 200
# registers are left alone, since they move a whole group, unless they also
# drive an SRAM clock buffer. Such a buffer was sized before the SRAMs were
# hung below it, so its output slope is slow for every register it feeds.

set trim_block [ord::get_db_block]
set ::trim_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::trim_margin 12.0
set ::trim_limit 60
set ::trim_branch_sinks 200

# Register clock pins below a root, through buffers and clock gates
proc trim_sinks {root_net} {
  set sinks {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master getType] eq "BLOCK"} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* $name]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks $iterm
        }
        continue
      }
      if {[regexp {^(BUF|ICG)} $name] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [[$iterm getInst] findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc trim_feeds_sram {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc trim_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc trim_arrival {iterm} {
  set value [get_property [trim_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 941 "No clock arrival at [[$iterm getInst] getName]."
  }
  return $value
}

proc trim_spread {sinks} {
  set arrivals [lsort -real [lmap iterm $sinks {trim_arrival $iterm}]]
  list [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end]
}

# Buffers between a sink and its root, leaf first
proc trim_path {iterm root_names} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [lsearch -exact $root_names [$net getName]] < 0} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      lappend path $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $path
}

proc trim_next_size {inst} {
  trim_next_size_of [[$inst getMaster] getName]
}

proc trim_next_size_of {master} {
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[RLS]+)$} $master -> size flavor]} {
    return ""
  }
  set index [lsearch -exact $::trim_ladder $size]
  if {$index < 0 || $index == [llength $::trim_ladder] - 1} {
    return ""
  }
  return [lindex $::trim_ladder [expr {$index + 1}]]_$flavor
}

# Trim each group tree on the test clock, and the register port tree with group 0
set trim_roots {}
foreach group {0 1 2 3} {
  set gate [$trim_block findInst "u_clock_ctrl.u_group_gate\\\[$group\\\].u_gate.u_icg"]
  set roots [list [[$gate findITerm GCLK] getNet]]
  if {$group == 0} {
    lappend roots [[[$trim_block findInst u_clock_ctrl.u_cfg_gate.u_icg] findITerm GCLK] getNet]
  }
  lappend trim_roots $group $roots
}

# Time the trees as in shift, where each group tree is reached through its gate alone
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set trim_changes 0
foreach {group roots} $trim_roots {
  set sinks {}
  foreach root $roots {
    lappend sinks {*}[trim_sinks $root]
  }
  set root_names [lmap root $roots {$root getName}]
  lassign [trim_spread $sinks] low median high
  puts [format "Group %d before trim: %d sinks, %.1f to %.1f ps, median %.1f ps" $group [llength $sinks] $low $high $median]
  set tried [dict create]
  set fanouts [dict create]
  while {$trim_changes < $::trim_limit} {
    lassign [trim_spread $sinks] low median high
    set spread [expr {$high - $low}]

    # Take the latest sink past the margin that still has a buffer to try
    set late {}
    foreach iterm $sinks {
      set arrival [trim_arrival $iterm]
      if {$arrival > $median + $::trim_margin} {
        lappend late [list $arrival $iterm]
      }
    }
    set target ""
    foreach entry [lsort -real -decreasing -index 0 $late] {
      set best ""
      set best_slew 0.0
      foreach inst [trim_path [lindex $entry 1] $root_names] {
        if {[dict exists $tried [$inst getName]] || [trim_next_size $inst] eq ""} {
          continue
        }
        if {![dict exists $fanouts [$inst getName]]} {
          dict set fanouts [$inst getName] [llength [trim_sinks [[$inst findITerm Y] getNet]]]
        }
        if {[dict get $fanouts [$inst getName]] > $::trim_branch_sinks && ![trim_feeds_sram $inst]} {
          continue
        }
        set slew [get_property [get_pins [$inst getName]/Y] slew_max_rise]
        if {$slew > $best_slew} {
          set best $inst
          set best_slew $slew
        }
      }
      if {$best ne ""} {
        set target $best
        break
      }
    }
    if {$target eq ""} {
      break
    }

    # Try up to four larger sizes, and keep the one that narrows the spread most
    set old_master [[$target getMaster] getName]
    set best_master $old_master
    set best_spread [expr {$spread - 0.5}]
    set master $old_master
    for {set step 0} {$step < 4} {incr step} {
      set master [trim_next_size_of $master]
      if {$master eq ""} {
        break
      }
      replace_cell [$target getName] $master
      lassign [trim_spread $sinks] new_low new_median new_high
      if {$new_high - $new_low < $best_spread} {
        set best_master $master
        set best_spread [expr {$new_high - $new_low}]
      }
    }
    replace_cell [$target getName] $best_master
    dict set tried [$target getName] 1
    if {$best_master ne $old_master} {
      puts [format "Group %d: %s %s to %s, spread %.1f to %.1f ps" $group [$target getName] $old_master $best_master \
        $spread $best_spread]
      incr trim_changes
    }
  }
  lassign [trim_spread $sinks] low median high
  puts [format "Group %d after trim: %.1f to %.1f ps, median %.1f ps" $group $low $high $median]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts "Clock buffers upsized by the trim: $trim_changes"
