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
set file [open $env(FINAL).def]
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
  error "no signal ports found in $env(FINAL).def"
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
  set inland {}
  set die_box [list 0 0 [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend layers [$layer getName]
        }
        foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] side $die_box {
          if {$edge == $side} {
            set on_edge 1
          }
        }
      }
    }
    if {!$on_edge && [$mterm getSigType] ni {POWER GROUND}} {
      lappend inland [$mterm getName]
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
  if {[llength $inland]} {
    fail "$design.lef has [llength $inland] signal pins off the die's edges: [lrange $inland 0 4]"
  }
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

# timing models, one library a mode and corner
foreach library [lmap model {func_ss func_ff shift_ss shift_ff} { string cat ${design}_$model }] {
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

  # scan outputs are timed in shift only
  set file [open $views/$library.lib]
  set text [read $file]
  close $file
  set timed {}
  foreach block [lrange [split [string map {"\n    pin(" \x01} $text] \x01] 1 end] {
    if {[regexp {^"(scan_out\[\d+\])"} $block -> pin] && [regexp {\stiming\s*\(} $block]} {
      lappend timed $pin
    }
  }
  set scan_outputs [dict size [dict filter $ports key scan_out*]]
  puts "views: $library.lib has arcs to [llength $timed] of $scan_outputs scan outputs"
  if {[string match *_shift_* $library] && [llength $timed] != $scan_outputs} {
    fail "$library.lib has arcs to only [llength $timed] of $scan_outputs scan outputs"
  }
}

# the generated files say so, and hold no path or host of the build
foreach name [list $design.lef {*}[lmap model {func_ss func_ff shift_ss shift_ff} { string cat ${design}_$model.lib }]] {
  set file [open $views/$name]
  set text [read $file]
  close $file
  set first [lindex [split $text \n] 0]
  if {![regexp {^(#|/\*) generated by make views from flow/views_\w+\.tcl( \*/)?$} $first]} {
    fail "$name begins with '$first', not with the line that it is generated"
  }
  if {[regexp -line {(^|[^\w.])/(work|opt|home|root|tmp|var|usr)/\S*} $text path]} {
    fail "$name holds the absolute path [string trim $path]"
  }
  if {[string first [info hostname] $text] >= 0} {
    fail "$name holds the host name [info hostname]"
  }
}

if {$failures} {
  puts "views: $failures checks failed"
  exit 1
}
puts "views: abstract and timing models match the layout's [dict size $ports] signal ports"
