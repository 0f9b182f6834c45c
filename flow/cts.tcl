source flow/common.tcl
source flow/stage_timing.tcl
load_stage_corners 4_place

set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
# clock wires are routed on M4 to M7, far below the platform's average clock resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the tree builder would give the SRAMs a macro tree of their own, clocked well before the registers,
# so their clock pins leave the net now and join the register tree once it stands
set block [ord::get_db_block]
set sram_clocks {}
foreach macro $env(MACROS) {
  foreach inst [macro_instances $macro] {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $env(CTS_BUF_LIST) \
  -sink_clustering_size $env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER) \
  -max_skew $env(CTS_MAX_SKEW)

# nets of the tree below a source net that drive register clock pins, through buffers and inverters only
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# each SRAM clock pin onto the leaf net whose driver lies nearest
foreach {iterm net} $sram_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "sram clock: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

read_sdc_after_tree
estimate_parasitics -placement

# mean latest arrival at the registers of a clock, in ps
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at the registers of $clock"
  }
  return [expr {$total / $count}]
}

# cfg_clk is timed with core_clk, so its short tree is lengthened at its root to the core tree's mean latency;
# left short, it turns every path between the register block and the AXI slave into a hold miss
set cfg_port [$block findBTerm cfg_clk]
set core_latency [mean_latency core_clk]
for {set added 0} {$added < 40} {incr added} {
  set cfg_latency [mean_latency cfg_clk]
  if {$cfg_latency > $core_latency - $env(CTS_BALANCE_STEP)} break
  set root [$cfg_port getNet]
  set load [lindex [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lassign [[$load getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $env(CTS_BALANCE_BUFFER) -net [$root getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name cfg_balance
  estimate_parasitics -placement
}
set cfg_latency [mean_latency cfg_clk]
puts [format "cfg balance: %d buffers, mean latency core_clk %.1f ps, cfg_clk %.1f ps" $added $core_latency $cfg_latency]
# one buffer moves the mean by 20 to 30 ps, so the trees may end that far apart; half of the 80 ps skew limit
# between the two clocks is left to the spread inside the core tree
if {abs($cfg_latency - $core_latency) > 40.0} {
  error "cfg_clk tree not balanced to core_clk"
}

report_stage_timing 5_cts_before_repair "placement parasitics, propagated clocks, before repair"

repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN) -hold -hold_margin $env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage_timing 5_cts "placement parasitics, propagated clocks"
save_stage 5_cts
