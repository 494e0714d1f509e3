# Scan groups and chains

set block [ord::get_db_block]
set group_count 4
set chains_per_group 4

# Split weighted items {weight x y payload} along an axis (1 for x, 2 for y) so
# that the lower part weighs as near the share as whole items allow.
proc scan_split {items axis share} {
  set other [expr {3 - $axis}]
  set sorted [lsort -real -index $axis [lsort -real -index $other $items]]
  set lower {}
  set weight 0
  set index 0
  foreach item $sorted {
    set next [expr {$weight + [lindex $item 0]}]
    if {abs($next - $share) > abs($weight - $share)} {
      break
    }
    set weight $next
    lappend lower $item
    incr index
  }
  set cut [lindex $sorted $index $axis]
  if {$index > 0 && $index < [llength $sorted]} {
    set cut [expr {([lindex $sorted [expr {$index - 1}] $axis] + $cut) / 2.0}]
  }
  return [list $lower [lrange $sorted $index end] $cut]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Find the clock control
set group_nets {}
for {set group 0} {$group < $group_count} {incr group} {
  set gate [$block findInst "u_clock_ctrl.u_group_gate\\\[$group\\\].u_gate.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 931 "Group clock gate $group not found."
  }
  set net [[$gate findITerm GCLK] getNet]
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      incr register_loads
    }
  }
  if {$group > 0 && $register_loads} {
    utl::error FLW 932 "Group clock $group already has register loads, so the groups were assigned before."
  }
  lappend group_nets $net
}
set core_net [lindex $group_nets 0]
set cfg_gate [$block findInst u_clock_ctrl.u_cfg_gate.u_icg]
if {$cfg_gate eq "NULL"} {
  utl::error FLW 933 "Register port clock gate not found."
}
set cfg_net [[$cfg_gate findITerm GCLK] getNet]

# Collect placement units on group clock 0
# A unit is an inferred clock gate with its registers, or an ungated flop.
# The register port's flops form one unit as they must shift with group 0.
set units {}
set macro_pins {}
set core_flops 0
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_pins $iterm
  } elseif {[string match ICG* $master_name]} {
    set flops {}
    set gated_net [[$inst findITerm GCLK] getNet]
    foreach load [$gated_net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {![string match SDFH* [[$load_inst getMaster] getName]]} {
        utl::error FLW 934 "Clock gate [$inst getName] drives [$load_inst getName], which is no scan flop."
      }
      lappend flops $load_inst
    }
    set x 0.0
    set y 0.0
    foreach flop $flops {
      lassign [scan_center $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    set weight [llength $flops]
    if {$weight == 0} {
      lassign [scan_center $inst] x y
    } else {
      set x [expr {$x / $weight}]
      set y [expr {$y / $weight}]
    }
    lappend units [list $weight $x $y [list gate $iterm $flops]]
    incr core_flops $weight
  } elseif {[string match SDFH* $master_name]} {
    lassign [scan_center $inst] x y
    lappend units [list 1 $x $y [list flop $iterm [list $inst]]]
    incr core_flops
  } else {
    utl::error FLW 935 "Unexpected load [$inst getName] ($master_name) on group clock 0."
  }
}

set cfg_flops {}
set x 0.0
set y 0.0
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 936 "Unexpected load [$inst getName] on the register port clock."
  }
  lappend cfg_flops $inst
  lassign [scan_center $inst] flop_x flop_y
  set x [expr {$x + $flop_x}]
  set y [expr {$y + $flop_y}]
}
set cfg_count [llength $cfg_flops]
if {$cfg_count == 0} {
  utl::error FLW 937 "The register port clock has no flops."
}
lappend units [list $cfg_count [expr {$x / $cfg_count}] [expr {$y / $cfg_count}] [list cfg NULL $cfg_flops]]

set total [expr {$core_flops + $cfg_count}]
puts "Scan groups: $total flops, $core_flops on group clock 0 in [expr {[llength $units] - 1}] units, $cfg_count on the register port clock, [llength $macro_pins] macro clock pins"

