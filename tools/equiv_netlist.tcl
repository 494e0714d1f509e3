# Netlists for the equivalence check
read_db $::env(EQUIV_DB)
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
