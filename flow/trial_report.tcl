source flow/common.tcl

# a stage and one corner a session: setup at SS, hold at FF. Placement has ideal clocks and placement
# parasitics, the clock tree propagated clocks, and the final layout its extracted parasitics
set stage [expr {[info exists env(TRIAL_STAGE)] ? $env(TRIAL_STAGE) : "4_place"}]
set corner [expr {[info exists env(TRIAL_CORNER)] ? $env(TRIAL_CORNER) : "SS"}]
if {$corner eq "SS"} {
  set delay max
  set check setup
} elseif {$corner eq "FF"} {
  set delay min
  set check hold
  set env(TIMING_LIBS) $env(FAST_TIMING_LIBS)
} else {
  puts "trial report: FAIL, TRIAL_CORNER is '$corner', not SS or FF"
  exit 2
}
if {$stage eq "final"} {
  read_db $env(FINAL).odb
  read_timing_libs
  read_sdc_after_tree
  source $env(PLATFORM_DIR)/setRC.tcl
  read_spef $env(FINAL).spef
  set basis "propagated clocks, extracted parasitics"
} elseif {$stage eq "4_place"} {
  load_stage $stage
  set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
  estimate_parasitics -placement
  set basis "ideal clocks, placement parasitics"
} else {
  load_stage $stage
  read_sdc_after_tree
  set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
  estimate_parasitics -placement
  set basis "propagated clocks, placement parasitics"
}

# endpoint classes, from the clocks, ports and macros at both ends
proc endpoint_class {start end start_clock end_clock} {
  set domains {rx_clk_a rx_clk_b rx_clk_i tx_clk}
  if {[regexp {^fab_} $start] || [regexp {^fab_} $end]} { return fabric }
  if {[regexp {^pcs_} $start] || [regexp {^pcs_} $end]} { return rx_tx }
  if {$start_clock in $domains || $end_clock in $domains} { return rx_tx }
  if {[regexp {^axi_} $start] || [regexp {^axi_} $end]} { return axi_cfg }
  if {$start_clock ne $end_clock} { return core_cfg }
  if {$start_clock eq "cfg_clk"} { return axi_cfg }
  foreach pin [list $start $end] {
    if {[string match "*fakeram7_*" [pin_master $pin]]} { return sram }
  }
  return core_reg
}

proc pin_master {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "" }
  return [get_property [$pin instance] ref_name]
}

# one line per path: slack, class, depth, threshold flavours and the largest fanout on the path
proc path_line {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  set cells {}
  set flavours [dict create R 0 L 0 SL 0]
  set members {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0} continue
    set instance [file dirname $name]
    if {$instance in $cells} continue
    lappend cells $instance
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [pin_master $name] -> flavour]} {
      dict incr flavours $flavour
      lappend members $instance $flavour
    }
  }
  set class [endpoint_class $start $end $start_clock $end_clock]
  return [list $slack $class [llength $cells] $flavours $start_clock $end_clock $start $end $members]
}

set name trial_${stage}_${corner}.rpt
set report [open $env(STAGE_DIR)/$name w]
puts $report "$check at $corner after $stage, $basis"
with_output_to_variable text {
  if {$delay eq "max"} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
  } else {
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }
}
puts $report $text
foreach clock {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk} {
  set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $ends {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  puts $report [format "clock %-9s failing endpoints %6d  tns %10.1f ps" $clock [llength $ends] $total]
}

# worst slack between each pair of clocks
puts $report ""
set clocks {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk}
foreach launch $clocks {
  foreach capture $clocks {
    set ends [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1]
    if {[llength $ends] == 0} continue
    set path_end [lindex $ends 0]
    puts $report [format "worst %-8s -> %-8s %8.1f ps  to %s" $launch $capture [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

# every failing endpoint by class, and the 20 worst
set lines {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  lappend lines [path_line $path_end]
}
set lines [lsort -real -index 0 $lines]
set classes [dict create]
foreach line $lines {
  lassign $line slack class
  dict lappend classes $class $line
}
puts $report "\nfailing endpoints by class"
foreach class {core_reg sram fabric axi_cfg core_cfg rx_tx} {
  set members [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set total 0.0
  foreach line $members {
    set total [expr {$total + [lindex $line 0]}]
  }
  set worst [expr {[llength $members] ? [format %.1f [lindex $members 0 0]] : "none"}]
  puts $report [format "class %-9s endpoints %6d  worst %8s ps  tns %10.1f ps" $class [llength $members] $worst $total]

  # units of the failing ends, and the threshold flavours of the cells on their paths
  set units [dict create]
  set unit_worst [dict create]
  set flavours [dict create R 0 L 0 SL 0]
  foreach line $members {
    set end [lindex $line 7]
    set unit [lindex [split $end .] 0]
    if {[regexp {^g_port\[[0-9]\]$} $unit]} {
      set unit [join [lrange [split $end .] 0 1] .]
    }
    if {[string first / $end] < 0} {
      set unit "output ports"
    }
    dict incr units $unit
    if {![dict exists $unit_worst $unit]} {
      dict set unit_worst $unit $line
    }
    dict for {flavour count} [lindex $line 3] {
      dict incr flavours $flavour $count
    }
  }
  if {[llength $members]} {
    set distinct [dict create]
    foreach line $members {
      dict for {instance flavour} [lindex $line 8] {
        dict set distinct $instance $flavour
      }
    }
    set counts [dict create R 0 L 0 SL 0]
    dict for {instance flavour} $distinct {
      dict incr counts $flavour
    }
    puts $report [format "    path cells R/L/SL %d/%d/%d, distinct cells R/L/SL %d/%d/%d" [dict get $flavours R] [dict get $flavours L] \
      [dict get $flavours SL] [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
      lassign [dict get $unit_worst $unit] slack - depth cells - - start end
      puts $report [format "    %-24s %5d  worst %6.1f ps, %2d cells, R/L/SL %d/%d/%d, %s -> %s" $unit $count $slack $depth \
        [dict get $cells R] [dict get $cells L] [dict get $cells SL] $start $end]
    }
  }
}
puts $report "\n20 worst endpoints: slack ps, class, cells on the path, R/L/SL cells, clocks, start, end"
foreach line [lrange $lines 0 19] {
  lassign $line slack class depth flavours start_clock end_clock start end
  puts $report [format "%8.1f %-9s %3d %2d/%2d/%2d %s->%s %s %s" $slack $class $depth \
    [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $start_clock $end_clock $start $end]
}

# the worst path of each class in full, with fanout, load and slew
foreach class {core_reg sram fabric axi_cfg core_cfg rx_tx} {
  if {![dict exists $classes $class]} continue
  set end [lindex [dict get $classes $class] 0 7]
  puts $report "\nworst path of class $class"
  with_output_to_variable text {
    report_checks -path_delay $delay -to [get_pins -quiet $end] -fields {fanout cap slew} -digits 1
  }
  if {[string first / $end] < 0} {
    with_output_to_variable text {
      report_checks -path_delay $delay -to [get_ports $end] -fields {fanout cap slew} -digits 1
    }
  }
  puts $report $text
}
close $report
puts "trial report: $env(STAGE_DIR)/$name"
