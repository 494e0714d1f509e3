# Pin placement

# North edge, west to east, in the stream switch's order: each stream's valid and
# ready, then its data from bit 0 up. South edge: register port west, core clock
# and reset at the centre, test clock and scan east.
set pin_layer M5
set pin_size {0.024 0.5}
set edge_margin 4.0
set centre_gap 6.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

# Ports of a bus, by bit
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> stem index] && $stem eq $base} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc port_names {names} {
  set found {}
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend found $name
    } else {
      lappend found {*}[bus_bits $name]
    }
  }
  return $found
}

set north {}
foreach stream {geom res out} {
  lappend north {*}[port_names [list ${stream}_valid ${stream}_ready ${stream}_data]]
}
set register_port [port_names {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata cfg_irq}]
set core_clock [port_names {clk rst_n}]
set test [port_names {test_clk test_mode scan_en scan_in scan_out}]

# Every port on exactly one edge
set listed [concat $north $register_port $core_clock $test]
if {[llength $listed] != [llength [lsort -unique $listed]]} {
  utl::error FLW 911 "A port is listed twice for the edges."
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  utl::error FLW 912 "[llength [$block getBTerms]] ports, [llength $listed] listed for the edges."
}

# Spread names evenly between two x positions
proc place_row {names from to y layer size} {
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set x $from
  foreach name $names {
    set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer $layer -location [list $track $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

place_row $north [expr {$die_llx + $edge_margin}] [expr {$die_urx - $edge_margin}] $die_ury $pin_layer $pin_size

set centre [expr {($die_llx + $die_urx) / 2}]
place_row $register_port [expr {$die_llx + $edge_margin}] [expr {$centre - $centre_gap}] $die_lly $pin_layer $pin_size
place_row $core_clock [expr {$centre - 0.48}] [expr {$centre + 0.48}] $die_lly $pin_layer $pin_size
place_row $test [expr {$centre + $centre_gap}] [expr {$die_urx - $edge_margin}] $die_lly $pin_layer $pin_size

puts "Placed [llength $north] pins north and [expr {[llength $listed] - [llength $north]}] south on $pin_layer"
