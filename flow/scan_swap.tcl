# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en. The shift phase counter stays plain because it must count while the
# chains shift. It is the only register whose clock comes through no clock gate,
# which is how it is found. Until the chains are stitched by
# location after global placement, each SI takes its own flop's QN: that keeps
# every input driven without one tie net to thousands of pins, which would pull
# the flops together in global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "scan_en drives nothing."
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc behind_clock_gate {inst} {
  set clock [pin_net $inst CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Replace one flop by its scan twin under the same name
proc swap_to_scan {block inst scan_master scan_enable} {
  set name [$inst getName]
  set data [pin_net $inst D]
  set clock [pin_net $inst CLK]
  set output [pin_net $inst QN]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
    [$scan findITerm SI] connect $output
  }
  return $scan
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  if {![behind_clock_gate $inst]} {
    lappend plain [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  swap_to_scan $block $inst $scan_master $scan_enable
  incr swapped
}

# Flops that have no scan twin must not be left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK" && [[$inst getMaster] isSequential] && ![string match SDFH* $master] && [lsearch -exact $plain [$inst getName]] < 0} {
    if {![string match ICG* $master]} {
      utl::error FLW 922 "Flop [$inst getName] ($master) has no scan twin."
    }
  }
}

# Join the test enable of inferred clock gates to scan_en, and drop ties left idle
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *clock_ctrl* [$inst getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set old_net [$enable_pin getNet]
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr rejoined
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
}

puts "Scan swap: $swapped flops to scan, [llength $plain] plain without a clock gate, $rejoined clock gates on scan_en"
if {[llength $plain] != 2} {
  utl::warn FLW 923 "[llength $plain] flops without a clock gate, the two of the shift phase counter expected."
}
foreach name $plain {
  puts "  plain: $name"
}
