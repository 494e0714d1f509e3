# Layout picture from a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the wiring, or on a routed layout only the power grid
set hidden {}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  foreach kind {Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
  }
} else {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
# Show the placement density of the cells, if asked
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
  lappend hidden -display_option [list {Heat Maps/Placement Density} true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE)
