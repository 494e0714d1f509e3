# One changed gate in a placed database
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set twins {AND2 OR2 OR2 AND2}

# Take the first two-input AND or OR, by name, that drives a register's data pin
set chosen {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(AND2|OR2)(x\w+_ASAP7_75t_\w+)$} $master -> kind rest]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[string match SDFH* [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set twin [[ord::get_db] findMaster "[dict get $twins $kind]$rest"]
      if {$twin ne "NULL"} {
        set chosen [list $inst $twin [$sink getName]]
        break
      }
    }
  }
  if {$chosen ne {}} {
    break
  }
}
if {$chosen eq {}} {
  utl::error FLT 1 "No AND2 or OR2 with a twin drives a register's data pin."
}

# Swap it for its twin and write a new database
lassign $chosen inst twin register
set old [[$inst getMaster] getName]
if {![$inst swapMaster $twin]} {
  utl::error FLT 2 "[$inst getName] did not take [$twin getName]."
}
puts "Changed [$inst getName] from $old to [$twin getName], which drives $register/D"
write_db $::env(FAULT_DB).fault
file rename -force $::env(FAULT_DB).fault $::env(FAULT_DB)
