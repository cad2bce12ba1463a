set corners {slow fast}
set modes {func shift capture}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_LAYOUT)/final.odb
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_constraints
read_corner_parasitics $::env(ECO_LAYOUT)/final.spef
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# worst setup and hold path through each touched net, at both corners and in both modes
set in [open $::env(ECO_LAYOUT)/reports/nets_rerouted.txt]
set names [split [string trim [read $in]] "\n"]
close $in
set out [open $::env(ECO_LAYOUT)/reports/touched_slack.tsv w]
puts $out "net\tthrough\tmode\tcheck\tcorner\tslack_ns\tstartpoint\tendpoint"
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco timing: no net $name"
  }
  set pins [get_pins -quiet -of_objects [sta::db_net_to_sta $net]]

  # a tie net starts no path, so its loads' outputs stand in for it
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads [sta::db_to_sta_pin $output]
        }
      }
    }
  }

  foreach {mode corner delay check} {
      func slow max setup func slow min hold func fast max setup func fast min hold
      shift slow max setup shift slow min hold shift fast max setup shift fast min hold
      capture slow max setup capture slow min hold capture fast max setup capture fast min hold} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set slack -
    set start -
    set end -
    set through net
    set paths {}
    if {[llength $pins]} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -through $pins -group_path_count 1]
    }
    if {![llength $paths] && [llength $loads]} {
      set paths [find_timing_paths -scenes $scene -path_delay $delay -through $loads -group_path_count 1]
      set through loads
    }
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.3f [get_property $path slack]]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    } else {
      set through none
    }
    puts $out "$name\t$through\t$mode\t$check\t$corner\t$slack\t$start\t$end"
  }
}
close $out
