# Outline from the scan netlist

# The outline holds the standard cells with scan flops, the taps and the eleven
# macros at 53% utilization, long edge north at an aspect of 1.28. The plan's
# first estimate was 8,000 um2 of cells and 11,236 um2 of macros, which gives
# about 36,300 um2 of core, for example 216 x 168 um. The first synthesis of the
# whole RTL gave 6,600 um2 of cells with scan flops, so about 209 x 163 um, and
# the netlist at RTL freeze 6,668 um2, which fixed the core at 209.52 x 163.62 um.
set target_utilization 0.53
set aspect 1.28
set core_margin 2.16
set tap_pitch 25.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum cells, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

# Add taps, which scale with the outline, in a few rounds
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_size [master_area $tap_master $dbu]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set round 0} {$round < 4} {incr round} {
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$height * $aspect}]
  set taps [expr {($height / $row_height) * (ceil($width / $tap_pitch) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_size) / $target_utilization}]
}

# Snap to the site and row grid
set site_width 0.054
set sized_width [expr {ceil(sqrt($core_area * $aspect) / $site_width / 10) * 10 * $site_width}]
set sized_height [expr {ceil(sqrt($core_area / $aspect) / $row_height / 2) * 2 * $row_height}]

# Use the outline frozen with the RTL
# The frozen netlist sized the core at 209.52 x 163.62 um. A later netlist that
# would size it more than 1% larger stops the floorplan, because the outline is
# fixed for chip integration.
set width 209.520
set height 163.620
if {$sized_width * $sized_height > 1.01 * $width * $height} {
  utl::error FLW 913 "The netlist needs a [format %.2f $sized_width] x [format %.2f $sized_height] um core, over the frozen $width x $height um."
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $width}]
set core_ury [expr {$core_margin + $height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_urx $die_ury]

# Record the figures
set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $report [format "scan flops            %8d" $flop_count]
puts $report [format "cell area, scan       %10.1f um2" $cell_area]
puts $report [format "macro area            %10.1f um2" $macro_area]
puts $report [format "tap area, estimate    %10.1f um2" [expr {$taps * $tap_size}]]
puts $report [format "target utilization    %10.2f" $target_utilization]
puts $report [format "core sized at 53%%     %8.3f x %.3f um" $sized_width $sized_height]
puts $report [format "core                  %8.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
puts $report [format "aspect                %10.3f" [expr {$width / $height}]]
puts $report "core area             $::env(CORE_AREA)"
puts $report "die area              $::env(DIE_AREA)"
close $report
puts "Outline from the scan netlist: core [format %.3f $width] x [format %.3f $height] um"

# Keep the clock root cells
# The group gates of groups 1 to 3 drive nothing until the registers are spread
# over the groups after global placement, so dead logic removal would take them.
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl\..*(u_icg|u_mux|u_select_inv)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Keep both tie cells of each revision bit
# The unused cell of a pair drives nothing, so dead logic removal would take it,
# and tie fanout repair would replace the used one with a copy beside its load.
set revision_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_reg_file.u_metal_revision.*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_cells
  }
}
if {$revision_cells != 16} {
  utl::error FLW 914 "Found $revision_cells revision tie cells, 16 expected."
}

# Apply the router's own settings
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
  source $::env(ROUTER_SETTINGS_TCL)
}
