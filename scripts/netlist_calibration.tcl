source flow/common.tcl

proc give_up {message} {
  puts "netlist delays: FAIL, $message"
  exit 1
}

foreach name {FINAL SDF_CORNER SDF_OUT FUNC_SDC TIMING_LIBS FAST_TIMING_LIBS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    give_up "$name is not set"
  }
}
set final $env(FINAL)
switch -- $env(SDF_CORNER) {
  ss { set libraries $env(TIMING_LIBS) }
  ff { set libraries $env(FAST_TIMING_LIBS) }
  default { give_up "SDF_CORNER is '$env(SDF_CORNER)', not ss or ff" }
}

# final layout with its extracted wires, one corner per session
if {[catch {
  read_db $final.odb
  foreach library $libraries {
    read_liberty $library
  }
  read_spef $final.spef
  read_sdc_after_tree
} message]} {
  give_up $message
}

# the derates are sign-off margins, so the delays are written without them
unset_timing_derate
if {[catch {write_sdf -corner default -divider . -digits 4 -no_timestamp -no_version $env(SDF_OUT)} message]} {
  give_up "write_sdf: $message"
}

set period [get_property [get_clocks core_clk] period]
if {abs($period - 888.889) < 0.01} {
  set to_ps 1.0
} elseif {abs($period - 0.888889) < 0.00001} {
  set to_ps 1000.0
} else {
  give_up "core_clk period reads '$period'"
}

# mean clock arrival over each clock's registers, midway between early and late. the port budgets
# count from it, so the bench's inputs are held back by it.
foreach clock {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      give_up "no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0 * $to_ps}]
    incr count
  }
  if {$count == 0} {
    give_up "no register on $clock"
  }
  puts [format "mean arrival %s %.1f ps over %d registers" $clock [expr {$sum / $count}] $count]
}
puts "netlist delays: wrote $env(SDF_OUT) ($env(SDF_CORNER))"