# Cut four regions of equal weight, west and east first, then each half by height
lassign [scan_split $units 1 [expr {$total / 2.0}]] west east x_cut
set regions {}
set y_cuts {}
foreach half [list $west $east] {
  set half_weight 0
  foreach unit $half {
    incr half_weight [lindex $unit 0]
  }
  lassign [scan_split $half 2 [expr {$half_weight / 2.0}]] south north y_cut
  lappend regions $south $north
  lappend y_cuts $y_cut
}

# Number the regions, group 0 where the register port's flops are
set region_names {south-west north-west south-east north-east}
set order {}
for {set region 0} {$region < 4} {incr region} {
  foreach unit [lindex $regions $region] {
    if {[lindex $unit 3 0] eq "cfg"} {
      set order [list $region]
    }
  }
}
for {set region 0} {$region < 4} {incr region} {
  if {$region != [lindex $order 0]} {
    lappend order $region
  }
}

# Move the clock pins of each unit to its group's clock
set group_flops {}
set group_regions {}
for {set group 0} {$group < $group_count} {incr group} {
  set region [lindex $order $group]
  set net [lindex $group_nets $group]
  set flops {}
  set gates 0
  foreach unit [lindex $regions $region] {
    lassign [lindex $unit 3] kind iterm members
    if {$kind ne "cfg" && $group > 0} {
      $iterm disconnect
      $iterm connect $net
    }
    if {$kind eq "gate"} {
      incr gates
    }
    lappend flops {*}$members
  }
  lappend group_flops $flops
  lappend group_regions $region
  puts [format "  group %d: %-10s %5d flops, %3d clock gates" $group [lindex $region_names $region] [llength $flops] $gates]
}

# Leave the macro clock pins where the RTL puts them
# The RTL clocks each memory from the group of the quadrant that the floorplan
# gives it, so the netlist's memory clocks stay as synthesized and equivalence
# holds at the macro pins. A group 0 macro that lies in another quadrant is
# only reported.
set macro_counts {0 0 0 0}
foreach iterm $macro_pins {
  lassign [scan_center [$iterm getInst]] x y
  set side [expr {$x < $x_cut ? 0 : 1}]
  set region [expr {2 * $side + ($y < [lindex $y_cuts $side] ? 0 : 1)}]
  set group [lsearch -exact $group_regions $region]
  if {$group > 0} {
    puts "  macro [[$iterm getInst] getName] on group 0 lies in group $group's quadrant"
  }
  lset macro_counts $group [expr {[lindex $macro_counts $group] + 1}]
}
puts "  group 0 macro clock pins by quadrant: $macro_counts"

# Check the group balance
set mean [expr {double($total) / $group_count}]
foreach flops $group_flops {
  set deviation [expr {abs([llength $flops] - $mean) / $mean}]
  if {$deviation > 0.05} {
    utl::error FLW 938 "Scan groups are out of balance: [llength $flops] flops against a mean of $mean."
  }
}

# A chain may end on a core register other than a synchronizer's first stage
proc scan_end_allowed {flop cfg_flops} {
  if {[string match *meta_q* [$flop getName]]} {
    return 0
  }
  return [expr {[lsearch -exact $cfg_flops $flop] < 0}]
}

