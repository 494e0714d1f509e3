# Hand-off view read-back

set step $::env(READBACK_STEP)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set prefix $::env(READBACK_DIR)/${mode}_$corner

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc require {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }
}

# Worst setup and hold slack of the paths from each input and to each output, in ps
proc write_port_table {file} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    fail "the time unit is [sta::unit_scale time] s, not 1 ps"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stream [open $file.new w]
  puts $stream "# port direction setup_ps hold_ps"
  set ports 0
  set timed 0
  foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      puts $stream "$name clock clock clock"
      incr ports
      continue
    }
    set side [dict get {input -from output -to} $direction]
    set slacks {}
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.3f $worst]
      }
      lappend slacks $worst
    }
    puts $stream "$name $direction [join $slacks { }]"
    incr ports
    if {$slacks ne {none none}} {
      incr timed
    }
  }
  close $stream
  if {$ports == 0} {
    fail "the design has no ports"
  }
  file rename -force $file.new $file
  puts "Wrote $file: $ports ports, $timed with a constrained path"
}

# Read the corner's cell libraries, with unconditional clock gate arcs
set lib_list [open $::env(READBACK_LIB_LIST)]
set libs [split [string trim [read $lib_list]] "\n"]
close $lib_list
require $libs
foreach lib $libs {
  read_liberty $lib
}
require $::env(READBACK_LEFS)
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}

if {$step eq "flat"} {
  # Time the routed block with the board environment and the mode's constraints
  require [list $views/$design.v $views/${design}_$corner.spef $views/model/$mode.sdc $views/${design}_board.sdc]
  read_verilog $views/$design.v
  link_design $design

  # Set the board environment before the parasitics. OpenROAD's timer drops the
  # extracted wire of an output port net whose load is set after read_spef.
  read_sdc $views/${design}_board.sdc
  read_spef $views/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views/model/$mode.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  write_port_table ${prefix}_flat.txt

  # Write the session's constraints, and resolve each reference pin's clock
  # arrival midway between early and late, as the port budgets define it
  write_sdc -no_timestamp ${prefix}_flat.sdc
  set source [open ${prefix}_flat.sdc]
  set lines [split [read $source] "\n"]
  close $source
  set arrivals {}
  foreach line $lines {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      continue
    }
    if {[dict exists $arrivals $pin]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "no rising $clock arrival at $pin: $text"
    }
    dict set arrivals $pin [list $clock $early $late [expr {($early + $late) / 2}]]
  }
  if {![dict size $arrivals]} {
    fail "${prefix}_flat.sdc has no port delay with a reference pin"
  }
  set stream [open ${prefix}_reference.txt w]
  puts $stream "# pin clock early_ps late_ps mean_ps"
  dict for {pin values} $arrivals {
    puts $stream "$pin [format {%s %.3f %.3f %.3f} {*}$values]"
    puts "Reference $pin: [format {%s early %.2f ps, late %.2f ps, mean %.2f ps} {*}$values]"
  }
  close $stream

  # Turn each budget into an absolute delay on the clock at the wrapper's port, once
  # from the mean arrival and once from the arrival the flat run applies, which is the
  # late one for -max budgets and the early one for -min budgets. An input budget
  # starts at the reference arrival and an output budget ends there, so the output
  # delay shrinks by the arrival.
  foreach reading {mean derated} {
    set target [open ${prefix}_wrapper_$reading.sdc.new w]
    set converted 0
    foreach line $lines {
      if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$} $line -> command delay middle pin rest]} {
        lassign [dict get $arrivals $pin] clock early late mean
        set sides [regexp -all -inline {(?:^| )-m(?:in|ax)(?= |$)} $middle]
        set sides [string trim [join $sides]]
        if {$reading eq "mean"} {
          set used [list $sides $mean]
        } elseif {$sides eq "-max"} {
          set used [list -max $late]
        } elseif {$sides eq "-min"} {
          set used [list -min $early]
        } elseif {$sides eq ""} {
          set used [list -max $late -min $early]
        } else {
          fail "cannot read the side of '$line'"
        }
        regsub -all {(^| )-m(in|ax)(?= |$)} $middle {} middle
        set converted_lines {}
        foreach {side arrival} $used {
          set absolute [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
          lappend converted_lines "$command [format %.4f $absolute] [string trim $middle] $side $rest"
        }
        set line [join $converted_lines "\n"]
        incr converted
      } elseif {[regexp {^current_design } $line]} {
        set line "current_design ${design}_wrapper"
      } elseif {[regexp {get_pins|get_cells|get_nets|-reference_pin} $line]} {
        fail "no wrapper form for the constraint '$line'"
      }
      puts $target $line
    }
    close $target
    file rename -force ${prefix}_wrapper_$reading.sdc.new ${prefix}_wrapper_$reading.sdc
    puts "Wrote ${prefix}_wrapper_$reading.sdc: $converted port delays made absolute"
  }
  exit 0
}

if {$step eq "wrapper"} {
  set model $views/${design}_${mode}_$corner.lib
  set reading $::env(READBACK_READING)
  require [list $views/$design.lef $model ${prefix}_wrapper_$reading.sdc]
  read_lef $views/$design.lef
  read_liberty $model

  # Write a top with one instance and every signal pin of the abstract brought out
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$views/$design.lef holds no macro $design"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set top ${design}_wrapper
  set netlist ${prefix}_wrapper_$reading.v
  set stream [open $netlist w]
  puts $stream "module $top ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
        fail "bus $name of the abstract has gaps"
      }
      puts $stream "  [dict get $directions $name] \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      puts $stream "  [dict get $directions $name] $name;"
    }
  }
  set connections [lmap name [dict keys $buses] { string cat ".$name" "($name)" }]
  puts $stream "  $design block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  puts "Wrote $netlist: [dict size $buses] ports and buses"

  # Time the model with the board environment, the derates and the absolute budgets
  read_verilog $netlist
  link_design $top
  read_sdc ${prefix}_wrapper_$reading.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  write_port_table ${prefix}_wrapper_$reading.txt
  exit 0
}

fail "unknown step $step"
