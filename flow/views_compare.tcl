source flow/common.tcl
source flow/views_top.tcl

set design $env(DESIGN)
set model $env(VIEW_MODEL)
if {![regexp "^${design}_(func|shift)_(ss|ff)\$" $model -> mode corner]} {
  error "VIEW_MODEL must be ${design}_MODE_CORNER, not '$model'"
}
set side $env(COMPARE_SIDE)
set folder $env(STAGE_DIR)/views_compare
set table $folder/$model.block
set library $env(STAGE_DIR)/views/$model.lib
# A model may read up to 1 ps more slack than the block, for the interpolation in its tables. It may read up to
# 10 ps less, the flow's hold margin, because a pessimistic arc costs the top some margin but hides no failure.
set optimism 1.0
set pessimism 10.0

if {$side eq "block"} {
  set final $env(FINAL)
  read_db $final.odb
  foreach lib [expr {$corner eq "ss" ? $env(TIMING_LIBS) : $env(FAST_TIMING_LIBS)}] {
    read_liberty $lib
  }
  read_spef $final.spef
} elseif {$side eq "model"} {
  read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $env(STAGE_DIR)/views/$design.lef
  read_liberty $library
  set master [[ord::get_db] findMaster $design]
  write_empty_top ${design}_top $design [abstract_pins $master] $folder/$model.v
  read_verilog $folder/$model.v
  link_design ${design}_top
} else {
  error "COMPARE_SIDE must be block or model, not '$side'"
}

# The port delays stay on the bare clocks here, because the model has no registers to take a mean arrival from.
# Both sides then read the same constraints, and their slacks differ only by what the model's arcs get wrong.
read_sdc $env(STAGE_DIR)/views_$mode.sdc
set_propagated_clock [all_clocks]

# ports to compare, clock ports and supplies aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  $bterm getName
}]
set ports {}
set inputs {}
set outputs {}
set objects {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set objects $name $port
  if {$name in $clock_ports || $name in $supplies} continue
  set direction [get_property $port direction]
  dict set ports $name [list $port $direction]
  if {$direction eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

# axes of the model's own tables
# An input's slew axis comes from the arcs it is the related pin of and the checks it is the constrained pin of, an
# output's load axis from its delay tables. That axis counts the pin's own capacitance, which set_load does not.
proc overlap {range first last} {
  if {![llength $range]} {
    return [list $first $last]
  }
  lassign $range low high
  list [expr {max($low, $first)}] [expr {min($high, $last)}]
}

proc model_axes {file} {
  set templates {}
  set slews {}
  set loads {}
  set capacitances {}
  set template ""
  set pin ""
  set related ""
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*lu_table_template\s*\((\w+)\)} $line -> template]} {
      set variables {}
      continue
    }
    if {$template ne ""} {
      if {[regexp {variable_(\d)\s*:\s*(\w+)} $line -> index variable]} {
        dict set variables $index $variable
      } elseif {[regexp {index_(\d)\s*\(\s*"([^"]*)"} $line -> index values]} {
        set values [split [string map {" " ""} $values] ,]
        dict set templates $template [dict get $variables $index] [list [lindex $values 0] [lindex $values end]]
      } elseif {[regexp {^\s*\}} $line]} {
        set template ""
      }
      continue
    }
    if {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set related ""
    } elseif {$pin ne "" && ![dict exists $capacitances $pin] && [regexp {^\s*capacitance\s*:\s*([-+0-9.eE]+)} $line -> value]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {$pin ne "" && [regexp {^\s*\w+\s*\((\w+)\)\s*\{} $line -> name]} {
      if {![dict exists $templates $name]} continue
      dict for {variable range} [dict get $templates $name] {
        lassign $range first last
        switch $variable {
          input_net_transition - related_pin_transition {
            set owner $related
            set axes slews
          }
          constrained_pin_transition {
            set owner $pin
            set axes slews
          }
          total_output_net_capacitance {
            set owner $pin
            set axes loads
          }
          default {
            close $in
            error "table $name of $pin in $file has an axis of $variable"
          }
        }
        set range [expr {[dict exists [set $axes] $owner] ? [dict get [set $axes] $owner] : {}}]
        dict set $axes $owner [overlap $range $first $last]
      }
    }
  }
  close $in
  if {![dict size $templates] || ![dict size $slews] || ![dict size $loads]} {
    error "$file has no slew or load axes: [dict size $templates] templates"
  }

  # loads as set_load gives them, without the pin's own capacitance
  dict for {name range} $loads {
    if {![dict exists $capacitances $name]} {
      error "output $name of $file has no capacitance"
    }
    set own [dict get $capacitances $name]
    dict set loads $name [lmap value $range { expr {max(0.0, $value - $own)} }]
  }
  list $slews $loads
}

lassign [model_axes $library] slew_axes load_axes

