# sign-off derate; placement stages time ideal clocks, later stages propagated ones
set_timing_derate -late 1.05
set_timing_derate -early 0.95
if {![info exists parasitics]} {
  set parasitics placement
}
if {$parasitics ne "extracted"} {
  estimate_parasitics -$parasitics
}

set report $layout_dir/reports/${stage}_timing.rpt
file mkdir [file dirname $report]

# worst and total slack of each check, by mode and corner
set report_modes [expr {[info exists modes] && [info exists ::clock_tree_built] ? $modes : "func"}]
set summary [open $layout_dir/reports/${stage}_slack.tsv w]
puts $summary "mode\tcorner\tcheck\twns_ns\ttns_ns\tfailing\tendpoint"
foreach mode $report_modes {
  foreach corner $corners {
    if {[llength $corners] == 1 && [llength $report_modes] == 1} {
      set scope {}
    } elseif {$mode eq "func"} {
      set scope [list -scenes $corner]
    } else {
      set scope [list -scenes ${mode}_$corner]
    }
    foreach {delay checks} {max {setup recovery} min {hold removal}} {
      foreach check $checks {
        set worst($check) none
        set endpoint($check) -
        set total($check) 0.0
        set failing($check) 0
      }

      # Recovery and removal have a path group of their own, so the worst path of each group finds every check.
      # Output, latch and clock gating checks count as setup or hold.
      foreach end [find_timing_paths {*}$scope -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set check [lindex [$end check_role] end]
        if {$check ni $checks} {
          error "timing_report: a $delay path ends on a $check check"
        }
        set slack [get_property $end slack]
        if {$worst($check) eq "none" || $slack < $worst($check)} {
          set worst($check) $slack
          set endpoint($check) [get_full_name [get_property $end endpoint]]
        }
      }

      foreach end [find_timing_paths {*}$scope -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set check [lindex [$end check_role] end]
        set total($check) [expr {$total($check) + [get_property $end slack]}]
        incr failing($check)
      }

      foreach check $checks {
        if {$worst($check) ne "none"} {
          set worst($check) [format %.3f $worst($check)]
        }
        puts $summary "$mode\t$corner\t$check\t$worst($check)\t[format %.3f $total($check)]\t$failing($check)\t$endpoint($check)"
      }
    }
  }
}
close $summary

set out [open $report w]
puts $out "wns [sta::worst_slack -max]"
puts $out "tns [sta::total_negative_slack -max]"
puts $out "hold_wns [sta::worst_slack -min]"
close $out

foreach group {cclk sclk lclk pclk asynchronous} {
  report_checks -path_delay max -path_group $group -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
