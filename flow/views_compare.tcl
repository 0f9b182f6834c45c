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
# A model may read up to 1 ps more slack than the block, for the interpolation in its tables. It may read up to
# 10 ps less, the flow's hold margin, because a pessimistic arc costs the top some margin but hides no failure.
set optimism 1.0
set pessimism 10.0

if {$side eq "block"} {
  set final $env(STAGE_DIR)/final/$design
  read_db $final.odb
  foreach lib [expr {$corner eq "ss" ? $env(TIMING_LIBS) : $env(FAST_TIMING_LIBS)}] {
    read_liberty $lib
  }
  read_spef $final.spef
} elseif {$side eq "model"} {
  read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $env(STAGE_DIR)/views/$design.lef
  read_liberty $env(STAGE_DIR)/views/$model.lib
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

# worst setup and hold slack through each port, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set figures {}
set supplies [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  $bterm getName
}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $supplies} continue
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  dict set figures $name [list $direction [worst_slack max $through $port] [worst_slack min $through $port]]
}
puts "compare: $side of $model has [dict size $figures] ports, [llength $clock_ports] clock ports aside"

if {$side eq "block"} {
  set out [open $table w]
  dict for {name figure} $figures {
    puts $out "$name $figure"
  }
  close $out
  exit 0
}

# the model against the block
set block {}
set file [open $table]
while {[gets $file line] >= 0} {
  if {[llength $line] != 4} {
    error "unparsed line in $table: $line"
  }
  dict set block [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $block]} {
  error "$table is empty"
}

set failures {}
set timed 0
set extremes {}
foreach check {setup hold} {
  dict set extremes $check {0 - 0 -}
}
foreach name [lsort -unique [concat [dict keys $block] [dict keys $figures]]] {
  if {![dict exists $figures $name] || ![dict exists $block $name]} {
    lappend failures "$name is on one side only"
    continue
  }
  lassign [dict get $block $name] direction block_setup block_hold
  lassign [dict get $figures $name] - model_setup model_hold
  foreach check {setup hold} reference [list $block_setup $block_hold] found [list $model_setup $model_hold] {
    if {$reference eq "-" && $found eq "-"} continue
    if {$reference eq "-" || $found eq "-"} {
      lappend failures "$name $check: block $reference, model $found"
      continue
    }
    incr timed
    set difference [expr {$found - $reference}]
    lassign [dict get $extremes $check] low low_name high high_name
    if {$difference < $low} {
      dict set extremes $check [list $difference $name $high $high_name]
    } elseif {$difference > $high} {
      dict set extremes $check [list $low $low_name $difference $name]
    }
    if {$difference > $optimism || -$difference > $pessimism} {
      lappend failures [format "%s %s: block %.1f ps, model %.1f ps" $name $check $reference $found]
    }
  }
}

set scan_timed [llength [lmap {name figure} $figures {
  if {![string match scan_* $name] || [lindex $figure 1] eq "-"} continue
  set name
}]]
foreach check {setup hold} {
  lassign [dict get $extremes $check] low low_name high high_name
  puts [format "compare: %s %s, model less by up to %.2f ps (%s), more by up to %.2f ps (%s)" \
    $model $check [expr {-$low}] $low_name $high $high_name]
}
puts "compare: $model has $scan_timed scan ports with setup paths"
if {!$timed} {
  lappend failures "no port is timed on both sides"
}
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "compare: $model FAILS at [llength $failures] of $timed checks (at most $optimism ps more slack, $pessimism ps less)"
  exit 1
}
puts "compare: $model matches the block at $timed checks (at most $optimism ps more slack, $pessimism ps less)"
