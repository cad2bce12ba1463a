set corner $::env(CORRELATION_CORNER)
set run $::env(CORRELATION_RUN)
set views $::env(VIEWS_DIR)
set work $::env(CORRELATION_DIR)
set_thread_count $::env(THREADS)

# same Liberty as flow/libraries.tcl; no LEF, since the design is linked for timing only
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib

# block as its timing view, or as its routed netlist with the views' parasitics
if {$run eq "model"} {
  read_liberty $views/tambourin_[dict get $cell_corner $corner].lib
  read_verilog $work/correlation_top.v
  link_design correlation_top
} else {
  foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $macro_corner $corner].lib
  }
  read_verilog $::env(CORRELATION_NETLIST)
  read_verilog $work/correlation_top.v
  link_design -hier correlation_top
  read_spef -path u_block $views/tambourin_$corner.spef
  read_spef $work/top_$corner.spef
}

# clocks, uncertainty, derates and test pins as the block's sign-off constraints set them
source constraints/func/clocks.sdc
source constraints/func/test.sdc
set_propagated_clock [all_clocks]

# The four clocks are asynchronous, and the block bounds its own crossings, so only paths
# from a clock to itself are compared.
set_clock_groups -asynchronous -group cclk -group sclk -group lclk -group pclk

# chip registers by clock
set ports {}
set registers {}
set listing [open $work/ports.tsv]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line \t] port direction clock group register
  lappend ports $port
  dict lappend registers $clock $register
}
close $listing

# mean register arrival of each clock, measured in the flat run and used by both
proc mean_arrival {clock} {
  set head "($clock ^) r "
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_block/* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "mean arrival: no rising arrival of $clock at $name"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} { error "mean arrival: $clock reaches no register of the block" }
  return [list [expr {$sum / $count}] $count]
}

set means_file $work/mean_arrival_$corner.tsv
if {$run eq "flat"} {
  set means [open $means_file w]
  puts $means "clock\tmean_ns\tregisters"
  foreach clock [dict keys $registers] {
    lassign [mean_arrival $clock] mean count
    puts $means [format "%s\t%.6f\t%d" $clock $mean $count]
    puts "mean arrival: $clock [format %.4f $mean] ns over $count registers"
  }
  close $means
}

# chip registers sit at the mean arrival, the block's clock pins at 0
set means [open $means_file]
gets $means
while {[gets $means line] >= 0} {
  lassign [split $line \t] clock mean count
  set_clock_latency $mean [get_pins [lmap register [dict get $registers $clock] { string cat $register /CLK }]]
}
close $means

# worst path through each port
set table [open $work/${run}_$corner.tsv w]
puts $table "port\tcheck\tslack_ns\tdelay_ns\tlaunch\tcapture\tstartpoint\tendpoint"
foreach port $ports {
  set pin [get_pins u_block/$port]
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
      puts $table "$port\t$check\tnone"
      continue
    }
    puts $table [join [list $port $check \
      [format %.4f [get_property $worst slack]] \
      [format %.4f [get_property $worst arrival]] \
      [get_name [get_property $worst startpoint_clock]] \
      [get_name [get_property $worst endpoint_clock]] \
      [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]] \t]
  }
}
close $table

# worst paths of every port group, for reading
set groups {}
set listing [open $work/ports.tsv]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line \t] port direction clock group register
  dict lappend groups $group u_block/$port
}
close $listing
set paths $work/${run}_${corner}_paths.rpt
close [open $paths w]
dict for {group pins} $groups {
  set report [open $paths a]
  puts $report "port group $group"
  close $report
  report_checks -through [get_pins $pins] -path_delay min_max -fields {slew cap} -digits 4 >> $paths
}
puts "correlation: $run run at the $corner corner, [llength $ports] ports"
