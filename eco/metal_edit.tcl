# Metal revision 1: pin edits on the routed base

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# Read the connections
set connections {}
set file [open $::env(ECO_CONNECTIONS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "FAIL  cannot read connection line: $line"
  }
  lappend connections [lrange $fields 0 2]
}
close $file
puts "Read [llength $connections] connections"

# Move each pin to its new net
# Spare cells and their tie nets are dont_touch in the base, so the flag is
# lifted on the cells and nets that the change edits, and on nothing else.
set touched [dict create]
foreach connection $connections {
  lassign $connection inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "FAIL  no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "FAIL  no pin $pin_name on $inst_name"
  }
  $inst setDoNotTouch 0

  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    if {[$old_net getName] eq $net_name} {
      error "FAIL  $inst_name/$pin_name is already on $net_name"
    }
    $old_net setDoNotTouch 0
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match "eco_*" $net_name]} {
      error "FAIL  no base net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name 1
}

# Check that every touched net is driven once and read
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set ports [llength [$net getBTerms]]
  if {$drivers + $ports == 0 || $drivers > 1} {
    error "FAIL  $net_name has $drivers drivers and $ports ports"
  }
  if {$loads == 0 && ![string match "*u_metal_revision*" $net_name]} {
    error "FAIL  $net_name has no load"
  }
}

# Remove the wires of the touched nets
set touched_names [lsort [dict keys $touched]]
foreach net_name $touched_names {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Touched nets: [llength $touched_names]"

set file [open $::env(ECO_TOUCHED) w]
puts $file [join $touched_names "\n"]
close $file
write_def $::env(ECO_PATCHED_DEF)
puts "Wrote $::env(ECO_PATCHED_DEF)"
