# Metal revision 1: route the touched nets with every other net held

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $file]] "\n"]
close $file
set touched_set [dict create]
foreach net_name $touched {
  if {[$block findNet $net_name] eq "NULL"} {
    error "FAIL  no touched net $net_name in the patched DEF"
  }
  dict set touched_set $net_name 1
}

# Hold every other net
# The router's incremental mode reroutes neighbours and clock trunks too. Each
# held net becomes special, with its routed shapes (vias expanded) as fixed
# special wiring, which the router only avoids.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched_set [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        # Place the via at its origin, found from its box
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held $held nets with $held_shapes shapes; routing [llength $touched] nets"

# Route the touched nets on the signal layers
set_routing_layers -signal M1-M7
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1

# Every touched net must be routed
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "FAIL  $net_name is not routed"
  }
}
write_def $::env(ECO_ROUTED_DEF)
puts "Wrote $::env(ECO_ROUTED_DEF)"
