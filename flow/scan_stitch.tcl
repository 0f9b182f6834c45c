set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# the database keeps the backslash of an escaped bracket in the name
proc is_synchronizer {inst} {
  regexp {\.stage\\?\[} [$inst getName]
}

# serpentine order through bands of rows, so that each link is short
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
  if {$clock ni $env(SCAN_CHAIN_CLOCKS)} {
    error "scan: no chain for the [llength [dict get $domains $clock]] flops of $clock"
  }
}

# chains: a domain's flops are split by x into equal parts, then ordered by location
set chains {}
set chain_index 0
foreach clock $env(SCAN_CHAIN_CLOCKS) {
  dict lappend chain_ids $clock $chain_index
  incr chain_index
}
dict for {clock ids} $chain_ids {
  set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]] {lindex $entry 1}]
  set count [llength $ids]
  set total [llength $by_x]
  for {set position 0} {$position < $count} {incr position} {
    set id [lindex $ids $position]
    set first [expr {$total * $position / $count}]
    set last [expr {$total * ($position + 1) / $count - 1}]
    set chain [serpentine [lrange $by_x $first $last] [expr {5 * $dbu}]]
    set end [expr {[llength $chain] - 1}]
    for {set index $end} {$index >= 0 && [is_synchronizer [lindex $chain $index]]} {incr index -1} {}
    if {$index < 0 && $end >= 0} {
      error "scan: chain $id holds only synchronizer flops"
    }
    if {$index >= 0 && $index != $end} {
      set keep [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $keep
    }
    dict set chains $id $chain
  }
}

# stitch: scan_in[k] to the first flop, each QN to the next SI, the last through an AND with scan_mode to scan_out[k]
set scan_mode [port_net $block scan_mode]
set gate_master [$db findMaster $env(SCAN_GATE_CELL)]
dict for {id chain} $chains {
  set previous [port_net $block "scan_in\[$id\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  set out_bterm [$block findBTerm "scan_out\[$id\]"]
  set out_net [port_net $block "scan_out\[$id\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$id"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $out_net
  set box [lindex [$out_bterm getBPins] 0]
  set pin_box [$box getBBox]
  $gate setLocation [expr {[$pin_box xMin] + 2 * $dbu}] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  puts "scan: chain $id has [llength $chain] flops"
}
global_connect
