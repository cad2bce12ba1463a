set corners {slow fast}
set modes {func shift capture}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/final.odb
source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_constraints

read_corner_parasitics $layout_dir/final.spef
report_clock_skew
set stage final
set parasitics extracted
source $::env(FLOW_DIR)/timing_report.tcl

# register clock gates: worst enable paths at the slow corner, and how far each gate stands from its registers
set block [ord::get_db_block]
set gates {}
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_gate.u_cell [$inst getName]]} {
    continue
  }
  lappend gates [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set span 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [[$iterm getInst] getBBox]
    set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $x) + abs(([$load yMin] + [$load yMax]) / 2 - $y)}]
    set span [expr {max($span, $distance)}]
  }
  lappend spans [expr {$span / double([$block getDbUnitsPerMicron])}]
}
set gate_report [open $layout_dir/reports/clock_gates.txt w]
if {[llength $gates]} {
  set spans [lsort -real $spans]
  puts $gate_report [format "%d register clock gates, farthest load of a gate %.1f um at median and %.1f um at most" \
    [llength $gates] [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]
  set enables [get_pins -of_objects [get_cells $gates] -filter "lib_pin_name == GATE"]
  foreach end [find_timing_paths -scenes slow -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $gate_report [format "enable slack %.3f ns at %s from %s" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
} else {
  puts $gate_report "0 register clock gates"
}
close $gate_report
