# Scan chain order by clock leaf

# A shift path between flops on different leaf buffers of the tree carries the
# skew between them, and a third of such links needed hold buffers on their SI
# pin, against almost none of the links on one leaf. So once the tree stands,
# each chain visits its flops leaf by leaf. The leaves follow the chain's
# placement order by the mean position of their flops, and the flops keep that
# order within a leaf. The first and last flop stay, so the ports and the
# chain's end are unchanged.

set block [ord::get_db_block]
set microns [$block getDefUnits]

# Non-inverting buffers, which placement repair may also build from the delay cells
proc reorder_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc reorder_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Follow a net, through the buffers that repair put on it, to the SI pin that it feeds
proc reorder_next_flop {net} {
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[reorder_is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return NULL
}

# Trace a net back through buffers to the flop or port that drives it
proc reorder_source {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return PORT
        }
      }
      return NULL
    }
    set inst [$driver getInst]
    if {![reorder_is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The buffer that drives a net, if any
proc reorder_source_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [reorder_is_buffer [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Remove buffers that drive nothing, and the buffers behind them
proc reorder_drop_buffers {buffers} {
  set dropped 0
  while {[llength $buffers]} {
    set next {}
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
      if {$input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal] && [reorder_is_buffer [$iterm getInst]]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set buffers $next
  }
  return $dropped
}

proc reorder_wire {flops} {
  set wire 0.0
  set previous {}
  foreach flop $flops {
    set point [reorder_center $flop]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    }
    set previous $point
  }
  return $wire
}

set definition {}
set links_before 0
set links_after 0
set dropped_buffers 0
for {set port 0} {$port < 16} {incr port} {

  # Read the chain from scan_in to scan_out
  set input_term [$block findBTerm "scan_in\[$port\]"]
  set output_term [$block findBTerm "scan_out\[$port\]"]
  if {$input_term eq "NULL" || $output_term eq "NULL"} {
    utl::error FLW 950 "Scan ports of chain $port not found."
  }
  set flops {}
  set flop [reorder_next_flop [$input_term getNet]]
  while {$flop ne "NULL"} {
    if {[llength $flops] > 2000} {
      utl::error FLW 951 "Chain $port does not end."
    }
    lappend flops $flop
    set flop [reorder_next_flop [[$flop findITerm QN] getNet]]
  }
  set length [llength $flops]
  if {$length < 3} {
    utl::error FLW 952 "Chain $port has $length flops behind scan_in\[$port\]."
  }

  # See that the last flop drives scan_out
  if {[reorder_source [$output_term getNet]] ne [lindex $flops end]} {
    utl::error FLW 953 "Chain $port does not end at scan_out\[$port\]."
  }

  # Group the inner flops by leaf, leaves by their flops' mean position
  set leaf_members [dict create]
  set leaf_rank [dict create]
  for {set index 1} {$index < $length - 1} {incr index} {
    set flop [lindex $flops $index]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend leaf_members $leaf $flop
    dict set leaf_rank $leaf [expr {[dict exists $leaf_rank $leaf] ? [dict get $leaf_rank $leaf] + $index : $index}]
  }
  set leaves {}
  dict for {leaf members} $leaf_members {
    lappend leaves [list [expr {double([dict get $leaf_rank $leaf]) / [llength $members]}] $leaf]
  }
  set ordered [list [lindex $flops 0]]
  foreach entry [lsort -real -index 0 $leaves] {
    lappend ordered {*}[dict get $leaf_members [lindex $entry 1]]
  }
  lappend ordered [lindex $flops end]

  # Count the links between leaves before and after
  foreach {list counter} [list $flops links_before $ordered links_after] {
    set previous ""
    foreach flop $list {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # Stitch the inner flops again in the new order
  # A link that stays keeps its buffers. A moved SI pin is joined to the QN net
  # itself, and a buffer left without loads is removed.
  set emptied {}
  for {set index 1} {$index < $length} {incr index} {
    set scan_input [[lindex $ordered $index] findITerm SI]
    set previous [lindex $ordered [expr {$index - 1}]]
    if {[reorder_source [$scan_input getNet]] eq $previous} {
      continue
    }
    set old_driver [reorder_source_buffer [$scan_input getNet]]
    $scan_input disconnect
    $scan_input connect [[$previous findITerm QN] getNet]
    if {$old_driver ne "NULL"} {
      lappend emptied $old_driver
    }
  }
  incr dropped_buffers [reorder_drop_buffers [lsort -unique $emptied]]
  puts [format "  chain %2d: %4d flops on %3d leaves, %6.0f um of wire, %6.0f before" $port $length [llength $leaves] \
    [expr {[reorder_wire $ordered] / $microns}] [expr {[reorder_wire $flops] / $microns}]]
  lappend definition [list $port $ordered]
}
puts "Scan chains by clock leaf: $links_before links between leaves before, $links_after after, $dropped_buffers buffers left without loads removed"

# Write the chain definition of the stitched tree
set group_names {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_ctrl.u_group_gate\\\[$group\\\].u_gate.u_icg"]
  lappend group_names [[[$gate findITerm GCLK] getNet] getName]
}
set path $::env(RESULTS_DIR)/scan_chains_cts.json
set file [open $path w]
puts $file "\{\n  \"design\": \"[$block getName]\",\n  \"chains\": \["
set separator ""
foreach chain $definition {
  lassign $chain port ordered
  set group [expr {$port / 4}]
  puts -nonewline $file $separator
  puts $file "    \{\"chain\": $port, \"group\": $group, \"scan_in\": \"scan_in\[$port\]\", \"scan_out\": \"scan_out\[$port\]\","
  puts $file "     \"clock\": \"[string map {\\ \\\\ \" \\\"} [lindex $group_names $group]]\","
  puts -nonewline $file "     \"flops\": \["
  set names {}
  foreach flop $ordered {
    lappend names "\"[string map {\\ \\\\ \" \\\"} [$flop getName]]\""
  }
  puts -nonewline $file "\n      [join $names ",\n      "]\n    \]\}"
  set separator ",\n"
}
puts $file "\n  \]\n\}"
close $file
puts "Scan chain definition in $path"
