proc give_up {what message} {
  puts "clock tree: FAIL, $what: $message"
  exit 2
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    give_up $what $message
  }
}

foreach name {REPORT_LAYOUT REPORT_CORNER PLATFORM_DIR VT_TAGS MACROS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    give_up "setting" "$name is not set"
  }
}
set layout $env(REPORT_LAYOUT)
set corner $env(REPORT_CORNER)
set platform $env(PLATFORM_DIR)
set sdc [expr {[info exists env(REPORT_SDC)] ? $env(REPORT_SDC) : "constraints/atoll_tc_func.sdc"}]
set spef [expr {[info exists env(REPORT_SPEF)] ? $env(REPORT_SPEF) : ""}]
if {$corner ni {SS FF}} {
  give_up "setting" "REPORT_CORNER is '$corner', not SS or FF"
}

# layout: a database, or a DEF over the kit's LEF views
attempt "reading $layout" {
  if {![file exists $layout]} {
    error "no such file"
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $env(VT_TAGS) {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $env(MACROS) {
      read_lef $platform/lef/$macro.lef
    }
    read_def $layout
  }
}

# liberty of the corner; the SRAMs have a typical view only
attempt "reading the $corner libraries" {
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {$found eq ""} {
        error "no $family $vt library"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach macro $env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

attempt "reading $sdc" {
  read_sdc $sdc
}

# times in ps whatever unit the session reports in
set core_period [get_property [get_clocks core_clk] period]
if {$core_period > 500.0 && $core_period < 2000.0} {
  set to_ps 1.0
} elseif {$core_period > 0.5 && $core_period < 2.0} {
  set to_ps 1000.0
} else {
  give_up "units" "core_clk period reads '$core_period'"
}

# parasitics
if {$spef ne ""} {
  attempt "reading $spef" {
    read_spef $spef
  }
  set basis "extracted parasitics ($spef)"
} else {
  attempt "estimating parasitics" {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  set basis "placement estimate, no extraction"
}
set_propagated_clock [all_clocks]

# latest rising arrival at every register and macro clock pin, by clock
set unclocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr unclocked
      continue
    }
    set arrival [expr {$arrival * $to_ps}]
    if {![info exists earliest($name)] || $arrival < $earliest($name)} {
      set earliest($name) $arrival
    }
    if {![info exists latest($name)] || $arrival > $latest($name)} {
      set latest($name) $arrival
    }
    incr sink_count($name)
  }
}
set sinks [llength [all_registers -clock_pins]]
set counted 0
foreach name [array names sink_count] {
  incr counted $sink_count($name)
}
if {$sinks == 0} {
  give_up "sinks" "no register or macro clock pins found"
}

set block [ord::get_db_block]
set direct_fanout 0
foreach port {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set direct_fanout [expr {max($direct_fanout, [llength [[$bterm getNet] getITerms]])}]
  }
}

puts "clock tree of $layout at $corner, func constraints, $basis"
if {$spef eq ""} {
  puts "note: figures are placement estimates, not sign-off figures"
}
if {$direct_fanout > 64} {
  puts "note: no clock tree is built yet (a clock port drives $direct_fanout pins directly)"
}
puts "note: arrivals are the latest rising arrivals, so skew leaves out the early and late derates"
if {$unclocked > 0 || $counted != $sinks} {
  puts "note: of $sinks register and macro clock pins, $counted have a clock arrival and $unclocked have none"
}
puts ""
puts [format "%-10s %7s %10s %10s" clock sinks "min (ps)" "max (ps)"]
foreach name [lsort [array names sink_count]] {
  puts [format "%-10s %7d %10.1f %10.1f" $name $sink_count($name) $earliest($name) $latest($name)]
}

# limits of the specification (clock trees)
set insertion_limit 350.0
set skew_limit 80.0
set failed 0
proc judge {item value limit} {
  upvar failed failed
  set result [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failed
  }
  puts [format "%-28s %8.1f %8.1f  %s" $item $value $limit $result]
}

puts ""
puts [format "%-28s %8s %8s  %s" item "ps" limit result]
foreach name {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk} {
  if {![info exists sink_count($name)]} {
    puts [format "%-28s %8s %8.1f  %s" "insertion $name" "-" $insertion_limit "FAIL (no sinks)"]
    incr failed
    continue
  }
  judge "insertion $name" $latest($name) $insertion_limit
  judge "skew $name" [expr {$latest($name) - $earliest($name)}] $skew_limit
}
if {[info exists sink_count(core_clk)] && [info exists sink_count(cfg_clk)]} {
  set low [expr {min($earliest(core_clk), $earliest(cfg_clk))}]
  set high [expr {max($latest(core_clk), $latest(cfg_clk))}]
  judge "skew core_clk with cfg_clk" [expr {$high - $low}] $skew_limit
}

if {$failed > 0} {
  puts "clock tree: FAIL, $failed items over the limit ($corner, $basis)"
  exit 1
}
puts "clock tree: PASS ($corner, $basis)"
