# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core centre, or the first free point above it
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {$root_x >= [$box xMin] - $halo && $root_x <= [$box xMax] + $halo && $root_y >= [$box yMin] - $halo && $root_y <= [$box yMax] + $halo} {
    set root_y [expr {[$box yMax] + $halo}]
  }
}

# Move the clock root there
# The root muxes, the group gates, the register port gate and the shift phase
# counter stand together, so that every group tree starts from one point.
# The floorplan's dont_touch on these cells has served its purpose by now, and
# is taken off so that the tree can be balanced around them.
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl\.(u_core_mux|u_cfg_mux|u_group_gate|u_cfg_gate|phase_q)} [$inst getName]]} {
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
    incr moved
  }
}
puts [format "Clock root: %d cells moved to %.2f %.2f um" $moved [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
detailed_placement

# Keep the delay cells out of the tree
# The flow frees the HB delay cells for hold repair. They are slow and weak,
# so the tree must not take them as clock buffers.
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
set_dont_use $delay_cells
puts "Delay cells barred from the tree: [llength $delay_cells]"

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers. They are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
