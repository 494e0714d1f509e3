# Spare cells and revision cells

# Share the stage's settings with its procedures, since the flow sources this file inside a procedure
global macro_boxes dbu rows row_bottoms row_height site_width search_um bin density fixed_boxes fixed_bucket fixed_count
global spare_rows spare_masters spare_flavor block_width plan spare_area cluster

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents, two rows from the south-west corner
# Every input of a cluster is tied to its own tie-low cell, and no output is used.
set spare_rows {
  {{flop SDFHx1} {nand2_0 NAND2x1} {nor2_0 NOR2x1} {tie TIELOx1} {inv_0 INVx2} {buf BUFx2}}
  {{nand2_1 NAND2x1} {nor2_1 NOR2x1} {inv_1 INVx2} {ao22 AO22x1} {oa22 OA22x2} {xor2 XOR2x1}}
}
set spare_flavor _ASAP7_75t_R

# Cluster rule, from the plan's spare cell section
set tile_um 21.6
set logic_per_cluster_um2 130.0
set dense_logic_per_cluster_um2 90.0
set dense_units {u_search.u_lane u_search.u_nearest u_predictor}
set coverage_um 18.0
set search_um 4.32

# Masters and block size
set spare_masters {}
set block_width 0
foreach row $spare_rows {
  set width 0
  foreach cell $row {
    set master [$db findMaster [lindex $cell 1]$spare_flavor]
    if {$master eq "NULL"} {
      utl::error FLW 941 "Spare cell master [lindex $cell 1]$spare_flavor not found."
    }
    dict set spare_masters [lindex $cell 0] $master
    incr width [$master getWidth]
  }
  set block_width [expr {max($block_width, $width)}]
}

# Rows by bottom edge, with their extent and orientation
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_bottoms [lsort -integer [dict keys $rows]]

proc row_covers {y x_min x_max} {
  upvar #0 rows rows
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment low high orient
    if {$low <= $x_min && $x_max <= $high} {
      return $orient
    }
  }
  return ""
}

# Macro outlines, since global placement leaves some cells over them until legalization
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {x y} {
  upvar #0 macro_boxes macro_boxes
  foreach box $macro_boxes {
    lassign $box low_x low_y high_x high_y
    if {$low_x <= $x && $x <= $high_x && $low_y <= $y && $y <= $high_y} {
      return 1
    }
  }
  return 0
}

# Fixed cells and placed logic in bins
set bin [expr {2 * $row_height}]
set fixed_bucket [expr {int(10.8 * $dbu)}]
set fixed_boxes [dict create]
set fixed_count 0

# Fixed boxes are kept by coarse bucket, so that a search reads only its neighbors
proc add_fixed {x_min y_min x_max y_max} {
  upvar #0 fixed_boxes fixed_boxes fixed_bucket fixed_bucket fixed_count fixed_count
  for {set bucket_x [expr {$x_min / $fixed_bucket}]} {$bucket_x <= $x_max / $fixed_bucket} {incr bucket_x} {
    for {set bucket_y [expr {$y_min / $fixed_bucket}]} {$bucket_y <= $y_max / $fixed_bucket} {incr bucket_y} {
      dict lappend fixed_boxes "$bucket_x,$bucket_y" [list $x_min $y_min $x_max $y_max]
    }
  }
  incr fixed_count
}

set logic {}
set density [dict create]
set over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK" || [$inst isFixed]} {
    add_fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[over_macro $box_x $box_y]} {
    incr over_macros
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list [$inst getName] $x $y $area]
  dict incr density "[expr {$x / $bin}],[expr {$y / $bin}]" [expr {int($area / $dbu)}]
}
puts "Spare cells: [llength $logic] logic cells, $over_macros more over macros left out, $fixed_count fixed cells and macros"

proc overlaps_fixed {x_min y_min x_max y_max} {
  upvar #0 fixed_boxes fixed_boxes fixed_bucket fixed_bucket
  for {set bucket_x [expr {$x_min / $fixed_bucket}]} {$bucket_x <= $x_max / $fixed_bucket} {incr bucket_x} {
    for {set bucket_y [expr {$y_min / $fixed_bucket}]} {$bucket_y <= $y_max / $fixed_bucket} {incr bucket_y} {
      if {![dict exists $fixed_boxes "$bucket_x,$bucket_y"]} {
        continue
      }
      foreach box [dict get $fixed_boxes "$bucket_x,$bucket_y"] {
        lassign $box low_x low_y high_x high_y
        if {$x_min < $high_x && $low_x < $x_max && $y_min < $high_y && $low_y < $y_max} {
          return 1
        }
      }
    }
  }
  return 0
}

