# Parasitics of the routed layout

set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
set platform $::env(PLATFORM_DIR)

if {![file readable $def_file]} {
  puts "FAIL  $def_file is missing"
  exit 1
}

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Take via resistance from the platform, which the LEF lacks. The platform
# gives it in the units of the kit's Liberty, so one library is read first.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

# Refuse a layout without signal wires
set routed 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "$routed of $nets connected signal nets have wires"
if {$nets == 0 || $routed < $nets} {
  puts "FAIL  [expr {$nets - $routed}] signal nets are not routed"
  exit 1
}

# Extract with the kit's one set of rules
puts "Extracting $def_file"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
puts "Wrote $spef_file"
