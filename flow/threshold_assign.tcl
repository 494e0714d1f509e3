# Threshold assignment by slack

# The kit's three flavors share each cell's footprint, so a change of threshold
# moves no cell and needs no new wire. Flavors run from the slowest and least
# leaky (R) to the fastest (SL).
set ::threshold_order {R L SL}

# Logic cells that may change threshold, each with its flavor and worst setup slack
# Clock tree cells, clock gates, hold cells and physical cells keep their flavor.
proc threshold_candidates {} {
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
      continue
    }
    if {[regexp {^(ICG|HB|TAP|FILL|DECAP|TIE)} $master]} {
      continue
    }
    set slack ""
    set clock_driver 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set clock_driver 1
      }
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {$clock_driver || $slack eq ""} {
      continue
    }
    lappend candidates [list $cell $stem $flavor $slack]
  }
  return $candidates
}

proc threshold_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]
        && ![regexp {^(TAP|FILL|DECAP)} [get_property $cell ref_name]]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

proc report_thresholds {label} {
  set counts [threshold_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "%s: %d RVT, %d LVT, %d SLVT (%.2f%% of %d cells), setup WNS %.1f ps" $label \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}] $total [worst_slack -max]]
}

# Lower the threshold of every cell whose slack is under the target
# The worst cells go first. A cell steps one flavor a pass: RVT to LVT freely,
# LVT to SLVT while the SLVT share stays under its cap.
proc lower_thresholds {target_ps slvt_cap_pct passes} {
  report_thresholds "Thresholds before lowering"
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set counts [threshold_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set slvt [dict get $counts SL]
    set slvt_cap [expr {int($total * $slvt_cap_pct / 100.0)}]
    set lowered 0
    foreach entry [lsort -real -index 3 [threshold_candidates]] {
      lassign $entry cell stem flavor slack
      if {$slack >= $target_ps} {
        break
      }
      if {$flavor eq "R"} {
        set next L
      } elseif {$flavor eq "L" && $slvt < $slvt_cap} {
        set next SL
        incr slvt
      } else {
        continue
      }
      replace_cell $cell $stem$next
      incr lowered
    }
    report_thresholds "Lowering pass $pass, $lowered cells under $target_ps ps"
    if {!$lowered} {
      break
    }
  }
}

# Raise the threshold of cells with slack to spare
# Each cell with more than spare_ps of slack steps one flavor up. A cell whose
# slack then falls under floor_ps steps back, until none does.
proc raise_thresholds {spare_ps floor_ps} {
  report_thresholds "Thresholds before raising"
  set raised {}
  foreach entry [threshold_candidates] {
    lassign $entry cell stem flavor slack
    if {$flavor eq "R" || $slack <= $spare_ps} {
      continue
    }
    set previous [lindex $::threshold_order [expr {[lsearch -exact $::threshold_order $flavor] - 1}]]
    replace_cell $cell $stem$previous
    dict set raised [get_full_name $cell] [list $cell $stem $flavor]
  }
  puts "Raised [dict size $raised] cells with more than $spare_ps ps of slack"
  for {set round 1} {$round <= 20} {incr round} {
    set restored 0
    dict for {name entry} $raised {
      lassign $entry cell stem flavor
      set slack ""
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
          set slack $pin_slack
        }
      }
      if {$slack ne "" && $slack < $floor_ps} {
        replace_cell $cell $stem$flavor
        dict unset raised $name
        incr restored
      }
    }
    puts "Round $round: $restored cells back under $floor_ps ps"
    if {!$restored} {
      break
    }
  }
  report_thresholds "Thresholds after raising"
}