# Free spot of a block near a point, in the least crowded bins, searched wider where macros crowd it
proc free_spot {x y width height} {
  upvar #0 search_um search_um dbu dbu
  foreach scale {1 2 4 8} {
    set best [free_spot_within $x $y $width $height [expr {int($scale * $search_um * $dbu)}]]
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No free spot for a block of $width x $height near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
  }
  lassign $best cost left bottom
  add_fixed $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
  return [list $left $bottom]
}

proc free_spot_within {x y width height reach} {
  upvar #0 row_bottoms row_bottoms row_height row_height site_width site_width \
    dbu dbu bin bin density density
  set best ""
  foreach bottom $row_bottoms {
    if {abs($bottom - $y) > $reach} {
      continue
    }
    set first_row [lsearch -exact $row_bottoms $bottom]
    set block_rows [expr {$height / $row_height}]
    set span [lrange $row_bottoms $first_row [expr {$first_row + $block_rows - 1}]]
    if {[llength $span] != $block_rows || [lindex $span end] != $bottom + ($block_rows - 1) * $row_height} {
      continue
    }
    for {set offset -$reach} {$offset <= $reach} {incr offset [expr {10 * $site_width}]} {
      set left [expr {(($x + $offset - $width / 2) / $site_width) * $site_width}]
      set right [expr {$left + $width}]
      set fits 1
      foreach row_y $span {
        if {[row_covers $row_y $left $right] eq ""} {
          set fits 0
        }
      }
      if {!$fits || [overlaps_fixed $left $bottom $right [expr {$bottom + $height}]]} {
        continue
      }
      set crowd 0
      for {set bin_x [expr {$left / $bin}]} {$bin_x <= $right / $bin} {incr bin_x} {
        for {set bin_y [expr {$bottom / $bin}]} {$bin_y <= ($bottom + $height) / $bin} {incr bin_y} {
          if {[dict exists $density "$bin_x,$bin_y"]} {
            incr crowd [dict get $density "$bin_x,$bin_y"]
          }
        }
      }
      set cost [expr {$crowd + double(abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)) / $dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $left $bottom]
      }
    }
  }
  return $best
}

# Place one cell, fixed, in its row's orientation
proc place_fixed {inst x y} {
  set orient [row_covers $y $x [expr {$x + [[$inst getMaster] getWidth]}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Place the revision cells beside the read logic of their bits
set revision_pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_reg_file.u_metal_revision.gen_bit\\\[$bit\\\]"
  set high [$block findInst "$prefix.u_tie_high"]
  set low [$block findInst "$prefix.u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 943 "Revision cells of bit $bit not found."
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach tie [list $high $low] {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr loads
        }
      }
    }
  }
  if {!$loads} {
    utl::error FLW 944 "Revision bit $bit drives nothing."
  }
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  lassign [free_spot [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $width $row_height] left bottom
  place_fixed $high $left $bottom
  place_fixed $low [expr {$left + [[$high getMaster] getWidth]}] $bottom
  incr revision_pairs
}
puts "Spare cells: placed $revision_pairs revision cell pairs"

# Create, place, tie and fix one cluster, and give its centre
proc make_cluster {x y kind key} {
  upvar #0 spare_rows spare_rows spare_masters spare_masters spare_flavor spare_flavor \
    row_height row_height block_width block_width dbu dbu plan plan spare_area spare_area cluster cluster
  set block [ord::get_db_block]
  set name [format "spare_c%03d" $cluster]

  # Name the tie net apart from the tie cell, since a parasitics file maps both names alike
  set block_height [expr {[llength $spare_rows] * $row_height}]
  lassign [free_spot $x $y $block_width $block_height] left bottom
  set tie_net [odb::dbNet_create $block ${name}_low]
  $tie_net setSigType SIGNAL
  set row_y $bottom
  set members {}
  foreach row $spare_rows {
    set cell_x $left
    foreach cell $row {
      set role [lindex $cell 0]
      set master [dict get $spare_masters $role]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      place_fixed $inst $cell_x $row_y
      lappend members $inst
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      puts $plan [format "%d\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $cluster $kind $key ${name}_$role [$master getName] \
        [expr {double($cell_x) / $dbu}] [expr {double($row_y) / $dbu}] [$inst getOrient]]
      incr cell_x [$master getWidth]
    }
    incr row_y $row_height
  }

  # Tie every input, leave every other output open
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[[$inst getMaster] getName] eq "TIELOx1$spare_flavor"} {
          $iterm connect $tie_net
        }
        continue
      }
      $iterm connect $tie_net
    }

    # Keep the gates; a kept flop would stop the clock tree builder
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cluster
  return [list [expr {$left + $block_width / 2}] [expr {$bottom + $block_height / 2}]]
}

