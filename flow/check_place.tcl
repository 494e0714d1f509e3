# Checks of a placed database

set failures 0
proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make every object query of the constraints fail on no match
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    set open_query [expr {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args}]
    if {!$open_query && [llength $found] == 0} {
      error "constraint matches nothing: COMMAND $args"
    }
    return $found
  }]
}

# The functional mode comes as the speed grade's file and the mode's file
set mode_sdc [lindex $::env(CHECK_SDC) end]
foreach file $::env(CHECK_SDC) {
  puts "Reading $file"
  if {[catch {read_sdc $file} message]} {
    fail $message
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::original_$command ::$command
}

# Constraint completeness. The implementation constraints let the functional and
# test clocks both reach every register through the muxes, so there the multiple
# clock check is left out.
set setup_report $::env(REPORTS_DIR)/[file rootname [file tail $mode_sdc]]_check_setup.txt
set setup_checks {-no_clock -no_input_delay -no_output_delay -unconstrained_endpoints -loops -generated_clocks}
if {[file tail $mode_sdc] ne "flow.sdc"} {
  lappend setup_checks -multiple_clock
}
check_setup -verbose {*}$setup_checks > $setup_report
set report [open $setup_report]
set setup_text [read $report]
close $report

# Leave out the spare flops, whose clock pins are tied low until a metal fix uses them
set spare_pins [regexp -all -line {^\s+spare_c\d+_flop/CLK$} $setup_text]
if {[regexp -line {^Warning: There are (\d+) unclocked register/latch pins\.$} $setup_text -> unclocked]
    && $unclocked == $spare_pins} {
  regsub -all -line {^\s+spare_c\d+_flop/CLK\n?} $setup_text "" setup_text
  regsub -line {^Warning: There are \d+ unclocked register/latch pins\.\n?} $setup_text "" setup_text
  puts "check_setup: $spare_pins spare flops with tied clocks left out"
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  fail "check_setup reports unconstrained objects"
}

# Macros: placed, fixed, R0 or MY, inside the core, off the north band, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$core yMax] - [$box yMax] < 10 * $dbu} {
    fail "macro $name is within 10 um of the north edge"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 11} {
  fail "[llength $macros] macros, 11 expected"
}

# Supply pins on their nets
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are not connected"
}

# Power grid connectivity, with the cells only once they are legal. The platform
# gives M8 and M9 no resistance, which the grid check needs, so they get the
# extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set grid_checks {}
if {!$::env(CHECK_LEGAL)} {
  set grid_checks -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_checks} message]} {
    fail "power grid of $net: $message"
  }
}

# Legal cell placement once detailed placement is done
if {$::env(CHECK_LEGAL) && [catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

if {$failures} {
  puts "Placement checks: $failures failed"
  exit 1
}
puts "Placement checks passed"
