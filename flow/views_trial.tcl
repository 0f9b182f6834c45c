source flow/views_top.tcl

set design $env(DESIGN)
set views $env(STAGE_DIR)/views
set folder $env(STAGE_DIR)/views_trial
set library ${design}_func_ss
set failures 0

proc fail {message} {
  puts "trial: FAIL $message"
  incr ::failures
}

# what a new user gets: the technology, one cell library for its site, the abstract and one model
set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$design.lef
read_liberty $views/$library.lib

# pins of the abstract against the model's
set master [[ord::get_db] findMaster $design]
set lef_pins [abstract_pins $master]
set lib_pins [lmap pin [get_lib_pins $library/$design/*] { get_name $pin }]
set lef_only [lmap name [dict keys $lef_pins] { if {$name in $lib_pins} continue; set name }]
set lib_only [lmap name $lib_pins { if {[dict exists $lef_pins $name]} continue; set name }]
puts "trial: $design.lef has [dict size $lef_pins] signal pins, $library.lib [llength $lib_pins]"
if {[llength $lef_only]} {
  fail "[llength $lef_only] pins of the abstract are not in the model: [lrange $lef_only 0 4]"
}
if {[llength $lib_only]} {
  fail "[llength $lib_only] pins of the model are not in the abstract: [lrange $lib_only 0 4]"
}

# empty top around the block
write_empty_top ${design}_trial $design $lef_pins $folder/trial_top.v
read_verilog $folder/trial_top.v
link_design ${design}_trial

# The margin is a whole number of every layer's track pitch and of the row height, so the block's pins stay on
# the top's tracks.
set margin 17.28
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set inst [$block findInst u_block]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
$inst setPlacementStatus FIRM
set origin [$inst getOrigin]
puts [format "trial: u_block at %.3f %.3f um in a die of %.3f x %.3f um" \
  [expr {[lindex $origin 0] / double($units)}] [expr {[lindex $origin 1] / double($units)}] [lindex $die 2] [lindex $die 3]]

# top ports on the die's edges
set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5
check_placement

# the top's M8 straps land on every M7 supply strap of the block
proc connect_supplies {inst} {
  add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name block -voltage_domains CORE -macro -instances u_block -halo {0 0 0 0}
  add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
  add_pdn_connect -grid block -layers {M7 M8}
  pdngen

  set block [ord::get_db_block]
  set transform [$inst getTransform]
  foreach name {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set straps 0
    set bare 0
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        incr straps
        set landed [llength [lmap x $cuts { if {$x < [$rect xMin] || $x > [$rect xMax]} continue; set x }]]
        if {!$landed} {
          incr bare
        }
      }
    }
    puts "trial: $name has $straps M7 straps in the abstract, [llength $cuts] vias from M8, $bare straps without one"
    if {!$straps || $bare} {
      fail "$bare of $straps $name straps of u_block get no via from the top's M8"
    }
  }
}
if {[catch {connect_supplies $inst} message]} {
  fail "connecting the supplies stops: $message"
}

# access points of every pin of the block, then every net of the top routed to its pin with no violation left
proc route_top {inst pins folder} {
  pin_access
  set blocked {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![llength [$iterm getPrefAccessPoints]]} {
      lappend blocked [[$iterm getMTerm] getName]
    }
  }
  puts "trial: [expr {[dict size $pins] - [llength $blocked]}] of [dict size $pins] pins of u_block have an access point"
  if {[llength $blocked]} {
    fail "[llength $blocked] pins of u_block have no access point: [lrange $blocked 0 4]"
  }

  global_route
  detailed_route -output_drc $folder/drc.rpt
  set file [open $folder/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set block [ord::get_db_block]
  set open_nets [lmap net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    $net getName
  }]
  puts "trial: [llength [$block getNets]] top nets, [llength $open_nets] without wires, $violations violations after routing"
  if {[llength $open_nets]} {
    fail "[llength $open_nets] nets are not routed: [lrange $open_nets 0 4]"
  }
  if {$violations} {
    fail "$violations routing violations, listed in $folder/drc.rpt"
  }
}
if {[catch {route_top $inst $lef_pins $folder} message]} {
  fail "routing the top stops: $message"
}

if {$failures} {
  puts "trial: $failures checks failed"
  exit 1
}
puts "trial: the abstract and $library.lib serve an empty top: pins match, M8 lands on every supply strap, and every pin has access and is routed clean"