# Order each group into four chains
set definition {}
set chain_lengths {}
for {set group 0} {$group < $group_count} {incr group} {
  set flops [lindex $group_flops $group]
  set items {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    lappend items [list 1 $x $y $flop]
  }

  # Divide the group into quarters of equal count
  set count [llength $items]
  set sizes {}
  for {set chain 0} {$chain < $chains_per_group} {incr chain} {
    lappend sizes [expr {$count / $chains_per_group + ($chain < $count % $chains_per_group ? 1 : 0)}]
  }
  lassign [scan_split $items 1 [expr {[lindex $sizes 0] + [lindex $sizes 1]}]] west east
  lassign [scan_split $west 2 [lindex $sizes 0]] chain_0 chain_1
  lassign [scan_split $east 2 [lindex $sizes 2]] chain_2 chain_3

  for {set chain 0} {$chain < $chains_per_group} {incr chain} {
    set members [set chain_$chain]
    set port [expr {$chains_per_group * $group + $chain}]

    # Walk horizontal strips from north to south, turning at each strip end
    set x_min 1e30
    set x_max -1e30
    set y_min 1e30
    set y_max -1e30
    foreach item $members {
      lassign $item weight x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]
    }
    set length [llength $members]
    set width [expr {max($x_max - $x_min, 1.0)}]
    set height [expr {max($y_max - $y_min, 1.0)}]
    # A strip height of sqrt(3 * area / count) balances the length of the
    # turns against the zigzag between flops inside a strip.
    set strip [expr {sqrt(3.0 * $width * $height / $length)}]
    set strips [expr {max(1, int(round($height / $strip)))}]
    set strip [expr {$height / $strips}]
    set keyed {}
    foreach item $members {
      lassign $item weight x y flop
      set row [expr {min($strips - 1, int(($y_max - $y) / $strip))}]
      set key [expr {$row % 2 ? $x : -$x}]
      lappend keyed [list $row $key $flop $x $y]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    # Keep a synchronizer's first stage and the register port's flops off the
    # chain's end. scan_out is timed on clk in functional mode, so a cfg_clk
    # flop there would make an unsynchronized crossing to the port.
    set ordered {}
    foreach item $keyed {
      lappend ordered [lindex $item 2]
    }
    set last [expr {$length - 1}]
    while {$last > 0 && ![scan_end_allowed [lindex $ordered $last] $cfg_flops]} {
      incr last -1
    }
    if {$last < $length - 1} {
      set tail [lindex $ordered $last]
      set ordered [lreplace $ordered $last $last]
      lappend ordered $tail
    }
    if {![scan_end_allowed [lindex $ordered end] $cfg_flops]} {
      utl::error FLW 939 "Chain $port holds only synchronizer first stages and register port flops."
    }

    # Stitch from scan_in through each flop to scan_out
    set input_term [$block findBTerm "scan_in\[$port\]"]
    set output_term [$block findBTerm "scan_out\[$port\]"]
    if {$input_term eq "NULL" || $output_term eq "NULL"} {
      utl::error FLW 940 "Scan ports of chain $port not found."
    }
    set previous [$input_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $input_term connect $previous
    }
    set position 0
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${port}_$position"]
        $output connect $previous
      }
      incr position
    }

    # Drive scan_out from the last flop through its port buffer, in place of the tie
    set port_net [$output_term getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 942 "scan_out\[$port\] has no port buffer to take the chain."
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    # Drop a tie left with no load
    set loads 0
    set tie_drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend tie_drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $tie_drivers {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }

    # Estimate the chain's wire by Manhattan steps
    set wire 0.0
    set previous_point {}
    foreach flop $ordered {
      set point [scan_center $flop]
      if {$previous_point ne ""} {
        set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous_point 0]) + abs([lindex $point 1] - [lindex $previous_point 1])}]
      }
      set previous_point $point
    }
    set microns [$block getDefUnits]
    puts [format "  chain %2d: group %d, %4d flops, %6.0f um of wire, %d strips" $port $group $length [expr {$wire / $microns}] $strips]

    lappend chain_lengths $length
    lappend definition [list $port $group $ordered]
  }
}

# Check the chain balance
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
puts "Scan chains: 16 chains of $shortest to $longest flops"
if {$longest > 1.05 * $shortest} {
  utl::error FLW 941 "Scan chains are out of balance: $shortest to $longest flops."
}

# Write the chain definition
set path $::env(RESULTS_DIR)/scan_chains.json
set file [open $path w]
puts $file "\{\n  \"design\": \"[$block getName]\",\n  \"chains\": \["
set separator ""
foreach chain $definition {
  lassign $chain port group ordered
  puts -nonewline $file $separator
  puts $file "    \{\"chain\": $port, \"group\": $group, \"scan_in\": \"scan_in\[$port\]\", \"scan_out\": \"scan_out\[$port\]\","
  puts $file "     \"clock\": \"[string map {\\ \\\\ \" \\\"} [[lindex $group_nets $group] getName]]\","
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
