set design $env(DESIGN)
set views $env(STAGE_DIR)/views
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# names and directions of a view's signal pins against the layout's ports
proc compare_ports {view found} {
  set missing {}
  set turned {}
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  set extra [lmap name [dict keys $found] {
    if {[dict exists $::ports $name]} continue
    set name
  }]
  puts "views: $view has [dict size $found] signal pins, the layout [dict size $::ports]"
  foreach {names text} [list $missing "lacks" $extra "has ports the layout lacks," $turned "has directions turned,"] {
    if {[llength $names]} {
      fail "$view $text [llength $names]: [lrange $names 0 4]"
    }
  }
}

# ports and die of the final layout
set ports {}
set port_layers {}
set supplies {}
set file [open $env(STAGE_DIR)/final/$design.def]
set in_pins 0
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {double($x1 - $x0) / $def_units}]
    set die_height [expr {double($y1 - $y0) / $def_units}]
    continue
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {$line eq "END PINS"} {
    break
  }
  if {$in_pins && [regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)(.*)} $line -> name direction rest]} {
    if {[regexp {\+ USE (POWER|GROUND)} $rest]} {
      lappend supplies $name
      set pin ""
    } else {
      dict set ports $name [string tolower $direction]
      set pin $name
    }
  } elseif {$in_pins && $pin ne "" && [regexp {^\s*\+ LAYER (\S+)} $line -> layer]} {
    dict lappend port_layers $pin $layer
  }
}
close $file
if {![dict size $ports]} {
  error "no signal ports found in $env(STAGE_DIR)/final/$design.def"
}
puts "views: the layout has [dict size $ports] signal ports, supplies $supplies, die $die_width x $die_height um"

# abstract, read alone on the technology
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $views/$design.lef} message]} {
  fail "$design.lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  fail "$design.lef has no macro $design"
} else {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {[$master getType] ne "BLOCK"} {
    fail "$design.lef is of class [$master getType], not BLOCK"
  }
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "$design.lef is $width x $height um, the die $die_width x $die_height"
  }

  set found {}
  set supply_layers {}
  set moved {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
      }
    }
    set name [$mterm getName]
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_layers $name [list [$mterm getSigType] $layers]
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
    if {[dict exists $port_layers $name] && $layers ne [lsort -unique [dict get $port_layers $name]]} {
      lappend moved "$name {$layers}"
    }
  }
  compare_ports $design.lef $found
  if {[llength $moved]} {
    fail "$design.lef has [llength $moved] pins off the layout's layers: [lrange $moved 0 4]"
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_layers $name]} {
      fail "$design.lef has no supply pin $name"
    } elseif {[dict get $supply_layers $name] ne [list $type M7]} {
      fail "$design.lef has $name as [dict get $supply_layers $name], not $type on M7"
    }
  }

  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fail "$design.lef has no obstruction on $layer"
    }
  }
  puts "views: $design.lef is $width x $height um, supplies $supply_layers, obstructions on $blocked"
}

# timing models, one library a corner
foreach corner {ss ff} {
  set library ${design}_$corner
  if {[catch {read_liberty $views/$library.lib} message]} {
    fail "$library.lib does not read: $message"
    continue
  }
  if {![llength [get_lib_cells -quiet $library/$design]]} {
    fail "$library.lib has no cell $design in library $library"
    continue
  }
  set found {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    dict set found [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]
  }
  compare_ports $library.lib $found
}

if {$failures} {
  puts "views: $failures checks failed"
  exit 1
}
puts "views: abstract and timing models match the layout's [dict size $ports] signal ports"
