# Macro placement

# All macro pins are on the west edge on M4, so a bank mirrored (MY) faces east.
# South row, west to east: order bank, node banks, then the position banks in two
# mirrored pairs around the lane channels, P1 and P2 back to back. The color banks
# stand in two columns at the north-east corner, pins west toward the predictor.
set pin_channel 10.0
set north_keepout 10.0
set least_lane_channel 15.0
set most_lane_channel 24.0

# P1 and P2 stand two sites apart, since their M4 supply pins run to the back
# edge and need the end-of-line spacing (0.04 um) to the other bank.
set back_gap 0.108

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Find the banks by master and name
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(pos|color|node|order)_bank} $name -> role]} {
    utl::error FLW 901 "Macro $name ($master) is not a known bank."
  }
  set numbers [regexp -all -inline {\d+} [string map [list $master ""] $name]]
  set index [expr {[llength $numbers] ? [lindex $numbers end] : 0}]
  if {[dict exists $banks $role$index]} {
    utl::error FLW 902 "Macros [dict get $banks $role$index] and $name both match $role bank $index."
  }
  dict set banks $role$index $name
}
set expected {order0 node0 node1 pos0 pos1 pos2 pos3 color0 color1 color2 color3}
foreach key $expected {
  if {![dict exists $banks $key]} {
    utl::error FLW 903 "No macro found for bank $key."
  }
}
if {[dict size $banks] != [llength $expected]} {
  utl::error FLW 904 "Found [dict size $banks] macros, expected [llength $expected]."
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Round up to whole sites and rows
proc sites {length} {
  expr {ceil($length / 0.054 - 1e-6) * 0.054}
}
proc rows {length} {
  expr {ceil($length / 0.270 - 1e-6) * 0.270}
}

proc place_bank {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Placed %-40s at %8.3f %8.3f %s" $name [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $orientation]
}

lassign [macro_size [dict get $banks pos0]] wide_width wide_height
lassign [macro_size [dict get $banks color0]] narrow_width narrow_height
set wide_width [sites $wide_width]
set narrow_width [sites $narrow_width]
set pin_channel [sites $pin_channel]

# Size the lane channels from what the color columns leave
set color_span [expr {2 * ($narrow_width + $pin_channel)}]
set south_fixed [expr {6 * $wide_width + 2 * $pin_channel + $back_gap}]
set lane_channel [expr {($core_urx - $core_llx - $south_fixed - $color_span) / 2}]
if {$lane_channel < $least_lane_channel} {
  utl::error FLW 905 [format "Core too narrow: lane channels of %.1f um, at least %.1f needed." $lane_channel $least_lane_channel]
}
set lane_channel [expr {floor(min($lane_channel, $most_lane_channel) / 0.054 + 1e-6) * 0.054}]

# South row
set x $core_llx
set y $core_lly
place_bank [dict get $banks order0] $x $y MY
set x [expr {$x + $wide_width + $pin_channel}]
place_bank [dict get $banks node0] $x $y MY
place_bank [dict get $banks node1] $x [expr {$y + [rows $narrow_height]}] MY
set x [expr {$x + $narrow_width + $pin_channel}]
place_bank [dict get $banks pos0] $x $y MY
set x [expr {$x + $wide_width + $lane_channel}]
place_bank [dict get $banks pos1] $x $y R0
set x [expr {$x + $wide_width + $back_gap}]
place_bank [dict get $banks pos2] $x $y MY
set x [expr {$x + $wide_width + $lane_channel}]
place_bank [dict get $banks pos3] $x $y R0
set south_row_end [expr {$x + $wide_width}]

# Color columns at the north-east corner
set top [expr {$core_ury - [rows [expr {$north_keepout + 2 * $narrow_height}]]}]
set east_column [expr {$core_urx - $narrow_width}]
set west_column [expr {$east_column - $pin_channel - $narrow_width}]
if {$west_column - $pin_channel < $south_row_end - 1e-6 && $top < $core_lly + $wide_height} {
  utl::error FLW 906 "Color banks' pin channel runs into position bank 3."
}
set upper [expr {$top + [rows $narrow_height]}]
place_bank [dict get $banks color0] $west_column $upper R0
place_bank [dict get $banks color2] $west_column $top R0
place_bank [dict get $banks color1] $east_column $upper R0
place_bank [dict get $banks color3] $east_column $top R0
