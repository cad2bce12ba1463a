set corners {slow fast}
set modes func
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(LAYOUT_DIR)/5_detail_place.odb
source $::env(FLOW_DIR)/settings.tcl
read_constraints

# a buffer beside every port that switches, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# The port buffers are kept. Repair otherwise took the one on cclk_rst_n away, and the port drove the reset
# bypass mux and three buffers directly.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# The placer drew the beam_valid buffer 1.3 mm into the core, toward its loads, so that the timing views
# lumped that wire's 0.15 pF at the pin and read hold 25 ps optimistic. Its buffer stands beside the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach port {beam_valid} {
  set box [[$block findBTerm $port] getBBox]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "port buffer [$inst getName] of $port placed at $x $y"
  }
}
detailed_placement

# trees of all four domains, from each clock port through its root gate
# Leaf clusters stop at the library's fanout limit of 8. The skew bound holds the builder to a balanced tree,
# which it otherwise bends for setup slack. It is half the core clock's 0.6 ns target, so that routing and the
# fast corner have room. Leaf clusters are driven by sg13g2_buf_4, since the builder otherwise took sg13g2_buf_8 for
# most core leaves once the scan chains were restitched, which added 1.3% of cell area for no slack.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
# capacitance with 15% in hand, as sign-off scales it by 1.12 at the slow corner
repair_design -cap_margin 15
# Setup is repaired to 0.4 ns, because sign-off scales capacitance by 1.12 at the slow corner and reads the
# long read-data paths of the dispatcher slower than the flow's estimate.
repair_timing -setup -setup_margin 0.4 -skip_pin_swap
detailed_placement

# The shift mode joins after setup repair, as its 50 ns clocks leave it far from setup limits. With both modes
# loaded, the setup repair here began from another slack and was taken back in full.
lappend modes shift
read_constraints

# Hold and removal are repaired with 0.1 ns in hand in both modes and at both corners. The SRAM data and mask
# inputs have hold times of up to 1 ns that grow as their input slew falls, so small changes of wire after
# routing move them.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -skip_pin_swap
detailed_placement
check_placement -verbose

write_db $layout_dir/6_cts.odb

report_cts
report_clock_skew
set stage cts
source $::env(FLOW_DIR)/timing_report.tcl
