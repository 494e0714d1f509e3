# Clock tree completion and repair

set block [ord::get_db_block]

# Clock pins of flip-flops, not of clock gates or macros
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Leaf nets of a tree, with an even number of inverters from its root
proc tree_leaves {root} {
  set leaves {}
  set front [list [list $root 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register_clock $iterm]} {
          incr sinks
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
            }
          }
        }
      }
      if {$sinks && !$inverted} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Hang each SRAM clock pin on the register tree, by a buffer of its own
# A macro clock pin loads a net like fifty register clock pins, which would slow
# the registers of the leaf it joined. So each SRAM gets a buffer beside its pin,
# as a leaf of its own. It is fed three levels above a nearby leaf buffer, because
# its long wire and heavy pin make it slower than a leaf buffer, and a late macro
# clock costs hold buffers at the macro's 50 ps hold time. Fed two levels above,
# the buffers' inputs loaded small tree buffers (a BUFx2 in group 0, a BUFx4f
# with three of them in group 2), whose slow output made every register below
# them 40 to 60 ps late, and the SRAMs' inputs took about 630 hold buffers. Three
# levels up, the feeds are larger, the SRAMs are clocked about 40 ps ahead of
# their registers, and about 210 hold buffers are needed. SRAMs share no feed
# where they can help it, so that the feed's own leaves are not slowed.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set used_feeds {}
set sram_feed_levels 3
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 932 "Clock net $net_name of SRAM $inst_name is gone after the tree."
  }
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set candidates {}
  foreach leaf [tree_leaves $root] {
    set leaf_driver [net_driver $leaf]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [lrange [$leaf_driver getAvgXY] 1 2] x y
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
    for {set level 1} {$level < $sram_feed_levels} {incr level} {
      set feed_driver [net_driver $feed]
      if {$feed_driver eq "NULL" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
        break
      }
      set feed [[[$feed_driver getInst] findITerm A] getNet]
    }
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $feed]
  }
  if {![llength $candidates]} {
    utl::error FLW 933 "No leaf buffer found on the tree of $net_name for SRAM $inst_name."
  }

  # Take the nearest feed that no other SRAM uses, within 20 um of the nearest
  set candidates [lsort -real -index 0 $candidates]
  set feed [lindex $candidates 0 1]
  set reach [expr {[lindex $candidates 0 0] + 20.0 * $dbu}]
  foreach candidate $candidates {
    lassign $candidate distance other
    if {$distance > $reach} {
      break
    }
    if {[lsearch -exact $used_feeds [$other getName]] < 0} {
      set feed $other
      break
    }
  }
  lappend used_feeds [$feed getName]

  # Place the buffer just outside the macro edge that holds the pin
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set buffer_x [expr {$side < 0 ? [$box xMin] - round(3.0 * $dbu) : [$box xMax] + round(1.0 * $dbu)}]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s from %s" $inst_name [$buffer getName] [$feed getName]]
  incr index
}
global_connect

# Read the constraints again, with the tree built
# Port budgets then count from the registers' mean clock arrival. The port delays
# of the first reading are taken off first, because the test port budgets are
# added to the functional ones and would otherwise stay beside the new ones.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean slow-corner arrival of test_clk at register clock pins. The early arrival
# is taken, because the late one also follows the test clock's falling edge
# through the clock gates' latches.
proc test_clock_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(test_clk \^\) r ([-0-9.]+):} $text -> early]} {
      set total [expr {$total + $early}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 934 "No test clock arrival found at [llength $iterms] register clock pins."
  }
  expr {$total / $count}
}

proc leaf_sinks {root} {
  set sinks {}
  foreach leaf [tree_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [is_register_clock $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Trim the late branches of the group trees
source [file join [file dirname [info script]] clock_trim.tcl]
estimate_parasitics -placement

# Delay the register port tree in test mode to meet group 0
# The register port flops shift with group 0, but their tree is shorter. Buffers
# on the test clock input of the register port mux delay them in test mode alone.
set cfg_sinks [leaf_sinks [[[$block findInst u_clock_ctrl.u_cfg_gate.u_icg] findITerm GCLK] getNet]]
set group_sinks [leaf_sinks [[[$block findInst "u_clock_ctrl.u_group_gate\\\[0\\\].u_gate.u_icg"] findITerm GCLK] getNet]]
set delay_buffers 0
while {$delay_buffers < 8} {
  set gap [expr {[test_clock_arrival $group_sinks] - [test_clock_arrival $cfg_sinks]}]
  puts [format "Register port tree %.1f ps ahead of group 0 in test mode" $gap]
  if {$gap < 12.0} {
    break
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_clock_ctrl.u_cfg_mux.u_mux/B1] \
    -buffer_name cfg_test_delay_$delay_buffers -net_name cfg_test_delay_$delay_buffers
  estimate_parasitics -placement
  incr delay_buffers
}

# Order the chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup on the tree, and leave hold to global routing
# Hold repaired here on placement estimates was padded again at global routing,
# where the clock wires' routes move every hold slack by a few picoseconds. So
# hold is repaired once, on the routes, with the delay cells free again.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# Lower thresholds on the late paths first, which repair would otherwise size up
# at a cost in area. A cell under 40 ps steps one flavor down (RVT to LVT, LVT
# to SLVT) while the SLVT share stays under 20% of cells, well inside the 28%
# allowed. With 20 ps, repair sized 2,829 cells up and the final utilization
# was 54.52%; with 40 ps it sized 1,791 up and left 54.48%.
source [file join [file dirname [info script]] threshold_assign.tcl]
lower_thresholds 40 20 3
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree after repair
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
