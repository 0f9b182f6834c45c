# worst and total slack per clock and corner, setup and hold
proc report_stage_timing {stage basis} {
  set clocks {core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk}
  set file [open $::env(STAGE_DIR)/${stage}_timing.rpt w]
  puts $file "timing after $stage, $basis"
  puts $file [format "%-10s %-6s %10s %12s %6s %10s %12s %6s" clock corner "setup ps" "setup tns" fails "hold ps" "hold tns" fails]
  foreach clock $clocks {
    foreach corner {slow fast} {
      set row [list $clock $corner]
      foreach delay {max min} {
        set text ""
        with_output_to_variable text {
          report_checks -path_delay $delay -to [get_clocks $clock] -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0 -format end -digits 1
        }
        set worst ""
        set total 0.0
        set count 0
        foreach line [split $text \n] {
          if {[regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set total [expr {$total + $slack}]
            incr count
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$worst eq ""} {
          with_output_to_variable text {
            report_checks -path_delay $delay -to [get_clocks $clock] -corner $corner -group_path_count 1 -format end -digits 1
          }
          foreach line [split $text \n] {
            if {[regexp {\s(-?[0-9.]+)\s+\(MET\)} $line -> slack] && ($worst eq "" || $slack < $worst)} {
              set worst $slack
            }
          }
        }
        if {$worst eq ""} {
          set worst "none"
        }
        lappend row $worst [format %.1f $total] $count
      }
      puts $file [format "%-10s %-6s %10s %12s %6s %10s %12s %6s" {*}$row]
    }
  }
  puts $file ""
  foreach corner {slow fast} {
    set text ""
    with_output_to_variable text {
      report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
      report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    }
    puts $file "worst endpoints, $corner corner"
    puts $file $text
  }
  foreach clock $clocks {
    set text ""
    with_output_to_variable text {
      report_checks -path_delay max -corner slow -path_group $clock -group_path_count 1 -fields {fanout cap slew} -digits 1
    }
    puts $file "worst path to $clock, slow corner"
    puts $file $text
  }
  close $file
}
