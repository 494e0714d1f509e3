# Netlists for the equivalence check
# Read a database, or a synthesized netlist on the cells' abstracts
if {[string match *.v $::env(EQUIV_DB)]} {
  foreach lef $::env(EQUIV_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(EQUIV_DB)
  link_design $::env(EQUIV_TOP)
} else {
  read_db $::env(EQUIV_DB)
}
set block [ord::get_db_block]

# Leave out cells without signal pins (well taps), which the libraries lack
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
puts "Leaving out cells without signal pins: $physical"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# Bypass the buffers of a routed netlist, if asked
# After the clock tree, buffers stand between each clock gate and its
# registers, and eqcheck then pairs neither. A buffer is the identity, so its
# loads move to its input net, except where its output is a port.
if {[info exists ::env(EQUIV_BYPASS_BUFFERS)] && $::env(EQUIV_BYPASS_BUFFERS)} {
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUFx|HB)[0-9]} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
  }
  puts "Bypassed $bypassed buffers"
}

# Give registers their RTL names, if asked
# A spare flop that a metal change put to use keeps its spare name in the
# layout. Its RTL name lets eqcheck pair it, and the proof still compares its
# function.
if {[info exists ::env(EQUIV_RENAME)]} {
  foreach pair $::env(EQUIV_RENAME) {
    lassign [split $pair "="] old new
    set inst [$block findInst $old]
    if {$inst eq "NULL"} {
      utl::error EQV 2 "No instance $old to rename."
    }
    $inst rename $new
    puts "Renamed $old to $new"
  }
}

# Copy without the scan outputs
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match $::env(EQUIV_SCAN_OUTPUTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  utl::error EQV 1 "No port matches $::env(EQUIV_SCAN_OUTPUTS)."
}
puts "Removed $removed scan output bits from the copy"

write_verilog -remove_cells $physical $::env(EQUIV_FUNC_NETLIST)
