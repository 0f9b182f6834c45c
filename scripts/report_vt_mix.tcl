proc give_up {what message} {
  puts "vt mix: FAIL, $what: $message"
  exit 2
}

foreach name {REPORT_LAYOUT PLATFORM_DIR VT_TAGS MACROS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    give_up "setting" "$name is not set"
  }
}
set layout $env(REPORT_LAYOUT)
set platform $env(PLATFORM_DIR)

# layout: a database, or a DEF over the kit's LEF views
if {[catch {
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
} message]} {
  give_up "reading $layout" $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "reading $layout" "no block"
}

# standard cells by threshold flavour; taps, fill and decaps are physical only and not counted
foreach vt {R L SL} {
  set count($vt) 0
}
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($vt)
}
if {$unknown ne ""} {
  give_up "cells" "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  give_up "cells" "no standard cells in $layout"
}

# a layout without routed wires has no clock tree or final repair yet
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

puts "threshold flavours of $layout ($macros macros and $physical taps, fill and decaps not counted)"
if {!$routed} {
  puts "note: $layout is not routed, so these figures are placement estimates"
}
puts [format "%-6s %8s %8s" flavour cells share]
foreach vt {R L SL} label {RVT LVT SLVT} {
  puts [format "%-6s %8d %7.1f%%" $label $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts [format "%-6s %8d" total $total]

# limit of the specification (threshold mix)
set slvt_limit 35.0
set slvt_share [expr {100.0 * $count(SL) / $total}]
set result [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
puts ""
puts [format "%-16s %7s %7s  %s" item share limit result]
puts [format "%-16s %6.1f%% %6.1f%%  %s" "SLVT of cells" $slvt_share $slvt_limit $result]
if {$result eq "FAIL"} {
  puts [format "vt mix: FAIL, SLVT is %.1f%% of cells" $slvt_share]
  exit 1
}
puts [format "vt mix: PASS, SLVT is %.1f%% of cells" $slvt_share]
