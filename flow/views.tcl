# Hand-off views

set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set spef $views/${design}_$corner.spef

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# Load this corner's libraries alone, so the view takes no other corner's delays
foreach lib $::env([dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$step eq "parasitics"} {
  # Extract the routed wires with the kit's one set of rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.new
  file rename -force $spef.new $spef
  puts "Wrote $spef"
  exit 0
}

if {$step eq "abstract"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lef $views/$design.lef
  set pin_layer $::env(VIEW_PIN_LAYER)
  set pin_level [[$tech findLayer $pin_layer] getRoutingLevel]

  # Write the abstract with every occupied layer closed over the die
  write_abstract_lef -bloat_occupied_layers $lef.full

  # Keep the obstructions of the routing layers under the supply pins. Implant
  # layers need none, and the pin layer is left open for the bump connections.
  set obstructed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $pin_level} {
      lappend obstructed [$layer getName]
    }
  }
  set source [open $lef.full]
  set target [open $lef.new w]
  set in_obstruction 0
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set keep [expr {$name in $obstructed}]
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $lef.full

  # Read the abstract back
  read_lef $lef.new
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$lef.new holds no macro $design"
  }
  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "the abstract is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
  }

  # Check the signal pins, one for each port, on the die edge
  set signal_pins 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "port $name has no pin in the abstract"
    }
    if {[$mterm getIoType] ne [$port getIoType]} {
      fail "pin $name is [$mterm getIoType], the port [$port getIoType]"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$die dx] && [$box yMax] < [$die dy]} {
          fail "pin $name has a shape inside the die"
        }
      }
    }
    incr signal_pins
  }

  # Check the supply pins, on the pin layer alone
  foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
      fail "the abstract has no $supply pin"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $pin_layer} {
          fail "$supply has a shape on $layer"
        }
        incr shapes
      }
    }
    if {$shapes == 0} {
      fail "$supply has no shapes"
    }
    puts "$supply: $shapes shapes on $pin_layer"
  }
  if {[llength [$master getMTerms]] != $signal_pins + 2} {
    fail "the abstract has [llength [$master getMTerms]] pins for $signal_pins signal ports and two supplies"
  }

  # Check that each obstructed layer is closed over the whole die
  set closed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructed} {
      fail "the abstract obstructs $layer"
    }
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
      lappend closed $layer
    }
  }
  foreach layer $obstructed {
    if {$layer ni $closed} {
      fail "$layer is not closed over the die"
    }
  }
  file rename -force $lef.new $lef
  puts "Wrote $lef: $signal_pins signal pins on the edges, VDD and VSS on $pin_layer, obstructions on [join $obstructed {, }]"
  exit 0
}

# Time the mode on the extracted wires, without the board environment. The wires
# come first, because the port budgets count from the mean clock arrival.
set mode $::env(VIEW_MODE)
read_spef $spef

# Apply the router's settings for timing views
source $::env(VIEW_SETTINGS_TCL)
set ::clock_tree_built 1
read_sdc $views/model/$mode.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view
set library $views/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner $library.new
file rename -force $library.new $library
puts "Wrote $library"

# Write the constraints as read, once for each mode
if {$corner eq "ss"} {
  write_sdc $views/${design}_$mode.sdc
  puts "Wrote $views/${design}_$mode.sdc"
}
