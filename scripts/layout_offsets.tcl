source flow/common.tcl

proc give_up {message} {
  puts "layout offsets: FAIL, $message"
  exit 1
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    give_up "$what: $message"
  }
}

foreach name {FINAL OFFSET_CORNER FUNC_SDC TIMING_LIBS FAST_TIMING_LIBS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    give_up "$name is not set"
  }
}
set final $env(FINAL)
set corner $env(OFFSET_CORNER)
switch -- $corner {
  ss { set libraries $env(TIMING_LIBS) }
  ff { set libraries $env(FAST_TIMING_LIBS) }
  default { give_up "OFFSET_CORNER is '$corner', not ss or ff" }
}
foreach suffix {odb spef} {
  if {![file exists $final.$suffix]} {
    give_up "no $final.$suffix"
  }
}

# register groups by name prefix, %d for the port index; OFFSET_RX_COPY and the like replace one
set patterns {
  rx_copy g_rx_copy[%d].u_time_copy.local_gray[
  rx_sync g_rx_copy[%d].u_time_copy.u_sync.stage[
  rx_input g_port[%d].u_rx_front.in_
  tx_copy u_tx_time_copy.local_gray[
  tx_sync u_tx_time_copy.u_sync.stage[
  tx_output g_port[%d].u_tx_format.pcs_
}
foreach group [dict keys $patterns] {
  set name OFFSET_[string toupper $group]
  if {[info exists env($name)] && $env($name) ne ""} {
    dict set patterns $group $env($name)
  }
}

# one corner per session, extracted wires, clocks through the tree
attempt "reading $final.odb" {
  read_db $final.odb
}
attempt "reading the $corner libraries" {
  foreach library $libraries {
    read_liberty $library
  }
}
attempt "reading $final.spef" {
  read_spef $final.spef
}
attempt "reading $env(FUNC_SDC)" {
  read_sdc_after_tree
}

# the derates are sign-off margins, so the nominal delay is measured without them
unset_timing_derate

set period [get_property [get_clocks core_clk] period]
if {abs($period - 888.889) < 0.01} {
  set to_ps 1.0
} elseif {abs($period - 0.888889) < 0.00001} {
  set to_ps 1000.0
} else {
  give_up "core_clk period reads '$period'"
}

# midway between the early and the late arrival, in ps. the libraries' pin capacitance ranges
# keep the two about 5% apart even without derates.
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
      give_up "no $edge arrival at [get_full_name $pin] ('$value')"
    }
  }
  expr {($early + $late) / 2.0 * $::to_ps}
}

proc pin_of {inst name} {
  set pin [get_pins -quiet "[$inst getName]/$name"]
  if {[llength $pin] != 1} {
    give_up "no pin $name on [plain [$inst getName]]"
  }
  return $pin
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}

# register inputs behind the net, through buffers and inverters
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  give_up "[plain [$inst getName]] drives no net"
}

# registers by name prefix
set block [ord::get_db_block]
set prefixes {}
foreach port {A B I} index {0 1 2} {
  foreach group {rx_copy rx_sync rx_input tx_output} {
    dict set prefixes $port,$group [format [dict get $patterns $group] $index]
  }
}
dict set prefixes tx,tx_copy [dict get $patterns tx_copy]
dict set prefixes tx,tx_sync [dict get $patterns tx_sync]
set members {}
foreach key [dict keys $prefixes] {
  dict set members $key {}
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set name [plain [$inst getName]]
  dict for {key prefix} $prefixes {
    if {[string first $prefix $name] == 0} {
      dict lappend members $key $inst
    }
  }
}
dict for {key found} $members {
  if {[llength $found] == 0} {
    give_up "register group $key ([dict get $prefixes $key]*) matches no register"
  }
}

