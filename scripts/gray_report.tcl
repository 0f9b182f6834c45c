source flow/common.tcl
read_db $env(GRAY_DB)
read_timing_libs
read_sdc $env(FUNC_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
if {[info exists env(GRAY_SPEF)] && $env(GRAY_SPEF) ne ""} {
  read_spef $env(GRAY_SPEF)
} else {
  estimate_parasitics -placement
}

# clocks are ideal before the tree, so these are data path delays from the launching clock pin
set skew_limit 400
set delay_limit 800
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

set buses {}
foreach {launch capture} {wr_gray u_wr_pointer.stage rd_gray u_rd_pointer.stage local_gray u_sync.stage} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set at [string first ".$launch" $name]
    if {$at < 0 || ![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} continue
    set bus [string range $name 0 [expr {$at - 1}]]
    foreach iterm [loads [[$inst findITerm QN] getNet]] {
      set target [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "D" || [string first "$bus.$capture" [$target getName]] != 0} continue
      set path ""
      with_output_to_variable path {
        report_checks -from [get_cells $name] -to [get_pins "[$target getName]/D"] -path_delay max -format end -digits 1
      }
      if {![regexp {/D \([^)]*\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $path -> required actual slack]} {
        error "no timed path from $name to [$target getName]"
      }
      dict lappend buses "$bus.$launch" [list $actual $slack $required]
    }
  }
}

set failures 0
puts [format "%-40s %4s %9s %9s %9s %9s %9s  %s" bus bits max_ps min_ps skew_ps required slack_ps verdict]
dict for {bus bits} $buses {
  set delays [lmap bit $bits {lindex $bit 0}]
  set slacks [lmap bit $bits {lindex $bit 1}]
  set longest [tcl::mathfunc::max {*}$delays]
  set shortest [tcl::mathfunc::min {*}$delays]
  set skew [expr {$longest - $shortest}]
  # a bus also fails where the constraints let one bit take longer than the skew limit
  set loosest [tcl::mathfunc::max {*}[lmap bit $bits {lindex $bit 2}]]
  set verdict [expr {$skew <= $skew_limit && $longest <= $delay_limit && $loosest <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr failures }
  puts [format "%-40s %4d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" [string map {\\ {}} $bus] [llength $bits] $longest $shortest $skew $loosest [tcl::mathfunc::min {*}$slacks] $verdict]
}
set expected [expr {4 * $env(GRAY_PORTS) + $env(GRAY_PORTS) + 1}]
if {[dict size $buses] != $expected} {
  puts "FAIL [dict size $buses] Gray buses found, the design has $expected"
  incr failures
}
puts "gray buses: [dict size $buses] checked, $failures failures (limits: skew $skew_limit ps, delay $delay_limit ps)"
exit [expr {$failures ? 1 : 0}]