# the range common to every port's own axis, for ports without one
proc common_range {axes} {
  set range {}
  dict for {name axis} $axes {
    set range [overlap $range {*}$axis]
  }
  return $range
}
set common_slew [common_range $slew_axes]
set common_load [common_range $load_axes]
foreach range [list $common_slew $common_load] {
  lassign $range low high
  if {$low > $high} {
    error "the model's axes have no common range: $common_slew ps, $common_load fF"
  }
}

# the grid: low end, middle and high end of each axis
set levels {low middle high}
proc level_value {range level} {
  lassign $range low high
  switch $level {
    low { return $low }
    middle { return [expr {($low + $high) / 2.0}] }
    high { return $high }
  }
}

proc port_range {axes name common} {
  expr {[dict exists $axes $name] ? [dict get $axes $name] : $common}
}

# slew or load of every port at one level, grouped by value to keep the commands few
proc apply_level {command names axes common level} {
  set groups {}
  set values {}
  foreach name $names {
    set value [format %.4f [level_value [port_range $axes $name $common] $level]]
    dict lappend groups $value $name
    dict set values $name $value
  }
  dict for {value group} $groups {
    $command $value [lmap name $group { dict get $::objects $name }]
  }
  return $values
}

proc worst_slack {delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "-" : $worst}
}

# Clock slew is a grid axis of its own, because the model's clock-to-output and check tables are indexed by the
# clock pin's slew, and the check tables by the clock's and the data's slew at once.
set points {}
foreach clock_level $levels {
  foreach data_level $levels {
    foreach load_level $levels {
      lappend points [list $clock_level $data_level $load_level]
    }
  }
}

proc point_name {point} {
  lassign $point clock data load
  return "clock $clock, data $data, load $load"
}