set plan [open $::env(RESULTS_DIR)/3_3_spares.tsv w]
puts $plan "cluster\tkind\ttile\tinstance\tmaster\tx_um\ty_um\torient"
set cluster 0
set spare_area 0.0

# Logic of each tile, and whether the dense units lead it
set core [$block getCoreArea]
set tile [expr {int($tile_um * $dbu)}]
set tiles [dict create]
foreach cell $logic {
  lassign $cell name x y area
  set key "[expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]"
  dict lappend tiles $key $cell
}

# Density clusters: each tile's cells split into strips of equal count along x
set points {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  set logic_area 0.0
  set named 0
  set dense 0
  foreach cell $cells {
    set logic_area [expr {$logic_area + [lindex $cell 3] / $dbu / $dbu}]
    set name [lindex $cell 0]
    if {[string index $name 0] ne "_"} {
      incr named
      foreach unit $dense_units {
        if {[string match "$unit*" $name]} {
          incr dense
          break
        }
      }
    }
  }
  set share $logic_per_cluster_um2
  if {$named && 2 * $dense > $named} {
    set share $dense_logic_per_cluster_um2
  }
  set count [expr {int($logic_area / $share + 0.5)}]
  if {!$count} {
    continue
  }
  set sorted [lsort -integer -index 1 $cells]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $sorted [expr {$strip * [llength $sorted] / $count}] [expr {($strip + 1) * [llength $sorted] / $count - 1}]]
    set sum_area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $part {
      lassign $cell name x y area
      set sum_area [expr {$sum_area + $area}]
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
    }
    lappend points [make_cluster [expr {int($sum_x / $sum_area)}] [expr {int($sum_y / $sum_area)}] density $key]
  }
}
set density_points [llength $points]

# Coverage clusters: add one where logic lies beyond the bound from every placed cluster
set bound [expr {int($coverage_um * $dbu)}]
set unreachable 0
set nearest {}
foreach cell $logic {
  set distance 1000000000
  foreach point $points {
    set distance [expr {min($distance, abs([lindex $cell 1] - [lindex $point 0]) + abs([lindex $cell 2] - [lindex $point 1]))}]
  }
  lappend nearest $distance
}
while {1} {
  set farthest -1
  set far_distance $bound
  set index 0
  foreach distance $nearest {
    if {$distance > $far_distance} {
      set far_distance $distance
      set farthest $index
    }
    incr index
  }
  if {$farthest < 0} {
    break
  }
  lassign [lindex $logic $farthest] name far_x far_y
  set sum_area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set index 0
  foreach cell $logic {
    lassign $cell name x y area
    if {[lindex $nearest $index] > $bound && abs($x - $far_x) + abs($y - $far_y) <= $bound} {
      set sum_area [expr {$sum_area + $area}]
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
    }
    incr index
  }
  lassign [make_cluster [expr {int($sum_x / $sum_area)}] [expr {int($sum_y / $sum_area)}] coverage -] point_x point_y
  lappend points [list $point_x $point_y]
  set updated {}
  set index 0
  foreach cell $logic {
    lappend updated [expr {min([lindex $nearest $index], abs([lindex $cell 1] - $point_x) + abs([lindex $cell 2] - $point_y))}]
    incr index
  }
  set nearest $updated

  # Stop at a cell that no free spot brings within the bound, so the loop ends
  if {[lindex $nearest $farthest] > $bound} {
    utl::warn FLW 945 "[lindex $logic $farthest 0] stays [expr {[lindex $nearest $farthest] / $dbu}] um from the nearest spare cluster."
    lset nearest $farthest 0
    incr unreachable
  }
}
puts "Spare cells: $density_points clusters by density, [expr {[llength $points] - $density_points}] for coverage, $unreachable cells out of reach"

close $plan
global_connect
puts [format "Spare cells: %d clusters, %.1f um2" $cluster $spare_area]
