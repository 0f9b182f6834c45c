source flow/common.tcl

read_db $env(STAGE_DIR)/2_gpl.odb
read_timing_libs
set failures {}

# every object query of the constraints must find something
set ::empty_queries {}
set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $env(FUNC_SDC)
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
foreach empty $::empty_queries {
  lappend failures "constraint matches nothing: $empty"
}
source $env(PLATFORM_DIR)/setRC.tcl

# every endpoint constrained; one that only a set_max_delay from an unclocked input bounds counts as constrained
set report ""
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
  if {[llength [get_pins -quiet $line]] == 1} {
    set path ""
    with_output_to_variable path {
      report_checks -to [get_pins $line] -path_delay max -format end
    }
    if {[regexp {\((MET|VIOLATED)\)} $path]} continue
  }
  lappend failures "timing setup: $line"
}

# macros inside the core, on the grid, placed, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# every supply pin on its net; the grid itself is checked when it is built
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "flow checks: [llength $failures] failures, [llength $macros] macros"
if {[llength $failures]} {
  exit 1
}
