# signal pins of an abstract, with their directions
proc abstract_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  return $pins
}

# a top with one port for each pin of the block, joined one to one
proc write_empty_top {top block pins file} {
  set bits {}
  set directions {}
  dict for {name direction} $pins {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
      dict set directions $base $direction
    } else {
      dict set bits $name {}
      dict set directions $name $direction
    }
  }

  set out [open $file w]
  puts $out "module $top ("
  puts $out "  [join [dict keys $bits] ",\n  "]"
  puts $out ");"
  dict for {name indices} $bits {
    set direction [dict get $directions $name]
    if {![llength $indices]} {
      puts $out "  $direction $name;"
      continue
    }
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    if {[llength $indices] != $high - $low + 1} {
      close $out
      error "bus $name of $block has gaps: [llength $indices] bits from $low to $high"
    }
    puts $out "  $direction \[$high:$low\] $name;"
  }
  puts $out "  $block u_block ("
  puts $out "    [join [lmap name [dict keys $bits] { string cat .$name ($name) }] ",\n    "]"
  puts $out "  );"
  puts $out "endmodule"
  close $out
}
