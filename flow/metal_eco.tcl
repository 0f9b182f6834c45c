source flow/common.tcl
read_db $env(ECO_BASE).odb
source flow/metal_eco_netlist.tcl

# The router moves neighbouring wires to make way, even fixed ones, so every net that the change does not
# touch becomes a special net for this session, with its wires as special wires in the same places. Only the
# touched nets are routed, and only their wiring is taken back into the release 1.1 DEF afterwards.
set touched [dict create]
foreach name $eco_touched {
  dict set touched $name 1
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $touched [$net getName]]} {
    odb::dbWire_destroy $wire
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal ECO: $held nets held as special wires"

# the touched nets stay on M2 to M4, as the ones that they replace did
set_routing_layers -signal $env(ECO_LAYERS)
global_route -congestion_iterations 20
detailed_route -no_timing -output_drc $env(ECO_DIR)/route_drc.rpt -droute_time_limit $env(DETAIL_ROUTE_TIME_LIMIT)
write_def $env(ECO_DIR)/route.def

set file [open $env(ECO_DIR)/touched.txt w]
puts $file [join $eco_touched \n]
close $file

set file [open $env(ECO_DIR)/spares_used.txt w]
foreach {spare function pins} $eco_spares {
  puts $file $spare
}
close $file