set own [llength [lmap name [dict keys $ports] {
  if {![dict exists $slew_axes $name] && ![dict exists $load_axes $name]} continue
  set name
}]]
puts "compare: $side of $model has [dict size $ports] ports, [llength $clock_ports] clock ports aside, [llength $points] grid points"
puts "compare: $model gives $own ports an axis of their own, the other [expr {[dict size $ports] - $own}] take the common range"
foreach {what names axes common unit} [list "clock slew" $clock_ports $slew_axes $common_slew ps \
  "data slew" $inputs $slew_axes $common_slew ps "load" $outputs $load_axes $common_load fF] {
  set line "compare: $model $what"
  foreach level $levels {
    set values [lmap name $names { level_value [port_range $axes $name $common] $level }]
    append line [format " %s %.1f to %.1f," $level [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "[string trimright $line ,] $unit"
}

# worst setup and hold slack through each port at each grid point
set figures {}
set start [clock milliseconds]
foreach point $points {
  lassign $point clock_level data_level load_level
  set applied [apply_level set_input_transition $clock_ports $slew_axes $common_slew $clock_level]
  set applied [dict merge $applied [apply_level set_input_transition $inputs $slew_axes $common_slew $data_level]]
  set applied [dict merge $applied [apply_level set_load $outputs $load_axes $common_load $load_level]]
  dict for {name entry} $ports {
    lassign $entry port direction
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    dict set figures $point $name [list $direction [dict get $applied $name] \
      [worst_slack max $through $port] [worst_slack min $through $port]]
  }
  foreach name $clock_ports {
    dict set figures $point $name [list clock [dict get $applied $name] - -]
  }
}
puts [format "compare: %s side timed %d points in %.1f s" $side [llength $points] [expr {([clock milliseconds] - $start) / 1000.0}]]

if {$side eq "block"} {
  set out [open $table w]
  dict for {point entries} $figures {
    dict for {name figure} $entries {
      puts $out [list $point $name {*}$figure]
    }
  }
  close $out
  exit 0
}

# the block's figures
set block {}
set file [open $table]
while {[gets $file line] >= 0} {
  if {[catch {llength $line} count] || $count != 6 || [llength [lindex $line 0]] != 3} {
    close $file
    error "unparsed line in $table: $line"
  }
  dict set block [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $file
if {![dict size $block]} {
  error "$table is empty"
}

# the model against the block, point by point
set failures {}
set timed 0
set untimed {}
set differences [open $folder/$model.differences w]
puts $differences "point port check block_ps model_ps difference_ps"
foreach check {setup hold} {
  dict set extremes $check {0 - - 0 - -}
}
foreach point [dict keys $block] {
  if {$point ni $points} {
    lappend failures "[point_name $point]: in the block only"
  }
}
foreach point $points {
  set label [point_name $point]
  if {![dict exists $block $point]} {
    lappend failures "$label: not timed in the block"
    continue
  }
  set block_figures [dict get $block $point]
  set model_figures [dict get $figures $point]
  set worst {}
  foreach check {setup hold} {
    dict set worst $check {0 - 0 -}
  }
  set point_timed 0
  foreach name [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]] {
    if {![dict exists $model_figures $name] || ![dict exists $block_figures $name]} {
      lappend failures "$label: $name is on one side only"
      continue
    }
    lassign [dict get $block_figures $name] direction block_stimulus block_setup block_hold
    lassign [dict get $model_figures $name] - model_stimulus model_setup model_hold
    if {abs($block_stimulus - $model_stimulus) > 1e-3} {
      lappend failures "$label: $name has $block_stimulus in the block, $model_stimulus at the model"
      continue
    }
    if {$direction eq "clock"} continue
    foreach check {setup hold} reference [list $block_setup $block_hold] found [list $model_setup $model_hold] {
      if {$reference eq "-" && $found eq "-"} {
        dict set untimed "$name $check" 1
        continue
      }
      if {$reference eq "-" || $found eq "-"} {
        set shown [lmap value [list $reference $found] { expr {$value eq "-" ? "untimed" : [format "%.1f ps" $value]} }]
        lappend failures "$label: $name $check, block [lindex $shown 0], model [lindex $shown 1]"
        continue
      }
      incr point_timed
      set difference [expr {$found - $reference}]
      puts $differences [format "{%s} %s %s %.2f %.2f %.2f" $point $name $check $reference $found $difference]
      lassign [dict get $worst $check] low low_name high high_name
      if {$difference < $low} {
        dict set worst $check [list $difference $name $high $high_name]
      } elseif {$difference > $high} {
        dict set worst $check [list $low $low_name $difference $name]
      }
      if {$difference > $optimism || -$difference > $pessimism} {
        lappend failures [format "%s: %s %s, block %.1f ps, model %.1f ps" $label $name $check $reference $found]
      }
    }
  }
  incr timed $point_timed

  # figures of the point, and the worst over the grid
  set line [format "point %-40s %5d checks" "[point_name $point]:" $point_timed]
  foreach check {setup hold} {
    lassign [dict get $worst $check] low low_name high high_name
    append line [format ", %s %+.2f (%s) %+.2f (%s)" $check $low $low_name $high $high_name]
    lassign [dict get $extremes $check] grid_low grid_low_name grid_low_point grid_high grid_high_name grid_high_point
    if {$low < $grid_low} {
      set grid_low $low
      set grid_low_name $low_name
      set grid_low_point $point
    }
    if {$high > $grid_high} {
      set grid_high $high
      set grid_high_name $high_name
      set grid_high_point $point
    }
    dict set extremes $check [list $grid_low $grid_low_name $grid_low_point $grid_high $grid_high_name $grid_high_point]
  }
  puts $line
}
close $differences

# ports untimed at every point on both sides, such as those held by case analysis
set untimed_names [lsort -unique [lmap key [dict keys $untimed] { lindex $key 0 }]]
set fully_untimed [lmap name $untimed_names {
  if {![dict exists $untimed "$name setup"] || ![dict exists $untimed "$name hold"]} continue
  set name
}]
puts "compare: $model has [llength $fully_untimed] ports untimed on both sides: [lrange $fully_untimed 0 9][expr {[llength $fully_untimed] > 10 ? " ..." : ""}]"

# scan ports, and scan enable, which shift must time at every point
set scan_timed [llength [lmap name [dict keys [dict get $figures [lindex $points 0]]] {
  if {![string match scan_* $name]} continue
  if {"-" in [lmap point $points { lindex [dict get $figures $point $name] 2 }]} continue
  set name
}]]
puts "compare: $model has $scan_timed scan ports with setup paths at every point"
if {$mode eq "shift"} {
  set scan_enable {}
  foreach point $points {
    lassign [dict get $figures $point scan_en] - - setup hold
    lassign [dict get $block $point scan_en] - - block_setup block_hold
    if {"-" in [list $setup $hold $block_setup $block_hold]} {
      lappend failures "[point_name $point]: scan_en untimed in shift, block $block_setup $block_hold, model $setup $hold"
      continue
    }
    lappend scan_enable [expr {$setup - $block_setup}] [expr {$hold - $block_hold}]
  }
  if {[llength $scan_enable]} {
    puts [format "compare: %s scan_en timed at %d of %d points, model differs by %+.2f to %+.2f ps" $model \
      [expr {[llength $scan_enable] / 2}] [llength $points] [tcl::mathfunc::min {*}$scan_enable] [tcl::mathfunc::max {*}$scan_enable]]
  }
}

foreach check {setup hold} {
  lassign [dict get $extremes $check] low low_name low_point high high_name high_point
  set low_at [expr {$low_name eq "-" ? "" : " at [point_name $low_point]"}]
  set high_at [expr {$high_name eq "-" ? "" : " at [point_name $high_point]"}]
  puts [format "compare: %s %s, model less by up to %.2f ps (%s%s), more by up to %.2f ps (%s%s)" \
    $model $check [expr {-$low}] $low_name $low_at $high $high_name $high_at]
}
if {!$timed} {
  lappend failures "no port is timed on both sides"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
set bounds "at most $optimism ps more slack, $pessimism ps less"
if {[llength $failures]} {
  puts "compare: $model FAILS at [llength $failures] of $timed checks over [llength $points] points ($bounds)"
  exit 1
}
puts "compare: $model matches the block at $timed checks over [llength $points] points ($bounds)"
