source $env(ECO_CHANGES)

set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: no pin $pin on $inst_name"
  }
  return $iterm
}

# existing nets, found by a pin of the release 1.1 netlist
set eco_nets [dict create]
foreach {name pin_ref} $eco_existing_nets {
  set net [[eco_iterm {*}$pin_ref] getNet]
  if {$net eq "NULL"} {
    error "metal ECO: pin $pin_ref has no net"
  }
  dict set eco_nets $name $net
  puts "metal ECO: existing net $name is [$net getName]"
}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal ECO: net $name exists already"
  }
  dict set eco_nets $name [odb::dbNet_create $block $name]
}

# every spare input leaves its group's tie net, and every output joins its new net; the spares and tie
# nets are dont_touch against the repairs, which is lifted for the edit and set again after it
set eco_opened {}
foreach {spare function pins} $eco_spares {
  set inst [eco_inst $spare]
  if {![string match spare_* $spare] || [$inst getPlacementStatus] ne "FIRM"} {
    error "metal ECO: $spare is not a placed spare cell"
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [eco_iterm $spare $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_*_tie [$old getName]]} {
        error "metal ECO: $spare/$pin is on [$old getName], not on a tie net"
      }
      lappend eco_opened [$old getName]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    }
    $iterm connect [dict get $eco_nets $name]
  }
  $inst setDoNotTouch $dont_touch
  set box [$inst getBBox]
  puts [format "metal ECO: %-11s %-21s at %7.3f %7.3f  %s" $spare [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $function]
}

foreach moved $eco_moved_pins {
  lassign $moved inst_name pin name
  set iterm [eco_iterm $inst_name $pin]
  lappend eco_opened [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $eco_nets $name]
  puts "metal ECO: $inst_name/$pin moves to $name"
}

# every net whose pins change is routed again
set eco_touched [lsort -unique [concat $eco_opened [lmap net [dict values $eco_nets] {$net getName}]]]
puts "metal ECO: [llength $eco_touched] nets to route: $eco_touched"