# mean core arrival over the core registers, the instant at which the chip sees a core edge
set core_arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend core_arrivals [arrival $pin rise]
}
if {[llength $core_arrivals] == 0} {
  give_up "no core_clk register"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the changing bit decides when a sample sees the new count, so each bit counts as often as it
# changes: bit k on 2^-(k+1) of the steps, the top bit on two steps of the whole cycle
proc weights {bits} {
  set top [tcl::mathfunc::max {*}$bits]
  lmap bit $bits {
    expr {$bit == $top ? 2.0 ** -$top : 2.0 ** -($bit + 1)}
  }
}

proc weighted {values weights} {
  set sum 0.0
  foreach value $values weight $weights {
    set sum [expr {$sum + $value * $weight}]
  }
  expr {$sum / [tcl::mathop::+ {*}$weights]}
}

# per bit of a time copy: clock at the copy, Gray delay to the first stage, clock at that stage
proc measure_copy {copies sync_prefix} {
  set bits {}
  set launch {}
  set delay {}
  set capture {}
  foreach inst $copies {
    set name [plain [$inst getName]]
    if {![regexp {\[([0-9]+)\][^\[]*$} $name -> bit]} {
      give_up "no bit index in $name"
    }
    set clock_pin [pin_of $inst CLK]
    set launched [arrival $clock_pin rise]
    set targets {}
    foreach iterm [loads [output_net $inst]] {
      set target [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string first $sync_prefix [plain [$target getName]]] == 0} {
        lappend targets $target
      }
    }
    if {[llength $targets] != 1} {
      give_up "$name reaches [llength $targets] registers named $sync_prefix*, not one"
    }
    set target [lindex $targets 0]
    set data_pin [pin_of $target D]
    set arrived [expr {([arrival $data_pin rise] + [arrival $data_pin fall]) / 2.0}]
    lappend bits $bit
    lappend launch $launched
    lappend delay [expr {$arrived - $launched}]
    lappend capture [arrival [pin_of $target CLK] rise]
  }
  set order [lsort -integer $bits]
  for {set bit 0} {$bit < [llength $order]} {incr bit} {
    if {[lindex $order $bit] != $bit} {
      give_up "the time copy's bits are not 0 to [expr {[llength $order] - 1}]: $order"
    }
  }
  list $bits $launch $delay $capture
}

proc clock_arrivals {insts} {
  lmap inst $insts {
    arrival [pin_of $inst CLK] rise
  }
}

proc pcs_pins {name} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "${name}_*" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc row {port direction group clock values used} {
  puts [format "%-4s %-8s %-7s %-9s %5d %8.1f %8.1f %8.1f %8.1f" $port $direction $group $clock [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $used]
}

# rows of one time copy, and its weighted copy arrival, Gray delay and synchronizer arrival
proc copy_rows {port direction clock measured} {
  lassign $measured bits launch delay capture
  set weights [weights $bits]
  set lag [lmap launched $launch delayed $delay captured $capture {
    expr {$launched + $delayed - $captured}
  }]
  set used [lmap values [list $launch $delay $capture] { weighted $values $weights }]
  row $port $direction copy core_clk $launch [lindex $used 0]
  row $port $direction gray data $delay [lindex $used 1]
  row $port $direction sync $clock $capture [lindex $used 2]
  row $port $direction lag - $lag [weighted $lag $weights]
  return $used
}

set core_mean [mean $core_arrivals]
puts "layout offsets of $final at $corner, extracted parasitics, propagated clocks, no derates"
puts [format "core_clk mean %.1f ps over %d registers (min %.1f, max %.1f)" $core_mean [llength $core_arrivals] \
  [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals]]
puts ""
puts [format "%-4s %-8s %-7s %-9s %5s %8s %8s %8s %8s" port dir group clock bits mean_ps min_ps max_ps used_ps]

# transmit copy, shared by the three ports
set measured [measure_copy [dict get $members tx,tx_copy] [dict get $prefixes tx,tx_sync]]
lassign [copy_rows all egress tx_clk $measured] tx_copy tx_gray tx_sync

set offsets {}
foreach port {A B I} letter {a b i} {
  set measured [measure_copy [dict get $members $port,rx_copy] [dict get $prefixes $port,rx_sync]]
  lassign [copy_rows $port ingress rx_clk_$letter $measured] copy gray sync

  set inputs [dict get $members $port,rx_input]
  set pins [pcs_pins pcs_rx_$letter]
  if {[llength $inputs] != $pins} {
    give_up "[llength $inputs] input registers on port $port for $pins pcs_rx_$letter pins"
  }
  set input_arrivals [clock_arrivals $inputs]
  set input_mean [mean $input_arrivals]
  row $port ingress input rx_clk_$letter $input_arrivals $input_mean

  set outputs [dict get $members $port,tx_output]
  set pins [pcs_pins pcs_tx_$letter]
  if {[llength $outputs] != $pins} {
    give_up "[llength $outputs] output registers on port $port for $pins pcs_tx_$letter pins"
  }
  set output_arrivals [clock_arrivals $outputs]
  set output_mean [mean $output_arrivals]
  row $port egress output tx_clk $output_arrivals $output_mean

  lappend offsets [list $port ingress [expr {$copy - $core_mean}] $gray [expr {$input_mean - $sync}]]
  lappend offsets [list $port egress [expr {$tx_copy - $core_mean}] $tx_gray [expr {$output_mean - $tx_sync}]]
}

# the copy's clock and the Gray bus make a sample see an older count, and the synchronizer's clock a
# newer one. local time counts from the chip's core edge, which lies at the mean core arrival, and the
# reference plane is the clock edge at the port register.
puts ""
puts [format "%-6s %-4s %-8s %-6s %8s %8s %8s %9s" "" port dir corner copy_ps gray_ps port_ps offset_ps]
foreach item $offsets {
  lassign $item port direction copy gray register
  set offset [expr {$copy + $gray + $register}]
  puts [format "%-6s %-4s %-8s %-6s %8.1f %8.1f %8.1f %9.1f" offset $port $direction $corner $copy $gray $register $offset]
}
puts "layout offsets: done ($corner, [llength $offsets] offsets)"
